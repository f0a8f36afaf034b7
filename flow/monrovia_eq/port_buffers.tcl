# PORT BUFFERS
# Repair after the tree had removed 19 of the input buffers, which left
# those inputs wired straight to their registers, and the timing ECO, which
# keeps the port nets as they are, could then put no hold delay behind them
# (-91.8 ps at FF on prior_tuser[3], top run 39). The port buffers are kept
# from here on.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "port buffers: $kept kept"
