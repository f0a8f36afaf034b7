# ROUTED DATABASE
# Runs under the flow's make (target run), which gives the level's libraries,
# corners and results folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

proc read_extracted {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    # one reading a corner, or the fast corner keeps the slow one's wires
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $::env(RESULTS_DIR)/$name.spef
    }
}

# BEFORE
read_extracted 5_2_route_pre_eco
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
report_tns

# REPAIR ROUNDS
# Each round repairs setup and hold on extracted wires, routes the changed
# nets again and keeps the round only where it gains.
set eco_drc $::env(REPORTS_DIR)/5_eco_drc.rpt
file delete $eco_drc
repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args [list -output_drc $eco_drc]

# AFTER
read_extracted 5_2_route_eco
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
puts [format "eco: setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d wiring faults, %d router violations" \
    $setup_before $setup_after $hold_before $hold_after $faults $violations]

# FIGURES
set stream [open $::env(LOG_DIR)/5_2_eco.json w]
puts $stream [format {{"eco__timing__setup__ws": %.3f, "eco__timing__hold__ws": %.3f, "eco__route__wiring_faults": %d, "eco__route__drc_errors": %d}} \
    $setup_after $hold_after $faults $violations]
close $stream
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
