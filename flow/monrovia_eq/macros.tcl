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

# Every stream wire crosses a channel's mouth at its edge strip, and the
# cells there took the tracks that those wires need: detailed routing ended
# with 97 violations at the east mouth (top run 36). Soft blockages keep
# global placement out of 5 um on either side of both mouths, and the
# channel clearing (channels.tcl) keeps logic out of them as out of the
# channels. A hard blockage there would cover the rows' fixed end cells.
foreach mouth [list $west_x [expr {$die_width - $edge_strip}]] {
  set blockage [odb::dbBlockage_create $block [expr {round(($mouth - 5.0) * $dbu)}] $channel_low \
    [expr {round(($mouth + 5.0) * $dbu)}] $channel_high]
  $blockage setSoft
}

# REGISTER REGIONS
# Registers that the plan puts beside a pin are held in a region there, since
# the placer would otherwise pull them toward the logic in strip B and leave
# the long wire on both sides of the register. The registers at the strip B
# end of each edge wire are held there as well, so that the edge registers
# cannot drag the logic behind them into the channels. The unit reset
# register, whose loads span the die, is held at its middle in strip B. Only
# named registers join a region, and a register joins the first region that
# names it.
set stream_half [snap 60.0 $row]
set stream_low [expr {$die_height / 2 - $stream_half}]
set stream_high [expr {$die_height / 2 + $stream_half}]
# The east edge holds the prior input and the LLR output with the gates
# that join them. At 120 um tall it left the cells at the east channel's
# mouth so crowded that detailed routing ended there with 97 violations (top
# run 36). At 180 um, once its clock leaf buffers joined it with their delay
# buffers and the output buffers were sized up, legalization put 46 output
# buffers into the channel beside the mouth, and detailed routing there
# still had 250 violations after eight iterations (top run 51 and trial top
# run 53), so it is 240 um tall.
set east_half [snap 120.0 $row]
set east_low [expr {$die_height / 2 - $east_half}]
set east_high [expr {$die_height / 2 + $east_half}]
set strip_a_west [expr {$west_x + $engine_width}]
set strip_c_east $east_x
set column4_east [expr {$column4 + $prior_width}]
set column2_east [expr {$column2 + $prior_width}]
set regions [dict create \
  west_edge [list 0 $stream_low $edge_strip $stream_high \
    {u_tone_input.* u_desc_input.taken* u_desc_input.in_ready*}] \
  east_edge [list [expr {$die_width - $edge_strip}] $east_low $die_width $east_high \
    {u_prior_input.taken* u_prior_input.in_ready* u_llr_merge.u_output.* u_llr_merge.shown_*}] \
  spine0 [list $strip_a_west $north_y $column1 $die_height {u_spine0.*}] \
  spine2 [list $strip_a_west 0 $column1 $engine_height {u_spine2.*}] \
  spine1 [list $column4_east $north_y $strip_c_east $die_height {u_spine1.*}] \
  spine3 [list $column4_east 0 $strip_c_east $engine_height {u_spine3.*}] \
  strip_b [list $column2_east $stream_low $column3 $stream_high \
    {unit_reset* arrival_* u_combiner.in_* u_combiner.hold_* u_combiner.square_* u_dispatch.owed_add* \
     u_desc_input.storage* u_desc_input.count* u_prior_input.storage* u_prior_input.count* \
     u_llr_merge.send_* u_llr_merge.edge_room* u_llr_merge.set_sent* u_llr_merge.final_sent*}]]

dict for {name region} $regions {
  lassign $region x_low y_low x_high y_high patterns
  set fence [odb::dbRegion_create $block $name]
  odb::dbBox_create $fence [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[$inst getRegion] ne "NULL"} continue
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $fence addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "macros: region $name holds no register"
  }
  puts [format "macros: region %s holds %d registers" $name $members]
}

# A gate whose loads all lie in one region joins it, so that the read select
# of a queue or the enable tree of an edge register stays beside the
# registers that it feeds, and a long wire ends at a register's own gate. A
# gate that drives only ports joins the region of its driver. Repeated
# passes take in whole cones.
proc load_region {inst} {
  set home ""
  set loads 0
  set driver_home ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm getIoType] ne "OUTPUT"} {
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT" && [$other getInst] ne $inst} {
          set driver_home [[$other getInst] getRegion]
        }
      }
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      incr loads
      set region [$other_inst getRegion]
      if {$region eq "NULL"} {
        return ""
      }
      if {$home eq ""} {
        set home $region
      } elseif {[$region getName] ne [$home getName]} {
        return ""
      }
    }
  }
  if {$loads == 0 && $driver_home ne "" && $driver_home ne "NULL"} {
    return $driver_home
  }
  return $home
}

set joined 0
for {set pass 0} {$pass < 12} {incr pass} {
  set added {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getRegion] ne "NULL" || [$master isBlock] || [$master isSequential]} continue
    set home [load_region $inst]
    if {$home ne ""} {
      lappend added $inst $home
    }
  }
  foreach {inst home} $added {
    $home addInst $inst
  }
  incr joined [expr {[llength $added] / 2}]
  if {![llength $added]} break
}
puts "macros: $joined gates joined the regions of their loads"
