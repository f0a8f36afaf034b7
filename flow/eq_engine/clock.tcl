global ram_clock_pins

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at about 19.
set_wire_rc -clock -layer M5

# RAM CLOCK PINS
# The tree builder would put the RAMs on a macro tree of their own, far ahead
# of their interface registers. Their clock pins are taken off before the
# tree is built and hung on a branch of the register tree afterwards. Each
# RAM keeps the name of its clock net, which is the root of its own (gated)
# branch of the tree.
set block [ord::get_db_block]
set ram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set pin [$inst findITerm clk]
        dict set ram_clock_pins [$inst getName] [[$pin getNet] getName]
        $pin disconnect
    }
}
puts "clock: [dict size $ram_clock_pins] RAM clock pins held back from the tree"
