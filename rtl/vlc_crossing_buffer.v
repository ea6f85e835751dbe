// Crossing buffer words: written on core_clk, read through the fab side's index.
// The entries have no clock gate, because a core reset would clock every entry
// while the fab side may still be loading one.
module vlc_crossing_buffer #(
    parameter INDEX_BITS = 4
) (
    input  wire                  clk,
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

            reg [68:0] entry;

            always @(posedge clk) begin
                if (write & (write_index == INDEX)) begin
                    entry <= write_word;
                end
            end

            assign pick[position + 1] = pick[position] | (entry & {69{read_index == INDEX}});
        end
    endgenerate

endmodule
