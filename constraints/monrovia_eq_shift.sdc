# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROL
# Scan enable is held high for the whole shift, so every flop takes its scan
# input.
set_case_analysis 1 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Every port is at 40% of the 10 ns tester cycle. The register port and chain
# 39 belong to reg_clk.
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[39]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack scan_out[39]}]

set core_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk reg_clk rst_n reg_rst_n scan_en} && ![string match reg_* $name] && $name ne "scan_in\[39\]"} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![string match reg_* $name] && $name ne "scan_out\[39\]"} {
    lappend core_outputs $port
  }
}

set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# RESET INPUTS
# Both resets stay asynchronous pins in shift, each into its own two-flop
# synchronizer. The same one-period bound as in functional mode applies, and
# hold does not apply to an asynchronous pin.
set_max_delay 678 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK DOMAIN CROSSINGS
# The tester runs clk and reg_clk as separate clocks and every chain stays in
# one domain. The functional crossings through the handshake synchronizers
# keep the functional mode's bound, so that no layout change is needed for
# shift.
set_max_delay 678 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between unrelated clocks has no meaning, because the synchronizers and
# the handshake order the transfers.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
