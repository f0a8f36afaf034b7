
# SCAN INPUT HOLD IN THE TIMING ECO
# The functional constraints leave scan_in out of hold, while mode shift
# times it from the mean clock arrival with no external delay. The timing
# ECO, which reads the port budgets again on extracted wires, takes the shift
# mode's minimum delays,
# so that hold repair covers the first flop of each top chain and the
# engines' scan pins. In the flow, with both corners loaded, the same lines
# gave about 300 ps of hold buffers, which broke the one-period bound on
# scan_in by 146 ps (top run 13, flat timing).
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set core_scan_in {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
}
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[39]}]
