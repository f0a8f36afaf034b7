# INPUTS
# A file that can't be read or a report line that doesn't parse ends the
# session with exit 1.
proc fail {message} {
    puts "LOAD-ERROR: $message"
    exit 1
}

foreach name {LIBS TOP_NETLIST TOP_SPEF} {
    foreach path $::env($name) {
        if {![file readable $path] || [file size $path] == 0} {
            fail "$name: cannot read $path"
        }
    }
}

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
if {![link_design monrovia_eq]} {
    fail "link_design monrovia_eq failed"
}
read_spef $::env(TOP_SPEF)

# LOAD OF EVERY ENGINE OUTPUT
# The load is the top's wire and the input pins that the net reaches, as the
# top's extraction gives them.
set engines [get_cells -filter "ref_name == eq_engine" *]
if {[llength $engines] != 4} {
    fail "found [llength $engines] engine instances, expected 4"
}

set out [open $::env(REPORT) w]
set largest 0.0
set largest_pin ""
set count 0
foreach engine $engines {
    foreach pin [get_pins -of_objects $engine -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        with_output_to_variable text [list report_net -digits 4 $net]
        if {![regexp {Total capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
            fail "no total capacitance for [get_full_name $net]: $text"
        }
        if {$high eq ""} {
            set high $low
        }
        puts $out [format "%-48s %8.2f" [get_full_name $pin] $high]
        incr count
        if {$high > $largest} {
            set largest $high
            set largest_pin [get_full_name $pin]
        }
    }
}
close $out

if {$count == 0} {
    fail "no engine output pin has a net"
}
puts [format "largest engine output load %.2f fF at %s, over %d pins" $largest $largest_pin $count]
