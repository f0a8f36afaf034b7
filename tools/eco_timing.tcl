# ROUTED DATABASE
# Runs under the flow's make (target run), in two sessions (ECO_SESSION). The
# slow session loads the slow corner alone, repairs setup and brings the SLVT
# share under the cap. The joint session loads both corners, so that its hold
# repair at the fast corner stops where setup at the slow corner would fail.
# A fast session of its own had put up to eight delay buffers on a data input
# that missed hold at FF by 18 ps, which cost 170 ps of setup at SS that it
# could not see (top run 18).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ECO_SLVT_SCRIPT)
# A session that reads the database itself must set the forbidden cells apart
# itself: without this, hold repair had put fractional-drive delay cells
# (HB1xp67) on the top's output ports, at 0.53 ns of slew at SS.
set_dont_use $::env(DONT_USE_CELLS)
set session $::env(ECO_SESSION)
set ::corners $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set ::clock_tree_built 1

# CONSTRAINTS
# For its repair the joint session also reads ECO_PORT_HOLD_TCL, where a
# level sets it: a hold margin of the level's own for some data ports, which
# the session's small margin would not give them. The figures before and
# after repair are timed on the constraints alone.
proc read_constraints {{margin 0}} {
    read_sdc $::env(ECO_SDC)
    if {$margin && $::env(ECO_SESSION) eq "both" && [info exists ::env(ECO_PORT_HOLD_TCL)] &&
        $::env(ECO_PORT_HOLD_TCL) ne ""} {
        source $::env(ECO_PORT_HOLD_TCL)
    }
    set_propagated_clock [all_clocks]
}
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# PORT NETS
# Repair leaves the nets at the data ports alone, so that a delay for hold
# goes in behind the port buffer and the port buffer keeps driving the
# port's load (a delay cell at a top output had cost 90 ps into 22 fF at SS).
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    lappend port_nets [$net getName]
}
set port_nets [lsort -unique $port_nets]
set_dont_touch [get_nets $port_nets]
puts "eco: [llength $port_nets] port nets kept as they are"

# The kit has one set of extraction rules, so every corner reads one SPEF.
proc read_parasitics {name} {
    if {[llength $::corners] == 1} {
        read_spef $::env(RESULTS_DIR)/$name.spef
        return
    }
    foreach corner $::corners {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

proc read_extracted {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_parasitics $name
}

# BEFORE
# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read before extraction, they
# had picked a register 22 ps ahead of the mean at FF (top run 18), so they
# are read again on the extracted wires, and the parasitics after them, since
# a port load set later is timed wrongly until the SPEF is read again.
read_extracted 5_2_eco_${session}_before
read_constraints
read_parasitics 5_2_eco_${session}_before
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
read_constraints 1
read_parasitics 5_2_eco_${session}_before

# HOLD BUFFERS ON LATE PATHS
# Only the joint session sees hold at the fast corner.
if {$session eq "both"} {
    source $::env(ECO_HOLD_TRIM_SCRIPT)
    if {[hold_trim 30 3]} {
        read_extracted 5_2_eco_${session}_trimmed
    }
}

# HOLD MARGIN
# The joint session keeps a small margin only (ECO_FAST_HOLD_MARGIN): at FF
# the data ports sit within a few ps of their hold bound, and the flow's
# margin there had put about eleven delay buffers on each such end.
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {$session eq "both"} {
    set hold_margin $::env(ECO_FAST_HOLD_MARGIN)
}

# REPAIR ROUNDS
# Each round repairs setup and hold on extracted wires, routes the changed
# nets again and keeps the round only where it gains. The joint session keeps
# every cell's threshold voltage, so the SLVT share stays where the slow
# session left it.
set eco_drc $::env(REPORTS_DIR)/5_eco_${session}_drc.rpt
file delete $eco_drc
set repair_args {}
if {$session eq "both"} {
    set_opt_config -keep_sizing_vt 1
    set repair_args [list -skip_vt_swap]
}
repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin 0 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args [list -output_drc $eco_drc] \
    -repair_args $repair_args

# SLVT SHARE
# Only in the slow session, which is where repair spends SLVT cells.
if {$session eq "slow"} {
    read_extracted 5_2_eco_${session}_repaired
    slvt_recover $::env(ECO_SLVT_CAP) 30 80

    # Repair once more with every cell's threshold voltage kept, to win back
    # by sizing and buffering some of the slack that the swaps cost. This
    # round also works on the ends that the stored setting leaves where they
    # stand, and keeps any gain. With those left alone, engine run 21 kept
    # nine ends at -22 ps, the worst with its capture register clocked 75 ps
    # ahead of its launch register.
    set_opt_config -keep_sizing_vt 1 -close_reachable 0
    repair_routed_timing -rounds 2 -all_gains -setup_margin 0 -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args [list -output_drc $eco_drc] \
        -repair_args [list -skip_vt_swap]
    set_opt_config -close_reachable 1
    read_extracted 5_2_eco_${session}_kept
    slvt_recover $::env(ECO_SLVT_CAP) 30 10
}

# The joint session's hold buffers may be SLVT, so the share is brought
# under the cap once more, by swaps alone.
if {$session eq "both"} {
    read_extracted 5_2_eco_${session}_repaired
    slvt_recover $::env(ECO_SLVT_CAP) 30 20
}

# AFTER
unset_dont_touch [get_nets $port_nets]
read_constraints
read_extracted 5_2_eco_${session}
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
report_tns
set faults [check_wiring]

# Without a routed round the router's own report stands.
if {![file exists $eco_drc]} {
    set eco_drc $::env(REPORTS_DIR)/5_route_drc.rpt
}
set stream [open $eco_drc]
set violations [regexp -all {violation type} [read $stream]]
close $stream
if {![design_is_routed]} {
    error "eco: the repaired design has unrouted nets"
}
lassign [slvt_share] total slvt
puts [format "eco %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d wiring faults, %d router violations, SLVT %.1f%%" \
    $session $setup_before $setup_after $hold_before $hold_after $faults $violations [expr {100.0 * [llength $slvt] / $total}]]

# FIGURES
set stream [open $::env(LOG_DIR)/5_2_eco_${session}.json w]
puts $stream [format {{"eco_%s__timing__setup__ws": %.3f, "eco_%s__timing__hold__ws": %.3f, "eco__route__wiring_faults": %d, "eco__route__drc_errors": %d}} \
    $session $setup_after $session $hold_after $faults $violations]
close $stream
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
