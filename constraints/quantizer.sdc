# quantizer stream on core_clk
if {$mode eq "func"} {
    set quantizer_inputs [get_ports {q_tdata[*] q_tuser[*] q_tlast q_tvalid}]
    set quantizer_outputs [get_ports q_tready]
    set outside [at_mean_arrival core_clk]

    set_input_delay {*}$outside -max 360 $quantizer_inputs
    set_input_delay {*}$outside -min 0 $quantizer_inputs
    set_output_delay {*}$outside -max 360 $quantizer_outputs
    set_output_delay {*}$outside -min 0 $quantizer_outputs
}
