// Read sequencer: sends one plane's code (INVERT, IMODE, data) as chunks of up
// to 32 bits. We walk the plane in the order of the chosen mode, three cycles a
// flag: the flag's address and those of its left and upper neighbours are
// registered, all three are looked up at once in a two-word cache of the plane
// SRAM, and the coded bit goes to the code register and from there into a
// 32-bit pack buffer. Row-skip and col-skip scan a line for a set bit first.
module vlc_bitplane_code (
    input  wire        clk,
    input  wire        rst,
    input  wire [13:0] size0,
    input  wire [13:0] size1,
    input  wire [1:0]  counted,
    input  wire [23:0] modes,
    input  wire [7:0]  inverts,
    input  wire        bp_req,
    input  wire        bp_req_tag,
    input  wire [1:0]  bp_req_plane,
    output reg         bp_valid,
    output reg  [31:0] bp_bits,
    output reg  [5:0]  bp_len,
    output reg         bp_done,
    input  wire        bp_ready,
    output wire        rd_en,
    output wire [7:0]  rd_addr,
    output reg         rd_tag,
    output reg  [1:0]  rd_plane,
    input  wire        rd_grant,
    input  wire [31:0] rd_data
);

    localparam [3:0] ST_IDLE = 4'd0;
    localparam [3:0] ST_SETUP = 4'd1;
    localparam [3:0] ST_HEADER = 4'd2;
    localparam [3:0] ST_SEGMENT = 4'd3;
    localparam [3:0] ST_ADDRESS = 4'd4;
    localparam [3:0] ST_FETCH = 4'd5;
    localparam [3:0] ST_REQUEST = 4'd6;
    localparam [3:0] ST_MISS = 4'd7;
    localparam [3:0] ST_USE = 4'd8;
    localparam [3:0] ST_EMPTY_ROW = 4'd9;
    localparam [3:0] ST_FLUSH = 4'd10;
    localparam [3:0] ST_WAIT = 4'd11;
    localparam [3:0] ST_GAP = 4'd12;
    localparam [3:0] ST_UP = 4'd13;

    localparam [1:0] SEG_PAIRS = 2'd0;
    localparam [1:0] SEG_TILES = 2'd1;
    localparam [1:0] SEG_ROWS = 2'd2;
    localparam [1:0] SEG_COLS = 2'd3;

    // Kept in this binary encoding through synthesis, as is segment: the
    // comparison of the netlist with this RTL pairs registers by name, and
    // the recoded state machines left this unit's registers unpaired.
    (* fsm_encoding = "none" *)
    reg [3:0] state;

    // request
    reg [2:0] mode;
    reg       invert;

    wire diff = (mode == 3'd2) | (mode == 3'd4);

    wire [2:0] plane_index = {rd_tag, rd_plane};
    wire [4:0] mode_pos = {1'b0, plane_index, 1'b0} + {2'd0, plane_index};

    // geometry of the requested tag, from its size registered with the request
    reg  [13:0] size;
    wire [7:0] geo_width;
    wire [6:0] geo_col_last;
    wire [6:0] geo_row_last;
    wire       geo_tall;
    wire [1:0] geo_left;
    wire       geo_top;
    wire       geo_odd;

    vlc_bitplane_geom u_geom (
        .size      (size),
        .width     (geo_width),
        .col_last  (geo_col_last),
        .row_last  (geo_row_last),
        .tall_tiles(geo_tall),
        .left_cols (geo_left),
        .top_row   (geo_top),
        .odd_count (geo_odd)
    );

    reg [7:0] width;
    reg [6:0] col_last_index;
    reg [6:0] row_last_index;
    reg       tall_tiles;
    reg [1:0] left_cols;
    reg       top_row;
    reg       odd_count;

    // walk position
    (* fsm_encoding = "none" *)
    reg [1:0]  segment;
    reg [1:0]  segment_step;
    reg [6:0]  row;
    reg [6:0]  col;
    reg [12:0] row_base;
    reg [6:0]  first_col;
    reg [6:0]  end_index;
    reg        probe;
    reg        first_bit;
    reg        pair_second;
    reg        pair_first;
    reg [6:0]  tile_col;
    reg [12:0] tile_base;
    reg [6:0]  tile_top;
    reg [1:0]  tile_r;
    reg [1:0]  tile_c;
    reg [4:0]  tile_bits;

    wire row0 = (row == 7'd0);
    wire col0 = (col == 7'd0);
    // position compares, registered in ST_FETCH for the ST_USE that follows
    reg row_is_last;
    reg col_is_last;
    reg row_is_end;
    reg col_is_end;
    reg tile_last_col;
    reg tile_last_row;
    reg found;
    reg step_next;
    reg step_down;

    // a new tile takes its corner from the walk in the following address
    // cycle, which keeps these registers out of the step logic
    reg tile_start;
    reg tile_row_start;

    wire tile_last_col_now = tall_tiles ? (tile_c == 2'd1) : (tile_c == 2'd2);
    wire [12:0] width_ext = {5'd0, width};

    // flag addresses: this flag, left, above
    reg [12:0] addr_here;
    reg [12:0] addr_left;
    reg [12:0] addr_up;
    reg        done_here;
    reg        done_left;
    reg        done_up;
    reg        bit_here;
    reg        bit_left;
    reg        bit_up;
    reg [7:0]  miss_tag;

    // two-word cache, invalidated per request
    reg [31:0] cache_word0;
    reg [31:0] cache_word1;
    reg [7:0]  cache_tag0;
    reg [7:0]  cache_tag1;
    reg [1:0]  cache_valid;
    reg        cache_victim;

    wire hit0_here;
    wire hit1_here;
    wire look_here;
    wire hit0_left;
    wire hit1_left;
    wire look_left;
    wire hit0_up;
    wire hit1_up;
    wire look_up;

    vlc_bitplane_lookup u_look_here (
        .addr       (addr_here),
        .cache_valid(cache_valid),
        .cache_tag0 (cache_tag0),
        .cache_tag1 (cache_tag1),
        .cache_word0(cache_word0),
        .cache_word1(cache_word1),
        .hit0       (hit0_here),
        .hit1       (hit1_here),
        .flag       (look_here)
    );

    vlc_bitplane_lookup u_look_left (
        .addr       (addr_left),
        .cache_valid(cache_valid),
        .cache_tag0 (cache_tag0),
        .cache_tag1 (cache_tag1),
        .cache_word0(cache_word0),
        .cache_word1(cache_word1),
        .hit0       (hit0_left),
        .hit1       (hit1_left),
        .flag       (look_left)
    );

    vlc_bitplane_lookup u_look_up (
        .addr       (addr_up),
        .cache_valid(cache_valid),
        .cache_tag0 (cache_tag0),
        .cache_tag1 (cache_tag1),
        .cache_word0(cache_word0),
        .cache_word1(cache_word1),
        .hit0       (hit0_up),
        .hit1       (hit1_up),
        .flag       (look_up)
    );

    wire need_left = diff & ~col0;
    wire need_up = diff & ~row0;

    // a lookup that hits is kept, so a flag whose three words differ still
    // completes after at most three misses
    wire have_here = done_here | hit0_here | hit1_here;
    wire have_left = ~need_left | done_left | hit0_left | hit1_left;
    wire have_up = ~need_up | done_up | hit0_up | hit1_up;
    wire have_all = have_here & have_left & have_up;
    wire flag_here = done_here ? bit_here : look_here;
    wire flag_left = done_left ? bit_left : look_left;
    wire flag_up = done_up ? bit_up : look_up;
    wire used0 = (hit0_here & ~done_here) | (hit0_left & need_left & ~done_left) | (hit0_up & need_up & ~done_up);
    wire used1 = (hit1_here & ~done_here) | (hit1_left & need_left & ~done_left) | (hit1_up & need_up & ~done_up);

    assign rd_en = (state == ST_REQUEST);
    assign rd_addr = miss_tag;

    // coded bit
    wire pred = row0 ? (col0 ? invert : flag_left) : (col0 ? flag_up : ((flag_left == flag_up) ? flag_left : invert));
    wire coded_now = diff ? (flag_here ^ pred) : (flag_here ^ invert);
    reg  coded;

    // Norm-6 tile code: the walk shifts each bit in from the top, so the
    // tile's first bit ends in bit 0. Both ROM inputs are registers.
    wire [5:0]  tile_value = {coded, tile_bits};
    wire [12:0] tile_code;
    wire [3:0]  tile_length;

    vlc_bitplane_tile_rom u_tile_rom (
        .value (tile_value),
        .code  (tile_code),
        .length(tile_length)
    );

    // code of this step
    reg        emit;
    reg [12:0] emit_bits;
    reg [3:0]  emit_len;

    always @(*) begin
        emit = 1'b0;
        emit_bits = 13'd0;
        emit_len = 4'd1;
        case (segment)
            SEG_PAIRS: begin
                if (first_bit & odd_count) begin
                    emit = 1'b1;
                    emit_bits = {12'd0, coded};
                end else if (pair_second) begin
                    emit = 1'b1;
                    if (~pair_first & ~coded) begin
                        emit_bits = 13'b0;
                        emit_len = 4'd1;
                    end else if (pair_first & coded) begin
                        emit_bits = 13'b11;
                        emit_len = 4'd2;
                    end else begin
                        emit_bits = {10'd0, 1'b1, 1'b0, coded};
                        emit_len = 4'd3;
                    end
                end
            end
            SEG_TILES: begin
                if (tile_last_col & tile_last_row) begin
                    emit = 1'b1;
                    emit_bits = tile_code;
                    emit_len = tile_length;
                end
            end
            default: begin
                // row-skip and col-skip: a found bit starts the line, a clean
                // scan sends the line as 0
                if (probe) begin
                    emit = coded | (segment == SEG_ROWS ? col_is_last : row_is_last);
                    emit_bits = {12'd0, coded};
                end else begin
                    emit = 1'b1;
                    emit_bits = {12'd0, coded};
                end
            end
        endcase
    end

    // pack buffer and output register
    reg [31:0] pack_bits;
    reg [5:0]  pack_fill;
    reg [5:0]  pack_space;

    wire out_free = ~bp_valid | bp_ready;

    reg [7:0] header_bits;
    reg [3:0] header_len;

    always @(*) begin
        case (mode)
            3'd1: begin
                header_bits = {5'd0, invert, 2'b10};
                header_len = 4'd3;
            end
            3'd2: begin
                header_bits = {4'd0, invert, 3'b001};
                header_len = 4'd4;
            end
            3'd3: begin
                header_bits = {5'd0, invert, 2'b11};
                header_len = 4'd3;
            end
            3'd4: begin
                header_bits = {3'd0, invert, 4'b0001};
                header_len = 4'd5;
            end
            3'd5: begin
                header_bits = {4'd0, invert, 3'b010};
                header_len = 4'd4;
            end
            3'd6: begin
                header_bits = {4'd0, invert, 3'b011};
                header_len = 4'd4;
            end
            default: begin
                header_bits = {3'd0, invert, 4'b0000};
                header_len = 4'd5;
            end
        endcase
    end

    // code register, loaded only when empty so the walker never waits on
    // the pack compare
    reg        code_valid;
    reg [12:0] code_bits;
    reg [3:0]  code_len;

    wire code_free = ~code_valid;

    // a walk step in ST_USE needs an empty code register; we decide that a
    // cycle ahead into use_step, since the step enables reach every walk
    // register. Only a step loads the code register, so outside one it is
    // empty next cycle when it is empty now or being taken.
    reg  use_step;
    wire use_next = ((state == ST_FETCH) & have_all) | ((state == ST_USE) & ~use_step);
    wire header_load = (state == ST_HEADER) & code_free;
    wire empty_load = (state == ST_EMPTY_ROW) & code_free;
    wire emit_load = use_step & emit;

    // a code that does not fit waits for the output register to take the
    // full buffer
    // free bits kept beside the fill, so the fit test is a compare only
    wire       push_fits = ({2'd0, code_len} <= pack_space);
    wire       pack_push = code_valid & (push_fits | out_free);
    wire       spill_now = code_valid & ~push_fits & out_free;
    wire       flush_now = (state == ST_FLUSH) & code_free & out_free;

    always @(posedge clk) begin
        use_step <= use_next & (code_free | pack_push);
        if (rst) begin
            use_step <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            code_valid <= 1'b0;
        end else if (header_load | empty_load | emit_load) begin
            code_valid <= 1'b1;
        end else if (pack_push) begin
            code_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (header_load) begin
            code_bits <= {5'd0, header_bits};
            code_len <= header_len;
        end else if (empty_load) begin
            code_bits <= 13'd0;
            code_len <= 4'd1;
        end else if (emit_load) begin
            code_bits <= emit_bits;
            code_len <= emit_len;
        end
    end

    always @(posedge clk) begin
        if (bp_valid & bp_ready) begin
            bp_valid <= 1'b0;
            bp_done <= 1'b0;
        end
        if (flush_now) begin
            bp_valid <= 1'b1;
            bp_bits <= pack_bits;
            bp_len <= pack_fill;
            bp_done <= 1'b1;
            pack_bits <= 32'd0;
            pack_fill <= 6'd0;
            pack_space <= 6'd32;
        end else if (spill_now) begin
            bp_valid <= 1'b1;
            bp_bits <= pack_bits;
            bp_len <= pack_fill;
            bp_done <= 1'b0;
            pack_bits <= {19'd0, code_bits};
            pack_fill <= {2'd0, code_len};
            pack_space <= 6'd32 - {2'd0, code_len};
        end else if (pack_push) begin
            pack_bits <= (pack_bits << code_len) | {19'd0, code_bits};
            pack_fill <= pack_fill + {2'd0, code_len};
            pack_space <= pack_space - {2'd0, code_len};
        end

        // emptied at the start of each request rather than by reset, which
        // keeps rst off the pack path
        if (state == ST_SETUP) begin
            pack_bits <= 32'd0;
            pack_fill <= 6'd0;
            pack_space <= 6'd32;
        end

        if (rst) begin
            bp_valid <= 1'b0;
            bp_done <= 1'b0;
        end
    end

    // cache fill
    always @(posedge clk) begin
        if (state == ST_MISS) begin
            if (cache_victim) begin
                cache_word1 <= rd_data;
                cache_tag1 <= miss_tag;
            end else begin
                cache_word0 <= rd_data;
                cache_tag0 <= miss_tag;
            end
        end
    end

    // walk; a step waits for an empty code register even when it sends
    // nothing, which keeps the code logic out of the walker enables. A step
    // to the next flag of a line, or down a column, moves the three
    // addresses itself and skips the address cycle.

    always @(posedge clk) begin
        case (state)
            ST_IDLE: begin
                size <= bp_req_tag ? size1 : size0;
                if (bp_req & (bp_req_tag ? counted[1] : counted[0])) begin
                    rd_tag <= bp_req_tag;
                    rd_plane <= bp_req_plane;
                    state <= ST_SETUP;
                end
            end

            ST_SETUP: begin
                mode <= modes[mode_pos +: 3];
                invert <= inverts[plane_index];
                width <= geo_width;
                col_last_index <= geo_col_last;
                row_last_index <= geo_row_last;
                tall_tiles <= geo_tall;
                left_cols <= geo_left;
                top_row <= geo_top;
                odd_count <= geo_odd;
                segment_step <= 2'd0;
                cache_valid <= 2'd0;
                state <= ST_HEADER;
            end

            ST_HEADER: begin
                if (code_free) begin
                    state <= ST_SEGMENT;
                end
            end

            ST_SEGMENT: begin
                tile_start <= 1'b0;
                tile_row_start <= 1'b0;
                row <= 7'd0;
                col <= 7'd0;
                row_base <= 13'd0;
                probe <= 1'b1;
                first_bit <= 1'b1;
                pair_second <= 1'b0;
                tile_r <= 2'd0;
                tile_c <= 2'd0;
                segment_step <= segment_step + 2'd1;
                state <= ST_FLUSH;
                if ((mode == 3'd1) | (mode == 3'd2)) begin
                    if (segment_step == 2'd0) begin
                        segment <= SEG_PAIRS;
                        state <= ST_ADDRESS;
                    end
                end else if ((mode == 3'd3) | (mode == 3'd4)) begin
                    if (segment_step == 2'd0) begin
                        // tiles below the top row and right of the left columns
                        segment <= SEG_TILES;
                        row <= {6'd0, top_row};
                        row_base <= top_row ? width_ext : 13'd0;
                        tile_top <= {6'd0, top_row};
                        tile_base <= top_row ? width_ext : 13'd0;
                        col <= {5'd0, left_cols};
                        tile_col <= {5'd0, left_cols};
                        if ((width != {6'd0, left_cols}) & ~(top_row & (row_last_index == 7'd0))) begin
                            state <= ST_ADDRESS;
                        end else begin
                            state <= ST_SEGMENT;
                        end
                    end else if (segment_step == 2'd1) begin
                        segment <= SEG_COLS;
                        end_index <= {5'd0, left_cols} - 7'd1;
                        state <= (left_cols != 2'd0) ? ST_ADDRESS : ST_SEGMENT;
                    end else if (segment_step == 2'd2) begin
                        segment <= SEG_ROWS;
                        end_index <= 7'd0;
                        first_col <= {5'd0, left_cols};
                        col <= {5'd0, left_cols};
                        if (~top_row) begin
                            state <= ST_SEGMENT;
                        end else if (width == {6'd0, left_cols}) begin
                            state <= ST_EMPTY_ROW;
                        end else begin
                            state <= ST_ADDRESS;
                        end
                    end
                end else if (mode == 3'd5) begin
                    if (segment_step == 2'd0) begin
                        segment <= SEG_ROWS;
                        end_index <= row_last_index;
                        first_col <= 7'd0;
                        state <= ST_ADDRESS;
                    end
                end else if (mode == 3'd6) begin
                    if (segment_step == 2'd0) begin
                        segment <= SEG_COLS;
                        end_index <= col_last_index;
                        state <= ST_ADDRESS;
                    end
                end
            end

            ST_EMPTY_ROW: begin
                if (code_free) begin
                    state <= ST_SEGMENT;
                end
            end

            ST_ADDRESS: begin
                if (tile_start) begin
                    tile_col <= col;
                end
                if (tile_row_start) begin
                    tile_top <= row;
                    tile_base <= row_base;
                end
                tile_start <= 1'b0;
                tile_row_start <= 1'b0;
                addr_here <= row_base + {6'd0, col};
                addr_left <= row_base + {6'd0, col} - 13'd1;
                done_here <= 1'b0;
                done_left <= 1'b0;
                done_up <= 1'b0;
                state <= diff ? ST_UP : ST_FETCH;
            end

            // the upper address takes its own cycle; Diff modes always pass
            // here, since later steps move it by increment
            ST_UP: begin
                addr_up <= addr_here - width_ext;
                state <= ST_FETCH;
            end

            ST_FETCH: begin
                done_here <= have_here;
                done_left <= have_left;
                done_up <= have_up;
                bit_here <= flag_here;
                bit_left <= flag_left;
                bit_up <= flag_up;
                if (used0 | used1) begin
                    cache_victim <= used0;
                end
                row_is_last <= (row == row_last_index);
                col_is_last <= (col == col_last_index);
                row_is_end <= (row == end_index);
                col_is_end <= (col == end_index);
                step_next <= (segment == SEG_PAIRS) | ((segment == SEG_TILES) & ~tile_last_col_now) | ((segment == SEG_ROWS) & ((col != col_last_index) | (first_col == 7'd0)));
                step_down <= (segment == SEG_COLS) & (row != row_last_index);
                tile_last_col <= tile_last_col_now;
                tile_last_row <= tall_tiles ? (tile_r == 2'd2) : (tile_r == 2'd1);
                found <= probe & coded_now;
                if (have_all) begin
                    coded <= coded_now;
                    state <= ST_USE;
                end else begin
                    if (~have_here) begin
                        miss_tag <= addr_here[12:5];
                    end else if (~have_left) begin
                        miss_tag <= addr_left[12:5];
                    end else begin
                        miss_tag <= addr_up[12:5];
                    end
                    state <= ST_REQUEST;
                end
            end

            ST_REQUEST: begin
                if (rd_grant) begin
                    state <= ST_MISS;
                end
            end

            ST_MISS: begin
                cache_valid[cache_victim] <= 1'b1;
                state <= ST_FETCH;
            end

            ST_USE: begin
                if (use_step) begin
                    done_here <= 1'b0;
                    done_left <= 1'b0;
                    done_up <= 1'b0;
                    // a found bit restarts the line through the address cycle,
                    // which overwrites the moved addresses
                    if (step_next) begin
                        addr_here <= addr_here + 13'd1;
                        addr_left <= addr_left + 13'd1;
                        addr_up <= addr_up + 13'd1;
                    end else if (step_down) begin
                        addr_here <= addr_here + width_ext;
                        addr_left <= addr_left + width_ext;
                        addr_up <= addr_up + width_ext;
                    end
                    if ((step_next | step_down) & ~found) begin
                        state <= ST_FETCH;
                    end else begin
                        state <= ST_ADDRESS;
                    end
                    case (segment)
                        SEG_PAIRS: begin
                            first_bit <= 1'b0;
                            if (~(first_bit & odd_count)) begin
                                pair_second <= ~pair_second;
                                pair_first <= coded;
                            end
                            if (col_is_last) begin
                                col <= 7'd0;
                                row <= row + 7'd1;
                                row_base <= row_base + width_ext;
                                if (row_is_last) begin
                                    state <= ST_SEGMENT;
                                end
                            end else begin
                                col <= col + 7'd1;
                            end
                        end

                        SEG_TILES: begin
                            tile_bits <= tile_value[5:1];
                            tile_start <= tile_last_col & tile_last_row;
                            tile_row_start <= tile_last_col & tile_last_row & col_is_last;
                            if (~tile_last_col) begin
                                col <= col + 7'd1;
                                tile_c <= tile_c + 2'd1;
                            end else if (~tile_last_row) begin
                                col <= tile_col;
                                tile_c <= 2'd0;
                                row <= row + 7'd1;
                                tile_r <= tile_r + 2'd1;
                                row_base <= row_base + width_ext;
                            end else begin
                                tile_c <= 2'd0;
                                tile_r <= 2'd0;
                                if (~col_is_last) begin
                                    // next tile of this tile row
                                    col <= col + 7'd1;
                                    row <= tile_top;
                                    row_base <= tile_base;
                                end else if (~row_is_last) begin
                                    // first tile of the next tile row
                                    col <= {5'd0, left_cols};
                                    row <= row + 7'd1;
                                    row_base <= row_base + width_ext;
                                end else begin
                                    state <= ST_SEGMENT;
                                end
                            end
                        end

                        SEG_ROWS: begin
                            if (found) begin
                                probe <= 1'b0;
                                col <= first_col;
                            end else if (~col_is_last) begin
                                col <= col + 7'd1;
                            end else begin
                                probe <= 1'b1;
                                col <= first_col;
                                row <= row + 7'd1;
                                row_base <= row_base + width_ext;
                                if (row_is_end) begin
                                    state <= ST_SEGMENT;
                                end
                            end
                        end

                        default: begin
                            if (found) begin
                                probe <= 1'b0;
                                row <= 7'd0;
                                row_base <= 13'd0;
                            end else if (~row_is_last) begin
                                row <= row + 7'd1;
                                row_base <= row_base + width_ext;
                            end else begin
                                probe <= 1'b1;
                                row <= 7'd0;
                                row_base <= 13'd0;
                                col <= col + 7'd1;
                                if (col_is_end) begin
                                    state <= ST_SEGMENT;
                                end
                            end
                        end
                    endcase
                end
            end

            // Leave with the flush itself, not on out_free alone: a last code
            // still in the code register first spills the buffer as a chunk
            // that is not the last.
            ST_FLUSH: begin
                if (flush_now) begin
                    state <= ST_WAIT;
                end
            end

            ST_WAIT: begin
                if (bp_valid & bp_ready) begin
                    state <= ST_GAP;
                end
            end

            default: begin
                state <= ST_IDLE;
            end
        endcase

        if (rst) begin
            state <= ST_IDLE;
            rd_tag <= 1'b0;
            rd_plane <= 2'd0;
            cache_valid <= 2'd0;
        end
    end

endmodule
