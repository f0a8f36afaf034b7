
# SCAN INPUTS INTO THE ENGINES
# The functional constraints bound scan_in to one period with the clock
# latency left out. At an engine's scan pin the engine's view then adds 110
# to 122 ps of setup, which is the engine's own clock latency less its path
# to the chain's first flop, and the flow saw 155 ps to spare. Flat timing
# gives no such credit and follows the path to that flop, about 200 ps on,
# and missed the bound by 152.8 ps (top run 66, scan_in[26] into u_engine3),
# because repair had left chains of BUFx2 on these wires. The flow and the
# timing ECO therefore bound the top's part of these paths to 300 ps, and
# the slowest then reached its engine pin in 386 ps (trial top run 71).
set_max_delay 300 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_pins {u_engine*/scan_in[*]}]
