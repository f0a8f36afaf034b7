foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Supply wires and cut layers hide the macros and cells, so only the signal
# layers, instances and pins are drawn.
set hidden {}
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8 M8 M9} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
lappend hidden -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}
lappend hidden -display_option {"Instances/Physical/*" false}
save_image -width $::env(WIDTH) {*}$hidden $::env(IMAGE)
