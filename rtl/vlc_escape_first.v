// First escape mode 3 code of a picture, across the lanes at their escape stage
module vlc_escape_first #(
    parameter LANES = 2
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [LANES-1:0] esc3_need,
    input  wire [LANES-1:0] end_item,
    output wire [LANES-1:0] esc3_first
);

    reg sent;

    // a lane is first when no lower lane needs escape mode 3 and none was sent
    wire [LANES-1:0] taken;

    assign taken[0] = sent;

    genvar lane;
    generate
        for (lane = 1; lane < LANES; lane = lane + 1) begin : g_taken
            assign taken[lane] = taken[lane - 1] | esc3_need[lane - 1];
        end
    endgenerate

    assign esc3_first = esc3_need & ~taken;

    // an END item is alone in its cycle and starts the next picture clear
    always @(posedge clk) begin
        if (rst) begin
            sent <= 1'b0;
        end else if (|end_item) begin
            sent <= 1'b0;
        end else if (|esc3_need) begin
            sent <= 1'b1;
        end
    end

endmodule
