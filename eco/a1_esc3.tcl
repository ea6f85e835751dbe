# vlc_packer_status: sticky escape mode 3 flag of each tag in status bit 60
#
# esc3_seen[t] <= ~rst & (esc3_seen[t] & ~(form & next_tag == t) | esc3 & stage_tag == t)
# with esc3 = |lane_esc3 and stage_tag the merge's s1_tag. Bit 60 of the word
# is esc3_seen[next_tag] and goes through both status slots. The four
# registers are spare scan flops on the ungated tree, so each slot's clock
# gate enable becomes a hold mux in front of its flop. A spare flop has only
# QN, so each one stores its register inverted and its QN is the register.

# signals of A0
set lane_low(0) [a1_net [get_full_name [get_pins {u_packer/lane_esc3[0]*/QN}]]]
set lane_low(1) [a1_net [get_full_name [get_pins {u_packer/lane_esc3[1]*/QN}]]]
set stage_tag_low [a1_net [get_full_name [get_pins {u_packer/u_data/s1_tag*/QN}]]]
set next_tag_low [a1_net [get_full_name [get_pins {u_packer/u_status/next_tag*/QN}]]]

# pic_done <= form under the synchronous reset, so its D is form & ~rst
set form [a1_net [get_full_name [get_pins {u_packer/u_status/pic_done$*/D}]]]

