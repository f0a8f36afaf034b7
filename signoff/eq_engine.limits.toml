kind = "block"
kit = "asap7"
cells = 124000                      # ceiling: twice the planned 62,000 cells

[limits]
ir_drop_pct = 0.5                   # the partition's share of the 2% static drop; the top has 1.5

[routing]
top_layer = "M6"                    # partitions route M1 to M6
top_supply_layer = "M6"             # M7 over a partition belongs to the top's grid

[power]
macro_mw.fakeram_256x128 = 4.0      # estimate, abstract SRAM model

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.678                   # 1.475 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]
