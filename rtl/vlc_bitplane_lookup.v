// One flag lookup in the two-word plane cache
module vlc_bitplane_lookup (
    input  wire [12:0] addr,
    input  wire [1:0]  cache_valid,
    input  wire [7:0]  cache_tag0,
    input  wire [7:0]  cache_tag1,
    input  wire [31:0] cache_word0,
    input  wire [31:0] cache_word1,
    output wire        hit0,
    output wire        hit1,
    output wire        flag
);

    // both words are selected in parallel with the tag compare
    wire flag0 = cache_word0[addr[4:0]];
    wire flag1 = cache_word1[addr[4:0]];

    assign hit0 = cache_valid[0] & (cache_tag0 == addr[12:5]);
    assign hit1 = cache_valid[1] & (cache_tag1 == addr[12:5]);
    assign flag = hit0 ? flag0 : flag1;

endmodule
