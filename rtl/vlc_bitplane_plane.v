// Mode lengths of one flag plane, counted one macroblock at a time. Row
// buffers give the three rows above and the column any-one and any-zero bits,
// from which we rebuild both differential planes for the rows a tile spans.
// Each macroblock adds at most one term to each of the twelve lengths; at
// picture end the lengths shift out one by one into a serial compare.
// Lengths and the compare are 15 bits wide. The longest code is Norm-6 or
// Diff-6 of a plane of 8,192 macroblocks: at most 1,365 tiles of at most 13
// bits, two columns of col-skip (at most 65 bits each) and one row-skip row
// (at most 129 bits), with the INVERT and IMODE bits under 18,100 bits, so
// no length passes 32,767.
module vlc_bitplane_plane (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        plane_on,
    input  wire        flag,
    input  wire [127:1] row_entry,
    input  wire [31:0] bit_write,
    input  wire        step_clear,
    input  wire        length_hold,
    input  wire        step_taps,
    input  wire        step_diff,
    input  wire        first_row,
    input  wire        step_update,
    input  wire        step_add,
    input  wire        row0,
    input  wire        row1,
    input  wire        row2,
    input  wire        last_row,
    input  wire        col0,
    input  wire        col_last,
    input  wire        tiles_col,
    input  wire        tile_row,
    input  wire        tile_end,
    input  wire        tall_tiles,
    input  wire        top_row,
    input  wire        single,
    input  wire        pair_second,
    input  wire [7:0]  width_plus1,
    input  wire [7:0]  height_plus1,
    input  wire [7:0]  height_plus2,
    input  wire [7:0]  tiled_plus1,
    input  wire        choose_shift,
    input  wire [2:0]  choose_extra,
    input  wire        choose_compare,
    input  wire        choose_first,
    input  wire [3:0]  choose_index,
    input  wire        choose_final,
    input  wire [13:0] raw_length,
    output wire [31:0] word,
    output wire [2:0]  best_mode,
    output wire        best_invert,
    output reg         raw_shorter
);

    // row buffer taps: rows i-1, i-2, i-3, column any-one, column any-zero
    wire       gated_clk;
    wire [4:0] tap;
    reg  [4:0] push;

    clock_gate u_row_gate (
        .clk        (clk),
        .enable     ((step_update & plane_on) | rst),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    vlc_bitplane_rowbuf #(
        .WIDTH(5)
    ) u_rows (
        .gated_clk(gated_clk),
        .din      (push),
        .entry    (row_entry),
        .tap      (tap)
    );

    wire up1 = tap[0];
    wire up2 = tap[1];
    wire up3 = tap[2];
    wire any1_above = ~row0 & tap[3];
    wire any0_above = ~row0 & tap[4];

    // left neighbours of rows i, i-1, i-2
    reg left0;
    reg left1;
    reg left2;

    // differential bits of rows i, i-1, i-2 for INVERT 0 and 1
    wire pred0_r0 = row0 ? (~col0 & left0) : (col0 ? up1 : (left0 & up1));
    wire pred1_r0 = row0 ? (col0 | left0) : (col0 ? up1 : (left0 | up1));
    wire pred0_r1 = row1 ? (~col0 & left1) : (col0 ? up2 : (left1 & up2));
    wire pred1_r1 = row1 ? (col0 | left1) : (col0 ? up2 : (left1 | up2));
    wire pred0_r2 = row2 ? (~col0 & left2) : (col0 ? up3 : (left2 & up3));
    wire pred1_r2 = row2 ? (col0 | left2) : (col0 ? up3 : (left2 | up3));

    // registered in their own step, ahead of the terms
    reg d0_r0;
    reg d1_r0;
    reg d0_r1;
    reg d1_r1;
    reg d0_r2;
    reg d1_r2;

    always @(posedge clk) begin
        if (step_diff) begin
            d0_r0 <= flag ^ pred0_r0;
            d1_r0 <= flag ^ pred1_r0;
            d0_r1 <= up1 ^ pred0_r1;
            d1_r1 <= up1 ^ pred1_r1;
            d0_r2 <= up2 ^ pred0_r2;
            d1_r2 <= up2 ^ pred1_r2;
        end
    end

    // column any bits including this row
    wire any1_col = any1_above | flag;
    wire any0_col = any0_above | ~flag;

    // row buffer input, registered a cycle ahead of the shift since the
    // taps are already stable, which takes the 128-stage fanout off the
    // term logic
    always @(posedge clk) begin
        if (step_taps) begin
            push <= {(~first_row & tap[4]) | ~flag, (~first_row & tap[3]) | flag, up2, up1, flag};
        end
    end

    // Norm-2 pairs
    reg prev_flag;
    reg prev_d0;
    reg prev_d1;

    wire [1:0] pair_n0 = (prev_flag ^ flag) ? 2'd3 : (flag ? 2'd2 : 2'd1);
    wire [1:0] pair_n1 = (prev_flag ^ flag) ? 2'd3 : (flag ? 2'd1 : 2'd2);
    wire [1:0] pair_d0 = (prev_d0 ^ d0_r0) ? 2'd3 : (d0_r0 ? 2'd2 : 2'd1);
    wire [1:0] pair_d1 = (prev_d1 ^ d1_r0) ? 2'd3 : (d1_r0 ? 2'd2 : 2'd1);

    // Norm-6 tiles. A tile's value holds its bits in raster order from bit 0,
    // one field per tile row (three of 2 bits in a tall tile, two of 3 bits in
    // a wide one), and each column of the tile shifts into the top bit of
    // every field. At most one tile ends per flag, and its four lengths come
    // from the tile table.
    reg [5:0] tile_flag;
    reg [5:0] tile_d0;
    reg [5:0] tile_d1;

    wire       tile_on = tile_row & tiles_col;
    wire [5:0] value_flag = tall_tiles ? {flag, tile_flag[5], up1, tile_flag[3], up2, tile_flag[1]}
                                       : {flag, tile_flag[5:4], up1, tile_flag[2:1]};
    wire [5:0] value_d0 = tall_tiles ? {d0_r0, tile_d0[5], d0_r1, tile_d0[3], d0_r2, tile_d0[1]}
                                     : {d0_r0, tile_d0[5:4], d0_r1, tile_d0[2:1]};
    wire [5:0] value_d1 = tall_tiles ? {d1_r0, tile_d1[5], d1_r1, tile_d1[3], d1_r2, tile_d1[1]}
                                     : {d1_r0, tile_d1[5:4], d1_r1, tile_d1[2:1]};

    wire [3:0] tile_n0;
    wire [3:0] tile_n1;
    wire [3:0] tile_d0_cost;
    wire [3:0] tile_d1_cost;
    wire [12:0] unused_n0;
    wire [12:0] unused_n1;
    wire [12:0] unused_d0;
    wire [12:0] unused_d1;

    vlc_bitplane_tile_rom u_tile_n0 (
        .value (value_flag),
        .code  (unused_n0),
        .length(tile_n0)
    );

    vlc_bitplane_tile_rom u_tile_n1 (
        .value (~value_flag),
        .code  (unused_n1),
        .length(tile_n1)
    );

    vlc_bitplane_tile_rom u_tile_d0 (
        .value (value_d0),
        .code  (unused_d0),
        .length(tile_d0_cost)
    );

    vlc_bitplane_tile_rom u_tile_d1 (
        .value (value_d1),
        .code  (unused_d1),
        .length(tile_d1_cost)
    );

    // differential column any bits of the two columns left of the tiles
    reg [1:0] left_any_d0;
    reg [1:0] left_any_d1;

    wire left_d0 = (~row0 & (col0 ? left_any_d0[0] : left_any_d0[1])) | d0_r0;
    wire left_d1 = (~row0 & (col0 ? left_any_d1[0] : left_any_d1[1])) | d1_r0;

    // row any bits, over the row and over the tiled columns of the row
    reg row_any1;
    reg row_any0;
    reg top_any1;
    reg top_any0;
    reg top_any_d0;
    reg top_any_d1;

    wire row_any1_now = (~col0 & row_any1) | flag;
    wire row_any0_now = (~col0 & row_any0) | ~flag;
    wire top_any1_now = (~col0 & top_any1) | (tiles_col & flag);
    wire top_any0_now = (~col0 & top_any0) | (tiles_col & ~flag);
    wire top_any_d0_now = (~col0 & top_any_d0) | (tiles_col & d0_r0);
    wire top_any_d1_now = (~col0 & top_any_d1) | (tiles_col & d1_r0);

    // Norm-6 edge terms: left columns in the last row, top row at its end.
    // Both fall on one macroblock only when the plane is one row of one or
    // two columns, where the top row costs a single 0 bit, so we add it by
    // taking height + 2 and 2 in place of height + 1 and 1.
    wire left_on = last_row & ~tiles_col;
    wire top_on = top_row & row0 & col_last;

    wire [7:0] left_full = top_on ? height_plus2 : height_plus1;
    wire [7:0] left_empty = top_on ? 8'd2 : 8'd1;

    wire [7:0] edge_n0 = left_on ? (any1_col ? left_full : left_empty) : (top_any1_now ? tiled_plus1 : 8'd1);
    wire [7:0] edge_n1 = left_on ? (any0_col ? left_full : left_empty) : (top_any0_now ? tiled_plus1 : 8'd1);
    wire [7:0] edge_d0 = left_on ? (left_d0 ? left_full : left_empty) : (top_any_d0_now ? tiled_plus1 : 8'd1);
    wire [7:0] edge_d1 = left_on ? (left_d1 ? left_full : left_empty) : (top_any_d1_now ? tiled_plus1 : 8'd1);

    wire edge_on = left_on | top_on;
    wire tile_done = tile_on & tile_end;

    // terms of this macroblock
    reg [1:0] term_n2_0;
    reg [1:0] term_n2_1;
    reg [1:0] term_d2_0;
    reg [1:0] term_d2_1;
    reg [7:0] term_n6_0;
    reg [7:0] term_n6_1;
    reg [7:0] term_d6_0;
    reg [7:0] term_d6_1;
    reg [7:0] term_row_0;
    reg [7:0] term_row_1;
    reg [7:0] term_col_0;
    reg [7:0] term_col_1;

    // flag word for the plane SRAM
    reg [31:0] word_q;

    // cleared at picture start, so a reset in mid-picture leaves no trace
    always @(posedge clk) begin
        if (step_clear) begin
            left0 <= 1'b0;
            left1 <= 1'b0;
            left2 <= 1'b0;
            prev_flag <= 1'b0;
            prev_d0 <= 1'b0;
            prev_d1 <= 1'b0;
            tile_flag <= 6'd0;
            tile_d0 <= 6'd0;
            tile_d1 <= 6'd0;
            left_any_d0 <= 2'd0;
            left_any_d1 <= 2'd0;
            row_any1 <= 1'b0;
            row_any0 <= 1'b0;
            top_any1 <= 1'b0;
            top_any0 <= 1'b0;
            top_any_d0 <= 1'b0;
            top_any_d1 <= 1'b0;
        end else if (step_update) begin
            left0 <= flag;
            left1 <= up1;
            left2 <= up2;
            prev_flag <= flag;
            prev_d0 <= d0_r0;
            prev_d1 <= d1_r0;

            // every bit of a tile is shifted in before its value is used
            if (tile_on) begin
                tile_flag <= value_flag;
                tile_d0 <= value_d0;
                tile_d1 <= value_d1;
            end

            if (col0) begin
                left_any_d0[0] <= left_d0;
                left_any_d1[0] <= left_d1;
            end else if (~tiles_col) begin
                left_any_d0[1] <= left_d0;
                left_any_d1[1] <= left_d1;
            end

            row_any1 <= row_any1_now;
            row_any0 <= row_any0_now;
            top_any1 <= top_any1_now;
            top_any0 <= top_any0_now;
            top_any_d0 <= top_any_d0_now;
            top_any_d1 <= top_any_d1_now;
        end
    end

    // terms, written in every update before their add, so without reset
    always @(posedge clk) begin
        if (step_update) begin

            // Norm-2: a lone first bit costs one
            if (single) begin
                term_n2_0 <= 2'd1;
                term_n2_1 <= 2'd1;
                term_d2_0 <= 2'd1;
                term_d2_1 <= 2'd1;
            end else if (pair_second) begin
                term_n2_0 <= pair_n0;
                term_n2_1 <= pair_n1;
                term_d2_0 <= pair_d0;
                term_d2_1 <= pair_d1;
            end else begin
                term_n2_0 <= 2'd0;
                term_n2_1 <= 2'd0;
                term_d2_0 <= 2'd0;
                term_d2_1 <= 2'd0;
            end

            // Norm-6: a finished tile or an edge term, never both
            if (tile_done) begin
                term_n6_0 <= {4'd0, tile_n0};
                term_n6_1 <= {4'd0, tile_n1};
                term_d6_0 <= {4'd0, tile_d0_cost};
                term_d6_1 <= {4'd0, tile_d1_cost};
            end else if (edge_on) begin
                term_n6_0 <= edge_n0;
                term_n6_1 <= edge_n1;
                term_d6_0 <= edge_d0;
                term_d6_1 <= edge_d1;
            end else begin
                term_n6_0 <= 8'd0;
                term_n6_1 <= 8'd0;
                term_d6_0 <= 8'd0;
                term_d6_1 <= 8'd0;
            end

            // row-skip at the row end
            if (col_last) begin
                term_row_0 <= row_any1_now ? width_plus1 : 8'd1;
                term_row_1 <= row_any0_now ? width_plus1 : 8'd1;
            end else begin
                term_row_0 <= 8'd0;
                term_row_1 <= 8'd0;
            end

            // col-skip in the last row
            if (last_row) begin
                term_col_0 <= any1_col ? height_plus1 : 8'd1;
                term_col_1 <= any0_col ? height_plus1 : 8'd1;
            end else begin
                term_col_0 <= 8'd0;
                term_col_1 <= 8'd0;
            end
        end
    end

    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : g_word
            always @(posedge clk) begin
                if (plane_on & bit_write[b]) begin
                    word_q[b] <= push[0];
                end
            end
        end
    endgenerate

    assign word = word_q;

    // lengths in choice order: mode 1 to 6, INVERT 0 then 1
    reg  [14:0] length [0:11];
    wire [7:0]  term [0:11];

    assign term[0] = {6'd0, term_n2_0};
    assign term[1] = {6'd0, term_n2_1};
    assign term[2] = {6'd0, term_d2_0};
    assign term[3] = {6'd0, term_d2_1};
    assign term[4] = term_n6_0;
    assign term[5] = term_n6_1;
    assign term[6] = term_d6_0;
    assign term[7] = term_d6_1;
    assign term[8] = term_row_0;
    assign term[9] = term_row_1;
    assign term[10] = term_col_0;
    assign term[11] = term_col_1;

    // one-hot controls from their own registers, written as an and-or so
    // that no select is decoded from another: clear when none is set
    wire [14:0] length_next [0:11];

    genvar k;
    generate
        for (k = 0; k < 12; k = k + 1) begin : g_length
            if (k == 11) begin : g_last
                assign length_next[k] = 15'd0;
            end else begin : g_inner
                assign length_next[k] = length[k + 1];
            end

            always @(posedge clk) begin
                length[k] <= ({15{choose_shift}} & length_next[k]) | ({15{step_add}} & (length[k] + {7'd0, term[k]})) | ({15{length_hold}} & length[k]);
            end
        end
    endgenerate

    // serial choice, strict compare keeps the earlier of equal lengths
    reg [14:0] candidate;
    reg [14:0] best_length;
    reg [3:0]  best_index;

    always @(posedge clk) begin
        if (choose_shift) begin
            candidate <= length[0] + {12'd0, choose_extra};
        end
        if (choose_compare & (choose_first | (candidate < best_length))) begin
            best_length <= candidate;
            best_index <= choose_index;
        end
        if (choose_final) begin
            raw_shorter <= {1'b0, raw_length} < best_length;
        end
    end

    assign best_mode = best_index[3:1] + 3'd1;
    assign best_invert = best_index[0];

endmodule
