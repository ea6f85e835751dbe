// Crossing buffer words: written on core_clk, read through the fab side's index.
// The entries have no clock gate, because a core reset would clock every entry
// while the fab side may still be loading one.
module vlc_crossing_buffer (
    input  wire        clk,
    input  wire        write,
    input  wire [2:0]  write_index,
    input  wire [68:0] write_word,
    input  wire [2:0]  read_index,
    output wire [68:0] read_word
);

    wire [68:0] pick [0:8];

    assign pick[0] = 69'd0;
    assign read_word = pick[8];

    genvar position;
    generate
        for (position = 0; position < 8; position = position + 1) begin : entries
            localparam [2:0] INDEX = position;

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
