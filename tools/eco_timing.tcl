# ROUTED DATABASE
# Runs under the flow's make (target run) with one corner in CORNERS, which
# gives that corner's libraries alone. With both corners in one session the
# port delays at the mean clock arrival take the fast corner's latency in the
# slow scene, so each corner is repaired in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ECO_SLVT_SCRIPT)
# A session that reads the database itself must set the forbidden cells apart
# itself: without this, hold repair had put fractional-drive delay cells
# (HB1xp67) on the top's output ports, at 0.53 ns of slew at SS.
set_dont_use $::env(DONT_USE_CELLS)
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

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

proc read_extracted {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}

# BEFORE
read_extracted 5_2_eco_${corner}_before
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]

# HOLD MARGIN
# The fast session keeps a small margin only (ECO_FAST_HOLD_MARGIN): at FF the
# data ports sit within a few ps of their hold bound, and the flow's margin
# there had put about eleven delay buffers on each such end, which cost up to
# 145 ps of setup at SS that this session can't see.
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {$corner eq "fast" && [info exists ::env(ECO_FAST_HOLD_MARGIN)]} {
    set hold_margin $::env(ECO_FAST_HOLD_MARGIN)
}

# REPAIR ROUNDS
# Each round repairs setup and hold on extracted wires, routes the changed
# nets again and keeps the round only where it gains.
set eco_drc $::env(REPORTS_DIR)/5_eco_${corner}_drc.rpt
file delete $eco_drc
repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin 0 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args [list -output_drc $eco_drc]

# SLVT SHARE
# Only at the slow corner, which is where repair spends SLVT cells.
if {$corner eq "slow"} {
    read_extracted 5_2_eco_${corner}_repaired
    slvt_recover $::env(ECO_SLVT_CAP) 30 40

    # Repair once more with every cell's threshold voltage kept, to win back
    # by sizing and buffering some of the slack that the swaps cost.
    set_opt_config -keep_sizing_vt 1
    repair_routed_timing -rounds 2 -setup_margin 0 -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args [list -output_drc $eco_drc] \
        -repair_args [list -skip_vt_swap]
    read_extracted 5_2_eco_${corner}_kept
    slvt_recover $::env(ECO_SLVT_CAP) 30 10
}

# AFTER
unset_dont_touch [get_nets $port_nets]
read_extracted 5_2_eco_${corner}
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
    $corner $setup_before $setup_after $hold_before $hold_after $faults $violations [expr {100.0 * [llength $slvt] / $total}]]

# FIGURES
set stream [open $::env(LOG_DIR)/5_2_eco_${corner}.json w]
puts $stream [format {{"eco_%s__timing__setup__ws": %.3f, "eco_%s__timing__hold__ws": %.3f, "eco__route__wiring_faults": %d, "eco__route__drc_errors": %d}} \
    $corner $setup_after $corner $hold_after $faults $violations]
close $stream
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
