# Rows stop one site short of a macro side, since a rail that ends on the
# macro edge shorts to its obstruction. Strips A and C keep 13.9 um of rows,
# and the check below shows that they still get taps. Above and below a
# macro one row is dropped, since a rail that close gets no via from the
# straps.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0.054 \
  -halo_width_y 0.27

# ROWS OUT OF TAP REACH
# Every site must lie within 30 um of a tap in its own row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {30 * $dbu}]
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(TAP_CELL_NAME)} {
    lassign [$inst getLocation] x y
    dict lappend taps $y [expr {$x + [$master getWidth] / 2}]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set centres {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} { lappend centres $x }
    }
  }
  set edges [concat [expr {[$box xMin] - $reach}] [lsort -integer $centres] [expr {[$box xMax] + $reach}]]
  set reached [expr {[llength $centres] > 0}]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    if {$right - $left > 2 * $reach} { set reached 0 }
  }
  if {!$reached} {
    incr bare
    if {$bare <= 10} {
      puts [format "taps: row %s at y %.3f um (%.3f um long) has sites beyond 30 um of a tap" \
        [$row getName] [expr {double([$box yMin]) / $dbu}] [expr {double([$box dx]) / $dbu}]]
    }
  }
}
puts "taps: [llength [$block getRows]] rows, $bare with sites beyond tap reach"
if {$bare} {
  error "taps: $bare rows have sites beyond tap reach"
}
