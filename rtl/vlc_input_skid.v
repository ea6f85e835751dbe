// Two-entry skid buffer with a registered ready
module vlc_input_skid #(
    parameter WIDTH = 135
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,

    input  wire [WIDTH-1:0] in_data,
    input  wire             in_valid,
    output wire             in_ready,

    output reg  [WIDTH-1:0] out_data,
    output reg              out_valid,
    input  wire             out_take
);

    reg             ready_q;
    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;

    wire accepted = in_valid & ready_q;
    wire out_free = ~out_valid | out_take;
    wire spare_next = ~out_free & (spare_valid | accepted);

    // ready falls with the reset itself, so no beat is taken in the cycle it asserts
    assign in_ready = ready_q & ~rst;

    // control
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            if (out_free) begin
                out_valid <= spare_valid | accepted;
            end
            spare_valid <= spare_next;
            ready_q <= ~spare_next;
        end
    end

    // data registers
    wire out_clk;
    wire spare_clk;

    clock_gate u_gate_out (
        .clk        (clk),
        .enable     (out_free | rst),
        .test_enable(scan_en),
        .gated_clk  (out_clk)
    );

    clock_gate u_gate_spare (
        .clk        (clk),
        .enable     (~spare_valid | rst),
        .test_enable(scan_en),
        .gated_clk  (spare_clk)
    );

    always @(posedge out_clk) begin
        out_data <= spare_valid ? spare_data : in_data;
    end

    always @(posedge spare_clk) begin
        spare_data <= in_data;
    end

endmodule
