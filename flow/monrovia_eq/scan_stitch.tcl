# The top's own flops form eight chains on scan_in[39:32], stitched by
# location after global placement. Chains 32 to 38 hold the clk flops and
# chain 39 the reg_clk flops, so every chain stays in one clock domain. SDFH
# has only QN, so the data inverts at every flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {5.0 * $dbu}]
set clk_chains {32 33 34 35 36 37 38}
set reg_chain 39

# CLOCK OF A FLOP
# Before the tree, a flop's clock net is a clock port's net or the output of a
# clock gate, whose own clock input leads back to the port.
proc clock_port {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
                foreach pin {CLK A} {
                    set input [$gate findITerm $pin]
                    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    return ""
}

set clk_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set column [expr {int($x / $stripe)}]
    set key [expr {$column % 2 ? -$y : $y}]
    set port [clock_port [[$inst findITerm CLK] getNet]]
    switch -- $port {
        clk     { lappend clk_flops [list $column $key $inst] }
        reg_clk { lappend reg_flops [list $column $key $inst] }
        default { error "scan_stitch: [$inst getName] has no clock from a port" }
    }
}

proc serpentine {flops} {
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}
}

# A synchronizer's first stage ends no chain. The database escapes the
# brackets of flattened names (sample\[0\]), so the test takes either form.
proc is_first_sync_stage {inst} {
    regexp {(u_reset_sync|u_\w*reset\w*|u_sync\w*|sync\w*)[./]sample\\?\[0\\?\]|sync\w*[./]first_stage} [$inst getName]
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

# A port buffer goes at its port, inside the core; detailed placement
# legalizes it.
proc place_at_port {block buffer port} {
    set pin [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 2000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc stitch {block chain members} {
    # No chain may end on the first stage of a synchronizer.
    if {[is_first_sync_stage [lindex $members end]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    # scan_in to the first flop, through a port buffer of our own: the top's
    # scan inputs read nothing before the stitch, so the flow buffered none of
    # them, and a port net straight into a flop leaves hold repair no net to
    # put a delay on (shift hold at scan_in[39] missed by 25 ps at SS). The
    # port buffers are kept from later repair, which had removed six of them.
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$port_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_port_$chain"]
        $port_in connect $in_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_in_buffer_$chain"]
    set previous [odb::dbNet_create $block "scan_in_chain_$chain"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $previous
    place_at_port $block $buffer $port_in
    $buffer setDoNotTouch 1
    incr ::scan_port_buffers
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
        # The flow's port buffering skips a port that a tie cell drives, so a
        # port buffer of our own goes in here, placed at the port inside the
        # core (the sign-off command wants a buffer between a port and logic).
        set tie_net $out_net
        $port_out disconnect
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_out_buffer_$chain"]
        set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
        $port_out connect $port_net
        [$buffer findITerm Y] connect $port_net
        [$buffer findITerm A] connect $previous
        place_at_port $block $buffer $port_out
        $buffer setDoNotTouch 1
        incr ::scan_port_buffers
    }
    clean_tie $tie_net
    puts "scan_stitch: chain $chain has [llength $members] flops"
}

# CHAINS
set ::scan_port_buffers 0
set ordered [serpentine $clk_flops]
set total [llength $ordered]
set count [llength $clk_chains]
if {$total < $count || [llength $reg_flops] == 0} {
    error "scan_stitch: $total clk flops and [llength $reg_flops] reg_clk flops"
}
for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    stitch $block [lindex $clk_chains $index] [lrange $ordered $first $last]
}
stitch $block $reg_chain [serpentine $reg_flops]
if {$::scan_port_buffers} {
    global_connect
}
puts "scan_stitch: $::scan_port_buffers scan port buffers added"
