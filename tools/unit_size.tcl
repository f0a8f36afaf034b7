lassign $argv top threads
set rtl_files [lrange $argv 2 end]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

set_thread_count $threads

# SAME SETTINGS AS THE LEVEL
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DFFHQx4_* DFFLQx4_* *x1p*_ASAP7_* *xp*_ASAP7_* SDF* ICG*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_memory_limit 8192

# One unit alone, without constraints, so the count is for area only.
read_rtl -top $top {*}$rtl_files
link_design $top
synthesize
stat
