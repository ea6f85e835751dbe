// VC-1 entropy encoder: run-level coefficient VLC and bitplane coder
module vc1_vlc #(
    parameter LANES = 2
) (
    input  wire         core_clk,
    input  wire         fab_clk,
    input  wire         scan_clk,
    input  wire         core_rst_n,
    input  wire         fab_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    input  wire [127:0] q_tdata,
    input  wire [3:0]   q_tuser,
    input  wire         q_tlast,
    input  wire         q_tvalid,
    output wire         q_tready,

    output wire [63:0]  f_tdata,
    output wire [7:0]   f_tkeep,
    output wire [1:0]   f_tdest,
    output wire         f_tlast,
    output wire         f_tvalid,
    input  wire         f_tready
);

    // clocks and resets
    wire clk;
    wire fclk;
    wire rst;
    wire frst;

    clock_mux u_core_clock_mux (
        .func_clk   (core_clk),
        .test_clk   (scan_clk),
        .select_test(test_mode),
        .clk_out    (clk)
    );

    clock_mux u_fab_clock_mux (
        .func_clk   (fab_clk),
        .test_clk   (scan_clk),
        .select_test(test_mode),
        .clk_out    (fclk)
    );

    reset_sync u_core_reset (
        .clk      (clk),
        .rst_n_in (core_rst_n),
        .test_mode(test_mode),
        .rst      (rst)
    );

    reset_sync u_fab_reset (
        .clk      (fclk),
        .rst_n_in (fab_rst_n),
        .test_mode(test_mode),
        .rst      (frst)
    );

    // Chains are stitched into the netlist after placement, so the RTL only
    // reserves the ports.
    assign scan_out = 8'b0;

    // configuration and picture bookkeeping
    wire [41:0] cfg0;
    wire [41:0] cfg1;
    wire        pic_done;
    wire        pic_done_tag;

    // input to scan
    wire [1:0]   bank_ready;
    wire         bank_release;
    wire         bank_release_id;
    wire         rd_en;
    wire         rd_bank;
    wire [5:0]   rd_addr;
    wire [255:0] rd_data;

    // input to bitplane
    wire       flag_valid;
    wire [3:0] flag_bits;
    wire       flag_tag;
    wire       flag_end;
    wire       flag_ready;

    // header buffer
    wire        hb_valid;
    wire [63:0] hb_bits;
    wire [6:0]  hb_len;
    wire        hb_mark;
    wire [1:0]  hb_plane;
    wire        hb_last;
    wire        hb_tag;
    wire        hb_ready;

    // bitplane to packer
    wire        bp_req;
    wire        bp_req_tag;
    wire [1:0]  bp_req_plane;
    wire        bp_valid;
    wire [31:0] bp_bits;
    wire [5:0]  bp_len;
    wire        bp_done;
    wire        bp_ready;
    wire [1:0]  bp_counted;
    wire [11:0] bp_modes0;
    wire [11:0] bp_modes1;
    wire [3:0]  bp_raw0;
    wire [3:0]  bp_raw1;

    // scan to lanes
    wire [LANES-1:0]    item_valid;
    wire [2*LANES-1:0]  item_kind;
    wire [6*LANES-1:0]  item_run;
    wire [12*LANES-1:0] item_level;
    wire [LANES-1:0]    item_last;
    wire [3*LANES-1:0]  item_set;
    wire [2*LANES-1:0]  item_dctab;
    wire [4*LANES-1:0]  item_esc_level;
    wire [2*LANES-1:0]  item_esc_run;
    wire [LANES-1:0]    item_esc_table;
    wire [2*LANES-1:0]  item_dc_low;
    wire [64*LANES-1:0] item_bits;
    wire [7*LANES-1:0]  item_len;
    wire [LANES-1:0]    item_tag;
    wire                stall;

    // lanes to packer
    wire [LANES-1:0]    code_valid;
    wire [64*LANES-1:0] code_bits;
    wire [7*LANES-1:0]  code_len;
    wire [LANES-1:0]    code_end;
    wire [LANES-1:0]    code_tag;
    wire [LANES-1:0]    code_esc3;
    wire [LANES-1:0]    esc3_need;
    wire [LANES-1:0]    esc3_first;
    wire [LANES-1:0]    end_item;

    // crossing buffer between packer and output stage
    wire [5:0]  cross_write_pointer;
    wire        cross_core_request;
    wire        cross_core_acknowledge;
    wire [63:0] cross_read_data;
    wire [4:0]  cross_read_tag;
    wire [5:0]  cross_read_pointer;
    wire [4:0]  cross_read_index;
    wire        cross_fab_request;
    wire        cross_fab_acknowledge;

    vlc_input u_input (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .q_tdata        (q_tdata),
        .q_tuser        (q_tuser),
        .q_tlast        (q_tlast),
        .q_tvalid       (q_tvalid),
        .q_tready       (q_tready),
        .cfg0           (cfg0),
        .cfg1           (cfg1),
        .pic_done       (pic_done),
        .pic_done_tag   (pic_done_tag),
        .bank_ready     (bank_ready),
        .bank_release   (bank_release),
        .bank_release_id(bank_release_id),
        .rd_en          (rd_en),
        .rd_bank        (rd_bank),
        .rd_addr        (rd_addr),
        .rd_data        (rd_data),
        .flag_valid     (flag_valid),
        .flag_bits      (flag_bits),
        .flag_tag       (flag_tag),
        .flag_end       (flag_end),
        .flag_ready     (flag_ready),
        .hb_valid       (hb_valid),
        .hb_bits        (hb_bits),
        .hb_len         (hb_len),
        .hb_mark        (hb_mark),
        .hb_plane       (hb_plane),
        .hb_last        (hb_last),
        .hb_tag         (hb_tag),
        .hb_ready       (hb_ready)
    );

    vlc_scan #(
        .LANES(LANES)
    ) u_scan (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .cfg0           (cfg0),
        .cfg1           (cfg1),
        .bank_ready     (bank_ready),
        .bank_release   (bank_release),
        .bank_release_id(bank_release_id),
        .rd_en          (rd_en),
        .rd_bank        (rd_bank),
        .rd_addr        (rd_addr),
        .rd_data        (rd_data),
        .stall          (stall),
        .item_valid     (item_valid),
        .item_kind      (item_kind),
        .item_run       (item_run),
        .item_level     (item_level),
        .item_last      (item_last),
        .item_set       (item_set),
        .item_dctab     (item_dctab),
        .item_esc_level (item_esc_level),
        .item_esc_run   (item_esc_run),
        .item_esc_table (item_esc_table),
        .item_dc_low    (item_dc_low),
        .item_bits      (item_bits),
        .item_len       (item_len),
        .item_tag       (item_tag)
    );

    // VLC lanes
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            vlc_lane u_lane (
                .clk           (clk),
                .rst           (rst),
                .item_valid    (item_valid[lane]),
                .item_kind     (item_kind[2*lane +: 2]),
                .item_run      (item_run[6*lane +: 6]),
                .item_level    (item_level[12*lane +: 12]),
                .item_last     (item_last[lane]),
                .item_set      (item_set[3*lane +: 3]),
                .item_dctab    (item_dctab[2*lane +: 2]),
                .item_esc_level(item_esc_level[4*lane +: 4]),
                .item_esc_run  (item_esc_run[2*lane +: 2]),
                .item_esc_table(item_esc_table[lane]),
                .item_dc_low   (item_dc_low[2*lane +: 2]),
                .item_bits     (item_bits[64*lane +: 64]),
                .item_len      (item_len[7*lane +: 7]),
                .item_tag      (item_tag[lane]),
                .esc3_need     (esc3_need[lane]),
                .end_item      (end_item[lane]),
                .esc3_first    (esc3_first[lane]),
                .code_valid    (code_valid[lane]),
                .code_bits     (code_bits[64*lane +: 64]),
                .code_len      (code_len[7*lane +: 7]),
                .code_end      (code_end[lane]),
                .code_tag      (code_tag[lane]),
                .code_esc3     (code_esc3[lane])
            );
        end
    endgenerate

    vlc_escape_first #(
        .LANES(LANES)
    ) u_escape_first (
        .clk       (clk),
        .rst       (rst),
        .esc3_need (esc3_need),
        .end_item  (end_item),
        .esc3_first(esc3_first)
    );

    vlc_packer #(
        .LANES(LANES)
    ) u_packer (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .cfg0        (cfg0[35:0]),
        .cfg1        (cfg1[35:0]),
        .code_valid  (code_valid),
        .code_bits   (code_bits),
        .code_len    (code_len),
        .code_end    (code_end),
        .code_tag    (code_tag),
        .code_esc3   (code_esc3),
        .hb_valid    (hb_valid),
        .hb_bits     (hb_bits),
        .hb_len      (hb_len),
        .hb_mark     (hb_mark),
        .hb_plane    (hb_plane),
        .hb_last     (hb_last),
        .hb_tag      (hb_tag),
        .hb_ready    (hb_ready),
        .bp_req      (bp_req),
        .bp_req_tag  (bp_req_tag),
        .bp_req_plane(bp_req_plane),
        .bp_valid    (bp_valid),
        .bp_bits     (bp_bits),
        .bp_len      (bp_len),
        .bp_done     (bp_done),
        .bp_ready    (bp_ready),
        .bp_counted  (bp_counted),
        .bp_modes0   (bp_modes0),
        .bp_modes1   (bp_modes1),
        .bp_raw0     (bp_raw0),
        .bp_raw1     (bp_raw1),
        .pic_done    (pic_done),
        .pic_done_tag(pic_done_tag),
        .stall       (stall),
        .cross_write_pointer   (cross_write_pointer),
        .cross_core_request    (cross_core_request),
        .cross_core_acknowledge(cross_core_acknowledge),
        .cross_read_data       (cross_read_data),
        .cross_read_tag        (cross_read_tag),
        .cross_read_pointer    (cross_read_pointer),
        .cross_read_index      (cross_read_index),
        .cross_fab_request     (cross_fab_request),
        .cross_fab_acknowledge (cross_fab_acknowledge)
    );

    vlc_output u_output (
        .fab_clk (fclk),
        .fab_rst (frst),
        .cross_write_pointer   (cross_write_pointer),
        .cross_core_request    (cross_core_request),
        .cross_core_acknowledge(cross_core_acknowledge),
        .cross_read_data       (cross_read_data),
        .cross_read_tag        (cross_read_tag),
        .cross_read_pointer    (cross_read_pointer),
        .cross_read_index      (cross_read_index),
        .cross_fab_request     (cross_fab_request),
        .cross_fab_acknowledge (cross_fab_acknowledge),
        .f_tdata (f_tdata),
        .f_tkeep (f_tkeep),
        .f_tdest (f_tdest),
        .f_tlast (f_tlast),
        .f_tvalid(f_tvalid),
        .f_tready(f_tready)
    );

    vlc_bitplane u_bitplane (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .cfg0        (cfg0[35:0]),
        .cfg1        (cfg1[35:0]),
        .flag_valid  (flag_valid),
        .flag_bits   (flag_bits),
        .flag_tag    (flag_tag),
        .flag_end    (flag_end),
        .flag_ready  (flag_ready),
        .bp_req      (bp_req),
        .bp_req_tag  (bp_req_tag),
        .bp_req_plane(bp_req_plane),
        .bp_valid    (bp_valid),
        .bp_bits     (bp_bits),
        .bp_len      (bp_len),
        .bp_done     (bp_done),
        .bp_ready    (bp_ready),
        .bp_counted  (bp_counted),
        .bp_modes0   (bp_modes0),
        .bp_modes1   (bp_modes1),
        .bp_raw0     (bp_raw0),
        .bp_raw1     (bp_raw1),
        .pic_done    (pic_done),
        .pic_done_tag(pic_done_tag)
    );

endmodule
