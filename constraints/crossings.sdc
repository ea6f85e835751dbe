# crossings between core_clk and fab_clk

if {$mode eq "func"} {
    set bound [get_property [get_clocks core_clk] period]

    # crossing buffer words and write pointer: the clocks are asynchronous,
    # so one core_clk period bounds the skew between the bits
    set_max_delay $bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
    # read pointer and reset handshake back to core_clk, bounded alike
    set_max_delay $bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
    # asynchronous clocks: no hold relation from core_clk to fab_clk
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
    # asynchronous clocks: no hold relation from fab_clk to core_clk
    set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

    # resets
    set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
    set_input_delay {*}[at_mean_arrival fab_clk] 0 [get_ports fab_rst_n]

    # The reset ports are asynchronous and reach only their synchronizers'
    # first flops in this mode, so the crossing bound covers them.
    set_max_delay $bound -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
    # asynchronous reset ports: no hold relation
    set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
}
