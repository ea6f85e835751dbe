# scan ports and the scan modes

# Chains 0 to 6 hold the core_clk flops and chain 7 the fab_clk flops
# (flow/scan_stitch.tcl), so each chain's ports count against its own clock.
if {$mode eq "func"} {
    # scan_clk is no clock in this mode, and the clock muxes block it
    set core_scan_ports [get_ports {scan_clk scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set fab_scan_ports [get_ports {scan_in[7]}]
    set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set fab_scan_outputs [get_ports {scan_out[7]}]
    set core_budget [expr {0.4 * [get_property [get_clocks core_clk] period]}]
    set fab_budget [expr {0.4 * [get_property [get_clocks fab_clk] period]}]
    set core_outside [at_mean_arrival core_clk]
    set fab_outside [at_mean_arrival fab_clk]

    set_input_delay {*}$core_outside -max $core_budget $core_scan_ports
    set_input_delay {*}$core_outside -min 0 $core_scan_ports
    set_output_delay {*}$core_outside -max $core_budget $core_scan_outputs
    set_output_delay {*}$core_outside -min 0 $core_scan_outputs
    set_input_delay {*}$fab_outside -max $fab_budget $fab_scan_ports
    set_input_delay {*}$fab_outside -min 0 $fab_scan_ports
    set_output_delay {*}$fab_outside -max $fab_budget $fab_scan_outputs
    set_output_delay {*}$fab_outside -min 0 $fab_scan_outputs

    # scan_en is held low in this mode (modes.sdc); its budget counts
    # against core_clk like the core chains' ports
    set_input_delay {*}$core_outside -max $core_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
} else {
    # core_clk and fab_clk are no clocks in these modes, and the clock
    # muxes block them
    set test_inputs [all_inputs -no_clocks]
    set test_budget [expr {0.4 * [get_property [get_clocks scan_clk] period]}]
    set outside [at_mean_arrival scan_clk]

    set_input_delay {*}$outside -max $test_budget $test_inputs
    set_input_delay {*}$outside -min 0 $test_inputs
    set_output_delay {*}$outside -max $test_budget [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
}
