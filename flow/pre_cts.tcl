# Before the clock tree: clock wire estimate and SRAM clock pins (PRE_CTS_TCL)

# The platform estimates clock wires at the M2 to M4 mean (51 ohm/um); the
# tree is routed on M5 (19 ohm/um), so the builder would overdrive it.
set_wire_rc -clock -layer M5

# no placement padding in the channels between SRAMs from here on
source [file join [file dirname [info script]] channels.tcl]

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

# The tree builder gives every gated net an H-tree of its own, three BUFx12
# and a dummy load even for the FIFO tag entries' five registers. A gate's
# own BUFx6f drives up to 16 registers, so those nets are left out of the
# list of nets to build (-clk_nets); the builder then times their gates as
# sinks. On the R1 placement this took 410 BUFx12 and half the hold
# buffers out (runs/clock_tree_small_gates.rst).
set small_gate_sinks 16
set build_nets {}
set left_out 0
foreach name {u_core_clock_mux/u_mux u_fab_clock_mux/u_mux} {
    lappend build_nets [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
}
foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            incr sinks
        }
    }
    if {![string match BUFx6f* $driver] || $sinks == 0} continue
    if {$sinks <= $small_gate_sinks} {
        incr left_out
    } else {
        lappend build_nets $net
    }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
    -clk_nets [join [lmap net $build_nets {$net getName}] " "]]
puts "pre_cts: trees on [llength $build_nets] clock nets, $left_out gated nets of at most $small_gate_sinks registers left to their gate's buffer"

source [file join [file dirname [info script]] check_names.tcl]
