// Header buffer: 15 stored entries behind a registered head, 16 in all
module vlc_input_header_buffer #(
    parameter WIDTH = 74,
    parameter DEPTH = 15
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,

    input  wire             push,
    input  wire [WIDTH-1:0] push_entry,
    output wire             full,

    output reg              head_valid,
    output reg  [WIDTH-1:0] head,
    input  wire             head_ready
);

    reg  [DEPTH-1:0] write_select;
    reg  [DEPTH-1:0] read_select;
    reg  [4:0]       stored;

    wire pop = head_valid & head_ready;
    wire move = (stored != 5'd0) & (~head_valid | pop);

    assign full = (stored == DEPTH);

    // one-hot pointers keep the read select off a decoder and split its fanout
    always @(posedge clk) begin
        if (rst) begin
            write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            stored <= 5'd0;
            head_valid <= 1'b0;
        end else begin
            if (push) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            if (move) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            if (push & ~move) begin
                stored <= stored + 5'd1;
            end else if (move & ~push) begin
                stored <= stored - 5'd1;
            end
            head_valid <= move | (head_valid & ~pop);
        end
    end

    // storage, one clock gate per entry
    wire [WIDTH-1:0] pick [0:DEPTH];

    assign pick[0] = {WIDTH{1'b0}};

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire             entry_clk;
            reg  [WIDTH-1:0] entry;

            clock_gate u_gate (
                .clk        (clk),
                .enable     ((push & write_select[i]) | rst),
                .test_enable(scan_en),
                .gated_clk  (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_entry;
            end

            assign pick[i + 1] = pick[i] | (entry & {WIDTH{read_select[i]}});
        end
    endgenerate

    // head register
    wire head_clk;

    clock_gate u_gate_head (
        .clk        (clk),
        .enable     (move | rst),
        .test_enable(scan_en),
        .gated_clk  (head_clk)
    );

    always @(posedge head_clk) begin
        head <= pick[DEPTH];
    end

endmodule
