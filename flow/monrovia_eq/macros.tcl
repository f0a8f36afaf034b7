set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set site 0.054
set row 0.270

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# INSTANCES BY MASTER
set engines {}
set priors {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "eq_engine" && [regexp {u_engine(\d)$} [$inst getName] -> index]} {
    dict set engines $index $inst
  } elseif {$master eq "fakeram7_2048x39" && [regexp {u_prior(\d)\W} [$inst getName] -> index]} {
    dict set priors $index $inst
  }
}
if {[dict size $engines] != 4 || [dict size $priors] != 8} {
  error "macros: found [dict size $engines] engines and [dict size $priors] prior buffers, expected 4 and 8"
}

set engine_master [[dict get $engines 0] getMaster]
set engine_width [expr {double([$engine_master getWidth]) / $dbu}]
set engine_height [expr {double([$engine_master getHeight]) / $dbu}]
set prior_master [[dict get $priors 0] getMaster]
set prior_width [expr {double([$prior_master getWidth]) / $dbu}]
set prior_height [expr {double([$prior_master getHeight]) / $dbu}]

# ENGINES
# Each engine turns its pin edge (east in its own frame) to the spine.
set edge_strip [snap 15.0 $site]
set west_x $edge_strip
set east_x [snap [expr {$die_width - $edge_strip - $engine_width}] $site]
set north_y [expr {$die_height - $engine_height}]
set engine_places [dict create \
  0 [list $west_x $north_y R0] \
  1 [list $east_x $north_y MY] \
  2 [list $west_x 0 MX] \
  3 [list $east_x 0 R180]]

dict for {index place} $engine_places {
  lassign $place x y orientation
  place_macro -macro_name [[dict get $engines $index] getName] -location [list $x $y] -orientation $orientation
}

# SPINE
# From west to east: strip A, columns 1 and 2 back to back, strip B, columns
# 3 and 4 back to back, strip C. Strip B takes the width that is left over.
set spine_west [expr {$west_x + $engine_width}]
set spine_east $east_x
set strip_a 14.0
set column1 [snap [expr {$spine_west + $strip_a}] $site]
set column2 [expr {$column1 + $prior_width}]
set column4 [snap [expr {$spine_east - $strip_a - $prior_width}] $site]
set column3 [expr {$column4 - $prior_width}]
set strip_b [expr {$column3 - $column2 - $prior_width}]
puts [format "macros: spine %.3f to %.3f um, strip B %.3f um" $spine_west $spine_east $strip_b]

# The stacked buffers leave the channel between them, level with the engines'
# channel, so a horizontal route crosses the die at mid height.
set upper_y [snap $north_y $row]
set lower_y [snap [expr {$engine_height - $prior_height}] $row]

# Columns 1 and 3 face west (R0, MX) and columns 2 and 4 face east (MY, R180).
# Engine k owns buffers 2k and 2k+1 in its own quadrant.
set prior_places [dict create \
  0 [list $column1 $upper_y R0] \
  1 [list $column2 $upper_y MY] \
  2 [list $column3 $upper_y R0] \
  3 [list $column4 $upper_y MY] \
  4 [list $column1 $lower_y MX] \
  5 [list $column2 $lower_y R180] \
  6 [list $column3 $lower_y MX] \
  7 [list $column4 $lower_y R180]]

dict for {index place} $prior_places {
  lassign $place x y orientation
  place_macro -macro_name [[dict get $priors $index] getName] -location [list $x $y] -orientation $orientation
}

foreach inst [concat [dict values $engines] [dict values $priors]] {
  $inst setPlacementStatus FIRM
}

# CHANNELS
# The channels between the north and south engines are routing channels for
# the streams between the edge strips and the spine. Soft blockages keep
# global placement out of them, so only repair buffers land there.
set channel_low [expr {round($engine_height * $dbu)}]
set channel_high [expr {round($north_y * $dbu)}]
foreach {x_low x_high} [list $west_x $spine_west $east_x [expr {$die_width - $edge_strip}]] {
  set blockage [odb::dbBlockage_create $block [expr {round($x_low * $dbu)}] $channel_low [expr {round($x_high * $dbu)}] $channel_high]
  $blockage setSoft
}
