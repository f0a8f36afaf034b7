lassign $argv top out_dir sdc threads
set rtl_files [lrange $argv 4 end]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_libs [glob -nocomplain $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_2048x39.lib]
if {[info exists ::env(SYNTH_EXTRA_LIBS)]} {
    lappend macro_libs {*}$::env(SYNTH_EXTRA_LIBS)
}

set_thread_count $threads

# LIBRARIES
# LVT is read first so that it gives the flops and clock buffers. The macro
# views come last, because the first file read sets the time unit (ps).
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
read_liberty {*}$macro_libs

# Flops are LVT only. DFFHQx4 has no scan twin, and the x1p/xp cells crowd
# the routing.
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DFFHQx4_* DFFLQx4_* *x1p*_ASAP7_* *xp*_ASAP7_* SDF* ICG*}

# REGISTER POLICY
# Registers keep their RTL names and polarity, so that the equivalence and
# sign-off checks can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# MEMORY INFERENCE
# The top's LLR output queues (4,448 bits each) have no RAM macro and are
# built from flip-flops, so the limit sits above them.
set_memory_limit 8192

# DESIGN
read_rtl -top $top {*}$rtl_files
link_design $top
# Without a clock tree there is no mean arrival for the port budgets to count
# from: this flag makes the constraints put them on virtual clocks, which
# synthesis times from the registers' clock edge.
set ::synthesis_port_clock 1
read_sdc -read_dir /opt/signoff $sdc
# Path margins of synthesis alone (tools/synth_margin_TOP.sdc), see there.
set margin_file [file join [file dirname [info script]] synth_margin_$top.sdc]
if {[file exists $margin_file]} {
    read_sdc $margin_file
}

# BUILD
# High effort builds at medium too and keeps the better netlist, for some
# 3% of the period at about five times the time (a few minutes here).
synthesize -effort high -stages $out_dir/stages
write_verilog -noattr $out_dir/$top.v
write_register_record $out_dir/registers.txt

# REPORTS
report_design_area
stat
report_cell_usage
report_wns
report_tns
report_checks -path_count 5
