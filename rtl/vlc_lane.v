// One VLC lane: codes one scan item per cycle into a right-aligned codeword
// with a fixed latency of five cycles, and never stalls. Stages 1 to 3 find the
// table address: maximum level and run lookups, then the hit and escape mode 1
// address with the lookup at the escape mode 2 run, then the mode decision.
// Stage 4 reads the code ROMs and builds escape mode 3 codes whole, and stage 5
// puts the table code behind its escape prefix, or before the DC's low bits and
// sign, into the output register.
module vlc_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        item_valid,
    input  wire [1:0]  item_kind,
    input  wire [5:0]  item_run,
    input  wire [11:0] item_level,
    input  wire        item_last,
    input  wire [2:0]  item_set,
    input  wire [1:0]  item_dctab,
    input  wire [3:0]  item_esc_level,
    input  wire [1:0]  item_esc_run,
    input  wire        item_esc_table,
    input  wire [1:0]  item_dc_low,
    input  wire [63:0] item_bits,
    input  wire [6:0]  item_len,
    input  wire        item_tag,
    output wire        esc3_need,
    output wire        end_item,
    input  wire        esc3_first,
    output reg         code_valid,
    output reg  [63:0] code_bits,
    output reg  [6:0]  code_len,
    output reg         code_end,
    output reg         code_tag,
    output reg         code_esc3
);

    localparam [1:0] KIND_COEF = 2'd0;
    localparam [1:0] KIND_DC = 2'd1;
    localparam [1:0] KIND_HDR = 2'd2;
    localparam [1:0] KIND_END = 2'd3;

    // stage 1 registers
    reg         s1_valid;
    reg  [1:0]  s1_kind;
    reg  [5:0]  s1_run;
    reg  [10:0] s1_magnitude;
    reg         s1_sign;
    reg         s1_last;
    reg  [2:0]  s1_set;
    reg  [1:0]  s1_dctab;
    reg  [3:0]  s1_esc_level;
    reg  [1:0]  s1_esc_run;
    reg  [5:0]  s1_size_code;
    reg  [2:0]  s1_size_length;
    reg  [1:0]  s1_dc_low;
    reg  [63:0] s1_bits;
    reg  [6:0]  s1_len;
    reg         s1_tag;
    reg  [4:0]  s1_max_level;
    reg  [10:0] s1_base;
    reg         s1_found;
    reg  [5:0]  s1_max_run;

    // stage 2 registers
    reg         s2_valid;
    reg  [1:0]  s2_kind;
    reg  [5:0]  s2_run;
    reg  [10:0] s2_magnitude;
    reg         s2_sign;
    reg         s2_last;
    reg  [2:0]  s2_set;
    reg  [3:0]  s2_esc_level;
    reg  [1:0]  s2_esc_run;
    reg  [5:0]  s2_size_code;
    reg  [2:0]  s2_size_length;
    reg  [63:0] s2_bits;
    reg  [6:0]  s2_len;
    reg         s2_tag;
    reg         s2_hit;
    reg         s2_mode1;
    reg  [10:0] s2_address;
    reg         s2_dc_escape;
    reg  [1:0]  s2_dc_low;
    reg  [1:0]  s2_dc_bits;
    reg         s2_short_found;
    reg  [4:0]  s2_short_max_level;
    reg  [10:0] s2_short_base;

    // stage 3 registers
    reg         s3_valid;
    reg  [1:0]  s3_kind;
    reg  [5:0]  s3_run;
    reg  [10:0] s3_magnitude;
    reg         s3_sign;
    reg         s3_last;
    reg  [2:0]  s3_set;
    reg  [3:0]  s3_esc_level;
    reg  [1:0]  s3_esc_run;
    reg  [5:0]  s3_size_code;
    reg  [4:0]  s3_tail_length;
    reg  [4:0]  s3_first_length;
    reg  [63:0] s3_bits;
    reg  [6:0]  s3_len;
    reg         s3_tag;
    reg         s3_mode1;
    reg         s3_mode2;
    reg         s3_mode3;
    reg         s3_end;
    reg  [10:0] s3_address;
    reg         s3_dc_escape;
    reg  [1:0]  s3_dc_low;
    reg  [1:0]  s3_dc_bits;

    // stage 4 registers
    reg         s4_valid;
    reg  [1:0]  s4_kind;
    reg  [63:0] s4_bits;
    reg  [6:0]  s4_len;
    reg         s4_tag;
    reg         s4_mode3;
    reg         s4_dc;
    reg         s4_sign;
    reg  [12:0] s4_code;
    reg  [3:0]  s4_length;
    reg  [39:0] s4_word;
    reg  [5:0]  s4_extra;

    // stage 1: magnitude, lookups at the run and at the level, escape mode 3
    // level size and its code
    wire [10:0] magnitude;
    wire [4:0]  max_level;
    wire [10:0] base;
    wire        level_found;
    wire [5:0]  max_run;
    wire [3:0]  level_size;
    wire [2:0]  size_length;
    wire [5:0]  size_code;

    // levels arrive saturated to +-2047, so 11 bits hold the magnitude
    assign magnitude = item_level[11] ? (~item_level[10:0] + 11'd1) : item_level[10:0];

    vlc_lane_level_rom u_level_rom (
        .address  ({item_set, item_last, item_run}),
        .max_level(max_level),
        .base     (base)
    );

    vlc_lane_run_rom u_run_rom (
        .address({item_set, item_last, magnitude[4:0]}),
        .found  (level_found),
        .max_run(max_run)
    );

    vlc_lane_size_rom u_size_rom (
        .address({item_esc_table, item_esc_level}),
        .size   (level_size),
        .length (size_length),
        .code   (size_code)
    );

    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= item_valid;
        end
    end

    always @(posedge clk) begin
        s1_kind <= item_kind;
        s1_run <= item_run;
        s1_magnitude <= magnitude;
        s1_sign <= item_level[11];
        s1_last <= item_last;
        s1_set <= item_set;
        s1_dctab <= item_dctab;
        s1_esc_level <= level_size;
        s1_esc_run <= item_esc_run;
        s1_size_code <= size_code;
        s1_size_length <= size_length;
        s1_dc_low <= item_dc_low;
        s1_bits <= item_bits;
        s1_len <= item_len;
        s1_tag <= item_tag;
        s1_max_level <= max_level;
        s1_base <= base;
        s1_found <= level_found & (magnitude[10:5] == 6'd0);
        s1_max_run <= max_run;
    end

    // stage 2: hit and escape mode 1 address, DC address
    wire        hit;
    wire        mode1;
    wire [4:0]  mode1_level;
    wire [4:0]  table_level;
    wire [10:0] ac_address;
    wire        dc_escape;
    wire [6:0]  dc_index;
    wire [10:0] first_address;

    assign hit = (s1_magnitude[10:5] == 6'd0) & (s1_magnitude[4:0] <= s1_max_level);
    assign mode1 = (s1_magnitude[10:6] == 5'd0) & (s1_magnitude[5:0] <= {s1_max_level, 1'b0});
    assign mode1_level = s1_magnitude[4:0] - s1_max_level;
    assign table_level = hit ? s1_magnitude[4:0] : mode1_level;
    assign ac_address = s1_base + {6'd0, table_level};

    // DC table t sits at 1536 + 128 t in the code ROM, escape at entry 119.
    // With n low bits (2 at quantizer 1, 1 at quantizer 2) the index is
    // (m + 2^n - 1) >> n and the low bits are those of m + 2^n - 1.
    wire [6:0]  dc_scaled;
    wire        dc_round;
    wire [1:0]  dc_bits;

    assign dc_scaled = s1_dc_low[1] ? s1_magnitude[8:2] : (s1_dc_low[0] ? s1_magnitude[7:1] : s1_magnitude[6:0]);
    assign dc_round = s1_dc_low[1] ? (s1_magnitude[1:0] != 2'd0) : (s1_dc_low[0] & s1_magnitude[0]);
    assign dc_escape = s1_dc_low[1] ? (s1_magnitude > 11'd472) : (s1_dc_low[0] ? (s1_magnitude > 11'd236) : (s1_magnitude > 11'd118));
    assign dc_index = dc_escape ? 7'd119 : (dc_scaled + {6'd0, dc_round});
    assign dc_bits = s1_dc_low[1] ? (s1_magnitude[1:0] - 2'd1) : {1'b0, ~s1_magnitude[0]};
    assign first_address = (s1_kind == KIND_DC) ? {2'b11, s1_dctab, dc_index} : ac_address;

    // escape mode 2 run and its lookup
    wire [6:0]  short_run;
    wire        short_found;
    wire [4:0]  short_max_level;
    wire [10:0] short_base;

    assign short_run = {1'b0, s1_run} - {1'b0, s1_max_run} - 7'd1;
    assign short_found = s1_found & ~short_run[6];

    vlc_lane_level_rom u_short_level_rom (
        .address  ({s1_set, s1_last, short_run[5:0]}),
        .max_level(short_max_level),
        .base     (short_base)
    );

    always @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    always @(posedge clk) begin
        s2_kind <= s1_kind;
        s2_run <= s1_run;
        s2_magnitude <= s1_magnitude;
        s2_sign <= s1_sign;
        s2_last <= s1_last;
        s2_set <= s1_set;
        s2_esc_level <= s1_esc_level;
        s2_esc_run <= s1_esc_run;
        s2_size_code <= s1_size_code;
        s2_size_length <= s1_size_length;
        s2_bits <= s1_bits;
        s2_len <= s1_len;
        s2_tag <= s1_tag;
        s2_hit <= hit;
        s2_mode1 <= mode1 & ~hit;
        s2_address <= first_address;
        s2_dc_escape <= dc_escape;
        s2_dc_low <= s1_dc_low;
        s2_dc_bits <= dc_bits;
        s2_short_found <= short_found;
        s2_short_max_level <= short_max_level;
        s2_short_base <= short_base;
    end

    // stage 3: escape mode 2 test and mode decision, escape mode 3 lengths
    wire        mode2;
    wire [10:0] mode2_address;
    wire        keep_address;
    wire        ac;
    wire        coef;
    wire [4:0]  tail_length;

    assign ac = s2_kind == KIND_COEF;
    assign coef = s2_valid & ac;
    assign mode2 = s2_short_found & (s2_magnitude[10:5] == 6'd0) & (s2_magnitude[4:0] <= s2_short_max_level);
    assign mode2_address = s2_short_base + {6'd0, s2_magnitude[4:0]};
    assign keep_address = ~ac | s2_hit | s2_mode1;
    assign tail_length = {3'd0, s2_esc_run} + 5'd4 + {1'b0, s2_esc_level};

    always @(posedge clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
            s3_mode3 <= 1'b0;
            s3_end <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s3_mode3 <= coef & ~s2_hit & ~s2_mode1 & ~mode2;
            s3_end <= s2_valid & (s2_kind == KIND_END);
        end
    end

    always @(posedge clk) begin
        s3_kind <= s2_kind;
        s3_run <= s2_run;
        s3_magnitude <= s2_magnitude;
        s3_sign <= s2_sign;
        s3_last <= s2_last;
        s3_set <= s2_set;
        s3_esc_level <= s2_esc_level;
        s3_esc_run <= s2_esc_run;
        s3_size_code <= s2_size_code;
        s3_tail_length <= tail_length;
        s3_first_length <= tail_length + {2'd0, s2_size_length} + 5'd2;
        s3_bits <= s2_bits;
        s3_len <= s2_len;
        s3_tag <= s2_tag;
        s3_mode1 <= ac & s2_mode1;
        s3_mode2 <= ac & ~s2_hit & ~s2_mode1 & mode2;
        s3_address <= keep_address ? s2_address : mode2_address;
        s3_dc_escape <= s2_dc_escape;
        s3_dc_low <= s2_dc_low;
        s3_dc_bits <= s2_dc_bits;
    end

    assign esc3_need = s3_mode3;
    assign end_item = s3_end;

    // stage 4: code ROMs
    wire [12:0] code;
    wire [3:0]  length;
    wire [12:0] escape;
    wire [3:0]  escape_length;

    vlc_lane_code_rom u_code_rom (
        .address(s3_address),
        .code   (code),
        .length (length)
    );

    vlc_lane_escape_rom u_escape_rom (
        .address(s3_set),
        .code   (escape),
        .length (escape_length)
    );

    // escape mode 3 tail: run, sign, level, each cut to its size
    wire [2:0]  run_size;
    wire [5:0]  run_cut;
    wire [10:0] level_cut;
    wire [17:0] mode3_tail;

    assign run_size = {1'b0, s3_esc_run} + 3'd3;
    assign run_cut = s3_run & ~(6'h3f << run_size);
    assign level_cut = s3_magnitude & ~(11'h7ff << s3_esc_level);
    assign mode3_tail = ({11'd0, run_cut, s3_sign} << s3_esc_level) | {7'd0, level_cut};

    // escape mode 3 head: escape code, 00 and last, then on first use the
    // level size code and the run size code. esc3_first comes late from the
    // other lanes, so it selects last, between words and lengths made for both.
    wire [15:0] mode3_prefix;
    wire [39:0] mode3_head;
    wire [39:0] mode3_first_head;
    wire [39:0] mode3_sizes;
    wire [5:0]  mode3_head_length;
    wire [5:0]  mode3_first_length;
    wire [39:0] mode3_word;
    wire [5:0]  mode3_length;

    assign mode3_prefix = {escape, 2'b00, s3_last};
    assign mode3_head = {24'd0, mode3_prefix} << s3_tail_length;
    assign mode3_first_head = {24'd0, mode3_prefix} << s3_first_length;
    assign mode3_sizes = {32'd0, s3_size_code, s3_esc_run} << s3_tail_length;
    assign mode3_head_length = {2'd0, escape_length} + 6'd3 + {1'b0, s3_tail_length};
    assign mode3_first_length = {2'd0, escape_length} + 6'd3 + {1'b0, s3_first_length};

    assign mode3_word = esc3_first ? (mode3_first_head | mode3_sizes | {22'd0, mode3_tail}) : (mode3_head | {22'd0, mode3_tail});
    assign mode3_length = esc3_first ? mode3_first_length : mode3_head_length;

    // DC bits behind the table code: the low bits and the sign, or after the
    // escape entry the magnitude in 8 + n bits and the sign. A magnitude that
    // does not fit sends the field's largest value.
    wire        dc;
    wire        dc_signed;
    wire        dc_over;
    wire [9:0]  dc_field;
    wire [10:0] dc_suffix;
    wire [3:0]  dc_suffix_length;

    assign dc = s3_kind == KIND_DC;
    assign dc_signed = s3_magnitude != 11'd0;
    assign dc_over = s3_dc_low[1] ? s3_magnitude[10] : (s3_dc_low[0] ? (s3_magnitude[10:9] != 2'd0) : (s3_magnitude[10:8] != 3'd0));
    assign dc_field = dc_over ? {s3_dc_low[1], |s3_dc_low, 8'hff} : s3_magnitude[9:0];

    assign dc_suffix = s3_dc_escape ? {dc_field, s3_sign}
                     : ~dc_signed ? 11'd0
                     : s3_dc_low[1] ? {8'd0, s3_dc_bits, s3_sign}
                     : s3_dc_low[0] ? {9'd0, s3_dc_bits[0], s3_sign}
                     : {10'd0, s3_sign};

    assign dc_suffix_length = s3_dc_escape ? (4'd9 + {2'd0, s3_dc_low})
                            : dc_signed ? (4'd1 + {2'd0, s3_dc_low})
                            : 4'd0;

    // prefix or suffix and length beside the table code. The escape prefix
    // is kept one bit up, so stage 5 shifts it by the code length alone.
    wire [39:0] word;
    wire [5:0]  extra;

    assign word = s3_mode3 ? mode3_word
                : dc ? {29'd0, dc_suffix}
                : s3_mode1 ? {25'd0, escape, 2'b10}
                : s3_mode2 ? {24'd0, escape, 3'b010}
                : 40'd0;

    assign extra = s3_mode3 ? mode3_length
                 : dc ? {2'd0, dc_suffix_length}
                 : s3_mode1 ? {2'd0, escape_length} + 6'd2
                 : s3_mode2 ? {2'd0, escape_length} + 6'd3
                 : 6'd1;

    always @(posedge clk) begin
        if (rst) begin
            s4_valid <= 1'b0;
            s4_mode3 <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
            s4_mode3 <= s3_mode3;
        end
    end

    always @(posedge clk) begin
        s4_kind <= s3_kind;
        s4_bits <= s3_bits;
        s4_len <= s3_len;
        s4_tag <= s3_tag;
        s4_dc <= dc;
        s4_sign <= s3_sign;
        s4_code <= code;
        s4_length <= length;
        s4_word <= word;
        s4_extra <= extra;
    end

    // stage 5: table code behind its prefix, or DC code before its suffix
    wire [39:0] table_word;
    wire [39:0] dc_word;
    wire [39:0] code_word;
    wire [6:0]  code_length;
    wire        header;
    wire        coded;

    assign table_word = ({24'd0, s4_word[15:0]} << s4_length) | {26'd0, s4_code, s4_sign};
    assign dc_word = ({27'd0, s4_code} << s4_extra[3:0]) | {29'd0, s4_word[10:0]};

    assign code_word = s4_mode3 ? s4_word
                     : s4_dc ? dc_word
                     : table_word;
    assign code_length = s4_mode3 ? {1'b0, s4_extra} : {3'd0, s4_length} + {1'b0, s4_extra};

    assign header = s4_valid & (s4_kind == KIND_HDR);
    assign coded = s4_valid & ~s4_kind[1];

    always @(posedge clk) begin
        if (rst) begin
            code_valid <= 1'b0;
            code_len <= 7'd0;
            code_end <= 1'b0;
            code_esc3 <= 1'b0;
        end else begin
            code_valid <= s4_valid;
            code_len <= header ? s4_len : (coded ? code_length : 7'd0);
            code_end <= s4_valid & (s4_kind == KIND_END);
            code_esc3 <= s4_mode3;
        end
    end

    always @(posedge clk) begin
        code_bits <= header ? s4_bits : (coded ? {24'd0, code_word} : 64'd0);
        code_tag <= s4_tag;
    end

endmodule
