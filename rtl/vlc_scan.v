// Scan unit. We read each bank's descriptor and then its six blocks, one block at a time
// into the load register, while the extract register holds the block being coded. A block
// enters the search stage as its nonzero mask permuted into scan order, which gives up
// to LANES entries a cycle; the next stage looks up their positions, runs and last flags, and
// the last stage selects their levels. Header and end items travel down the same stages.
module vlc_scan #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                scan_en,
    input  wire [41:0]         cfg0,
    input  wire [41:0]         cfg1,
    input  wire [1:0]          bank_ready,
    output reg                 bank_release,
    output reg                 bank_release_id,
    output reg                 rd_en,
    output reg                 rd_bank,
    output reg  [5:0]          rd_addr,
    input  wire [255:0]        rd_data,
    input  wire                stall,
    output reg  [LANES-1:0]    item_valid,
    output reg  [2*LANES-1:0]  item_kind,
    output reg  [6*LANES-1:0]  item_run,
    output reg  [12*LANES-1:0] item_level,
    output reg  [LANES-1:0]    item_last,
    output wire [3*LANES-1:0]  item_set,
    output wire [2*LANES-1:0]  item_dctab,
    output wire [4*LANES-1:0]  item_esc_level,
    output wire [2*LANES-1:0]  item_esc_run,
    output wire [LANES-1:0]    item_esc_table,
    output wire [2*LANES-1:0]  item_dc_low,
    output wire [64*LANES-1:0] item_bits,
    output wire [7*LANES-1:0]  item_len,
    output wire [LANES-1:0]    item_tag
);

    localparam [1:0] KIND_COEF = 2'd0;
    localparam [1:0] KIND_DC = 2'd1;
    localparam [1:0] KIND_HDR = 2'd2;
    localparam [1:0] KIND_END = 2'd3;

    localparam [1:0] SEQ_DESC = 2'd0;
    localparam [1:0] SEQ_DESC_WAIT = 2'd1;
    localparam [1:0] SEQ_BLOCK = 2'd2;
    localparam [1:0] SEQ_WORDS = 2'd3;

    localparam [1:0] LOAD_FREE = 2'd0;
    localparam [1:0] LOAD_FILL = 2'd1;
    localparam [1:0] LOAD_FULL = 2'd2;
    localparam [1:0] LOAD_HELD = 2'd3;

    genvar lane;
    genvar slot;
    genvar position;

    // stall, registered a second time
    reg stall_q;
    wire run;

    always @(posedge clk) begin
        if (rst) begin
            stall_q <= 1'b0;
        end else begin
            stall_q <= stall;
        end
    end

    assign run = ~stall_q;

    // descriptor register
    reg [63:0] desc_bits;
    reg [6:0]  desc_len;
    reg        desc_intra;
    reg [11:0] desc_ttype;
    reg [11:0] desc_class;
    reg        desc_tag;
    reg        desc_end;
    reg [1:0]  desc_dc_low;
    reg        desc_pending;
    reg        hdr_hold;

    // read sequencer
    reg [1:0] seq_state;
    reg       seq_bank;
    reg [2:0] seq_block;
    reg [1:0] seq_word;
    reg       rd_desc;
    reg       rd_final;
    reg [1:0] rd_word;
    reg       data_valid;
    reg       data_desc;
    reg       data_bank;
    reg [1:0] data_word;
    reg [1:0] load_state;

    wire desc_go;
    wire block_go;
    wire word_go;
    wire block_done;
    wire desc_arrives;
    wire end_arrives;

    assign desc_go = (seq_state == SEQ_DESC) & bank_ready[seq_bank] & ~desc_pending & ~hdr_hold & (load_state == LOAD_FREE);
    assign block_go = (seq_state == SEQ_BLOCK) & (load_state == LOAD_FREE);
    assign word_go = block_go | (seq_state == SEQ_WORDS);
    assign block_done = word_go & (seq_word == 2'd3);
    assign desc_arrives = data_valid & data_desc;
    assign end_arrives = desc_arrives & rd_data[97];

    always @(posedge clk) begin
        if (rst) begin
            seq_state <= SEQ_DESC;
            seq_bank <= 1'b0;
            seq_block <= 3'd0;
            seq_word <= 2'd0;
        end else begin
            if (desc_go) begin
                seq_state <= SEQ_DESC_WAIT;
            end

            if (desc_arrives) begin
                seq_block <= 3'd0;
                if (rd_data[97]) begin
                    seq_state <= SEQ_DESC;
                    seq_bank <= ~seq_bank;
                end else begin
                    seq_state <= SEQ_BLOCK;
                end
            end

            if (word_go) begin
                seq_word <= seq_word + 2'd1;
                seq_state <= SEQ_WORDS;
            end

            if (block_done) begin
                seq_block <= seq_block + 3'd1;
                if (seq_block == 3'd5) begin
                    seq_state <= SEQ_DESC;
                    seq_bank <= ~seq_bank;
                end else begin
                    seq_state <= SEQ_BLOCK;
                end
            end
        end
    end

    // read port
    always @(posedge clk) begin
        if (rst) begin
            rd_en <= 1'b0;
            rd_bank <= 1'b0;
            rd_addr <= 6'd0;
        end else begin
            rd_en <= desc_go | word_go;
            rd_bank <= seq_bank;
            rd_addr <= desc_go ? 6'd24 : {1'b0, seq_block, seq_word};
        end
    end

    always @(posedge clk) begin
        rd_desc <= desc_go;
        rd_final <= block_done & (seq_block == 3'd5);
        rd_word <= seq_word;
        data_desc <= rd_desc;
        data_bank <= rd_bank;
        data_word <= rd_word;
    end

    always @(posedge clk) begin
        if (rst) begin
            data_valid <= 1'b0;
        end else begin
            data_valid <= rd_en;
        end
    end

    // The input unit may refill a bank from the cycle after the release, by which time
    // the bank's last word has been read.
    always @(posedge clk) begin
        if (rst) begin
            bank_release <= 1'b0;
            bank_release_id <= 1'b0;
        end else begin
            bank_release <= (rd_en & rd_final) | end_arrives;
            bank_release_id <= rd_final ? rd_bank : data_bank;
        end
    end

    // descriptor capture
    wire take_desc;

    always @(posedge clk) begin
        if (desc_arrives) begin
            desc_bits <= rd_data[63:0];
            desc_len <= rd_data[70:64];
            desc_intra <= rd_data[71];
            desc_ttype <= rd_data[83:72];
            desc_class <= rd_data[95:84];
            desc_tag <= rd_data[96];
            desc_end <= rd_data[97];
            desc_dc_low <= rd_data[99:98];
        end
    end

    // The header bits go to the lanes straight from this register, so we hold the next
    // descriptor read back until the header item has left the unit.
    always @(posedge clk) begin
        if (rst) begin
            desc_pending <= 1'b0;
            hdr_hold <= 1'b0;
        end else begin
            if (desc_arrives) begin
                desc_pending <= 1'b1;
            end else if (take_desc) begin
                desc_pending <= 1'b0;
            end

            if (desc_arrives) begin
                hdr_hold <= ~rd_data[97];
            end else if (item_valid[0] & (item_kind[1:0] == KIND_HDR)) begin
                hdr_hold <= 1'b0;
            end
        end
    end

    // load register, one clock gate per word
    wire [767:0] load_level;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_load
            localparam [1:0] WORD = slot;
            wire write;
            wire slot_clk;
            reg [191:0] levels;
            integer column;

            assign write = data_valid & ~data_desc & (data_word == WORD);

            clock_gate u_gate (
                .clk        (clk),
                .enable     (write | rst),
                .test_enable(scan_en),
                .gated_clk  (slot_clk)
            );

            // levels are saturated, so the low 12 bits carry them
            always @(posedge slot_clk) begin
                for (column = 0; column < 16; column = column + 1) begin
                    levels[12*column +: 12] <= rd_data[16*column +: 12];
                end
            end

            assign load_level[192*slot +: 192] = levels;
        end
    endgenerate

    // load register attributes
    reg [2:0] load_order;
    reg       load_intra;
    reg       load_chroma;
    reg       load_tag;
    reg [1:0] load_dc_low;
    wire [1:0] block_ttype;
    wire [1:0] block_class;

    assign block_ttype = desc_ttype[2*seq_block +: 2];
    assign block_class = desc_class[2*seq_block +: 2];

    always @(posedge clk) begin
        if (block_go) begin
            load_intra <= desc_intra;
            load_chroma <= seq_block[2];
            load_tag <= desc_tag;
            load_dc_low <= desc_dc_low;
            if (~desc_intra) begin
                load_order <= 3'd3 + {1'b0, block_ttype};
            end else if (block_class == 2'd3) begin
                load_order <= 3'd0;
            end else begin
                load_order <= {1'b0, block_class};
            end
        end
    end

    // nonzero mask in scan order
    wire [63:0] load_nonzero;
    wire [63:0] load_mask;
    wire [63:0] load_scan_mask;
    wire        load_any;

    generate
        for (position = 0; position < 64; position = position + 1) begin : g_nonzero
            assign load_nonzero[position] = |load_level[12*position +: 12];
        end
    endgenerate

    // an intra block always sends its DC
    assign load_mask = load_nonzero | {63'd0, load_intra};
    assign load_any = |load_mask;

    // load register state
    wire take_load;
    wire extract_copy;

    always @(posedge clk) begin
        if (rst) begin
            load_state <= LOAD_FREE;
        end else begin
            case (load_state)
                LOAD_FREE: begin
                    if (block_go) begin
                        load_state <= LOAD_FILL;
                    end
                end
                LOAD_FILL: begin
                    if (data_valid & ~data_desc & (data_word == 2'd3)) begin
                        load_state <= LOAD_FULL;
                    end
                end
                LOAD_FULL: begin
                    if (~load_any) begin
                        load_state <= LOAD_FREE;
                    end else if (take_load) begin
                        load_state <= LOAD_HELD;
                    end
                end
                default: begin
                    if (extract_copy) begin
                        load_state <= LOAD_FREE;
                    end
                end
            endcase
        end
    end

    // search stage
    reg [63:0] search_mask;
    reg        search_valid;
    reg [1:0]  search_kind;
    reg        search_first;
    reg [2:0]  search_order;
    reg        search_intra;
    reg        search_chroma;
    reg        search_tag;
    reg [1:0]  search_dc_low;

    wire [6*(LANES+1)-1:0] found_index;
    wire [LANES:0]         found;
    wire [63:0]            search_rest;
    wire                   search_done;
    wire                   search_free;

    vlc_scan_search #(
        .LANES(LANES)
    ) u_search (
        .mask (search_mask),
        .index(found_index),
        .found(found),
        .rest (search_rest)
    );

    assign search_done = (search_kind != KIND_COEF) | ~found[LANES];
    assign search_free = ~search_valid | search_done;
    assign take_desc = run & search_free & desc_pending;
    assign take_load = run & search_free & ~desc_pending & (load_state == LOAD_FULL) & load_any;

    always @(posedge clk) begin
        if (rst) begin
            search_valid <= 1'b0;
        end else if (run) begin
            search_valid <= ~search_free | desc_pending | ((load_state == LOAD_FULL) & load_any);
        end
    end

    always @(posedge clk) begin
        if (run) begin
            search_first <= take_load;
        end

        if (take_load) begin
            search_mask <= load_scan_mask;
            search_kind <= KIND_COEF;
            search_order <= load_order;
            search_intra <= load_intra;
            search_chroma <= load_chroma;
            search_tag <= load_tag;
            search_dc_low <= load_dc_low;
        end else if (run) begin
            search_mask <= search_rest;
        end

        if (take_desc) begin
            search_kind <= desc_end ? KIND_END : KIND_HDR;
            search_tag <= desc_tag;
        end
    end

    // The extract register changes two stages after the search stage takes a block, when
    // the block's first entries reach the level select.
    reg copy_wait;
    reg copy_due;
    wire extract_clk;
    reg [767:0] extract_level;

    always @(posedge clk) begin
        if (rst) begin
            copy_wait <= 1'b0;
            copy_due <= 1'b0;
        end else if (run) begin
            copy_wait <= take_load;
            copy_due <= copy_wait;
        end
    end

    assign extract_copy = run & copy_due;

    clock_gate u_gate_extract (
        .clk        (clk),
        .enable     (extract_copy | rst),
        .test_enable(scan_en),
        .gated_clk  (extract_clk)
    );

    always @(posedge extract_clk) begin
        extract_level <= load_level;
    end

    // search to step registers
    reg                     step_valid;
    reg [1:0]               step_kind;
    reg                     step_first;
    reg [2:0]               step_order;
    reg                     step_intra;
    reg                     step_chroma;
    reg                     step_tag;
    reg [1:0]               step_dc_low;
    reg [6*(LANES+1)-1:0]   step_index;
    reg [LANES:1]           step_found;
    reg [5:0]               step_previous;
    wire [6*LANES-1:0]      step_position;

    vlc_scan_rom #(
        .LANES(LANES)
    ) u_rom (
        .mask_order   (load_order),
        .mask_in      (load_mask),
        .mask_out     (load_scan_mask),
        .read_order   (step_order),
        .read_index   (step_index[6*LANES-1:0]),
        .read_position(step_position)
    );

    always @(posedge clk) begin
        if (rst) begin
            step_valid <= 1'b0;
        end else if (run) begin
            step_valid <= search_valid;
        end
    end

    always @(posedge clk) begin
        if (run) begin
            step_kind <= search_kind;
            step_first <= search_first;
            step_order <= search_order;
            step_intra <= search_intra;
            step_chroma <= search_chroma;
            step_tag <= search_tag;
            step_dc_low <= search_dc_low;
            step_index <= found_index;
            step_found <= found[LANES:1];
        end

        if (run & step_valid & (step_kind == KIND_COEF)) begin
            step_previous <= step_index[6*(LANES-1) +: 6];
        end
    end

    // sub-block bits of a scan index
    wire [5:0] sub_mask;

    assign sub_mask = (step_order == 3'd6) ? 6'b110000 : (((step_order == 3'd4) | (step_order == 3'd5)) ? 6'b100000 : 6'b000000);

    // coding set and escape sizes of the block's picture. Set 2k + 1 is the
    // inter-class partner of intra set 2k. Chroma blocks of intra macroblocks
    // take the inter-class set, and only I and BI pictures select the intra
    // luma set by transacfrm2.
    wire [41:0] config_word;
    wire        all_intra;
    wire        inter_class;
    wire [1:0]  set_select;
    reg  [1:0]  set_base;
    wire [4:0]  pquant;
    wire        esc_table;

    assign config_word = step_tag ? cfg1 : cfg0;
    assign all_intra = ~(config_word[1] ^ config_word[0]);
    assign inter_class = ~step_intra | step_chroma;
    assign set_select = (all_intra & ~step_chroma) ? config_word[10:9] : config_word[8:7];

    always @(*) begin
        case (set_select)
            2'd0: set_base = (config_word[6:2] <= 5'd8) ? 2'd3 : 2'd1;
            2'd1: set_base = 2'd0;
            default: set_base = 2'd2;
        endcase
    end

    // level size table 1 of escape mode 3 serves PQUANT 8 and up without
    // DQUANT. The DC low-bit count comes with the block from its macroblock's
    // descriptor, where the input unit set it by PQUANT or MQUANT.
    assign pquant = config_word[40:36];
    assign esc_table = (pquant[4:3] != 2'd0) & ~config_word[41];

    // step to select registers
    reg [LANES-1:0]   select_valid;
    reg [2*LANES-1:0] select_kind;
    reg [6*LANES-1:0] select_run;
    reg [LANES-1:0]   select_last;
    reg [6*LANES-1:0] select_position;
    reg [2:0]         select_set;
    reg [1:0]         select_dctab;
    reg [3:0]         select_esc_level;
    reg [1:0]         select_esc_run;
    reg               select_esc_table;
    reg [1:0]         select_dc_low;
    reg               select_tag;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_step
            wire [5:0] index;
            wire [5:0] previous;
            wire       has_previous;
            wire [5:0] next;
            wire       same_sub;
            wire       valid;
            wire [1:0] kind;
            wire [5:0] run_length;
            wire       last;

            assign index = step_index[6*lane +: 6];
            assign next = step_index[6*(lane+1) +: 6];

            if (lane == 0) begin : g_head
                assign previous = step_previous;
                assign has_previous = ~step_first;
                assign valid = step_valid;
                assign kind = (step_kind != KIND_COEF) ? step_kind : ((step_first & step_intra) ? KIND_DC : KIND_COEF);
            end else begin : g_tail
                assign previous = step_index[6*(lane-1) +: 6];
                assign has_previous = 1'b1;
                assign valid = step_valid & (step_kind == KIND_COEF) & step_found[lane];
                assign kind = KIND_COEF;
            end

            // runs count from the previous entry in the sub-block, else from its start
            assign same_sub = has_previous & ~|((index ^ previous) & sub_mask);
            assign run_length = same_sub ? (index + ~previous) : (index & ~sub_mask);
            assign last = ~step_found[lane+1] | (|((index ^ next) & sub_mask));

            always @(posedge clk) begin
                if (rst) begin
                    select_valid[lane] <= 1'b0;
                end else if (run) begin
                    select_valid[lane] <= valid;
                end
            end

            always @(posedge clk) begin
                if (run) begin
                    select_kind[2*lane +: 2] <= kind;
                    select_run[6*lane +: 6] <= run_length;
                    select_last[lane] <= last;
                    select_position[6*lane +: 6] <= step_position[6*lane +: 6];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (run) begin
            select_set <= {set_base, inter_class};
            select_dctab <= {config_word[11], step_chroma};
            select_esc_level <= config_word[33:30];
            select_esc_run <= config_word[35:34];
            select_esc_table <= esc_table;
            select_dc_low <= step_dc_low;
            select_tag <= step_tag;
        end
    end

    // level select and item registers
    reg [2:0] out_set;
    reg [1:0] out_dctab;
    reg [3:0] out_esc_level;
    reg [1:0] out_esc_run;
    reg       out_esc_table;
    reg [1:0] out_dc_low;
    reg       out_tag;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_select
            wire [63:0] pick;
            reg  [11:0] level;
            integer index;

            assign pick = 64'd1 << select_position[6*lane +: 6];

            always @(*) begin
                level = 12'd0;
                for (index = 0; index < 64; index = index + 1) begin
                    level = level | ({12{pick[index]}} & extract_level[12*index +: 12]);
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    item_valid[lane] <= 1'b0;
                end else begin
                    item_valid[lane] <= run & select_valid[lane];
                end
            end

            always @(posedge clk) begin
                if (run) begin
                    item_kind[2*lane +: 2] <= select_kind[2*lane +: 2];
                    item_run[6*lane +: 6] <= select_run[6*lane +: 6];
                    item_last[lane] <= select_last[lane];
                    item_level[12*lane +: 12] <= level;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (run) begin
            out_set <= select_set;
            out_dctab <= select_dctab;
            out_esc_level <= select_esc_level;
            out_esc_run <= select_esc_run;
            out_esc_table <= select_esc_table;
            out_dc_low <= select_dc_low;
            out_tag <= select_tag;
        end
    end

    assign item_set = {LANES{out_set}};
    assign item_dctab = {LANES{out_dctab}};
    assign item_esc_level = {LANES{out_esc_level}};
    assign item_esc_run = {LANES{out_esc_run}};
    assign item_esc_table = {LANES{out_esc_table}};
    assign item_dc_low = {LANES{out_dc_low}};
    assign item_tag = {LANES{out_tag}};

    // header bits on lane 0 only
    generate
        if (LANES == 1) begin : g_header_one
            assign item_bits = desc_bits;
            assign item_len = desc_len;
        end else begin : g_header_many
            assign item_bits = {{(64*(LANES-1)){1'b0}}, desc_bits};
            assign item_len = {{(7*(LANES-1)){1'b0}}, desc_len};
        end
    endgenerate

endmodule
