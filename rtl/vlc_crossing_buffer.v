// Crossing buffer words: written on core_clk, read through the fab side's index.
// Each entry's clock gate is enabled by its write select alone and has no reset
// term, because a core reset that clocked every entry could change the word the
// fab side is loading.
module vlc_crossing_buffer #(
    parameter INDEX_BITS = 5
) (
    input  wire                  clk,
    input  wire                  scan_en,
    input  wire                  write,
    input  wire [INDEX_BITS-1:0] write_index,
    input  wire [68:0]           write_word,
    input  wire [INDEX_BITS-1:0] read_index,
    output wire [68:0]           read_word
);

    // Gray pointers with a wrap bit need a power of two.
    localparam DEPTH = 1 << INDEX_BITS;

    wire [68:0] pick [0:DEPTH];

    assign pick[0] = 69'd0;
    assign read_word = pick[DEPTH];

    genvar position;
    generate
        for (position = 0; position < DEPTH; position = position + 1) begin : entries
            localparam [INDEX_BITS-1:0] INDEX = position;

            wire        entry_clk;
            reg  [68:0] entry;

            clock_gate u_gate (
                .clk        (clk),
                .enable     (write & (write_index == INDEX)),
                .test_enable(scan_en),
                .gated_clk  (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= write_word;
            end

            assign pick[position + 1] = pick[position] | (entry & {69{read_index == INDEX}});
        end
    endgenerate

endmodule
