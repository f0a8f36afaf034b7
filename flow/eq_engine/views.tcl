# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold at the top.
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

# WIRES
# A routed engine brings the extracted parasitics of its final database.
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# VIEWS
# The top adds the source latency of its own tree.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(LIB)
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
