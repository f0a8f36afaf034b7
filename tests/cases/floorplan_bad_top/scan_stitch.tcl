set clk_chains {4 5}
set reg_chain 6
