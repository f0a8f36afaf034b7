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
# With the clock pin itself on that net, its slew was 81.6 ps at TT against
# 60 ps at sign-off (top run 66), since the net spans a whole branch of the
# tree. A clock buffer of its own beside the register now takes the tap.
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
set reset_buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_unit_reset]
set reset_clock [odb::dbNet_create [ord::get_db_block] clknet_unit_reset]
$reset_clock setSigType CLOCK
$clock_pin disconnect
[$reset_buffer findITerm A] connect $tap
[$reset_buffer findITerm Y] connect $reset_clock
$clock_pin connect $reset_clock
[$reset_register getRegion] addInst $reset_buffer
lassign [$reset_register getLocation] x y
$reset_buffer setLocation $x $y
$reset_buffer setPlacementStatus PLACED
puts "repair: unit_reset clocked from [$tap getName] through its own buffer, $level levels up the tree"

# TREE BUFFERS IN THE REGIONS
# The tree's buffers join no region, and legalization took the leaf buffers
# of the east edge's registers to the region's ends and into the channel, up
# to 40 um from their sinks: those port registers' clocks spread from -28 to
# +98 ps about the mean (trial top run 44). A leaf buffer whose sinks all lie
# in one region joins that region, at the centre of its sinks.
# In the edge strips the buffers above the leaves join too, level by level,
# since the builder had left one of them 117 um up the east strip from both
# its driver and its loads, and the 22 leaf buffers below it clocked their
# registers up to 94 ps after the mean on routed wires (trial top run 69).
# Only buffers within edge_reach of the strip join: the trunk's repeaters in
# the channel also clock that edge alone, and pulled into the strip they
# left the trunk as one long wire (trial top run 70).
proc clock_load_region {inst} {
    set home NULL
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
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
                return {}
            }
            set home $region
            lassign [$sink_inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr loads
        }
    }
    if {$loads == 0} {
        return {}
    }
    list $home [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
}

proc near_region {inst region reach} {
    lassign [$inst getLocation] x y
    foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach &&
            $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
            return 1
        }
    }
    return 0
}

set edge_reach [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set joined 0
for {set level 0} {$level < 24} {incr level} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [$inst getRegion] ne "NULL"} {
            continue
        }
        set found [clock_load_region $inst]
        if {![llength $found]} {
            continue
        }
        lassign $found home x y
        if {![string match clkbuf_leaf_* [$inst getName]] &&
            ([$home getName] ni {west_edge east_edge} || ![near_region $inst $home $edge_reach])} {
            continue
        }
        $home addInst $inst
        $inst setLocation $x $y
        incr moved
    }
    incr joined $moved
    if {!$moved} {
        break
    }
}
puts "repair: $joined tree buffers joined their loads' region"

# EDGE CLOCKS
# A leaf buffer beside its sinks in an edge strip must clock the port
# registers there within 33.9 ps of the mean arrival at SS. A fixed count of
# delay buffers in front of those leaf buffers did not carry from one layout
# to the next (top run 57), so each edge leaf buffer is set on placement
# wires at SS, one round at a time: a late one loses a stacked level of the
# tree above it, and an early one gets BUFx8 stages in front of it. Each edge
# has its own aim against the mean of all registers, since routing clocks
# the edges later against the mean than the placement wires do: by about
# 10 ps at both edges with the trunks on M6 and M7 (trial top run 71), while
# global-route wires overstate it (47 ps at the east edge, trial top run 67).
# An east aim of -30 ps put the LLR output queue 29 ps before the mean after
# routing and cost llr_tready 30 ps of setup (trial top run 69). The
# tolerance is half a stage, so that no step overshoots.
set edge_aim {west_edge -5.0 east_edge -10.0}
set edge_tolerance 16.0
set edge_rounds 4
set edge_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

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

proc mean_arrival {} {
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        set time [clock_arrival_at $pin]
        if {$time ne ""} {
            lappend arrivals $time
        }
    }
    if {[llength $arrivals] < 1000} {
        error "repair: only [llength $arrivals] register clock arrivals read"
    }
    return [mean_of $arrivals]
}

