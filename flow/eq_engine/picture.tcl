foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# GLOBAL ROUTE FOR THE HEAT MAP
source [file dirname [info script]]/route.tcl
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $::env(REPORT)

# Offscreen, save_image leaves the routing heat map empty, so the map is
# dumped by gcell and drawn by our own script.
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(HEATMAP)
