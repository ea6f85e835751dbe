// One side of the crossing buffer: its Gray pointer and its half of the reset
// handshake. A side in reset freezes its pointer and raises request; the other side
// stops using the pointers, clears its own and raises acknowledge. A pointer jumps
// to zero only while the other side ignores the pointers, and a side uses them again
// only after both read zero and all four handshake flags are low.
module vlc_crossing_side #(
    parameter POINTER_BITS = 6
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    step,
    input  wire                    other_request,
    input  wire                    other_acknowledge,
    input  wire [POINTER_BITS-1:0] other_pointer,
    output reg                     request,
    output reg                     acknowledge,
    output reg  [POINTER_BITS-1:0] pointer,
    output reg  [POINTER_BITS-1:0] pointer_binary,
    output wire [POINTER_BITS-1:0] other_pointer_synced,
    output wire                    quiet
);

    wire other_request_synced;
    wire other_acknowledge_synced;

    sync_cell u_sync_request (
        .clk(clk),
        .d  (other_request),
        .q  (other_request_synced)
    );

    sync_cell u_sync_acknowledge (
        .clk(clk),
        .d  (other_acknowledge),
        .q  (other_acknowledge_synced)
    );

    genvar position;
    generate
        for (position = 0; position < POINTER_BITS; position = position + 1) begin : pointer_sync
            sync_cell u_sync_pointer (
                .clk(clk),
                .d  (other_pointer[position]),
                .q  (other_pointer_synced[position])
            );
        end
    endgenerate

    wire both_zero;
    wire clear;
    wire [POINTER_BITS-1:0] binary_next;

    assign both_zero = (pointer == {POINTER_BITS{1'b0}}) & (other_pointer_synced == {POINTER_BITS{1'b0}});
    assign clear = (request & other_acknowledge_synced) | other_request_synced;
    assign quiet = rst | request | acknowledge | other_request_synced | other_acknowledge_synced;
    assign binary_next = pointer_binary + {{(POINTER_BITS-1){1'b0}}, 1'b1};

    // handshake flags
    always @(posedge clk) begin
        if (rst) begin
            request <= 1'b1;
        end else if (other_acknowledge_synced & both_zero) begin
            request <= 1'b0;
        end
    end

    // Acknowledge and the pointers take no reset: a pointer must not jump while the
    // other side may use it, and both settle through the handshake after power-up.
    always @(posedge clk) begin
        acknowledge <= other_request_synced | (acknowledge & ~both_zero);
    end

    always @(posedge clk) begin
        if (clear) begin
            pointer <= {POINTER_BITS{1'b0}};
            pointer_binary <= {POINTER_BITS{1'b0}};
        end else if (step & ~quiet) begin
            pointer <= binary_next ^ (binary_next >> 1);
            pointer_binary <= binary_next;
        end
    end

endmodule
