# PORT BUFFERS
# Repair after the tree had removed 19 of the input buffers, which left
# those inputs wired straight to their registers, and the timing ECO, which
# keeps the port nets as they are, could then put no hold delay behind them
# (-91.8 ps at FF on prior_tuser[3], top run 39). The port buffers are kept
# from here on, and so each output buffer is sized for its port's load now:
# a kept BUFx2 took 98 ps into llr_tdata's 30 fF (trial top run 45).
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set kept 0
set sized 0
foreach inst [$block getInsts] {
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

# An input that lost its buffer before it was kept gets one back, at its
# port: prior_tdata[66] and [74] reached their registers straight from the
# port and missed hold at FF by 125 ps (top run 55).
# The step runs after global placement and again before legalization, in
# separate sessions, so each new buffer and net takes the first free number.
set small [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set added 0
set number 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^(tone_|desc_|prior_|llr_)} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[regexp {^input[0-9]+$} [[$iterm getInst] getName]]} {
            set buffered 1
        }
    }
    if {$buffered} {
        continue
    }
    while {[$block findInst "input[expr {100000 + $number}]"] ne "NULL" || [$block findNet "input_kept_$number"] ne "NULL"} {
        incr number
    }
    set buffer [odb::dbInst_create $block $small "input[expr {100000 + $number}]"]
    set inner [odb::dbNet_create $block "input_kept_$number"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set pin [$bterm getBBox]
    $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000)}] \
        [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 2000)}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr added
}
puts "port buffers: $kept kept, $sized output buffers sized up, $added input buffers added"
