# clocks

# Each mode creates only the clocks that its clock muxes pass: the timer's
# clock network ignores the muxes' case analysis, and would otherwise see two
# clocks on every register.
if {$mode eq "func"} {
    create_clock -name core_clk -period 888.889 [get_ports core_clk]
    create_clock -name fab_clk -period 1250 [get_ports fab_clk]
    set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
    set_clock_uncertainty -setup 37.5 [get_clocks fab_clk]
} else {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, loaded at every corner, so they take
# 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram7_256x32}]
