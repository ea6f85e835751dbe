// ASAP7 has no MUX2, so the clock select is an AO22 with an inverted select
module clock_mux (
    input  wire func_clk,
    input  wire test_clk,
    input  wire select_test,
    output wire clk_out
);

    wire select_func;

    INVx1_ASAP7_75t_R u_inv (
        .A(select_test),
        .Y(select_func)
    );

    AO22x1_ASAP7_75t_R u_mux (
        .A1(func_clk),
        .A2(select_func),
        .B1(test_clk),
        .B2(select_test),
        .Y (clk_out)
    );

endmodule
