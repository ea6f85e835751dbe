// ICG with its test enable on scan_en, then one buffer for the tree to take over
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    wire icg_out;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK (clk),
        .ENA (enable),
        .SE  (test_enable),
        .GCLK(icg_out)
    );

    BUFx4_ASAP7_75t_R u_buf (
        .A(icg_out),
        .Y(gated_clk)
    );

endmodule
