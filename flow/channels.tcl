# Placement padding in the channels between SRAMs, for every legalization
# from the clock tree stage on (sourced by pre_cts.tcl, cts_modes.tcl,
# pre_grt.tcl and post_route_eco.tcl)
#
# The plane SRAMs stand in pairs along the top of the core, 42 um tall, and
# leave channels 12.94 um wide between the pairs, 8.94 um of rows once the
# halos are taken off, closed at the core's top edge. The placer fills them
# with the bit-plane count units' shift stages at its target density, with
# the flow's site of padding on each side of every cell. After the clock
# tree, core_clk's delay cells and the hold buffers of those shift stages
# land in the same channels, and the legalizer finds no room within its
# reach, which in a channel is the channel itself: on the repaired RTL's
# first frozen-core trial it could not place two flops at the closed end
# of the channel between plane SRAM pairs 5 and 6 (DPL-0036 after the
# tree stage's repair, 3,161 hold buffers).
#
# Every standard cell whose centre lies in such a channel therefore takes
# no padding, and each legalization first gives that to the cells that are
# in a channel at that moment (the hold buffers that the repair has just
# put there among them). Outside the channels the padding stays as the
# flow sets it. A channel here is the gap between two SRAMs whose heights
# overlap, at most 20 um wide, with no other SRAM in it.

namespace eval vc1_channels {
    variable widest 20.0

    proc rects {} {
        variable widest
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set boxes {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set found {}
        foreach a $boxes {
            lassign $a ax0 ay0 ax1 ay1
            foreach b $boxes {
                lassign $b bx0 by0 bx1 by1
                if {$bx0 <= $ax1 || ($bx0 - $ax1) > $widest * $dbu} continue
                set y0 [expr {max($ay0, $by0)}]
                set y1 [expr {min($ay1, $by1)}]
                if {$y1 <= $y0} continue
                set between 0
                foreach c $boxes {
                    lassign $c cx0 cy0 cx1 cy1
                    if {$cx1 > $ax1 && $cx0 < $bx0 && $cy1 > $y0 && $cy0 < $y1} {
                        set between 1
                    }
                }
                if {!$between} {
                    lappend found [list $ax1 $y0 $bx0 $y1]
                }
            }
        }
        return $found
    }

    # zero padding for every placed standard cell in a channel; returns
    # their count
    proc release {} {
        set block [ord::get_db_block]
        set rects [rects]
        set count 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach rect $rects {
                lassign $rect x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    dpl::set_padding_inst $inst 0 0
                    incr count
                    break
                }
            }
        }
        return $count
    }
}

# Every detailed_placement of the session, the flow's own included, first
# releases the padding of the cells then in a channel.
if {![llength [info commands vc1_channels_detailed_placement]]} {
    rename detailed_placement vc1_channels_detailed_placement
    proc detailed_placement {args} {
        puts "channels: [vc1_channels::release] cells in SRAM channels without padding"
        uplevel 1 [list vc1_channels_detailed_placement {*}$args]
    }
    puts "channels: [llength [vc1_channels::rects]] SRAM channels, [vc1_channels::release] cells in them without padding"
}
