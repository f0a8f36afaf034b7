include = "signoff/eq_engine.limits.toml"
design = "designs/eq_engine.json"
patience = 3                              # about 430,000 routed cells

[vars]
build = "build"                           # -D build=... for another build folder

[files]
synth = "$build/eq_engine/synth/eq_engine.v"
def = "$build/eq_engine/final/eq_engine.def"
gds = "$build/eq_engine/final/eq_engine.gds"

# COMMITTED HAND-OFF VIEWS (make committed-views writes the built ones)
[[rebuilt]]
committed = "handoff/eq_engine/eq_engine.lef"
built = "$build/views/eq_engine/eq_engine.lef"

[[rebuilt]]
committed = "handoff/eq_engine/eq_engine_*.lib"
built = "$build/views/eq_engine/eq_engine_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/eq_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_engine_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]             # partition ports arrive at 40% of the period
output_pct = [0.0, 40.0]            # and leave by 40%
driver = "BUFx4_ASAP7_75t_L"
load_ff = 31.0                      # largest load in the top's layout, 25.3 fF, plus 20%

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]             # tester, 4 ns of the 10 ns shift period
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 31.0                      # largest load in the top's layout, 25.3 fF, plus 20%

[[macro]]
name = "fakeram_256x128"
model = "tb/sram_256x128_checks.sv"   # checks chip enable and observation words

# the top's prior buffers, for the top-level bench only
[[macro]]
name = "fakeram7_2048x39"
model = "tb/prior_ram_errors.sv"   # flips bits of chosen words for the ecc run

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]"]
reason = "configuration registers take write data bits 15:0 only, and command bits 44:33 are zero and ignored (Monrovia-EQ interface, section Engine windows; specification, section Partition ports)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the partition pin and enters only the two-flop reset synchronizer"

# COVERAGE
[[coverage.exclude]]
module = "cfg"
text = ["if (excess_valid == 2'b11) begin", "excess_top = $signed(excess[0]) > $signed(excess[1]) ? excess[0] : excess[1];"]
reason = "the solve pipelines serve one slot at a time, so the two slots never close a measured iteration in the same cycle"

[[coverage.exclude]]
module = "sched"
text = ["default: begin"]
reason = "phase and pass kind use every code that the slot sequence can reach, so no input leads to an unused code"

[[coverage.exclude]]
module = "ep_scalar"
text = ["default: begin"]
reason = "no input leads to an unused state code of the scalar unit"
