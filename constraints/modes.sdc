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

# The func mode leaves scan_en free, so the flow also repairs hold on the
# shift paths.
if {$mode eq "shift"} {
    # shift mode: scan_en high
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "capture"} {
    # capture mode: scan_en low
    set_case_analysis 0 [get_ports scan_en]
}
