# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold at the next level.
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)

# The port budgets count from the mean clock arrival of the built tree, and
# the engines are timed by their own views of the same corner.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# TIMING VIEW
# The die adds the source latency of its own tree.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(LIB)

# SUPPLY PINS AND ABSTRACT
# The mesh above the top's routing layers is the block's supply connection.
# Its straps become the only pins of their nets, in place of the stubs that
# the grid leaves at the die edge on lower layers. The straps and their vias
# then leave the wiring, so that the abstract obstructs only the layers that
# the top routes in. The session that writes the abstract does this after
# its timing view.
if {[info exists ::env(LEF)]} {
    set block [ord::get_db_block]
    set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set bterm [$block findBTerm [$net getName]]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net [$net getName]]
        }
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        foreach stub [$bterm getBPins] {
            odb::dbBPin_destroy $stub
        }
        set pin [odb::dbBPin_create $bterm]
        $pin setPlacementStatus FIRM
        set straps 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[[$via getTopLayer] getRoutingLevel] > $top_level} {
                        odb::dbSBox_destroy $box
                    }
                } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    odb::dbSBox_destroy $box
                    incr straps
                }
            }
        }
        if {!$straps} {
            error "views: [$net getName] has no straps above $::env(MAX_ROUTING_LAYER)"
        }
        puts "views: [$net getName] has $straps supply pin shapes above $::env(MAX_ROUTING_LAYER)"
    }

    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
