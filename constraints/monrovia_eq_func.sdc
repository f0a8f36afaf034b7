# CLOCKS
create_clock -name clk -period 678 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROL
# Scan enable is held low in functional mode, so the scan inputs of the flops
# are not timed here.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The 2048x39 RAM has a typical view only, so its arcs get twice the derate of
# the kit's cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# PORT BUDGETS
# Synthesis sets ::synthesis_port_clock and times them from the registers'
# clock edge on virtual clocks of the same periods, since it has no tree to
# take a mean arrival from.
source /opt/signoff/sdc.tcl
if {[info exists ::synthesis_port_clock]} {
  create_clock -name clk_at_registers -period 678
  create_clock -name reg_clk_at_registers -period 5000
  set core_clock {-clock clk_at_registers}
  set register_clock {-clock reg_clk_at_registers}
} else {
  set core_clock [at_mean_arrival clk]
  set register_clock [at_mean_arrival reg_clk]
}

proc ports_in {direction patterns} {
  get_ports -filter "direction == $direction" $patterns
}

# front end, west edge
set_input_delay {*}$core_clock -max 300 [ports_in input {tone_* desc_*}]
set_input_delay {*}$core_clock -min 0 [ports_in input {tone_* desc_*}]
set_output_delay {*}$core_clock -max 300 [ports_in output {tone_* desc_*}]
set_output_delay {*}$core_clock -min 0 [ports_in output {tone_* desc_*}]

# LDPC decoder, east edge
set_input_delay {*}$core_clock -max 370 [ports_in input {prior_* llr_*}]
set_input_delay {*}$core_clock -min 0 [ports_in input {prior_* llr_*}]
set_output_delay {*}$core_clock -max 370 [ports_in output {prior_* llr_*}]
set_output_delay {*}$core_clock -min 0 [ports_in output {prior_* llr_*}]

# register port, north edge
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$register_clock -max 2000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# scan outputs, driven by the last flop of each chain
# Chains 0 to 38 shift on clk and chain 39 on reg_clk.
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_out "scan_out\[$chain\]"
}
set_output_delay {*}$core_clock -max 271.2 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_output_delay {*}$register_clock -max 2000 [get_ports {scan_out[39]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[39]}]
# In functional mode scan_out carries no information (Monrovia-EQ interface,
# section Scan), so no path to it is timed here. The shift mode times every
# chain end against the tester's budget.
set_false_path -to [get_ports {scan_out[*]}]

# SCAN INPUTS
# With scan_en low, scan_in changes no flop, yet it reaches the engines' scan
# pins with no top register between. It is taken as asynchronous here and
# bounded to one core period, since a 40% budget on both sides of the engine
# pin leaves no time for the wire. The shift mode times it to its budget.
set_max_delay 678 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# RESET INPUTS
# Both resets are asynchronous pins that enter a two-flop reset synchronizer
# in their own clock. The wire to the first stage is bounded to one core
# period, and hold does not apply to an asynchronous pin.
set_max_delay 678 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK DOMAIN CROSSINGS
# reg_clk and clk have no phase relation, and register requests, held address
# and data, read data and acknowledges cross only through the handshake
# synchronizers in regs. Each crossing wire is bounded to one core period so
# that held data settles before the synchronized request samples it.
set_max_delay 678 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between unrelated clocks has no meaning, because the synchronizers and
# the handshake order the transfers.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
