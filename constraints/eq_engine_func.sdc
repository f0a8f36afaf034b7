# CLOCK
set period 678
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The RAM has a typical view only, so its arcs get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# Scan enable is low in functional mode, as at the top.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# The engine's outputs drive the top's wires to the spine and the edge strips.
# The largest such load in the top's routed layout is 25.3 fF (top run 20,
# make monrovia_eq-engine-loads), and 20% over it covers later top layouts, so
# the engine's own repair sizes its output buffers for 31 fF.
set_load 31.0 [all_outputs]

# PORT BUDGETS
# Partition ports arrive and leave at 40% of the period, counted from the
# mean clock arrival at the registers.
# Synthesis sets ::synthesis_port_clock and times them from the registers'
# clock edge on a virtual clock of the same period, since it has no tree to
# take a mean arrival from.
source /opt/signoff/sdc.tcl
if {[info exists ::synthesis_port_clock]} {
  create_clock -name clk_at_registers -period $period
  set outside {-clock clk_at_registers}
} else {
  set outside [at_mean_arrival clk]
}
set budget [expr {0.4 * $period}]
set inputs [get_ports {scan_en scan_in[*] obs_* cmd_valid cmd_data[*] prior_rd_data[*] llr_ready cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# RESET
# rst_n is asynchronous to clk and enters only the two-flop reset
# synchronizer, so it gets a one-period bound instead of a budget.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
