# PORT BUDGETS AFTER THE TREE
# The port delays are read again now that the tree exists, so that they count
# from the mean clock arrival and not from an ideal edge.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
