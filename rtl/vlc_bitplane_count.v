// Flag intake and mode counting for the picture being received. Each flag
// takes six cycles (intake, take, tap settle, differential bits, terms, add) while
// flag_ready is low, and every 32 flags go to the plane SRAMs of the
// picture's tag as one word.
// At picture end we write the last part word, pick the shortest of the twelve
// lengths of each plane over fourteen cycles and hand the result over.
module vlc_bitplane_count (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [17:0]  cfg0,
    input  wire [17:0]  cfg1,
    input  wire         flag_valid,
    input  wire [3:0]   flag_bits,
    input  wire         flag_tag,
    input  wire         flag_end,
    output wire         flag_ready,
    output wire         wr_en,
    output wire [3:0]   wr_planes,
    output wire         wr_tag,
    output wire [7:0]   wr_addr,
    output wire [127:0] wr_data,
    output reg          res_valid,
    output wire         res_tag,
    output wire [11:0]  res_mode,
    output wire [3:0]   res_invert,
    output wire [3:0]   res_raw,
    output wire [3:0]   res_enable
);

    localparam [2:0] ST_IDLE = 3'd0;
    localparam [2:0] ST_CONFIG = 3'd1;
    localparam [2:0] ST_TAPS = 3'd2;
    localparam [2:0] ST_TERMS = 3'd3;
    localparam [2:0] ST_ADD = 3'd4;
    localparam [2:0] ST_LAST_WORD = 3'd5;
    localparam [2:0] ST_CHOOSE = 3'd6;
    localparam [2:0] ST_DIFF = 3'd7;

    reg [2:0] state;
    reg       active;
    reg       pic_tag;
    reg [3:0] flags_q;

    // Intake register: the flag inputs come combinationally from the input
    // unit's take logic, so they end in a flop before any counting logic.
    reg       intake_flag;
    reg       intake_end;
    reg [3:0] intake_bits;
    reg       intake_tag;

    assign flag_ready = (state == ST_IDLE) & ~intake_flag & ~intake_end;

    always @(posedge clk) begin
        if (rst) begin
            intake_flag <= 1'b0;
            intake_end <= 1'b0;
        end else if (flag_ready) begin
            intake_flag <= flag_valid;
            intake_end <= ~flag_valid & flag_end;
        end else if (state == ST_IDLE) begin
            intake_flag <= 1'b0;
            intake_end <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (flag_ready) begin
            intake_bits <= flag_bits;
            intake_tag <= flag_tag;
        end
    end

    wire take_flag = (state == ST_IDLE) & intake_flag;
    wire take_end = (state == ST_IDLE) & intake_end;

    // picture geometry, loaded with the first flag
    reg  [17:0] cfg_q;
    wire [7:0]  geo_width;
    wire [6:0]  geo_col_last;
    wire [6:0]  geo_row_last;
    wire        geo_tall;
    wire [1:0]  geo_left;
    wire        geo_top;
    wire        geo_odd;

    vlc_bitplane_geom u_geom (
        .size      (cfg_q[13:0]),
        .width     (geo_width),
        .col_last  (geo_col_last),
        .row_last  (geo_row_last),
        .tall_tiles(geo_tall),
        .left_cols (geo_left),
        .top_row   (geo_top),
        .odd_count (geo_odd)
    );

    reg [6:0] col_last_index;
    reg [6:0] row_last_index;
    reg [3:0] enable;
    reg       tall_tiles;
    reg [1:0] left_cols;
    reg       top_row;
    reg       odd_count;
    reg [7:0] width_plus1;
    reg [7:0] height_plus1;
    reg [7:0] height_plus2;
    reg [7:0] tiled_plus1;

    always @(posedge clk) begin
        if (take_flag & ~active) begin
            cfg_q <= intake_tag ? cfg1 : cfg0;
        end
        // tiled columns plus one, from the registered geometry
        if (state == ST_TAPS) begin
            tiled_plus1 <= width_plus1 - {6'd0, left_cols};
        end
        if (state == ST_CONFIG) begin
            col_last_index <= geo_col_last;
            row_last_index <= geo_row_last;
            enable <= cfg_q[17:14];
            tall_tiles <= geo_tall;
            left_cols <= geo_left;
            top_row <= geo_top;
            odd_count <= geo_odd;
            width_plus1 <= geo_width + 8'd1;
            height_plus1 <= {1'b0, geo_row_last} + 8'd2;
            height_plus2 <= {1'b0, geo_row_last} + 8'd3;
        end
    end

    // position of the flag being counted
    reg [13:0] count;
    reg [6:0]  row;
    reg [6:0]  col;
    reg [1:0]  row_mod3;
    reg [1:0]  tile_phase;
    reg        pair_second;

    // position flags, registered in ST_TAPS
    reg row0;
    reg row1;
    reg row2;
    reg last_row;
    reg col0;
    reg col_last;
    reg tiles_col;
    reg tile_row;
    reg tile_end;
    reg single;

    wire col_ge1 = (col != 7'd0);
    wire col_ge2 = (col[6:1] != 6'd0);
    wire tiles_col_now = (left_cols == 2'd0) | ((left_cols == 2'd1) & col_ge1) | ((left_cols == 2'd2) & col_ge2);
    wire tile_row_now = tall_tiles ? (row_mod3 == 2'd2) : (top_row ? (~row[0] & (row != 7'd0)) : row[0]);
    wire tile_end_now = tall_tiles ? (tile_phase == 2'd1) : (tile_phase == 2'd2);

    // choice sequence
    reg [3:0]  choose_step;
    reg [13:0] raw_length;
    reg [2:0]  choose_extra;

    always @(*) begin
        case (choose_step[3:1])
            3'd0: choose_extra = 3'd3;
            3'd1: choose_extra = 3'd4;
            3'd2: choose_extra = 3'd3;
            3'd3: choose_extra = 3'd5;
            default: choose_extra = 3'd4;
        endcase
    end

    wire choose_compare = (state == ST_CHOOSE) & (choose_step != 4'd0) & (choose_step < 4'd13);
    wire choose_first = (choose_step == 4'd1);
    wire [3:0] choose_index = choose_step - 4'd1;
    wire choose_final = (state == ST_CHOOSE) & (choose_step == 4'd13);

    // word bit written in ST_TERMS, decoded a cycle ahead
    reg [31:0] bit_write;

    always @(posedge clk) begin
        bit_write <= {32{state == ST_TAPS}} & (32'd1 << count[4:0]);
        if (rst) begin
            bit_write <= 32'd0;
        end
    end

    // length controls, decoded a cycle ahead into their own registers since
    // each reaches every length of the four planes: clear in ST_CONFIG, add
    // in ST_ADD, shift in the first twelve steps of ST_CHOOSE, else hold
    wire clear_next = take_flag & ~active;
    wire add_next = (state == ST_TERMS);
    wire shift_next = (state == ST_LAST_WORD) | ((state == ST_CHOOSE) & (choose_step < 4'd11));

    reg clear_q;
    reg length_add_q;
    reg length_shift_q;
    reg length_hold_q;

    wire choose_shift = length_shift_q;

    always @(posedge clk) begin
        clear_q <= clear_next;
        length_add_q <= add_next;
        length_shift_q <= shift_next;
        length_hold_q <= ~(clear_next | add_next | shift_next);
        if (rst) begin
            clear_q <= 1'b0;
            length_add_q <= 1'b0;
            length_shift_q <= 1'b0;
            length_hold_q <= 1'b1;
        end
    end

    // control
    always @(posedge clk) begin
        res_valid <= 1'b0;
        case (state)
            ST_IDLE: begin
                if (take_flag) begin
                    flags_q <= intake_bits;
                    if (~active) begin
                        active <= 1'b1;
                        pic_tag <= intake_tag;
                        state <= ST_CONFIG;
                    end else begin
                        state <= ST_TAPS;
                    end
                end else if (take_end) begin
                    pic_tag <= intake_tag;
                    state <= ST_LAST_WORD;
                end
            end

            // position cleared here rather than on the take, away from the
            // flag inputs
            ST_CONFIG: begin
                count <= 14'd0;
                row <= 7'd0;
                col <= 7'd0;
                row_mod3 <= 2'd0;
                tile_phase <= 2'd0;
                pair_second <= 1'b0;
                state <= ST_TAPS;
            end

            ST_TAPS: begin
                row0 <= (row == 7'd0);
                row1 <= (row == 7'd1);
                row2 <= (row == 7'd2);
                last_row <= (row == row_last_index);
                col0 <= (col == 7'd0);
                col_last <= (col == col_last_index);
                tiles_col <= tiles_col_now;
                tile_row <= tile_row_now;
                tile_end <= tiles_col_now & tile_end_now;
                single <= (count == 14'd0) & odd_count;
                state <= ST_DIFF;
            end

            ST_DIFF: begin
                state <= ST_TERMS;
            end

            ST_TERMS: begin
                state <= ST_ADD;
            end

            ST_ADD: begin
                count <= count + 14'd1;
                if (col_last) begin
                    col <= 7'd0;
                    row <= row + 7'd1;
                    row_mod3 <= (row_mod3 == 2'd2) ? 2'd0 : row_mod3 + 2'd1;
                    tile_phase <= 2'd0;
                end else begin
                    col <= col + 7'd1;
                    if (tiles_col & ~tile_end) begin
                        tile_phase <= tile_phase + 2'd1;
                    end else begin
                        tile_phase <= 2'd0;
                    end
                end
                pair_second <= ~single & ~pair_second;
                state <= ST_IDLE;
            end

            ST_LAST_WORD: begin
                raw_length <= count + 14'd5;
                choose_step <= 4'd0;
                state <= ST_CHOOSE;
            end

            default: begin
                choose_step <= choose_step + 4'd1;
                if (choose_step == 4'd13) begin
                    res_valid <= 1'b1;
                    active <= 1'b0;
                    state <= ST_IDLE;
                end
            end
        endcase

        if (rst) begin
            state <= ST_IDLE;
            active <= 1'b0;
            res_valid <= 1'b0;
        end
    end

    // SRAM words: a full word after its 32nd flag, the part word at the end.
    // The write is registered and lands a cycle later, before the next
    // flag can touch the word register.
    reg       write_q;
    reg [7:0] write_addr_q;

    always @(posedge clk) begin
        write_q <= ((state == ST_ADD) & (count[4:0] == 5'd31)) | ((state == ST_LAST_WORD) & (count[4:0] != 5'd0));
        write_addr_q <= count[12:5];
        if (rst) begin
            write_q <= 1'b0;
        end
    end

    assign wr_en = write_q;
    assign wr_planes = enable;
    assign wr_tag = pic_tag;
    assign wr_addr = write_addr_q;

    // row buffer entry stage 127 - col_last_index, decoded once for all
    // planes from two registered one-hot halves, since each entry line
    // reaches twenty stages
    reg  [15:0]  entry_high;
    reg  [7:0]   entry_low;
    wire [127:1] row_entry;

    always @(posedge clk) begin
        entry_high <= 16'd1 << col_last_index[6:3];
        entry_low <= 8'd1 << col_last_index[2:0];
    end

    genvar e;
    generate
        for (e = 1; e < 128; e = e + 1) begin : g_entry
            assign row_entry[e] = entry_high[(127 - e) / 8] & entry_low[(127 - e) % 8];
        end
    endgenerate

    // planes
    wire [2:0] best_mode [0:3];
    wire [3:0] best_invert;
    wire [3:0] raw_shorter;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_plane
            vlc_bitplane_plane u_plane (
                .clk           (clk),
                .rst           (rst),
                .scan_en       (scan_en),
                .plane_on      (enable[p]),
                .flag          (flags_q[p]),
                .row_entry     (row_entry),
                .bit_write     (bit_write),
                .step_clear    (clear_q),
                .length_hold   (length_hold_q),
                .step_taps     (state == ST_TAPS),
                .step_diff     (state == ST_DIFF),
                .first_row     (row == 7'd0),
                .step_update   (state == ST_TERMS),
                .step_add      (length_add_q),
                .row0          (row0),
                .row1          (row1),
                .row2          (row2),
                .last_row      (last_row),
                .col0          (col0),
                .col_last      (col_last),
                .tiles_col     (tiles_col),
                .tile_row      (tile_row),
                .tile_end      (tile_end),
                .tall_tiles    (tall_tiles),
                .top_row       (top_row),
                .single        (single),
                .pair_second   (pair_second),
                .width_plus1   (width_plus1),
                .height_plus1  (height_plus1),
                .height_plus2  (height_plus2),
                .tiled_plus1   (tiled_plus1),
                .choose_shift  (choose_shift),
                .choose_extra  (choose_extra),
                .choose_compare(choose_compare),
                .choose_first  (choose_first),
                .choose_index  (choose_index),
                .choose_final  (choose_final),
                .raw_length    (raw_length),
                .word          (wr_data[32*p +: 32]),
                .best_mode     (best_mode[p]),
                .best_invert   (best_invert[p]),
                .raw_shorter   (raw_shorter[p])
            );
            assign res_mode[3*p +: 3] = best_mode[p];
        end
    endgenerate

    assign res_tag = pic_tag;
    assign res_invert = best_invert;
    assign res_raw = raw_shorter & enable;
    assign res_enable = enable;

endmodule
