# SUPPLY PINS
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}
if {$open} {
  error "pdn: $open supply pins are unconnected"
}

# GRID CONNECTIVITY
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
