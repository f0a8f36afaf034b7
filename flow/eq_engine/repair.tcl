global ram_clock_pins

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_path {net} {
    # the nets from a leaf up through the tree buffers, leaf first
    set path [list $net]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $path
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return $path
        }
        lappend path $net
    }
}

# LEAF PATHS
set registers {}
set paths {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set leaf [[$inst findITerm CLK] getNet]
        if {![dict exists $paths $leaf]} {
            dict set paths $leaf [clock_path $leaf]
        }
        lassign [$inst getLocation] x y
        lappend registers [list $x $y $leaf]
    }
}

# RAM CLOCK BRANCHES
# Each RAM is clocked by its own buffer, fed four levels above the leaf net
# of the nearest register on the same clock root (the RAM's own gated clock),
# so that the RAM clock arrives 40 to 60 ps ahead of its interface registers
# and covers the RAM hold time without hold buffers. A tree level costs
# about 45 ps at SS and the branch buffer about 70 ps. Two levels left the
# RAMs 35 ps late, three about 10 ps early.
set branch 0
dict for {name root_name} $ram_clock_pins {
    set ram [$block findInst $name]
    set pin [$ram findITerm clk]
    set root [$block findNet $root_name]
    lassign [$pin getAvgXY] found x y

    set best_path {}
    set best_distance 1e18
    foreach register $registers {
        lassign $register rx ry leaf
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best_distance} {
            set path [dict get $paths $leaf]
            set at [lsearch -exact $path $root]
            if {$at >= 0} {
                set best_distance $distance
                set best_path [lrange $path 0 $at]
            }
        }
    }
    if {![llength $best_path]} {
        error "repair: no register shares the clock $root_name of $name"
    }
    set tap [lindex $best_path [expr {min(4, [llength $best_path] - 1)}]]

    set buffer [odb::dbInst_create $block $buffer_master "ram_clock_buffer_$branch"]
    set net [odb::dbNet_create $block "ram_clock_$branch"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set outward [expr {[$ram getOrient] in {MY R180} ? 2000 : -2000}]
    $buffer setLocation [expr {$x + $outward}] $y
    $buffer setPlacementStatus PLACED
    incr branch
}
global_connect
puts "repair: $branch RAM clock branches"

# PORT BUDGETS AFTER THE TREE
# The budgets count from the mean clock arrival, which only exists now.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# FIGURES
# The stage's own metrics are taken before this hook, so the slack after the
# repair is written for the CI gate.
set stream [open $::env(LOG_DIR)/4_2_cts_repair.json w]
puts $stream [format {{"ctsrepair__timing__setup__ws": %.3f, "ctsrepair__timing__hold__ws": %.3f}} \
    [worst_slack -max] [worst_slack -min]]
close $stream
