// Input unit. Beats of the q_ stream land in a skid buffer and are decoded by
// kind: CONFIG beats load the configuration set of the next picture tag, header
// beats go to the header buffer, and each macroblock fills one of the two
// coefficient banks (descriptor in word 24, then 24 words of levels) that the
// scan unit reads in turn. A CONFIG beat waits while its tag is still busy, so a
// third picture is held at the port until the oldest one is done. Beats that
// break the picture order are taken and dropped, and a header packet cut short
// gets an empty last entry, so that every picture passed on can finish.
module vlc_input (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [127:0] q_tdata,
    input  wire [3:0]   q_tuser,
    input  wire         q_tlast,
    input  wire         q_tvalid,
    output wire         q_tready,

    output reg  [41:0]  cfg0,
    output reg  [41:0]  cfg1,
    input  wire         pic_done,
    input  wire         pic_done_tag,

    output reg  [1:0]   bank_ready,
    input  wire         bank_release,
    input  wire         bank_release_id,
    input  wire         rd_en,
    input  wire         rd_bank,
    input  wire [5:0]   rd_addr,
    output wire [255:0] rd_data,

    output wire         flag_valid,
    output wire [3:0]   flag_bits,
    output wire         flag_tag,
    output wire         flag_end,
    input  wire         flag_ready,

    output wire         hb_valid,
    output wire [63:0]  hb_bits,
    output wire [6:0]   hb_len,
    output wire         hb_mark,
    output wire [1:0]   hb_plane,
    output wire         hb_last,
    output wire         hb_tag,
    input  wire         hb_ready
);

    // kind decode ahead of the skid buffer
    wire [5:0] kind_in;

    assign kind_in[0] = (q_tuser == 4'd0);
    assign kind_in[1] = (q_tuser == 4'd1);
    assign kind_in[2] = (q_tuser == 4'd2);
    assign kind_in[3] = (q_tuser == 4'd3);
    assign kind_in[4] = (q_tuser == 4'd4);
    assign kind_in[5] = (q_tuser == 4'd5);

    // skid buffer
    wire [134:0] beat;
    wire         beat_valid;
    wire         take;

    vlc_input_skid #(
        .WIDTH(135)
    ) u_skid (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .in_data  ({kind_in, q_tlast, q_tdata}),
        .in_valid (q_tvalid),
        .in_ready (q_tready),
        .out_data (beat),
        .out_valid(beat_valid),
        .out_take (take)
    );

    wire [127:0] data = beat[127:0];
    wire         last = beat[128];
    wire         is_config = beat[129];
    wire         is_header = beat[130];
    wire         is_mark = beat[131];
    wire         is_mb = beat[132];
    wire         is_coef = beat[133];
    wire         is_end = beat[134];

    // accept by kind
    reg        next_tag;
    reg  [1:0] tag_busy;
    reg        fill_bank;
    reg        in_header;
    reg        in_body;
    wire       hb_full;

    wire current_tag = ~next_tag;
    wire tag_free = ~(next_tag ? tag_busy[1] : tag_busy[0]);
    wire bank_free = ~(fill_bank ? bank_ready[1] : bank_ready[0]);
    wire is_reserved = ~(is_config | is_header | is_mark | is_mb | is_coef | is_end);

    // picture order: CONFIG, one header packet, then macroblocks up to PICTURE_END
    wire header_kind = is_header | is_mark;
    wire body_kind = is_mb | is_end;
    wire between = ~in_header & ~in_body;
    wire new_picture = is_config & between;
    wire body_mb = is_mb & in_body;
    wire body_end = is_end & in_body;
    wire dropped = (is_config & in_body)
                 | (header_kind & ~in_header)
                 | (body_kind & between)
                 | is_coef
                 | is_reserved;

    wire accept = (new_picture & tag_free)
                | (header_kind & in_header & ~hb_full)
                | ((body_mb | body_end) & bank_free & flag_ready)
                | dropped;

    assign take = beat_valid & accept;

    // A CONFIG, MB or PICTURE_END beat in the header closes it with an empty last
    // entry and waits a cycle, so that the picture's header segment always ends.
    wire header_push = beat_valid & in_header & ~is_coef & ~is_reserved & ~hb_full;
    wire entry_last = last | ~header_kind;
    wire header_end = header_push & entry_last;

    always @(posedge clk) begin
        if (rst) begin
            in_header <= 1'b0;
            in_body <= 1'b0;
        end else begin
            if (take & new_picture) begin
                in_header <= 1'b1;
            end else if (header_end) begin
                in_header <= 1'b0;
            end
            if (header_end) begin
                in_body <= 1'b1;
            end else if (take & body_end) begin
                in_body <= 1'b0;
            end
        end
    end

    // tags and configuration sets. The DC code's low-bit count of the
    // picture being received: from its PQUANT, or with DQUANT in use from each
    // macroblock's MQUANT (two at quantizer 1, where 0 is taken as 1, and one
    // at quantizer 2).
    reg       all_intra;
    reg       dquant_on;
    reg [1:0] picture_dc_low;
    wire      load_config = take & new_picture;

    always @(posedge clk) begin
        if (rst) begin
            next_tag <= 1'b0;
            tag_busy <= 2'b00;
            all_intra <= 1'b0;
            dquant_on <= 1'b0;
            picture_dc_low <= 2'd0;
        end else begin
            if (load_config) begin
                next_tag <= ~next_tag;
                all_intra <= ~(data[1] ^ data[0]);
                dquant_on <= data[41];
                picture_dc_low <= {data[40:37] == 4'd0, data[40:36] == 5'd2};
            end
            if (load_config & ~next_tag) begin
                tag_busy[0] <= 1'b1;
            end else if (pic_done & ~pic_done_tag) begin
                tag_busy[0] <= 1'b0;
            end
            if (load_config & next_tag) begin
                tag_busy[1] <= 1'b1;
            end else if (pic_done & pic_done_tag) begin
                tag_busy[1] <= 1'b0;
            end
        end
    end

    wire cfg0_clk;
    wire cfg1_clk;

    clock_gate u_gate_cfg0 (
        .clk        (clk),
        .enable     ((load_config & ~next_tag) | rst),
        .test_enable(scan_en),
        .gated_clk  (cfg0_clk)
    );

    clock_gate u_gate_cfg1 (
        .clk        (clk),
        .enable     ((load_config & next_tag) | rst),
        .test_enable(scan_en),
        .gated_clk  (cfg1_clk)
    );

    always @(posedge cfg0_clk) begin
        if (rst) begin
            cfg0 <= 42'd0;
        end else begin
            cfg0 <= data[41:0];
        end
    end

    always @(posedge cfg1_clk) begin
        if (rst) begin
            cfg1 <= 42'd0;
        end else begin
            cfg1 <= data[41:0];
        end
    end

    // header buffer
    wire [6:0]  length_clamped = {data[70], data[69:64] & {6{~data[70]}}};
    wire [6:0]  header_length = length_clamped & {7{is_header}};
    wire [73:0] head;

    vlc_input_header_buffer #(
        .WIDTH(74)
    ) u_header_buffer (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .push      (header_push),
        .push_entry({current_tag, entry_last, is_mark, header_length, data[63:0]}),
        .full      (hb_full),
        .head_valid(hb_valid),
        .head      (head),
        .head_ready(hb_ready)
    );

    assign hb_bits = head[63:0];
    assign hb_len = head[70:64];
    assign hb_mark = head[71];
    assign hb_last = head[72];
    assign hb_tag = head[73];
    assign hb_plane = head[1:0];

    // flags to the bitplane unit
    assign flag_valid = take & body_mb;
    assign flag_end = take & body_end;
    assign flag_bits = data[99:96];
    assign flag_tag = current_tag;

    // level saturation to +-2047
    wire [127:0] level_saturated;

    genvar column;
    generate
        for (column = 0; column < 8; column = column + 1) begin : g_saturate
            wire [15:0] level = data[16*column +: 16];
            wire        over = ~level[15] & (level[14:11] != 4'b0000);
            wire        under = level[15] & ~((level[14:11] == 4'b1111) & (level[10:0] != 11'd0));

            assign level_saturated[16*column +: 16] = over ? 16'h07ff : (under ? 16'hf801 : level);
        end
    endgenerate

    // bank fill sequence
    reg        in_mb;
    reg  [5:0] coef_count;

    wire take_coef = take & is_coef & in_mb;
    wire write_now = (take & (body_mb | body_end)) | (take_coef & coef_count[0]);
    wire bank_done = (take & body_end) | (take_coef & (coef_count == 6'd47));

    reg  [1:0] write_enable;
    reg        write_done;
    reg  [5:0] write_address;

    always @(posedge clk) begin
        if (rst) begin
            fill_bank <= 1'b0;
            in_mb <= 1'b0;
            coef_count <= 6'd0;
            write_enable <= 2'b00;
            write_done <= 1'b0;
        end else begin
            if (take & body_mb) begin
                in_mb <= 1'b1;
                coef_count <= 6'd0;
            end else if (take_coef) begin
                coef_count <= coef_count + 6'd1;
            end
            if (bank_done) begin
                in_mb <= 1'b0;
                fill_bank <= ~fill_bank;
            end
            write_enable[0] <= write_now & ~fill_bank;
            write_enable[1] <= write_now & fill_bank;
            write_done <= bank_done;
        end
    end

    always @(posedge clk) begin
        write_address <= is_coef ? {1'b0, coef_count[5:1]} : 6'd24;
    end

    // a bank is ready once its last write is in the array
    always @(posedge clk) begin
        if (rst) begin
            bank_ready <= 2'b00;
        end else begin
            if (write_enable[0] & write_done) begin
                bank_ready[0] <= 1'b1;
            end else if (bank_release & ~bank_release_id) begin
                bank_ready[0] <= 1'b0;
            end
            if (write_enable[1] & write_done) begin
                bank_ready[1] <= 1'b1;
            end else if (bank_release & bank_release_id) begin
                bank_ready[1] <= 1'b0;
            end
        end
    end

    // write word registers
    // These drive the SRAM data pins with no logic after them, to keep the write
    // paths short. Even COEF beats load the low half and odd ones the high half.
    wire [95:0]  mb_fields = {data[95:72], data[71] | all_intra, length_clamped, data[63:0]} & {96{is_mb}};
    wire [1:0]   mb_dc_low = (dquant_on ? {data[104:101] == 4'd0, data[104:100] == 5'd2} : picture_dc_low) & {2{is_mb}};
    wire [127:0] low_next = is_coef ? level_saturated : {28'd0, mb_dc_low, is_end, current_tag, mb_fields};
    wire [127:0] high_next = level_saturated & {128{is_coef}};
    wire         load_low = take & (body_mb | body_end | (is_coef & ~coef_count[0]));
    wire         load_high = take & (body_mb | body_end | (is_coef & coef_count[0]));

    reg  [127:0] write_low;
    reg  [127:0] write_high;
    wire         low_clk;
    wire         high_clk;

    clock_gate u_gate_low (
        .clk        (clk),
        .enable     (load_low | rst),
        .test_enable(scan_en),
        .gated_clk  (low_clk)
    );

    clock_gate u_gate_high (
        .clk        (clk),
        .enable     (load_high | rst),
        .test_enable(scan_en),
        .gated_clk  (high_clk)
    );

    always @(posedge low_clk) begin
        write_low <= low_next;
    end

    always @(posedge high_clk) begin
        write_high <= high_next;
    end

    // SRAM ports, steered by bank ownership
    wire [1:0]   ram_ce;
    wire [5:0]   ram0_addr = bank_ready[0] ? rd_addr : write_address;
    wire [5:0]   ram1_addr = bank_ready[1] ? rd_addr : write_address;
    wire [255:0] ram0_rdata;
    wire [255:0] ram1_rdata;

    assign ram_ce[0] = bank_ready[0] ? (rd_en & ~rd_bank) : write_enable[0];
    assign ram_ce[1] = bank_ready[1] ? (rd_en & rd_bank) : write_enable[1];

    coef_ram u_bank0 (
        .clk    (clk),
        .ce     (ram_ce[0]),
        .we     (write_enable[0]),
        .addr   (ram0_addr),
        .wdata  ({write_high, write_low}),
        .rdata  (ram0_rdata),
        .scan_en(scan_en)
    );

    coef_ram u_bank1 (
        .clk    (clk),
        .ce     (ram_ce[1]),
        .we     (write_enable[1]),
        .addr   (ram1_addr),
        .wdata  ({write_high, write_low}),
        .rdata  (ram1_rdata),
        .scan_en(scan_en)
    );

    // read data select
    reg read_bank;

    always @(posedge clk) begin
        if (rst) begin
            read_bank <= 1'b0;
        end else if (rd_en) begin
            read_bank <= rd_bank;
        end
    end

    assign rd_data = read_bank ? ram1_rdata : ram0_rdata;

endmodule
