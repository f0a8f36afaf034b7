kind = "block"
kit = "asap7"
cells = 70000                       # ceiling: twice the planned 35,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                   # the top's share of the 2% static drop; each partition has 0.5

[routing]
top_layer = "M7"                    # the top routes M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw.fakeram7_2048x39 = 5.0     # estimate, abstract SRAM model

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.678                   # 1.475 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0                     # register port, asynchronous to clk
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["tone_*", "desc_*"]
modes = ["func"]
input_ns = [0.0, 0.300]             # adjacent front end
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["prior_*", "llr_*"]
modes = ["func"]
input_ns = [0.0, 0.370]             # LDPC decoder across the die
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]               # L1 controller, 2.0 ns of the 5 ns period
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true                     # scan ports idle in functional mode
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]             # tester, 4 ns of the 10 ns shift period
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_iteration_excess_cycles"
max = 200                           # inner iteration at most 1.5M + 200 cycles, two slots interleaved
