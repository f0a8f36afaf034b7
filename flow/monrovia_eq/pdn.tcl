# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps feed the top's own rows. M7 runs over the whole die
# and lands on the engines' M6 supply pins. M8 and M9 form the mesh under the
# bumps, 6 um a pair, so that every bump pad covers two or three straps of its
# own net.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.5

# Cut pitches above M6 keep the via arrays to the spacing of V6 and V7
# (45 nm) and V8 (57 nm), which the default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ENGINES
# The engine brings its own grid up to M6 pins, and the top's M7 lands on them.
define_pdn_grid -name engine -macro -cells eq_engine -voltage_domains CORE
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.08 0.08}

# PRIOR BUFFERS
# Their supply pins are M4 bars across the whole width, reached from the M5 straps.
define_pdn_grid -name prior -macro -cells fakeram7_2048x39 -voltage_domains CORE
add_pdn_connect -grid prior -layers {M4 M5}
