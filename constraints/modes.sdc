# mode selection

if {$mode eq "func"} {
    # test_mode is static: 0 puts core_clk and fab_clk through the clock muxes
    # and the reset synchronizers in the reset paths
    set_case_analysis 0 [get_ports test_mode]
} else {
    # test_mode is static: 1 puts scan_clk on both domains and the reset
    # ports straight on the logic
    set_case_analysis 1 [get_ports test_mode]
}

if {$mode eq "func"} {
    # functional mode: scan_en is static low. Left free, its paths into the
    # fab_clk flops would be core_clk to fab_clk crossings that must arrive
    # within one core_clk period of the port budget, through a tree to every
    # flop's SE pin; the chip's test controller holds it low outside test.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # shift mode: scan_en high
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "capture"} {
    # capture mode: scan_en low
    set_case_analysis 0 [get_ports scan_en]
}
