# REPAIR SETTINGS OF THE TOP
# The engine's settings, and two more. The top's long crossings between the
# edge strips and strip B (500 to 630 um in one cycle) missed the clock by
# 27% after the tree, and at normal effort repair took them to be out of
# reach and left their weak repeaters as repair_design had placed them:
# 674 ps of buffers where the best wires take 186 ps (top run 57). High
# effort runs more rounds of repair: -176.4 ps after the timing ECO became
# -149.9 ps (trial top runs 58 and 59). Long late nets
# may also take a wider rule at global route; alone it changed nothing on
# trial top run 58, and it stays with high effort as tried.
source [file join [file dirname [info script]] layout_settings.tcl]
set_opt_config -wide_late_nets 4 -effort high
