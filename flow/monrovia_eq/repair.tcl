# PORT BUDGETS AFTER THE TREE
# The port delays are read again now that the tree exists, so that they count
# from the mean clock arrival and not from an ideal edge.
set ::clock_tree_built 1

# ROOM BESIDE THE LEAF BUFFERS
# On top run 28, 19 leaf buffers of the tree sat abutted in the two rows that
# share the VDD rail at y 217.35 um in the east edge strip, and that rail
# dropped 1.69% against the top's 1.5%. With LEAF_BUFFER_PADDING above 0, each
# leaf buffer keeps that many sites free on either side, which spreads such a
# group over more rails.
if {$::env(LEAF_BUFFER_PADDING) > 0} {
    set_placement_padding -instances [get_cells clkbuf_leaf_*] \
        -left $::env(LEAF_BUFFER_PADDING) -right $::env(LEAF_BUFFER_PADDING)
    detailed_placement
}
source $::env(TOP_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
source [file join [file dirname [info script]] channels.tcl]
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
