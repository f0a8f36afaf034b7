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
# -50 ps on the transform's register inputs takes those paths out of the
# aim, so the rest is built for the clock, at high effort. The transform
# paths are repaired in layout, as before.
set_path_margin -50 -to [get_pins -hierarchical u_xform*/D]
