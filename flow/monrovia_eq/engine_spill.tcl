# CELLS OVER THE ENGINES
# Global placement leaves some hundreds of cells over the engines, and
# legalization moves each to the nearest free row, which can lie across the
# engine from the cell's loads: an inverter on a prior read path went from
# the spine to the west edge strip and back (top run 38, -519 ps). Before
# legalization, each cell over an engine moves to the centre of the pins and
# ports it connects to that lie off the engines, or just beyond the nearer
# east or west engine edge where that centre is over an engine. A cell whose connections
# all lie over the engine moves beside the engine's pin edge, which faces
# the spine. Moving every such cell to the pin edge had taken port buffers
# of the east edge 400 um from their pins (top run 40, -392 ps).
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

proc engine_under {x y} {
    foreach side $::engine_sides {
        lassign $side x_low y_low x_high y_high
        if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
            return $side
        }
    }
    return {}
}

set outside 4000
set to_centre 0
set to_edge 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set side [engine_under $x $y]
    if {![llength $side]} {
        continue
    }
    lassign $side x_low y_low x_high y_high toward_spine

    # Connections that lie off the engines
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[[$other_inst getMaster] isBlock]} {
                lassign [$other getAvgXY] found other_x other_y
                if {!$found} {
                    continue
                }
            } else {
                lassign [$other_inst getLocation] other_x other_y
                if {[llength [engine_under $other_x $other_y]]} {
                    continue
                }
            }
            set sum_x [expr {$sum_x + $other_x}]
            set sum_y [expr {$sum_y + $other_y}]
            incr count
        }
    }

    if {$count} {
        set centre_x [expr {round($sum_x / $count)}]
        set centre_y [expr {round($sum_y / $count)}]
        if {![llength [engine_under $centre_x $centre_y]]} {
            $inst setLocation $centre_x $centre_y
            incr to_centre
            continue
        }
        # The nearer of the engine's east and west edges, since the channels
        # above and below it take no logic
        if {$centre_x - $x_low < $x_high - $centre_x} {
            $inst setLocation [expr {$x_low - $outside - [[$inst getMaster] getWidth]}] $centre_y
        } else {
            $inst setLocation [expr {$x_high + $outside}] $centre_y
        }
    } elseif {$toward_spine > 0} {
        $inst setLocation [expr {$x_high + $outside}] $y
    } else {
        $inst setLocation [expr {$x_low - $outside - [[$inst getMaster] getWidth]}] $y
    }
    incr to_edge
}
puts "engine spill: $to_centre cells over the engines moved to the centre of their connections, $to_edge beside an engine edge"

source [file join [file dirname [info script]] port_buffers.tcl]
