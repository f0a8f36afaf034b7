# AFTER GLOBAL PLACEMENT
# Stray cells go back to the spine before repair buffers their nets and
# before the scan chains are ordered by location.
set ::spill_channels 1
source [file join [file dirname [info script]] engine_spill.tcl]
set ::spill_channels 0
source [file join [file dirname [info script]] scan_stitch.tcl]
