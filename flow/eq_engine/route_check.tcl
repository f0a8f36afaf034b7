# OPENS
# The router's own count covers spacing only, so the wiring is checked for
# opens by metal, and the count is written for the CI gate.
set faults [check_wiring]
set stream [open $::env(LOG_DIR)/5_2_route_check.json w]
puts $stream [format {{"routecheck__route__wiring_faults": %d}} $faults]
close $stream
