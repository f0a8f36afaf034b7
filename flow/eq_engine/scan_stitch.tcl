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

# A synchronizer's first stage ends no chain. The database escapes the
# brackets of flattened names (sample\[0\]), so the test takes either form.
proc is_first_sync_stage {inst} {
    regexp {(u_reset_sync|u_sync\w*)[./]sample\\?\[0\\?\]} [$inst getName]
}

# CHAIN ENDS
# The first and last flop of each chain face a scan port, and sign-off
# counts them as port registers, whose clocks must stay near the mean. Most
# flops sit behind the slot clock gates, whose branches the tree balances
# only coarsely: chain ends in the transform were clocked 63 ps after the
# mean at SS (engine run 18). Each chain therefore begins and ends on the
# free-running flop nearest to where its walk begins and ends.
proc is_free_running {inst} {
    set net [[$inst findITerm CLK] getNet]
    expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

set free {}
foreach entry $flops {
    set inst [lindex $entry 2]
    if {[is_free_running $inst] && ![is_first_sync_stage $inst]} {
        lappend free $inst
    }
}
if {[llength $free] < 2 * $chains} {
    error "scan_stitch: only [llength $free] free-running flops for the chain ends"
}

proc take_nearest {inst} {
    lassign [$inst getLocation] x y
    set best -1
    set best_distance 1e18
    set index 0
    foreach candidate $::scan_free {
        lassign [$candidate getLocation] candidate_x candidate_y
        set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set chosen [lindex $::scan_free $best]
    set ::scan_free [lreplace $::scan_free $best $best]
    return $chosen
}

set ::scan_free $free
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    lappend heads [take_nearest [lindex $flops $first 2]]
    lappend tails [take_nearest [lindex $flops $last 2]]
}
set ends [concat $heads $tails]
set flops [lmap entry $flops {
    if {[lindex $entry 2] in $ends} continue
    set entry
}]
set total [llength $flops]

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
    set members [concat [list [lindex $heads $chain]] \
        [lmap entry [lrange $flops $first $last] {lindex $entry 2}] [list [lindex $tails $chain]]]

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
