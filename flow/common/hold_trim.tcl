# HOLD BUFFERS ON LATE PATHS
# Hold repair before routing put delay buffers on paths that sign-off later
# found late for setup and far from a hold miss: on engine run 17 the worst
# setup path (-113.1 ps) ran through three of them, about 53 ps at SS, into an
# end with 71.8 ps of hold slack at FF. With both corners loaded, a hold
# buffer whose output misses setup and keeps more than min_hold of hold slack
# is removed, one buffer of a chain each round, and the changed nets are
# routed again.
proc hold_trim {min_hold rounds} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set candidates {}
        foreach cell [get_cells -quiet hold*] {
            if {![string match BUF* [get_property $cell ref_name]]} {
                continue
            }
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set setup [get_property $output slack_max]
            set hold [get_property $output slack_min]
            if {$setup ne "" && $hold ne "" && $setup < 0 && $hold > $min_hold} {
                lappend candidates $cell
            }
        }
        set names [lmap cell $candidates { get_full_name $cell }]
        set chosen {}
        foreach cell $candidates {
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
            if {$driver ne "" && [get_full_name [get_cells -of_objects $driver]] in $names} {
                continue
            }
            lappend chosen $cell
        }
        puts "hold trim: round $round, [llength $chosen] of [llength $candidates] hold buffers on late paths removed"
        # remove_buffers without names strips every buffer, so an empty list
        # must end here.
        if {![llength $chosen]} {
            break
        }
        global_route -start_incremental
        remove_buffers $chosen
        global_route -end_incremental
        detailed_route
        incr total [llength $chosen]
    }
    return $total
}
