read_db $::env(DB)
write_def $::env(DEF)

# Taps, fillers and decaps carry no logic and stay out of the netlist.
if {[info exists ::env(NETLIST)]} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(NETLIST)
}
