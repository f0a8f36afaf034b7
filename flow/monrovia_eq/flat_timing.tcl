# INPUTS
# A file that can't be read, a loaded net without parasitics or a report line
# that doesn't parse ends the session with exit 1, so that make stops.
proc fail {message} {
    puts "FLAT-ERROR: $message"
    exit 1
}

foreach name {LIBS TOP_NETLIST ENGINE_NETLIST TOP_SPEF ENGINE_SPEF SDC} {
    foreach path $::env($name) {
        if {![file readable $path] || [file size $path] == 0} {
            fail "$name: cannot read $path"
        }
    }
}

# NETLISTS
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -hier monrovia_eq]} {
    fail "link_design monrovia_eq failed"
}

set engines [get_cells -filter "ref_name == eq_engine" *]
if {[llength $engines] != $::env(ENGINE_COUNT)} {
    fail "found [llength $engines] engine instances, expected $::env(ENGINE_COUNT)"
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach engine $engines {
    read_spef -path [get_full_name $engine] $::env(ENGINE_SPEF)
}

# PORT BUDGET REFERENCE
# The top's SDC counts its port budgets from the mean clock arrival at its
# registers. Flat, the engines' registers would join that mean and move it by
# their own trees, so the SDC is read without the sign-off helper, and this
# proc takes the reference pin from the top's own registers, as the top's
# sign-off does.
proc at_mean_arrival {clock} {
    set_propagated_clock [all_clocks]
    set engine_prefixes [lmap engine $::engines { string cat [get_full_name $engine] / }]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[lsearch -exact [lmap prefix $engine_prefixes { string match $prefix* $name }] 1] >= 0} {
            continue
        }
        if {[get_property [get_cells -of_objects $pin] is_macro]} {
            continue
        }
        with_output_to_variable text [list report_arrival $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            fail "no arrival of $clock at $name: $text"
        }
        lappend arrivals [list [expr {($early + $late) / 2}] $name]
    }
    if {![llength $arrivals]} {
        fail "no register of the top on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 0 }]] / [llength $arrivals]}]
    set nearest [lindex [lsort -real -index 0 [lmap item $arrivals { list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1] }]] 0 1]
    puts [format "port budgets of %s count from %s, mean arrival %.1f over %d registers" $clock $nearest $mean [llength $arrivals]]
    list -clock $clock -reference_pin [get_pins $nearest]
}

# CONSTRAINTS
set sdc [file rootname $::env(REPORT)].sdc
set in [open $::env(SDC)]
set out [open $sdc w]
foreach line [split [read $in] "\n"] {
    if {![string match "source */signoff/sdc.tcl" [string trim $line]]} {
        puts $out $line
    }
}
close $in
close $out
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# The engine's 256x128 RAMs have a typical view only. The engine's own SDC
# gives their arcs 10% either way, and the top's SDC doesn't name them.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# ANNOTATION
# A driver without load (an unused half-adder output or RAM bit) has no wire,
# so only loaded drivers count against the limit.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial -1
set listed 0
foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    } elseif {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set listed $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    } elseif {[regexp {^\S+$} $line]} {
        lappend unannotated $line
    } else {
        fail "annotation report: unparsed line '$line'"
    }
}
if {$partial < 0 || [llength $unannotated] < $listed} {
    fail "annotation report: counts not found"
}
set loaded 0
foreach name $unannotated {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        fail "annotation report: no pin $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr loaded
        if {$loaded <= 10} {
            puts "unannotated: $name"
        }
    }
}
puts "annotation: $listed drivers without parasitics, $loaded of them loaded, $partial in part"
if {$loaded + $partial > $::env(MAX_UNANNOTATED)} {
    fail "[expr {$loaded + $partial}] loaded drivers lack parasitics, more than $::env(MAX_UNANNOTATED)"
}

# TIMING
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $::env(REPORT)

# Worst setup and hold end points, from the short report
with_output_to_variable ends {report_checks -path_delay min_max -group_path_count 3 -format end}
set worst {}
foreach line [split $ends "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$} $line]} {
        continue
    } elseif {[regexp {^(\S+) group (.+)$} $line -> check group]} {
        set kind [string map {" " _} "$check/$group"]
    } elseif {[regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint cell required arrival slack]} {
        lappend worst [list $kind $endpoint $slack]
    } else {
        fail "end point report: unparsed line '$line'"
    }
}
if {![llength $worst]} {
    fail "end point report: no paths"
}

# SUMMARY
set out [open $::env(SUMMARY) w]
puts $out [format "%-6s %-5s setup_wns %.1f setup_tns %.1f setup_failing %d hold_wns %.1f hold_tns %.1f hold_failing %d annotated_missing %d" \
    $::env(MODE) $::env(CORNER) $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing [expr {$loaded + $partial}]]
foreach path $worst {
    puts $out [format "%-6s %-5s path %s %s %s" $::env(MODE) $::env(CORNER) {*}$path]
}
close $out
