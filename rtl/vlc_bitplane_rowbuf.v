// Row buffer of one plane: a 128-stage shift register entered at stage
// 128 - width, so the last stage holds the bits pushed one row earlier
module vlc_bitplane_rowbuf #(
    parameter WIDTH = 5
) (
    input  wire             gated_clk,
    input  wire [WIDTH-1:0] din,
    input  wire [127:1]     entry,
    output wire [WIDTH-1:0] tap
);

    // no reset: every tap read is qualified by the row position; a plane of
    // 128 columns enters at stage 0
    reg [WIDTH-1:0] stages [0:127];

    always @(posedge gated_clk) begin
        stages[0] <= din;
    end

    genvar k;
    generate
        for (k = 1; k < 128; k = k + 1) begin : g_stage
            always @(posedge gated_clk) begin
                stages[k] <= entry[k] ? din : stages[k - 1];
            end
        end
    endgenerate

    assign tap = stages[127];

endmodule
