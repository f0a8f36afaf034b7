# PORT BUFFERS
# Repair after the tree had removed 19 of the input buffers, which left
# those inputs wired straight to their registers, and the timing ECO, which
# keeps the port nets as they are, could then put no hold delay behind them
# (-91.8 ps at FF on prior_tuser[3], top run 39). The port buffers are kept
# from here on, and so each output buffer is sized for its port's load now:
# a kept BUFx2 took 98 ps into llr_tdata's 30 fF (trial top run 45).
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set kept 0
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        continue
    }
    if {[string match output* [$inst getName]] && [$inst getMaster] ne $strong} {
        $inst swapMaster $strong
        incr sized
    }
    $inst setDoNotTouch 1
    incr kept
}
puts "port buffers: $kept kept, $sized output buffers sized up"
