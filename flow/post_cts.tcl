# After the clock tree: SRAM clocks, branch and port balance, port budgets
# against the built tree, then repair (POST_CTS_TCL)

source [file join [file dirname [info script]] clock_balance.tcl]
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# SRAM clock pins back onto the register tree
set_wire_rc -clock -layer M5
vc1_clock::hang_srams $::sram_clock_pins

# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again. SDC_FILE is gone by this
# stage; config.mk passes the same file as VC1_VLC_SDC.
set ::clock_tree_built 1
read_sdc $::env(VC1_VLC_SDC)

# port registers up to the interfaces' insertion delay, then the rest of
# fab_clk up to them
set raise_core [expr {[info exists ::env(CORE_CLOCK_RAISE)] && $::env(CORE_CLOCK_RAISE)}]
if {!$raise_core} {
    vc1_clock::balance_ports
    vc1_clock::balance_tree fclk $vc1_clock::port_target_ps 30
    # core_clk is not padded: with the gate copies its sinks lie within
    # about 50 ps, and padding to the latest sink took the latest up by
    # 20 ps (a delay buffer ahead of a whole branch) past the 350 ps
    # insertion limit. Hold repair takes the skew that is left.
} else {
    # CORE_CLOCK_RAISE: core_clk's sinks under 318 ps at the estimate are
    # raised by delay cells chosen by their loads, its port registers with
    # them, so that sign-off's port skew limit (5% of the period about the
    # mean of all sinks) reaches the port window of 335 to 350 ps; the port
    # registers get their window after the repair (runs/s3_core_tree.rst,
    # attempts C and G).
    vc1_clock::balance_ports fab_clk
    set core_ports [vc1_clock::clock_registers [vc1_clock::port_registers] core_clk]
    vc1_clock::balance_tree fclk $vc1_clock::port_target_ps 30
    vc1_clock::balance_tree clk $vc1_clock::port_target_ps 30 1
}
detailed_placement
estimate_parasitics -placement
report_clock_latency

repair_timing_helper
detailed_placement
if {$raise_core} {
    # core_clk's port registers into 357 to 365 ps at the estimate, which
    # routed wires take 16 to 20 ps lower (run F3b), then the repair again
    # for the paths that this moved, and a last trim by threshold flavour
    vc1_clock::balance_ports_fine $core_ports 357 365
    repair_timing_helper
    detailed_placement
    vc1_clock::fine_vt_trim $core_ports 357 365
}
source [file join [file dirname [info script]] supply.tcl]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
