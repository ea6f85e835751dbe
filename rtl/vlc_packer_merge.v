// Packs up to LANES right-aligned codes a cycle MSB-first into 64-bit words. The
// first stage keeps the running fill, left-aligns each code and finds where it lands;
// the second shifts the codes into a window behind the held bits; the third ORs the
// window into the accumulator and sends the words it completes. A full word waits
// until a later bit or the segment's end arrives, so the last word always carries TLAST.
module vlc_packer_merge #(
    parameter LANES       = 2,
    parameter COUNT_WIDTH = 28
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire [LANES-1:0]       in_valid,
    input  wire [64*LANES-1:0]    in_bits,
    input  wire [7*LANES-1:0]     in_len,
    input  wire                   in_end,
    input  wire                   in_tag,
    output reg  [1:0]             out_count,
    output reg  [63:0]            out_word0,
    output reg  [63:0]            out_word1,
    output reg                    out_last,
    output reg  [2:0]             out_keep,
    output reg                    close_valid,
    output reg                    close_tag,
    output reg  [COUNT_WIDTH-1:0] close_bits
);

    // Codes of more than one lane are at most 40 bits each.
    localparam CODE_WIDTH = (LANES == 1) ? 64 : 40 * LANES;
    localparam WINDOW     = 64 + CODE_WIDTH;
    localparam UPPER      = COUNT_WIDTH - 8;

    integer lane;

    // lengths, invalid lanes as zero
    reg [7*LANES-1:0] length;
    reg [7:0]         total;
    reg [8*LANES-1:0] prefix;

    always @(*) begin
        total = 8'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            prefix[8*lane +: 8] = total;
            length[7*lane +: 7] = in_len[7*lane +: 7] & {7{in_valid[lane]}};
            total = total + {1'b0, length[7*lane +: 7]};
        end
    end

    // Stage 1: the fill loop. fill is the segment's bit count minus one, modulo
    // 256, so the held word always has fill[5:0] + 1 bits, and a new segment starts
    // at 255 behind an empty word that is never sent.
    reg  [7:0] fill;
    reg        empty;
    wire [8:0] fill_sum;
    wire [6:0] start;

    assign fill_sum = {1'b0, fill} + {1'b0, total};
    assign start = {1'b0, fill[5:0]} + 7'd1;

    always @(posedge clk) begin
        if (rst) begin
            fill <= 8'hFF;
            empty <= 1'b1;
        end else if (in_end) begin
            fill <= 8'hFF;
            empty <= 1'b1;
        end else begin
            fill <= fill_sum[7:0];
            empty <= empty & (total == 8'd0);
        end
    end

    // Left-aligned codes and their window positions. Only lane 0 carries codes
    // longer than 40 bits, so the other lanes align 40 bits.
    reg [64*LANES-1:0] aligned;

    always @(*) begin
        if (length[6]) begin
            aligned[63:0] = in_bits[63:0];
        end else begin
            aligned[63:0] = {in_bits[62:0], 1'b0} << (~length[5:0]);
        end
        for (lane = 1; lane < LANES; lane = lane + 1) begin
            aligned[64*lane +: 64] = {in_bits[64*lane +: 40] << (6'd40 - length[7*lane +: 6]), 24'd0};
        end
    end

    reg [64*LANES-1:0] s1_code;
    reg [8*LANES-1:0]  s1_place;
    reg [1:0]          s1_words;
    reg                s1_drop;
    reg [2:0]          s1_keep;
    reg [7:0]          s1_fill;
    reg                s1_carry;
    reg                s1_end;
    reg                s1_tag;

    always @(posedge clk) begin
        s1_code <= aligned;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            s1_place[8*lane +: 8] <= {1'b0, start} + prefix[8*lane +: 8];
        end
        s1_words <= fill_sum[7:6] - fill[7:6];
        s1_drop <= empty;
        s1_keep <= fill_sum[5:3];
        s1_fill <= fill_sum[7:0];
        s1_carry <= fill_sum[8];
        s1_tag <= in_tag;
        if (rst) begin
            s1_end <= 1'b0;
        end else begin
            s1_end <= in_end;
        end
    end

    // Stage 2: codes into the window, segment bit count
    reg [WINDOW-1:0] window;

    always @(*) begin
        window = {WINDOW{1'b0}};
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            window = window | ({s1_code[64*lane +: 64], {(WINDOW-64){1'b0}}} >> s1_place[8*lane +: 8]);
        end
    end

    reg  [UPPER-1:0] upper;
    wire [UPPER-1:0] upper_sum;

    assign upper_sum = upper + {{(UPPER-1){1'b0}}, s1_carry};

    always @(posedge clk) begin
        if (rst | s1_end) begin
            upper <= {UPPER{1'b1}};
        end else begin
            upper <= upper_sum;
        end
    end

    reg [WINDOW-1:0]      s2_window;
    reg [1:0]             s2_words;
    reg                   s2_drop;
    reg [2:0]             s2_keep;
    reg [COUNT_WIDTH-1:0] s2_count;
    reg                   s2_end;
    reg                   s2_tag;

    always @(posedge clk) begin
        s2_window <= window;
        s2_words <= s1_words;
        s2_drop <= s1_drop;
        s2_keep <= s1_keep;
        s2_count <= {upper_sum, s1_fill};
        s2_tag <= s1_tag;
        if (rst) begin
            s2_end <= 1'b0;
        end else begin
            s2_end <= s1_end;
        end
    end

    // Stage 3: accumulate and send
    reg  [63:0]       held;
    wire [WINDOW-1:0] merged;
    wire [191:0]      padded;
    wire [63:0]       word0;
    wire [63:0]       word1;
    wire [63:0]       word2;
    wire              send0;
    wire              send1;

    assign merged = {held, {(WINDOW-64){1'b0}}} | s2_window;
    assign padded = {merged, {(192-WINDOW){1'b0}}};
    assign word0 = padded[191:128];
    assign word1 = padded[127:64];
    assign word2 = padded[63:0];

    // word 0 is the empty word in front of a new segment when s2_drop is set
    assign send0 = ~s2_drop & ((s2_words != 2'd0) | s2_end);
    assign send1 = s2_words[1] | (s2_end & s2_words[0]);

    always @(posedge clk) begin
        if (rst | s2_end) begin
            held <= 64'd0;
        end else if (s2_words == 2'd0) begin
            held <= word0;
        end else if (s2_words == 2'd1) begin
            held <= word1;
        end else begin
            held <= word2;
        end
    end

    always @(posedge clk) begin
        out_word0 <= send0 ? word0 : word1;
        out_word1 <= word1;
        out_keep <= s2_keep;
        close_tag <= s2_tag;
        close_bits <= s2_count + {{(COUNT_WIDTH-1){1'b0}}, 1'b1};
        if (rst) begin
            out_count <= 2'd0;
            out_last <= 1'b0;
            close_valid <= 1'b0;
        end else begin
            out_count <= {1'b0, send0} + {1'b0, send1};
            out_last <= s2_end & (send0 | send1);
            close_valid <= s2_end;
        end
    end

endmodule
