
# SCAN ENABLE IN THE FLOW
# The functional mode holds scan_en low. The flow frees it again, so that the
# shift paths into SI stay timed and get their hold repaired, and drops only
# its setup, which mode shift signs off at 10 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
