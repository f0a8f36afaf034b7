
# PORT HOLD IN THE FLOW
# With both corners loaded in one session, the delays of data ports at the
# mean clock arrival take the fast corner's clock latency in the slow scene
# too. Hold repair then saw misses of about 300 ps on ports that meet hold by
# 70 ps and more when each corner is timed alone, and its buffers cost setup
# (top run 11: llr_tready got 320 ps of hold buffers, and met hold by 198 ps
# at SS and 74 ps at FF without them). The flow therefore leaves hold at the
# data ports to the timing ECO, which reads the budgets again on extracted
# wires before it repairs. Scan ports keep
# their hold repair, since shift has time to spare for over-buffering.
set flow_data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk reg_clk} && ![string match scan_* $name]} {
    lappend flow_data_inputs $port
  }
}
set flow_data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend flow_data_outputs $port
  }
}
set_false_path -hold -from $flow_data_inputs
set_false_path -hold -to $flow_data_outputs
