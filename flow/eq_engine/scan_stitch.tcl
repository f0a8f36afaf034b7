# Eight chains of equal length, stitched by location. The flops are walked
# in a serpentine over vertical stripes of 5 um, and the walk is cut into
# eight runs. SDFH has only QN, so the data inverts at every flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set stripe [expr {5.0 * $dbu}]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $stripe)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend flops [list $column $key $inst]
    }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set total [llength $flops]
if {$total < $chains} {
    error "scan_stitch: only $total scan flops"
}

proc is_first_sync_stage {inst} {
    regexp {u_reset_sync/sample\[0\]|u_sync\w*/sample\[0\]} [$inst getName]
}

proc clean_tie {net} {
    # A tie cell that drove a scan output goes once nothing else reads it.
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy [$iterm getInst]
                odb::dbNet_destroy $net
            }
            return
        }
    }
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lmap entry [lrange $flops $first $last] {lindex $entry 2}]

    # No chain may end on the first stage of a synchronizer.
    if {[is_first_sync_stage [lindex $members end]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    # scan_in to the first flop
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port_in getNet]
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[llength [$block getNets]]"]
            [$inst findITerm QN] connect $previous
        }
    }

    # last flop to scan_out, through the port buffer where there is one
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$port_out getNet]
    set driver NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        set tie_net $out_net
        $port_out disconnect
        $port_out connect $previous
    }
    clean_tie $tie_net
    puts "scan_stitch: chain $chain has [llength $members] flops"
}
