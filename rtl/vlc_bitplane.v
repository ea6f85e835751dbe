// Bitplane unit: stores the four flag planes of two pictures in eight plane
// SRAMs (one per plane and tag), counts every mode's code length while the
// flags arrive and chooses each plane's mode at picture end. On request from
// the packer it reads a plane back and sends its code. Flag writes and code
// reads meet on one SRAM only for a broken stream; the write then wins and
// the read is retried.
module vlc_bitplane (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [35:0] cfg0,
    input  wire [35:0] cfg1,
    input  wire        flag_valid,
    input  wire [3:0]  flag_bits,
    input  wire        flag_tag,
    input  wire        flag_end,
    output wire        flag_ready,
    input  wire        bp_req,
    input  wire        bp_req_tag,
    input  wire [1:0]  bp_req_plane,
    output wire        bp_valid,
    output wire [31:0] bp_bits,
    output wire [5:0]  bp_len,
    output wire        bp_done,
    input  wire        bp_ready,
    output wire [1:0]  bp_counted,
    output wire [11:0] bp_modes0,
    output wire [11:0] bp_modes1,
    output wire [3:0]  bp_raw0,
    output wire [3:0]  bp_raw1,
    input  wire        pic_done,
    input  wire        pic_done_tag
);

    // counting
    wire         wr_en;
    wire [3:0]   wr_planes;
    wire         wr_tag;
    wire [7:0]   wr_addr;
    wire [127:0] wr_data;
    wire         res_valid;
    wire         res_tag;
    wire [11:0]  res_mode;
    wire [3:0]   res_invert;
    wire [3:0]   res_raw;
    wire [3:0]   res_enable;

    vlc_bitplane_count u_count (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .cfg0      (cfg0[29:12]),
        .cfg1      (cfg1[29:12]),
        .flag_valid(flag_valid),
        .flag_bits (flag_bits),
        .flag_tag  (flag_tag),
        .flag_end  (flag_end),
        .flag_ready(flag_ready),
        .wr_en     (wr_en),
        .wr_planes (wr_planes),
        .wr_tag    (wr_tag),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .res_valid (res_valid),
        .res_tag   (res_tag),
        .res_mode  (res_mode),
        .res_invert(res_invert),
        .res_raw   (res_raw),
        .res_enable(res_enable)
    );

    // chosen modes per tag
    reg [11:0] mode_tag0;
    reg [11:0] mode_tag1;
    reg [3:0]  invert_tag0;
    reg [3:0]  invert_tag1;
    reg [3:0]  raw_tag0;
    reg [3:0]  raw_tag1;
    reg [3:0]  enable_tag0;
    reg [3:0]  enable_tag1;
    reg [1:0]  counted;

    always @(posedge clk) begin
        if (rst) begin
            mode_tag0 <= 12'd0;
            mode_tag1 <= 12'd0;
            invert_tag0 <= 4'd0;
            invert_tag1 <= 4'd0;
            raw_tag0 <= 4'd0;
            raw_tag1 <= 4'd0;
            enable_tag0 <= 4'd0;
            enable_tag1 <= 4'd0;
            counted <= 2'd0;
        end else begin
            if (pic_done) begin
                counted[pic_done_tag] <= 1'b0;
            end
            if (res_valid) begin
                counted[res_tag] <= 1'b1;
                if (res_tag) begin
                    mode_tag1 <= res_mode;
                    invert_tag1 <= res_invert;
                    raw_tag1 <= res_raw;
                    enable_tag1 <= res_enable;
                end else begin
                    mode_tag0 <= res_mode;
                    invert_tag0 <= res_invert;
                    raw_tag0 <= res_raw;
                    enable_tag0 <= res_enable;
                end
            end
        end
    end

    assign bp_counted = counted;
    assign bp_raw0 = raw_tag0;
    assign bp_raw1 = raw_tag1;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_status
            assign bp_modes0[3*p +: 3] = enable_tag0[p] ? mode_tag0[3*p +: 3] : 3'd0;
            assign bp_modes1[3*p +: 3] = enable_tag1[p] ? mode_tag1[3*p +: 3] : 3'd0;
        end
    endgenerate

    // coding
    wire        rd_en;
    wire [7:0]  rd_addr;
    wire        rd_tag;
    wire [1:0]  rd_plane;
    wire        rd_grant;
    wire [31:0] rd_data;

    vlc_bitplane_code u_code (
        .clk         (clk),
        .rst         (rst),
        .size0       (cfg0[25:12]),
        .size1       (cfg1[25:12]),
        .counted     (counted),
        .modes       ({mode_tag1, mode_tag0}),
        .inverts     ({invert_tag1, invert_tag0}),
        .bp_req      (bp_req),
        .bp_req_tag  (bp_req_tag),
        .bp_req_plane(bp_req_plane),
        .bp_valid    (bp_valid),
        .bp_bits     (bp_bits),
        .bp_len      (bp_len),
        .bp_done     (bp_done),
        .bp_ready    (bp_ready),
        .rd_en       (rd_en),
        .rd_addr     (rd_addr),
        .rd_tag      (rd_tag),
        .rd_plane    (rd_plane),
        .rd_grant    (rd_grant),
        .rd_data     (rd_data)
    );

    // plane SRAMs, index 4 * tag + plane
    wire [7:0]  ram_write;
    wire [7:0]  ram_read;
    wire [31:0] ram_rdata [0:7];
    wire [1:0]  wr_tag_hot = {wr_tag, ~wr_tag};

    // read select, registered because it steers the 256-bit read data
    // mux; the coder reads no earlier than three cycles after taking a
    // request, so the one-cycle lag is harmless
    reg [7:0] rd_select;

    always @(posedge clk) begin
        if (rst) begin
            rd_select <= 8'd0;
        end else begin
            rd_select <= 8'd1 << {rd_tag, rd_plane};
        end
    end

    wire [31:0] rd_select_data [0:8];

    assign rd_select_data[0] = 32'd0;

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_ram
            assign ram_write[r] = wr_en & wr_planes[r % 4] & wr_tag_hot[r / 4];
            assign ram_read[r] = rd_en & rd_select[r];
            assign rd_select_data[r + 1] = rd_select_data[r] | ({32{rd_select[r]}} & ram_rdata[r]);

            plane_ram u_ram (
                .clk    (clk),
                .ce     (ram_write[r] | ram_read[r]),
                .we     (ram_write[r]),
                .addr   (ram_write[r] ? wr_addr : rd_addr),
                .wdata  (wr_data[32*(r % 4) +: 32]),
                .rdata  (ram_rdata[r]),
                .scan_en(scan_en)
            );
        end
    endgenerate

    assign rd_grant = ~|(ram_write & rd_select);
    assign rd_data = rd_select_data[8];

endmodule
