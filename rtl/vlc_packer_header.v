// Header stream: plays the header buffer entry by entry and fetches the code of
// each marked plane that the picture enables from the bitplane unit. An item stays
// right-aligned and moves into the word from its top byte down, up to eight bits a
// cycle. A full word waits until a later bit or the segment's end shows whether it
// is the last, and then goes to a one-word output register.
module vlc_packer_header (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        stall,
    input  wire [3:0]  plane_enable0,
    input  wire [3:0]  plane_enable1,
    input  wire        hb_valid,
    input  wire [63:0] hb_bits,
    input  wire [6:0]  hb_len,
    input  wire        hb_mark,
    input  wire [1:0]  hb_plane,
    input  wire        hb_last,
    input  wire        hb_tag,
    output wire        hb_ready,
    output reg         bp_req,
    output reg         bp_req_tag,
    output reg  [1:0]  bp_req_plane,
    input  wire        bp_valid,
    input  wire [31:0] bp_bits,
    input  wire [5:0]  bp_len,
    input  wire        bp_done,
    output wire        bp_ready,
    input  wire        pop,
    output reg         word_valid,
    output reg  [63:0] word,
    output reg         word_last,
    output reg  [2:0]  word_keep,
    output reg         close_valid,
    output reg         close_tag,
    output reg  [15:0] close_bits
);

    // taking entries and chunks
    reg        active;
    reg        plane_last;
    wire       can_load;
    wire       enabled;
    wire       take_entry;
    wire       take_chunk;
    wire       start_plane;
    wire       load;

    assign can_load = ~active & ~stall;
    assign enabled = hb_tag ? plane_enable1[hb_plane] : plane_enable0[hb_plane];
    assign take_entry = hb_valid & ~bp_req & can_load;
    assign start_plane = take_entry & hb_mark & enabled;
    assign take_chunk = bp_req & bp_valid & can_load;
    assign load = take_chunk | (take_entry & (~hb_mark | (~enabled & hb_last)));

    assign hb_ready = take_entry;
    assign bp_ready = bp_req & can_load;

    always @(posedge clk) begin
        if (rst) begin
            bp_req <= 1'b0;
        end else if (start_plane) begin
            bp_req <= 1'b1;
        end else if (take_chunk & bp_done) begin
            bp_req <= 1'b0;
        end
        if (start_plane) begin
            bp_req_tag <= hb_tag;
            bp_req_plane <= hb_plane;
            plane_last <= hb_last;
        end
    end

    // source item
    wire [63:0] source_bits;
    reg  [6:0]  source_len;

    assign source_bits = bp_req ? {32'd0, bp_bits} : hb_bits;

    always @(*) begin
        if (bp_req) begin
            source_len = {1'b0, bp_len};
        end else if (hb_mark) begin
            source_len = 7'd0;
        end else if (hb_len[6]) begin
            source_len = 7'd64;
        end else begin
            source_len = hb_len;
        end
    end

    // item and accumulator
    reg  [63:0] item;
    reg  [6:0]  remaining;
    reg         item_end;
    reg         item_tag;
    reg  [63:0] held;
    reg  [6:0]  space;
    reg  [15:0] count;
    reg  [3:0]  counted_step;
    wire [15:0] count_now;

    wire        full;
    wire        more;
    wire        out_free;
    wire        data_step;
    wire        pad_step;
    wire        last_send;
    wire        empty_close;
    wire        send;
    wire [6:0]  room;
    wire [5:0]  next_bit;
    wire [7:0]  byte_bits;
    wire [7:0]  chunk;
    wire [3:0]  avail;
    reg  [3:0]  step;
    wire [71:0] shifted;
    wire [5:0]  last_bits;

    assign full = (space == 7'd0);
    assign more = (remaining != 7'd0);
    assign out_free = ~word_valid | pop;
    assign data_step = active & more & (~full | out_free);
    assign pad_step = active & ~more & item_end & ~space[6] & ~full;
    assign last_send = active & ~more & item_end & full & out_free;
    assign empty_close = active & ~more & item_end & space[6];
    assign send = (data_step & full) | last_send;

    // Bits left in the byte holding the next bit, moved to the top of the chunk;
    // padding moves eight zeros. A full word leaves room for a new one.
    assign room = {full | space[6], space[5:0]};
    assign next_bit = remaining[5:0] - 6'd1;
    assign byte_bits = item[8*next_bit[5:3] +: 8];
    assign chunk = more ? (byte_bits << (~next_bit[2:0])) : 8'd0;
    assign avail = (more & (remaining[2:0] != 3'd0)) ? {1'b0, remaining[2:0]} : 4'd8;

    always @(*) begin
        if (room < {3'd0, avail}) begin
            step = room[3:0];
        end else begin
            step = avail;
        end
    end

    assign shifted = {held, chunk} << step;

    // The segment count takes each step a cycle late to keep its adder off the
    // step select.
    assign count_now = count + {12'd0, counted_step};
    assign last_bits = count_now[5:0] - 6'd1;

    // item, accumulator and output word on gated clocks
    wire item_clk;
    wire held_clk;
    wire word_clk;

    clock_gate u_item_gate (
        .clk        (clk),
        .enable     (load | rst),
        .test_enable(scan_en),
        .gated_clk  (item_clk)
    );

    clock_gate u_held_gate (
        .clk        (clk),
        .enable     (data_step | pad_step | rst),
        .test_enable(scan_en),
        .gated_clk  (held_clk)
    );

    clock_gate u_word_gate (
        .clk        (clk),
        .enable     (send | rst),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
    );

    always @(posedge item_clk) begin
        item <= source_bits;
    end

    always @(posedge held_clk) begin
        held <= shifted[71:8];
    end

    always @(posedge word_clk) begin
        word <= held;
        word_last <= last_send;
        word_keep <= last_send ? last_bits[5:3] : 3'd7;
    end

    always @(posedge clk) begin
        if (load) begin
            remaining <= source_len;
            item_end <= bp_req ? (bp_done & plane_last) : hb_last;
            item_tag <= bp_req ? bp_req_tag : hb_tag;
        end else if (data_step) begin
            remaining <= remaining - {3'd0, step};
        end
        close_tag <= item_tag;
        close_bits <= count_now;
        if (rst) begin
            active <= 1'b0;
            space <= 7'd64;
            count <= 16'd0;
            counted_step <= 4'd0;
            word_valid <= 1'b0;
            close_valid <= 1'b0;
        end else begin
            if (load) begin
                active <= 1'b1;
            end else if ((active & ~more & ~item_end) | last_send | empty_close) begin
                active <= 1'b0;
            end
            if (last_send | empty_close) begin
                space <= 7'd64;
                count <= 16'd0;
            end else begin
                count <= count_now;
                if (data_step | pad_step) begin
                    space <= room - {3'd0, step};
                end
            end
            counted_step <= data_step ? step : 4'd0;
            word_valid <= send | (word_valid & ~pop);
            close_valid <= last_send | empty_close;
        end
    end

endmodule
