# fabric stream on fab_clk
if {$mode eq "func"} {
    set fabric_inputs [get_ports f_tready]
    set fabric_outputs [get_ports {f_tdata[*] f_tkeep[*] f_tdest[*] f_tlast f_tvalid}]
    set outside [at_mean_arrival fab_clk]

    set_input_delay {*}$outside -max 625 $fabric_inputs
    set_input_delay {*}$outside -min 0 $fabric_inputs
    set_output_delay {*}$outside -max 625 $fabric_outputs
    set_output_delay {*}$outside -min 0 $fabric_outputs
}
