# Every flop becomes its LVT scan twin (SDFH keeps D, CLK and QN), with SE
# on scan_en. SI stays open until the chains are stitched after placement.
# The floorplan's timing repair runs before this hook and may have moved
# flops to RVT or SLVT, so the Vt is set here rather than copied.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_L]
    set name [$inst getName]
    set connections {}
    foreach term {D CLK QN} {
        lappend connections $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {term net} $connections {
        if {$net ne "NULL"} {
            [$scan findITerm $term] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
}

# Any flop left over would sit outside the chains.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        error "scan_swap: [$inst getName] ($master) has no scan twin"
    }
}
puts "scan_swap: [llength $flops] flops swapped"
