set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]

# Every port sits on the spine edge (east in the R0 frame), one band per
# interface from north to south, with the clock at mid height.
set bands {
    {cfg_*}                          0.04 0.22
    {cmd_* slot_*}                   0.22 0.34
    {obs_*}                          0.34 0.47
    {clk rst_n scan_*}               0.47 0.55
    {prior_*}                        0.55 0.74
    {llr_*}                          0.74 0.96
}

proc bit_order {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        return [format "%s %06d" $bus $bit]
    }
    return "$name 000000"
}

set placed {}
foreach {patterns low high} $bands {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    set names [lsort -command {apply {{a b} {string compare [bit_order $a] [bit_order $b]}}} $names]
    set top [expr {$die_height * (1.0 - $low)}]
    set bottom [expr {$die_height * (1.0 - $high)}]
    set_io_pin_constraint -pin_names $names -region [format "right:%.2f-%.2f" $bottom $top] -group -order
    lappend placed {*}$names
}

if {[llength $placed] != [llength [$block getBTerms]]} {
    error "pins: [expr {[llength [$block getBTerms]] - [llength $placed]}] ports fall in no band"
}

place_pins -hor_layers M4 -ver_layers M5
