// Status words: one per picture once both of its segments are closed and its
// planes are counted, queued two pictures deep
module vlc_packer_status (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [35:0] cfg0,
    input  wire [35:0] cfg1,
    input  wire        data_close,
    input  wire        data_tag,
    input  wire [27:0] data_bits,
    input  wire        header_close,
    input  wire        header_tag,
    input  wire [15:0] header_bits,
    input  wire [1:0]  bp_counted,
    input  wire [11:0] bp_modes0,
    input  wire [11:0] bp_modes1,
    input  wire [3:0]  bp_raw0,
    input  wire [3:0]  bp_raw1,
    input  wire        pop,
    output wire [63:0] head,
    output wire        ready,
    output reg         pic_done,
    output reg         pic_done_tag
);

    // closed segments of each tag
    reg [1:0]  data_closed;
    reg [1:0]  header_closed;
    reg [27:0] data_bits0;
    reg [27:0] data_bits1;
    reg [15:0] header_bits0;
    reg [15:0] header_bits1;
    reg        next_tag;
    wire [2:0] queued;
    wire       form;

    assign form = data_closed[next_tag] & header_closed[next_tag] & bp_counted[next_tag] & (queued < 3'd2);

    // segment sizes on gated clocks, one per tag and stream
    wire [3:0]  size_enable;
    wire [3:0]  size_clk;

    assign size_enable = {header_close & header_tag, header_close & ~header_tag,
                          data_close & data_tag, data_close & ~data_tag};

    genvar gate;
    generate
        for (gate = 0; gate < 4; gate = gate + 1) begin : size_gates
            clock_gate u_gate (
                .clk        (clk),
                .enable     (size_enable[gate] | rst),
                .test_enable(scan_en),
                .gated_clk  (size_clk[gate])
            );
        end
    endgenerate

    always @(posedge size_clk[0]) begin
        data_bits0 <= data_bits;
    end

    always @(posedge size_clk[1]) begin
        data_bits1 <= data_bits;
    end

    always @(posedge size_clk[2]) begin
        header_bits0 <= header_bits;
    end

    always @(posedge size_clk[3]) begin
        header_bits1 <= header_bits;
    end

    always @(posedge clk) begin
        if (rst) begin
            data_closed <= 2'b00;
            header_closed <= 2'b00;
            next_tag <= 1'b0;
            pic_done <= 1'b0;
            pic_done_tag <= 1'b0;
        end else begin
            data_closed[0] <= (data_closed[0] & ~(form & ~next_tag)) | (data_close & ~data_tag);
            data_closed[1] <= (data_closed[1] & ~(form & next_tag)) | (data_close & data_tag);
            header_closed[0] <= (header_closed[0] & ~(form & ~next_tag)) | (header_close & ~header_tag);
            header_closed[1] <= (header_closed[1] & ~(form & next_tag)) | (header_close & header_tag);
            next_tag <= next_tag ^ form;
            pic_done <= form;
            pic_done_tag <= next_tag;
        end
    end

    // word of the next picture
    wire [35:0] config_word;
    wire [3:0]  enable;
    wire [11:0] modes;
    wire [3:0]  raw;
    wire [11:0] mode_mask;
    wire [63:0] word;

    assign config_word = next_tag ? cfg1 : cfg0;
    assign enable = config_word[29:26];
    assign modes = next_tag ? bp_modes1 : bp_modes0;
    assign raw = next_tag ? bp_raw1 : bp_raw0;
    assign mode_mask = {{3{enable[3]}}, {3{enable[2]}}, {3{enable[1]}}, {3{enable[0]}}};
    assign word = {config_word[1:0], next_tag, 1'b0, raw & enable, modes & mode_mask,
                   next_tag ? header_bits1 : header_bits0,
                   next_tag ? data_bits1 : data_bits0};

    // queue of two words, head in slot0
    reg  [63:0] slot0;
    reg  [63:0] slot1;
    reg  [1:0]  count;
    wire [1:0]  remain;

    assign remain = count - {1'b0, pop};
    assign queued = {1'b0, count};
    assign head = slot0;
    assign ready = (count != 2'd0);

    // slots on gated clocks
    wire slot0_load;
    wire slot1_load;
    wire slot0_clk;
    wire slot1_clk;

    assign slot0_load = pop | (form & (remain == 2'd0));
    assign slot1_load = form & (remain == 2'd1);

    clock_gate u_slot0_gate (
        .clk        (clk),
        .enable     (slot0_load | rst),
        .test_enable(scan_en),
        .gated_clk  (slot0_clk)
    );

    clock_gate u_slot1_gate (
        .clk        (clk),
        .enable     (slot1_load | rst),
        .test_enable(scan_en),
        .gated_clk  (slot1_clk)
    );

    always @(posedge slot0_clk) begin
        slot0 <= (form & (remain == 2'd0)) ? word : slot1;
    end

    always @(posedge slot1_clk) begin
        slot1 <= word;
    end

    always @(posedge clk) begin
        if (rst) begin
            count <= 2'd0;
        end else begin
            count <= remain + {1'b0, form};
        end
    end

endmodule
