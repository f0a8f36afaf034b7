read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# Frozen at RTL freeze from the synthesized engine of engine run 7: cells of
# 51,146 um2 and macros of 25,281 um2 at 66% utilization, with the planned
# aspect of 285 um by 177 um, snapped to the site (0.054 um) and the row
# (0.270 um). The die adds an 8-row margin all round. A later netlist must
# still fit the frozen core at no more than 70%.
set width 431.838
set height 268.380
set row 0.270
set margin [expr {8 * $row}]
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
if {$utilization > 0.70} {
    error [format "outline: cells and macros fill %.1f%% of the frozen core" [expr {100 * $utilization}]]
}

# Two RAMs of 84 um stand in each column, with a row of halo above and below.
set ram_stack [expr {2 * 84.0 + 2 * $row}]
if {$height < $ram_stack} {
    error "outline: core height $height um is below the RAM columns ($ram_stack um)"
}

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set core [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set die [format "0 0 %.3f %.3f" $die_width $die_height]

set stream [open $::env(OUTLINE).mk w]
puts $stream "export DIE_AREA = $die"
puts $stream "export CORE_AREA = $core"
close $stream

set stream [open $::env(OUTLINE).json w]
puts $stream [format {{"cell_area_um2": %.1f, "macro_area_um2": %.1f, "macros": %d, "utilization": %.3f, "core_width_um": %.3f, "core_height_um": %.3f, "core_area_um2": %.1f}} \
    $cell_area $macro_area $macro_count $utilization $width $height [expr {$width * $height}]]
close $stream

puts [format "outline: cells %.1f um2, %d macros %.1f um2, frozen core %.3f x %.3f um at %.1f%%" \
    $cell_area $macro_count $macro_area $width $height [expr {100 * $utilization}]]
