# Slow-corner timing of a saved stage, for the run records.
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
# With a built tree the port budgets count from the mean clock arrival.
set ::clock_tree_built $::env(PLACED_CLOCK)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(PLACED_CLOCK)} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
