set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# PORTS BY INTERFACE
# Bits stay in index order within each bus, and the buses in the order listed.
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[(\d+)\]$} $name -> bit
        if {![info exists bit]} { set bit 0 }
        lappend names [list $name $bit]
        unset bit
      }
    }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $names]] {
      lappend found [lindex $entry 0]
    }
  }
  return $found
}

set west [ports_matching {tone_tdata* tone_tuser tone_tlast tone_tvalid tone_tready desc_data* desc_valid desc_ready}]
set east [ports_matching {prior_tdata* prior_tuser* prior_tlast prior_tvalid prior_tready llr_tdata* llr_tuser* llr_tlast llr_tvalid llr_tready}]
set north_west [ports_matching {scan_in* scan_out* scan_en rst_n}]
set north_east [ports_matching {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_rdata* reg_ack}]

set placed [expr {[llength $west] + [llength $east] + [llength $north_west] + [llength $north_east] + 1}]
if {$placed != [llength [$block getBTerms]]} {
  error "pins: $placed of [llength [$block getBTerms]] ports have a place"
}

# WEST AND EAST EDGES
# The streams sit at mid height, in line with the channels that carry them to
# the spine. M4 pins every fourth track.
set side_pitch 0.192
foreach {ports x} [list $west 0 $east $die_width] {
  set y [expr {$die_height / 2 - $side_pitch * ([llength $ports] - 1) / 2}]
  foreach name $ports {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.240 0.024} -force_to_die_boundary
    set y [expr {$y + $side_pitch}]
  }
}

# NORTH EDGE OVER STRIP B
# clk takes the middle of strip B, where the trunk starts down the spine. The
# register port lies east of it, and the scan ports and core reset west of it.
# M5 pins every second track.
set top_pitch 0.096
set clock_x [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] -pin_size {0.024 0.240} -force_to_die_boundary

set x [expr {$clock_x - $top_pitch * [llength $north_west]}]
foreach name $north_west {
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size {0.024 0.240} -force_to_die_boundary
  set x [expr {$x + $top_pitch}]
}
set x [expr {$clock_x + $top_pitch}]
foreach name $north_east {
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size {0.024 0.240} -force_to_die_boundary
  set x [expr {$x + $top_pitch}]
}
