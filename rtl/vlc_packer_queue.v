// Write queue: up to two words in and one out a cycle, one clock gate per entry.
// Two words written together land in an even and an odd entry, so each half picks
// its word once. One-hot pointers turn the head select into an AND-OR.
module vlc_packer_queue #(
    parameter DEPTH       = 8,
    parameter WIDTH       = 69,
    parameter COUNT_WIDTH = 4
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   scan_en,
    input  wire [1:0]             push_count,
    input  wire [WIDTH-1:0]       push_word0,
    input  wire [WIDTH-1:0]       push_word1,
    input  wire                   pop,
    output wire [WIDTH-1:0]       head,
    output reg  [COUNT_WIDTH-1:0] count
);

    reg  [DEPTH-1:0] write_select;
    reg  [DEPTH-1:0] read_select;
    wire [DEPTH-1:0] second_select;
    wire             even_first;
    wire [WIDTH-1:0] even_word;
    wire [WIDTH-1:0] odd_word;
    wire [WIDTH-1:0] pick [0:DEPTH];

    assign second_select = {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    assign even_first = |(write_select & {(DEPTH/2){2'b01}});
    assign even_word = even_first ? push_word0 : push_word1;
    assign odd_word = even_first ? push_word1 : push_word0;
    assign pick[0] = {WIDTH{1'b0}};
    assign head = pick[DEPTH];

    genvar position;
    generate
        for (position = 0; position < DEPTH; position = position + 1) begin : entries
            wire             first;
            wire             second;
            wire             entry_clk;
            reg  [WIDTH-1:0] entry;

            assign first = (push_count != 2'd0) & write_select[position];
            assign second = (push_count == 2'd2) & second_select[position];

            clock_gate u_gate (
                .clk        (clk),
                .enable     (first | second | rst),
                .test_enable(scan_en),
                .gated_clk  (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= (position % 2 == 0) ? even_word : odd_word;
            end

            assign pick[position + 1] = pick[position] | (entry & {WIDTH{read_select[position]}});
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            count <= {COUNT_WIDTH{1'b0}};
        end else begin
            if (push_count == 2'd1) begin
                write_select <= second_select;
            end else if (push_count == 2'd2) begin
                write_select <= {write_select[DEPTH-3:0], write_select[DEPTH-1:DEPTH-2]};
            end
            if (pop) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            count <= count + {{(COUNT_WIDTH-2){1'b0}}, push_count} - {{(COUNT_WIDTH-1){1'b0}}, pop};
        end
    end

endmodule