# slot clock gate enables: rst | slot_load
foreach slot {0 1} {
    set enables {}
    foreach gate [get_cells -filter "ref_name =~ ICG*" u_packer/u_status/u_slot${slot}_gate/*] {
        lappend enables [a1_net [get_full_name $gate]/ENA]
    }
    set enables [lsort -unique $enables]
    if {[llength $enables] != 1} {
        error "a1_esc3: slot $slot has no single clock gate enable"
    }
    set enable($slot) [lindex $enables 0]
}

# The slot0 enable's driver ORs rst, pop and the select of a new word, which
# is also the select of every slot0 data mux; rst is its input that comes
# from the core reset.
set select_roots {}
foreach flop [get_cells {u_packer/u_status/slot0[*}] {
    set d [get_nets -of_objects [get_pins [get_full_name $flop]/D]]
    foreach driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $d -filter "direction == output"]] {
        foreach input [get_pins -of_objects $driver -filter "direction == input"] {
            lappend select_roots [a1_root [get_full_name [get_nets -of_objects $input]]]
        }
    }
}
set enable_driver [get_cells -of_objects [get_pins -of_objects [get_nets $enable(0)] -filter "direction == output"]]
set select {}
set reset {}
foreach input [get_pins -of_objects $enable_driver -filter "direction == input"] {
    set net [get_full_name [get_nets -of_objects $input]]
    set root [a1_root $net]
    if {$root eq "rst"} {
        lappend reset $net
    } elseif {$root in $select_roots} {
        lappend select $net
    }
}
if {[llength $select] != 1 || [llength $reset] != 1} {
    error "a1_esc3: the slot0 enable is not rst | pop | select (select {$select}, reset {$reset})"
}

# Status bit 60 was tied low in A0: the one tie cell of the status unit
set ties [get_cells -filter "ref_name =~ TIELO*" u_packer/u_status/*]
if {[llength $ties] != 1} {
    error "a1_esc3: no single tie-low cell in u_packer/u_status"
}
set tie_pin [get_full_name [get_pins -of_objects $ties -filter "direction == output"]]
set bit60_loads {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $tie_pin]] -filter "direction == input"] {
    lappend bit60_loads [get_full_name $pin]
}

# places: the lane registers for the OR, the status registers for the rest
set lane_place [a1_centre [get_full_name [get_cells {u_packer/lane_esc3[0]*}]]]
set status_place [a1_centre [get_full_name [get_cells {u_packer/u_status/next_tag*}]]]

# esc3, stage_tag, next_tag and ~rst
set gate [a1_spare NAND2x* {*}$lane_place]
a1_connect $gate/A $lane_low(0)
a1_connect $gate/B $lane_low(1)
a1_connect $gate/Y u_packer/a1_esc3

set gate [a1_spare INVx* {*}$status_place]
a1_connect $gate/A $stage_tag_low
a1_connect $gate/Y u_packer/u_status/a1_stage_tag

set gate [a1_spare INVx* {*}$status_place]
a1_connect $gate/A $next_tag_low
a1_connect $gate/Y u_packer/u_status/a1_next_tag

set gate [a1_spare INVx* {*}$status_place]
a1_connect $gate/A $reset
a1_connect $gate/Y u_packer/u_status/a1_reset_low

# the four registers
foreach register {seen0 seen1 slot0 slot1} {
    set register_flop($register) [a1_spare SDFH* {*}$status_place]
    set value($register) [a1_net $register_flop($register)/QN]
    a1_connect $register_flop($register)/D u_packer/u_status/a1_${register}_next_low
}

# esc3_seen[0]: kept unless its word is formed, set by an esc3 of tag 0
set gate [a1_spare NAND2x* {*}$status_place]
a1_connect $gate/A $form
a1_connect $gate/B $next_tag_low
a1_connect $gate/Y u_packer/u_status/a1_keep0

set gate [a1_spare AO22x* {*}$status_place]
a1_connect $gate/A1 $value(seen0)
a1_connect $gate/A2 u_packer/u_status/a1_keep0
a1_connect $gate/B1 u_packer/a1_esc3
a1_connect $gate/B2 $stage_tag_low
a1_connect $gate/Y u_packer/u_status/a1_seen0_next

set gate [a1_spare NAND2x* {*}$status_place]
a1_connect $gate/A u_packer/u_status/a1_reset_low
a1_connect $gate/B u_packer/u_status/a1_seen0_next
a1_connect $gate/Y u_packer/u_status/a1_seen0_next_low

# esc3_seen[1]
set gate [a1_spare NAND2x* {*}$status_place]
a1_connect $gate/A $form
a1_connect $gate/B u_packer/u_status/a1_next_tag
a1_connect $gate/Y u_packer/u_status/a1_keep1

set gate [a1_spare AO22x* {*}$status_place]
a1_connect $gate/A1 $value(seen1)
a1_connect $gate/A2 u_packer/u_status/a1_keep1
a1_connect $gate/B1 u_packer/a1_esc3
a1_connect $gate/B2 u_packer/u_status/a1_stage_tag
a1_connect $gate/Y u_packer/u_status/a1_seen1_next

set gate [a1_spare NAND2x* {*}$status_place]
a1_connect $gate/A u_packer/u_status/a1_reset_low
a1_connect $gate/B u_packer/u_status/a1_seen1_next
a1_connect $gate/Y u_packer/u_status/a1_seen1_next_low

# word bit 60: esc3_seen[next_tag]
set gate [a1_spare AO22x* {*}$status_place]
a1_connect $gate/A1 u_packer/u_status/a1_next_tag
a1_connect $gate/A2 $value(seen1)
a1_connect $gate/B1 $next_tag_low
a1_connect $gate/B2 $value(seen0)
a1_connect $gate/Y u_packer/u_status/a1_word60

# slot1: the word on its enable, else held
set gate [a1_spare INVx* {*}$status_place]
a1_connect $gate/A $enable(1)
a1_connect $gate/Y u_packer/u_status/a1_slot1_hold

set gate [a1_spare AOI22x* {*}$status_place]
a1_connect $gate/A1 $enable(1)
a1_connect $gate/A2 u_packer/u_status/a1_word60
a1_connect $gate/B1 u_packer/u_status/a1_slot1_hold
a1_connect $gate/B2 $value(slot1)
a1_connect $gate/Y u_packer/u_status/a1_slot1_next_low

# slot0: the word when selected, slot1 on any other enable, else held
set gate [a1_spare INVx* {*}$status_place]
a1_connect $gate/A $enable(0)
a1_connect $gate/Y u_packer/u_status/a1_slot0_hold

set gate [a1_spare AO22x* {*}$status_place]
a1_connect $gate/A1 $enable(0)
a1_connect $gate/A2 $value(slot1)
a1_connect $gate/B1 u_packer/u_status/a1_slot0_hold
a1_connect $gate/B2 $value(slot0)
a1_connect $gate/Y u_packer/u_status/a1_slot0_shift

set gate [a1_spare INVx* {*}$status_place]
a1_connect $gate/A $select
a1_connect $gate/Y u_packer/u_status/a1_select_low

set gate [a1_spare AOI22x* {*}$status_place]
a1_connect $gate/A1 $select
a1_connect $gate/A2 u_packer/u_status/a1_word60
a1_connect $gate/B1 u_packer/u_status/a1_select_low
a1_connect $gate/B2 u_packer/u_status/a1_slot0_shift
a1_connect $gate/Y u_packer/u_status/a1_slot0_next_low

# Head bit 60 in place of the tie. The tie keeps its net, now without
# loads, so that the M1 landing on its pin stays as it is.
foreach pin $bit60_loads {
    a1_connect $pin $value(slot0)
}
