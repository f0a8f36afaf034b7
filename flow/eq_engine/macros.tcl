set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# RAMS BY STORE
# Slot 0 takes the upper RAM of each column and slot 1 the lower one.
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    if {![regexp {u_xform(\d).*?(obs|cav|tbuf)\D*?(\d)} [$inst getName] -> slot store bank]} {
        error "macros: no store for RAM [$inst getName]"
    }
    dict set rams $store$bank $slot $inst
}
if {[dict size $rams] != 9} {
    error "macros: found [dict size $rams] RAM columns, expected 9"
}

set ram_width 16.74               ;# 16.72 um rounded up to the 0.054 um site
set ram_height 84.0
set channel 16.0                 ;# 14 um of rows once the 1 um row halos are cut
set pair_gap 0.54                ;# between back-to-back columns, 10 sites
set stack_gap 0.48               ;# between stacked RAMs, 10 M4 tracks
set site 0.054
set row 0.270

# The RAM views obstruct M4 to their edges, so abutted RAMs break M4
# spacing at every seam. Columns of a pair and the two RAMs of a column keep
# a small gap, which holds the M4 pins on their tracks.

# COLUMNS
# West group (observation and cavity stores): pairs back to back, pins facing
# outward into the west strip, the two channels and the datapath. East group
# (transform buffers): a pair facing the datapath and the channel, and one
# column facing that channel, with the port strip along the spine edge.
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set x [expr {$core_left + $channel}]
set columns {}
foreach {store orient gap} {
    obs0 R0 0  obs1 MY 1
    obs2 R0 0  cav0 MY 1
    cav1 R0 0  cav2 MY 0
} {
    lappend columns $store $orient $x
    set x [expr {$x + $ram_width + ($gap ? $channel : $pair_gap)}]
}
set datapath_left [expr {$x - $pair_gap}]

set x [expr {$core_right - $channel - $ram_width}]
foreach {store orient gap} {
    tbuf2 R0 1  tbuf1 MY 0  tbuf0 R0 0
} {
    lappend columns $store $orient $x
    set x [expr {$x - $ram_width - ($gap ? $channel : $pair_gap)}]
}
set datapath_right [expr {$x + $ram_width + $pair_gap}]
puts [format "macros: datapath %.1f um wide between the RAM groups" [expr {$datapath_right - $datapath_left}]]
if {$datapath_right - $datapath_left < $channel} {
    error "macros: no room for the datapath"
}

# The column stack is centred in the core on a row boundary.
set stack_bottom [expr {$core_bottom + floor(($core_height - 2 * $ram_height - $stack_gap) / 2 / $row) * $row}]

# place_macro puts the left-edge M4 pins on their tracks.
foreach {store orient x} $columns {
    foreach slot {0 1} {
        set inst [dict get $rams $store $slot]
        set y [expr {$stack_bottom + (1 - $slot) * ($ram_height + $stack_gap)}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
    }
}
