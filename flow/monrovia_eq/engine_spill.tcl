# CELLS OVER THE ENGINES
# Global placement leaves some hundreds of cells over the engines, and
# legalization moves each to the nearest free row, which can lie across the
# engine from the spine: an inverter on a prior read path went from the
# spine to the west edge strip and back (top run 38, -519 ps). Every engine
# pin lies on the engine's edge that faces the spine, so before legalization
# each cell over an engine moves to just outside that edge, at its own
# height. Moving each cell to the centre of its connections off the engines
# instead sent that inverter west again (top run 41, -573 ps).
set block [ord::get_db_block]
set ::engine_sides {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set sum_x 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$found} {
            set sum_x [expr {$sum_x + $pin_x}]
            incr count
        }
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set toward_spine [expr {$count && $sum_x / $count > $middle ? 1 : -1}]
    lappend ::engine_sides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $toward_spine]
}

set over 0
set outside 4000
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach side $::engine_sides {
        lassign $side x_low y_low x_high y_high toward_spine
        if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
            if {$toward_spine > 0} {
                $inst setLocation [expr {$x_high + $outside}] $y
            } else {
                $inst setLocation [expr {$x_low - $outside - [[$inst getMaster] getWidth]}] $y
            }
            incr over
            break
        }
    }
}
puts "engine spill: $over cells over the engines moved beside the engines' pin edges"

source [file join [file dirname [info script]] port_buffers.tcl]
