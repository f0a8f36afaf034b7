tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# SHORT ROWS
# The stock insertion leaves rows under 14 um without a tap. Each such row
# gets one at its west end so that its cells stay within the tap distance.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set has_tap 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set has_tap 1
                break
            }
        }
    }
    if {!$has_tap} {
        set inst [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus LOCKED
        incr added
    }
}
puts "taps: $added short rows tapped by hand"
