# HOLD MARGIN OF THE EDGE INPUTS, FOR THE TIMING ECO'S REPAIR ONLY
# Read after the functional constraints in the ECO session that times the
# slow and fast corners together. The decoder's inputs at the east edge
# (prior_*, llr_*) enter registers that the sign-off timing clocks up to
# 16 ps later against the port budgets' reference register than the flow's
# extraction does: on trial top run 30 the session saw hold met (+2.2 ps),
# and sign-off failed hold on prior_tdata at FF (-13.7 ps) and on llr_tready
# at SS and TT (-11.2 and -12.2 ps). The flow's extraction gives vias no
# resistance, which the sign-off extraction does (a listed weakness). So for
# the repair their earliest arrival is taken 20 ps before the budget's, and
# the figures before and after repair are timed on the constraints alone.
set decoder_inputs [get_ports -filter "direction == input" {prior_* llr_*}]
set_input_delay {*}[at_mean_arrival clk] -min -20 $decoder_inputs
puts "eco: hold margin of 20 ps on [llength $decoder_inputs] decoder inputs"

# The west edge's inputs get the same margin: with the east edge's clock
# brought back to the mean, sign-off failed hold at FF at the west edge
# instead, by 10.7 ps on tone_tdata[6] (trial top run 69), where the joint
# session had seen hold met.
set front_inputs [get_ports -filter "direction == input" {tone_* desc_*}]
set_input_delay {*}[at_mean_arrival clk] -min -20 $front_inputs
puts "eco: hold margin of 20 ps on [llength $front_inputs] front-end inputs"
