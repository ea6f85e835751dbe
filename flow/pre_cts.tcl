# Before the clock tree: clock wire estimate and SRAM clock pins (PRE_CTS_TCL)

# The platform estimates clock wires at the M2 to M4 mean (51 ohm/um); the
# tree is routed on M5 (19 ohm/um), so the builder would overdrive it.
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, balanced apart from
# the flops. We take the SRAM clock pins off before the tree is built and
# hang them on the register tree's leaves afterwards (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# The clock muxes' AO22x1 drives the tree's root with a 100 ps edge; the
# largest size in the fast-threshold flavour takes 50 ps off both trees.
foreach name {u_core_clock_mux/u_mux u_fab_clock_mux/u_mux} {
    set inst [[ord::get_db_block] findInst $name]
    $inst swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
}

# clock gates with many registers copied by location (gate_clone.tcl)
source [file join [file dirname [info script]] gate_clone.tcl]
# the copies load the enable and test-enable nets of their gates
estimate_parasitics -placement
repair_design
detailed_placement

source [file join [file dirname [info script]] check_names.tcl]
