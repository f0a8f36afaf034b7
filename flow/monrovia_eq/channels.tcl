# CHANNELS
# Legalization does not see the soft blockages over the channels between the
# engines, and had left logic cells and the unit reset register in them (top
# run 31). Every cell there other than a buffer or inverter is moved out by a
# legalization under hard blockages, while the channel's buffers are held
# where they are. Port buffers are moved out too: legalization had put those
# of the east edge into the channel beside its mouth, so that both the port
# wire and the buffered wire crossed the mouth, and detailed routing there
# did not converge (top runs 51 to 54).
set block [ord::get_db_block]
set channel_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend channel_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $channel_boxes]} {
    error "channels: no soft blockage over a channel"
}

set held {}
set outside 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach channel $channel_boxes {
        lassign $channel x_low y_low x_high y_high
        if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] &&
                ![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
                $inst setPlacementStatus FIRM
                lappend held $inst
            } else {
                incr outside
            }
            break
        }
    }
}
puts "channels: $outside cells other than buffers, or port buffers, to move out, [llength $held] buffers held"

if {$outside} {
    set hard {}
    foreach channel $channel_boxes {
        lappend hard [odb::dbBlockage_create $block {*}$channel]
    }
    detailed_placement
    foreach blockage $hard {
        odb::dbBlockage_destroy $blockage
    }
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
