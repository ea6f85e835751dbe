# vlc_stall: stall and drain limit at 104 words in use, was 112
#
# A0 has at_limit = used[7] | used[6] & used[5] & used[4], built on the count
# flops' inverted outputs as an OR of ~used[4], ~used[5] and ~used[6]. For 104
# the ~used[4] input becomes ~used[4] & ~used[3], a spare AO22 with its second
# pair left on the tie-low net.

# inverted outputs of the count flops
foreach bit {3 4 5 6} {
    set used_low($bit) [a1_net [get_full_name [get_pins "u_packer/u_stall/used\[$bit\]*/QN"]]]
}

# the OR gate on exactly ~used[4], ~used[5] and ~used[6]
set compare {}
foreach pin [get_pins -of_objects [get_nets $used_low(4)] -filter "direction == input"] {
    set inputs {}
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        lappend inputs [get_full_name [get_nets -of_objects $input]]
    }
    if {[lsort $inputs] eq [lsort [list $used_low(4) $used_low(5) $used_low(6)]]} {
        lappend compare $pin
    }
}
if {[llength $compare] != 1 || ![string match OR3* [get_property [get_cells -of_objects $compare] ref_name]]} {
    error "a1_stall: the limit compare is not one OR3 gate"
}
set compare_cell [get_full_name [get_cells -of_objects $compare]]
set compare_pin [get_full_name $compare]

# ~used[4] & ~used[3] into the compare
set gate [a1_spare AO22x2* {*}[a1_centre $compare_cell]]
a1_connect $gate/A1 $used_low(4)
a1_connect $gate/A2 $used_low(3)
a1_connect $gate/Y u_packer/u_stall/a1_used_4_3_clear
a1_connect $compare_pin u_packer/u_stall/a1_used_4_3_clear
