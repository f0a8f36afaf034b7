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
# A leaf buffer beside its sinks in an edge strip clocks the port registers
# there before the mean arrival, against a limit of 33.9 ps at SS. A fixed
# count of delay buffers in front of those leaf buffers did not carry from
# one layout to the next: two left the west edge within 9 ps of the mean and
# the east edge 69 ps late, some registers 111 ps (top run 57). So each edge
# leaf buffer gets BUFx8 stages in front of it, one round at a time, while
# its sinks' mean clock arrival on placement wires at SS lies more than
# edge_tolerance before the mean of all registers, up to edge_rounds. Leaf
# buffers that are late are left as they are: taking their clock from one
# level up the tree loaded the upper nets and made the east edge later still
# (trial top run 65).
set edge_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set edge_tolerance 8.0
set edge_rounds 4

# The clock arrival at a register's clock pin at the slow corner, midway
# between early and late, in ps; empty where the report gives none. The flow
# has the slow and fast corners loaded here, each as a scene.
set ::edge_scene {}
foreach scene [sta::scenes] {
    if {[$scene name] eq "slow" || [llength [sta::scenes]] == 1} {
        set ::edge_scene [list -scene [$scene name]]
    }
}
if {$::edge_scene eq ""} {
    error "repair: no slow corner among the scenes"
}
proc clock_arrival_at {pin} {
    with_output_to_variable text [list report_arrival {*}$::edge_scene -digits 6 $pin]
    set at [string first "(clk ^) r " $text]
    if {$at < 0} {
        return {}
    }
    if {[scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

estimate_parasitics -placement
set all_arrivals {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
        continue
    }
    set time [clock_arrival_at $pin]
    if {$time ne ""} {
        lappend all_arrivals $time
    }
}
if {[llength $all_arrivals] < 1000} {
    error "repair: only [llength $all_arrivals] register clock arrivals read"
}
set mean_arrival [mean_of $all_arrivals]

# The edge leaf buffers and the clock pins that each one drives.
set edge_leaves {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set region [$inst getRegion]
    if {$region eq "NULL" || [$region getName] ni {west_edge east_edge}} {
        continue
    }
    set leaf_net [get_nets -of_objects [get_pins [$inst getName]/Y]]
    set sinks [get_pins -of_objects $leaf_net -filter "direction == input"]
    dict set edge_leaves $inst [list $region 0 $sinks]
}

set delayed 0
for {set round 0} {$round < $edge_rounds} {incr round} {
    estimate_parasitics -placement
    set added 0
    dict for {inst entry} $edge_leaves {
        lassign $entry region stages sinks
        set times {}
        foreach pin $sinks {
            set time [clock_arrival_at $pin]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {![llength $times] || [mean_of $times] >= $mean_arrival - $edge_tolerance} {
            continue
        }
        set input [$inst findITerm A]
        lassign [$inst getLocation] x y
        set parent [$input getNet]
        set name "[string range [$inst getName] 12 end]_$stages"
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
        dict set edge_leaves $inst [list $region [expr {$stages + 1}] $sinks]
        incr added
    }
    incr delayed $added
    puts "repair: edge round $round, $added delay buffers added"
    if {!$added} {
        break
    }
}
puts "repair: mean clock arrival [format %.1f $mean_arrival] ps over [llength $all_arrivals] registers, $delayed edge delay buffers"
dict for {inst entry} $edge_leaves {
    lassign $entry region stages sinks
    set times [lmap pin $sinks {clock_arrival_at $pin}]
    set times [lsearch -all -inline -not $times {}]
    if {[llength $times]} {
        puts "repair: [$inst getName] ([$region getName]) $stages stages, sinks at [format %+.1f [expr {[mean_of $times] - $mean_arrival}]] ps"
    }
}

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
