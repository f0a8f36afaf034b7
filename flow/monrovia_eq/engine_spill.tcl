# CELLS OVER THE ENGINES
# Global placement leaves a few hundred cells over the engines, and some
# stray cells of the spine in the channels and edge strips beside them. They
# form chains: a prior read register over u_engine0 drove an inverter at the
# die's west edge, whose loads lay in the spine (-408 ps, top run 42), and
# the port buffers of the east edge were taken to the spine, 420 um from
# their pins (-438 ps). Repair then buffers the chains where they lie, and
# moving each cell once, to its pin edge or to the centre of its connections,
# left them in place (top runs 40 and 41).
#
# Right after global placement, and again before legalization, a port
# buffer over an engine or in a channel goes to its port: output buffers
# left in the east channel sent their port wires back through its mouth,
# and detailed routing did not converge there (top run 51). Taking every
# port buffer to its port crowded the east strip so that global routing
# failed (top run 52). The other cells over the engines, the
# strays in the edge strips that touch no port buffer, no port and no region,
# and after global placement the cells in the channels too, move together:
# each goes to the mean of its nets' centres, with every other cell, port and
# engine pin held, for a fixed number of rounds. A cell that still ends over
# an engine goes just beyond the engine's pin edge, at its own height.
if {![info exists ::spill_channels]} {
    set ::spill_channels 0
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set outside 4000
set rounds 40
set net_limit 40

# ENGINES
set ::engine_sides {}
set west_edge [$core xMax]
set east_edge [$core xMin]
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
    set west_edge [expr {min($west_edge, [$box xMin])}]
    set east_edge [expr {max($east_edge, [$box xMax])}]
}

# channels between the north and south engines
set channels {}
foreach lower $::engine_sides {
    foreach upper $::engine_sides {
        lassign $lower x_low y_low x_high y_high
        lassign $upper upper_x_low upper_y_low
        if {$upper_x_low == $x_low && $upper_y_low > $y_high} {
            lappend channels [list $x_low $y_high $x_high $upper_y_low]
        }
    }
}

proc in_channel {channels x y} {
    foreach box $channels {
        lassign $box x_low y_low x_high y_high
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y < $y_high} {
            return 1
        }
    }
    return 0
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

proc is_port_buffer {inst} {
    regexp {^(input|output)[0-9]+$} [$inst getName]
}

# Scan pins are left out, since the chains follow global placement's order.
proc signal_nets {inst limit} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {SI SE}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $limit} {
            continue
        }
        lappend nets $net
    }
    return $nets
}

# PORT BUFFERS AND CELLS TO MOVE
set to_port 0
set moving {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set over [llength [engine_under $x $y]]
    if {[is_port_buffer $inst]} {
        if {!$over && ![in_channel $channels $x $y]} {
            continue
        }
        foreach net [signal_nets $inst 1000000] {
            foreach bterm [$net getBTerms] {
                set pin [$bterm getBBox]
                set port_x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000)}]
                set port_y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 2000)}]
                $inst setLocation $port_x $port_y
                incr to_port
                break
            }
        }
        continue
    }
    if {!$over && !($::spill_channels && [in_channel $channels $x $y])} {
        if {$x >= $west_edge && $x <= $east_edge} {
            continue
        }
        if {[$inst getRegion] ne "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        set anchored 0
        foreach net [signal_nets $inst 1000000] {
            if {[llength [$net getBTerms]]} {
                set anchored 1
                break
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {[is_port_buffer $other_inst] || [$other_inst getRegion] ne "NULL"} {
                    set anchored 1
                    break
                }
            }
        }
        if {$anchored} {
            continue
        }
    }
    lappend moving $inst
}

# RELAXATION
set position [dict create]
foreach inst $moving {
    dict set position $inst [$inst getLocation]
}
for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $moving {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach net [signal_nets $inst $net_limit] {
            set net_x 0.0
            set net_y 0.0
            set pins 0
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2}]
                set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2}]
                incr pins
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [[$other getMTerm] getName] in {SI SE}} {
                    continue
                }
                if {[dict exists $position $other_inst]} {
                    lassign [dict get $position $other_inst] other_x other_y
                } elseif {[[$other_inst getMaster] isBlock]} {
                    lassign [$other getAvgXY] found other_x other_y
                    if {!$found} {
                        continue
                    }
                } else {
                    lassign [$other_inst getLocation] other_x other_y
                }
                set net_x [expr {$net_x + $other_x}]
                set net_y [expr {$net_y + $other_y}]
                incr pins
            }
            if {$pins} {
                set sum_x [expr {$sum_x + $net_x / $pins}]
                set sum_y [expr {$sum_y + $net_y / $pins}]
                incr count
            }
        }
        if {$count} {
            dict set position $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}

# PLACEMENT
set to_edge 0
foreach inst $moving {
    lassign [dict get $position $inst] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    set side [engine_under $x $y]
    if {[llength $side]} {
        lassign $side x_low y_low x_high y_high toward_spine
        if {$toward_spine > 0} {
            set x [expr {$x_high + $outside}]
        } else {
            set x [expr {$x_low - $outside - [[$inst getMaster] getWidth]}]
        }
        incr to_edge
    }
    $inst setLocation $x $y
}
puts "engine spill: [llength $moving] cells moved together, $to_edge of them to an engine's pin edge, $to_port port buffers at their ports"

source [file join [file dirname [info script]] port_buffers.tcl]
