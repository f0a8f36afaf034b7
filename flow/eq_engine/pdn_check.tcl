# Every cell and RAM must have both supply pins on VDD and VSS.
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} {
                puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
    }
}
if {$open > 0} {
    error "pdn: $open supply pins are unconnected"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