# Mean clock arrival of a leaf buffer's sinks against the mean, or empty.
proc sink_offset {sinks mean} {
    set times {}
    foreach pin $sinks {
        set time [clock_arrival_at $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return {}
    }
    expr {[mean_of $times] - $mean}
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A tree buffer clocks only the given region when every register below it
# belongs to that region.
proc clocks_only {buffer region} {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {$load eq $buffer} {
            continue
        }
        if {[string match clkbuf_* [$load getName]] && [string match BUF* [[$load getMaster] getName]]} {
            if {![clocks_only $load $region]} {
                return 0
            }
        } elseif {[$load getRegion] eq "NULL" || [[$load getRegion] getName] ne $region} {
            return 0
        }
    }
    return 1
}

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

# STACKED LEVELS
# The edge strips are too narrow for the tree builder to split, so its last
# levels there stand within a few um of each other, and each adds about
# 30 ps with no distance gained. On top run 66 the east edge's leaf buffers
# sat under six such levels and clocked their registers up to 54 ps after the
# mean on placement wires. Taking the clock from one level up for the late
# leaf buffers loaded the upper nets with their wires and made the east edge
# later still (trial top run 65). Above a late leaf buffer, the lowest tree
# buffer that stands within stack_reach of its own driver and clocks only
# that edge's registers is taken out, its loads join its driver's net, and
# the driver takes the larger of the two cells. Levels that spread the clock
# along the strip go too, since a bound on their loads' reach left the east
# edge's leaf buffers up to 160 ps late with no level left to take out
# (trial top run 68).
set stack_reach 30.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set removed 0
for {set round 0} {$round < $edge_rounds} {incr round} {
    estimate_parasitics -placement
    set mean [mean_arrival]
    set stacked {}
    dict for {inst entry} $edge_leaves {
        lassign $entry region stages sinks
        set region_name [$region getName]
        set offset [sink_offset $sinks $mean]
        if {$offset eq "" || $offset <= [dict get $edge_aim $region_name] + $edge_tolerance} {
            continue
        }
        set child $inst
        while {1} {
            set parent [driver_of [[$child findITerm A] getNet]]
            if {$parent eq "NULL" || ![string match clkbuf_* [$parent getName]]} {
                break
            }
            set grandparent [driver_of [[$parent findITerm A] getNet]]
            if {$grandparent eq "NULL"} {
                break
            }
            lassign [$parent getLocation] x y
            lassign [$grandparent getLocation] driver_x driver_y
            set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
            if {$distance <= $stack_reach && [clocks_only $parent $region_name]} {
                dict set stacked $parent 1
                break
            }
            set child $parent
        }
    }
    if {![dict size $stacked]} {
        break
    }
    set names [lmap buffer [dict keys $stacked] {$buffer getName}]
    dict for {buffer unused} $stacked {
        set input_net [[$buffer findITerm A] getNet]
        if {$input_net eq "NULL"} {
            continue
        }
        set output_net [[$buffer findITerm Y] getNet]
        set loads {}
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $buffer} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input_net
        }
        set driver [driver_of $input_net]
        if {[string match BUF* [[$driver getMaster] getName]] &&
            [[$buffer getMaster] getWidth] > [[$driver getMaster] getWidth]} {
            $driver swapMaster [$buffer getMaster]
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
    }
    incr removed [dict size $stacked]
    puts "repair: edge round $round, stacked tree buffers taken out: $names"
}

# DELAY STAGES
set delayed 0
for {set round 0} {$round < $edge_rounds} {incr round} {
    estimate_parasitics -placement
    set mean [mean_arrival]
    set added 0
    dict for {inst entry} $edge_leaves {
        lassign $entry region stages sinks
        set offset [sink_offset $sinks $mean]
        if {$offset eq "" || $offset >= [dict get $edge_aim [$region getName]] - $edge_tolerance} {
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

estimate_parasitics -placement
set mean [mean_arrival]
puts "repair: mean clock arrival [format %.1f $mean] ps, $removed stacked tree buffers taken out, $delayed edge delay buffers"
dict for {inst entry} $edge_leaves {
    lassign $entry region stages sinks
    set offset [sink_offset $sinks $mean]
    if {$offset ne ""} {
        puts "repair: [$inst getName] ([$region getName]) $stages stages, sinks at [format %+.1f $offset] ps"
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
