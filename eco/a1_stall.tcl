# vlc_stall: stall limit at 104 words in use (was 112) and drain start at 88
# (was 96), since the drain start stays 16 below the limit
#
# A0 builds at_limit = used[7] | used[6] & used[5] & used[4] with used[4]
# from an inverter on the count flop's inverted output, into one input of a
# gate of the stall register's input cone; for 104 that input becomes
# used[4] | used[3], a spare NAND2 of ~used[4] and ~used[3]. A0 builds
# drain_start = used[7] | used[6] & used[5] with ~used[5] into one input
# of a gate of the drain register's input cone (an OA211 of ~used[5],
# ~used[6], ~used[7] and ~draining); for 88 that input becomes
# ~used[5] & (~used[4] | ~used[3]), a spare AO22 of ~used[5] & ~used[4] and
# ~used[5] & ~used[3]. The flops' inverted outputs are the nets below.

foreach bit {3 4 5} {
    set used_low($bit) [a1_net [get_full_name [get_pins "u_packer/u_stall/used\[$bit\]*/QN"]]]
}

# input pins of the cells within depth levels before a register's D
proc a1_stall_cone {flop depth} {
    set pins {}
    set nets [list [get_nets -of_objects [get_pins $flop/D]]]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $nets {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                if {[regexp {^(DFF|SDF|ICG)} [get_property $cell ref_name]]} continue
                foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                    lappend pins [get_full_name $pin]
                    lappend next [get_nets -of_objects $pin]
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $pins]
}

# the stall register's cone: the one pin that carries used[4] (an inverter
# of ~used[4], past buffers)
set stall_flop [get_full_name [get_cells {u_packer/u_stall/stall$*}]]
set limit_pins {}
foreach pin [a1_stall_cone $stall_flop 4] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    if {![string match INV* [get_property $cell ref_name]]} continue
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if {[a1_root [get_full_name [get_nets -of_objects $input]]] eq [a1_root $used_low(4)]} {
        lappend limit_pins $pin
    }
}
if {[llength $limit_pins] != 1} {
    error "a1_stall: the stall cone has [llength $limit_pins] inputs of used\[4\], expected 1 ({$limit_pins})"
}
set limit_pin [lindex $limit_pins 0]

# the drain register's cone: the one pin, not a buffer's, that carries
# ~used[5]
set drain_flop [get_full_name [get_cells {u_packer/u_stall/draining$*}]]
set drain_pins {}
foreach pin [a1_stall_cone $drain_flop 4] {
    if {[regexp {^(BUF|HB)} [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} continue
    if {[a1_root [a1_net $pin]] eq [a1_root $used_low(5)]} {
        lappend drain_pins $pin
    }
}
if {[llength $drain_pins] != 1} {
    error "a1_stall: the drain cone has [llength $drain_pins] inputs of ~used\[5\], expected 1 ({$drain_pins})"
}
set drain_pin [lindex $drain_pins 0]

# used[4] | used[3] into the stall compare
set gate [a1_spare NAND2x2* {*}[a1_centre [get_full_name [get_cells -of_objects [get_pins $limit_pin]]]]]
a1_connect $gate/A $used_low(4)
a1_connect $gate/B $used_low(3)
a1_connect $gate/Y u_packer/u_stall/a1_used_4_or_3
a1_connect $limit_pin u_packer/u_stall/a1_used_4_or_3

# ~used[5] & (~used[4] | ~used[3]) into the drain compare
set gate [a1_spare AO22x2* {*}[a1_centre [get_full_name [get_cells -of_objects [get_pins $drain_pin]]]]]
a1_connect $gate/A1 $used_low(5)
a1_connect $gate/A2 $used_low(4)
a1_connect $gate/B1 $used_low(5)
a1_connect $gate/B2 $used_low(3)
a1_connect $gate/Y u_packer/u_stall/a1_drain_88_low
a1_connect $drain_pin u_packer/u_stall/a1_drain_88_low
