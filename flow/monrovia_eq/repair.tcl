# PORT BUDGETS AFTER THE TREE
# The port delays are read again now that the tree exists, so that they count
# from the mean clock arrival and not from an ideal edge.
set ::clock_tree_built 1

# UNIT RESET CLOCK
# The unit reset register in strip B drives every block's synchronous reset,
# and its path to the LLR output queue at the east edge crosses half the die
# through some 300 ps of buffers: the worst setup path of trial top runs 45
# and 46 (-147 and -206 ps). Its clock is taken from three levels up the
# tree, about 100 ps earlier at SS. Hold on its nearer loads is left to the
# repair below and to the timing ECO.
set reset_register [[ord::get_db_block] findInst {unit_reset$_DFF_P_}]
set clock_pin [$reset_register findITerm CLK]
set tap [$clock_pin getNet]
for {set level 0} {$level < 3} {incr level} {
    set driver NULL
    foreach iterm [$tap getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
        break
    }
    set tap [[$driver findITerm A] getNet]
}
$clock_pin disconnect
$clock_pin connect $tap
puts "repair: unit_reset clocked from [$tap getName], $level levels up the tree"

# LEAF BUFFERS IN THE REGIONS
# The tree's buffers join no region, and legalization took the leaf buffers
# of the east edge's registers to the region's ends and into the channel, up
# to 40 um from their sinks: those port registers' clocks spread from -28 to
# +98 ps about the mean (trial top run 44). A leaf buffer whose sinks all lie
# in one region joins that region, at the centre of its sinks.
set joined 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set home NULL
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$iterm getNet] getITerms] {
            set sink_inst [$sink getInst]
            if {$sink_inst eq $inst} {
                continue
            }
            set region [$sink_inst getRegion]
            if {$region eq "NULL" || ($home ne "NULL" && $region ne $home)} {
                set home NULL
                set sinks 0
                break
            }
            set home $region
            lassign [$sink_inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr sinks
        }
    }
    if {$sinks == 0 || [$inst getRegion] ne "NULL"} {
        continue
    }
    $home addInst $inst
    $inst setLocation [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}]
    incr joined
}
puts "repair: $joined leaf buffers joined their sinks' region"

# EDGE LEAF DELAY
# A leaf buffer beside its sinks in an edge strip gives the port registers
# there their clock some 55 ps before the mean at SS, against a limit of
# 33.9 ps (trial top runs 46 and 47). One buffer in front of each such leaf
# buffer took 8 ps off that (trial top run 48), three left the east edge
# 28 ps late and hold at FF 10 ps short on the prior inputs (trial top run
# 49), so each gets two.
set edge_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set edge_stages 2
set delayed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set region [$inst getRegion]
    if {$region eq "NULL" || [$region getName] ni {west_edge east_edge}} {
        continue
    }
    set input [$inst findITerm A]
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $edge_stages} {incr stage} {
        set parent [$input getNet]
        set name "${delayed}_$stage"
        set delay [odb::dbInst_create [ord::get_db_block] $edge_master "clkbuf_edge_delay_$name"]
        set delay_net [odb::dbNet_create [ord::get_db_block] "clknet_edge_delay_$name"]
        $delay_net setSigType CLOCK
        $input disconnect
        [$delay findITerm A] connect $parent
        [$delay findITerm Y] connect $delay_net
        $input connect $delay_net
        $region addInst $delay
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set input [$delay findITerm A]
    }
    incr delayed
}
puts "repair: $delayed edge leaf buffers delayed by $edge_stages buffers"

# ROOM BESIDE THE LEAF BUFFERS
# On top run 28, 19 leaf buffers of the tree sat abutted in the two rows that
# share the VDD rail at y 217.35 um in the east edge strip, and that rail
# dropped 1.69% against the top's 1.5%. With LEAF_BUFFER_PADDING above 0, each
# leaf buffer keeps that many sites free on either side, which spreads such a
# group over more rails.
if {$::env(LEAF_BUFFER_PADDING) > 0} {
    set_placement_padding -instances [get_cells clkbuf_leaf_*] \
        -left $::env(LEAF_BUFFER_PADDING) -right $::env(LEAF_BUFFER_PADDING)
}
detailed_placement
source $::env(TOP_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
source [file join [file dirname [info script]] channels.tcl]
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
