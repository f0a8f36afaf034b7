# SYNTHESIS PATH MARGINS, ENGINE
# Read by tools/synth.tcl after the functional constraints; layout and
# sign-off never read it.
#
# gatesyn aims every path at the worst slack that it can reach. The
# transform's input twiddle products (sample or cavity word, select, 23 x 8
# partial product) miss the clock by about 49 ps by its own estimate, and
# held every other path of the engine to that miss: the solve's 26-bit term
# sum was built as a ripple of majority cells, 55 ps short at synthesis and
# 94 ps short after the layout's timing ECO (engine run 13). A margin of
# -50 ps on the twiddle product registers takes those paths out of the aim,
# so the rest is built for the clock, at high effort, and the twiddle paths
# are repaired in layout. With the margin on every transform register, the
# radix stages' sums were built as ripples too, and one of them was the
# engine's worst path at sign-off (-98.4 ps at SS, engine run 18); with the
# margin on the products alone, synthesis estimates the engine 50 ps short
# of the clock, against 135 ps (engine runs 19 and 18).
set_path_margin -50 -to [get_pins -hierarchical {u_xform*_twiddle.rr_*/D u_xform*_twiddle.ri_*/D u_xform*_twiddle.ir_*/D u_xform*_twiddle.ii_*/D}]
