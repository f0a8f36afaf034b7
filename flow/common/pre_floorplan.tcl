# BEFORE THE FLOORPLAN
# The flow's floorplan stage repairs setup on the synthesized netlist but sets
# no cells apart, so the cells that the configuration forbids (DONT_USE_CELLS:
# the fractional-drive cells among them) are set apart here first, as every
# later stage does for itself.
set_dont_use $::env(DONT_USE_CELLS)

# The layout tool's own repair settings, which are stored in the database.
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)] && $::env(LAYOUT_TOOL_SETTINGS) ne ""} {
    source $::env(LAYOUT_TOOL_SETTINGS)
}
