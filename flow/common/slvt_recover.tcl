# SLVT RECOVERY
# Timing repair takes SLVT cells wherever they gain, which left 36% of the
# routed engine's cells SLVT against the specification's cap of 28%. SLVT
# cells whose outputs and input nets keep at least the margin of setup slack
# go back to LVT, most slack first, in rounds that time the design again,
# until the share is under the cap. A round that costs worst slack is taken
# back while free swaps remain. Once few free swaps are left, the rest are
# made at a cost in total slack, most slack first, among cells that keep 20
# ps more slack than the worst path. Where such a round still costs worst
# slack, its swaps that then lie within 10 ps of the old worst slack go back,
# and once a round keeps fewer than 50 swaps the rest may cost worst slack
# too. LVT and SLVT cells share one footprint, so the routes stand.
proc slvt_share {} {
    set total 0
    set slvt {}
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
            continue
        }
        incr total
        if {$vt eq "SL"} {
            lappend slvt $cell
        }
    }
    return [list $total $slvt]
}

# The worst setup slack at a cell's outputs and at the drivers of its inputs,
# since an LVT input loads the net before it a little more.
proc slvt_cell_slack {cell} {
    set worst 1e9
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net ne ""} {
            lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
        }
    }
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc slvt_swap {cell vt} {
    set master [get_property $cell ref_name]
    set other [regsub {_ASAP7_75t_(L|SL)$} $master "_ASAP7_75t_$vt"]
    replace_cell $cell [lindex [get_lib_cells */$other] 0]
}

proc slvt_recover {cap margin rounds} {
    set forced 0
    set costly 0
    for {set round 1} {$round <= $rounds} {incr round} {
        if {$costly} {
            set margin -1e9
        } elseif {$forced} {
            set margin [expr {[worst_slack -max] + 20.0}]
        }
        lassign [slvt_share] total slvt
        set excess [expr {[llength $slvt] - int(floor($cap * $total))}]
        puts [format "slvt: round %d, %d of %d cells SLVT (%.1f%%)" $round [llength $slvt] $total \
            [expr {100.0 * [llength $slvt] / $total}]]
        if {$excess <= 0} {
            return 1
        }

        set candidates {}
        foreach cell $slvt {
            if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
                continue
            }
            set master [get_property $cell ref_name]
            set lvt [regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L}]
            set lvt_cell [lindex [get_lib_cells -quiet */$lvt] 0]
            if {$lvt_cell eq ""} {
                continue
            }
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            if {1 in [lmap pin $outputs { sta::is_clock $pin }]} {
                continue
            }
            set worst [slvt_cell_slack $cell]
            if {$worst > $margin} {
                lappend candidates [list $worst $cell $lvt_cell]
            }
        }

        # A swap also takes slack from the paths through the cells around it,
        # so each free round swaps at most a sixth of the excess and a quarter
        # of the candidates before the design is timed again.
        if {$forced} {
            set count [expr {min($excess, max(2000, $excess / 3), [llength $candidates])}]
        } else {
            set count [expr {min($excess, max(1000, $excess / 6), max(1, [llength $candidates] / 4))}]
        }
        if {!$forced && $count < 100} {
            set candidates {}
        }
        if {![llength $candidates]} {
            if {$costly} {
                return 0
            } elseif {$forced} {
                set costly 1
                puts "slvt: no swap keeps the worst path, so the rest may cost it"
            } else {
                set forced 1
                puts "slvt: few swaps are free any more, so the rest cost total slack"
            }
            continue
        }
        set before [worst_slack -max]
        set swapped [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$count - 1}]]
        foreach candidate $swapped {
            replace_cell [lindex $candidate 1] [lindex $candidate 2]
        }
        set after [worst_slack -max]
        if {$forced && !$costly && $after < $before - 0.5} {
            # Only the swaps that now lie on paths near the old worst slack
            # go back.
            set back 0
            foreach candidate $swapped {
                set cell [lindex $candidate 1]
                if {[slvt_cell_slack $cell] < $before + 10.0} {
                    slvt_swap $cell SL
                    incr back
                }
            }
            set after [worst_slack -max]
            puts [format "slvt: round %d took back %d of %d swaps on the worst paths, setup %.1f ps" \
                $round $back $count $after]
            if {$count - $back < 50} {
                set costly 1
            }
        } elseif {!$forced && $after < $before - 0.5} {
            foreach candidate $swapped {
                slvt_swap [lindex $candidate 1] SL
            }
            set margin [expr {2 * $margin}]
            puts [format "slvt: round %d took back %d swaps (setup %.1f ps), margin now %.0f ps" $round $count $after $margin]
        } else {
            puts [format "slvt: round %d swapped %d cells to LVT, setup %.1f ps" $round $count $after]
        }
    }
    lassign [slvt_share] total slvt
    return [expr {[llength $slvt] <= int(floor($cap * $total))}]
}
