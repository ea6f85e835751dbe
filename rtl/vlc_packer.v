// Packer: merges the lanes' codes into data words, plays the header stream with the
// plane codes in place, forms the status words, and queues all three streams through
// the FIFO memory into the crossing buffer. Up to two words a cycle enter the write
// queue, data first, then header, then status; the stall to the scan unit keeps the
// queue and the memory from overflowing.
module vlc_packer #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                scan_en,
    input  wire [35:0]         cfg0,
    input  wire [35:0]         cfg1,
    input  wire [LANES-1:0]    code_valid,
    input  wire [64*LANES-1:0] code_bits,
    input  wire [7*LANES-1:0]  code_len,
    input  wire [LANES-1:0]    code_end,
    input  wire [LANES-1:0]    code_tag,
    input  wire [LANES-1:0]    code_esc3,
    input  wire                hb_valid,
    input  wire [63:0]         hb_bits,
    input  wire [6:0]          hb_len,
    input  wire                hb_mark,
    input  wire [1:0]          hb_plane,
    input  wire                hb_last,
    input  wire                hb_tag,
    output wire                hb_ready,
    output wire                bp_req,
    output wire                bp_req_tag,
    output wire [1:0]          bp_req_plane,
    input  wire                bp_valid,
    input  wire [31:0]         bp_bits,
    input  wire [5:0]          bp_len,
    input  wire                bp_done,
    output wire                bp_ready,
    input  wire [1:0]          bp_counted,
    input  wire [11:0]         bp_modes0,
    input  wire [11:0]         bp_modes1,
    input  wire [3:0]          bp_raw0,
    input  wire [3:0]          bp_raw1,
    output wire                pic_done,
    output wire                pic_done_tag,
    output wire                stall,
    output wire [5:0]          cross_write_pointer,
    output wire                cross_core_request,
    output wire                cross_core_acknowledge,
    output wire [63:0]         cross_read_data,
    output wire [4:0]          cross_read_tag,
    input  wire [5:0]          cross_read_pointer,
    input  wire [4:0]          cross_read_index,
    input  wire                cross_fab_request,
    input  wire                cross_fab_acknowledge
);

    // write queue size for the merge's peak rate, see vlc_stall
    localparam QUEUE_DEPTH = (LANES > 2) ? 16 : 8;
    localparam QUEUE_LIMIT = (LANES > 2) ? 5 : 3;
    localparam QUEUE_BITS  = (LANES > 2) ? 5 : 4;

    // Revision A1 reads these for its sticky escape mode 3 flag in status bit 60,
    // so they are kept although nothing in this revision uses them.
    (* keep *) reg [LANES-1:0] lane_esc3;

    always @(posedge clk) begin
        if (rst) begin
            lane_esc3 <= {LANES{1'b0}};
        end else begin
            lane_esc3 <= code_valid & code_esc3;
        end
    end

    // data stream; END items come alone on lane 0
    wire [1:0]  data_count;
    wire [63:0] data_word0;
    wire [63:0] data_word1;
    wire        data_last;
    wire [2:0]  data_keep;
    wire        data_close;
    wire        data_close_tag;
    wire [27:0] data_close_bits;

    vlc_packer_merge #(
        .LANES      (LANES),
        .COUNT_WIDTH(28)
    ) u_data (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (code_valid),
        .in_bits    (code_bits),
        .in_len     (code_len),
        .in_end     (code_valid[0] & code_end[0]),
        .in_tag     (code_tag[0]),
        .out_count  (data_count),
        .out_word0  (data_word0),
        .out_word1  (data_word1),
        .out_last   (data_last),
        .out_keep   (data_keep),
        .close_valid(data_close),
        .close_tag  (data_close_tag),
        .close_bits (data_close_bits)
    );

    // header stream
    wire        header_pop;
    wire        header_valid;
    wire [63:0] header_word;
    wire        header_last;
    wire [2:0]  header_keep;
    wire        header_close;
    wire        header_close_tag;
    wire [15:0] header_close_bits;

    vlc_packer_header u_header (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .stall        (stall),
        .plane_enable0(cfg0[29:26]),
        .plane_enable1(cfg1[29:26]),
        .hb_valid     (hb_valid),
        .hb_bits      (hb_bits),
        .hb_len       (hb_len),
        .hb_mark      (hb_mark),
        .hb_plane     (hb_plane),
        .hb_last      (hb_last),
        .hb_tag       (hb_tag),
        .hb_ready     (hb_ready),
        .bp_req       (bp_req),
        .bp_req_tag   (bp_req_tag),
        .bp_req_plane (bp_req_plane),
        .bp_valid     (bp_valid),
        .bp_bits      (bp_bits),
        .bp_len       (bp_len),
        .bp_done      (bp_done),
        .bp_ready     (bp_ready),
        .pop          (header_pop),
        .word_valid   (header_valid),
        .word         (header_word),
        .word_last    (header_last),
        .word_keep    (header_keep),
        .close_valid  (header_close),
        .close_tag    (header_close_tag),
        .close_bits   (header_close_bits)
    );

    // status words
    wire        status_pop;
    wire [63:0] status_head;
    wire        status_ready;

    vlc_packer_status u_status (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .cfg0        (cfg0),
        .cfg1        (cfg1),
        .data_close  (data_close),
        .data_tag    (data_close_tag),
        .data_bits   (data_close_bits),
        .header_close(header_close),
        .header_tag  (header_close_tag),
        .header_bits (header_close_bits),
        .bp_counted  (bp_counted),
        .bp_modes0   (bp_modes0),
        .bp_modes1   (bp_modes1),
        .bp_raw0     (bp_raw0),
        .bp_raw1     (bp_raw1),
        .pop         (status_pop),
        .head        (status_head),
        .ready       (status_ready),
        .pic_done    (pic_done),
        .pic_done_tag(pic_done_tag)
    );

    // Write queue places: data words first, then header, then status. The header
    // and status writers hold back while stall is high. Word tags are
    // {data, last, bytes - 1}; the status word is the one header word that is not
    // last and has one byte.
    wire        header_offer;
    wire        status_offer;
    wire        data_last0;
    wire [68:0] data_entry0;
    wire [68:0] data_entry1;
    wire [68:0] header_entry;
    wire [68:0] status_entry;
    reg  [68:0] push_word0;
    reg  [68:0] push_word1;
    wire [1:0]  push_count;
    wire [2:0]  offered;

    assign header_offer = ~stall & header_valid;
    assign status_offer = ~stall & status_ready;
    assign data_last0 = data_last & (data_count == 2'd1);
    assign data_entry0 = {1'b1, data_last0, data_last0 ? data_keep : 3'd7, data_word0};
    assign data_entry1 = {1'b1, data_last, data_last ? data_keep : 3'd7, data_word1};
    assign header_entry = {1'b0, header_last, header_keep, header_word};

    // The status word is read as a number on f_tdata, so its bytes are swapped
    // here to undo the byte order reversal at the output.
    wire [63:0] status_swapped;

    genvar position;
    generate
        for (position = 0; position < 8; position = position + 1) begin : status_bytes
            assign status_swapped[8*position +: 8] = status_head[56-8*position +: 8];
        end
    endgenerate

    assign status_entry = {5'b00000, status_swapped};

    always @(*) begin
        case (data_count)
            2'd2: begin
                push_word0 = data_entry0;
                push_word1 = data_entry1;
            end
            2'd1: begin
                push_word0 = data_entry0;
                push_word1 = header_offer ? header_entry : status_entry;
            end
            default: begin
                push_word0 = header_offer ? header_entry : status_entry;
                push_word1 = status_entry;
            end
        endcase
    end

    assign offered = {1'b0, data_count} + {2'd0, header_offer} + {2'd0, status_offer};
    assign push_count = (offered >= 3'd2) ? 2'd2 : offered[1:0];
    assign header_pop = header_offer & ~data_count[1];
    assign status_pop = status_offer & ~data_count[1] & ~(data_count[0] & header_offer);

    // write queue
    wire [68:0]           queue_head;
    wire [QUEUE_BITS-1:0] queue_count;
    wire                  queue_pop;

    vlc_packer_queue #(
        .DEPTH      (QUEUE_DEPTH),
        .WIDTH      (69),
        .COUNT_WIDTH(QUEUE_BITS)
    ) u_queue (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .push_count(push_count),
        .push_word0(push_word0),
        .push_word1(push_word1),
        .pop       (queue_pop),
        .head      (queue_head),
        .count     (queue_count)
    );

    // crossing buffer, core side
    wire [5:0]  write_binary;
    wire [5:0]  read_synced;
    wire [5:0]  read_binary;
    wire        cross_quiet;
    wire [5:0]  buffer_used;
    wire        buffer_room;
    wire        buffer_write;
    wire [68:0] buffer_word;
    wire        read_pending;
    wire        memory_holding;
    wire        draining;

    vlc_crossing_side #(
        .POINTER_BITS(6)
    ) u_side (
        .clk                 (clk),
        .rst                 (rst),
        .step                (buffer_write),
        .other_request       (cross_fab_request),
        .other_acknowledge   (cross_fab_acknowledge),
        .other_pointer       (cross_read_pointer),
        .request             (cross_core_request),
        .acknowledge         (cross_core_acknowledge),
        .pointer             (cross_write_pointer),
        .pointer_binary      (write_binary),
        .other_pointer_synced(read_synced),
        .quiet               (cross_quiet)
    );

    assign read_binary[5] = read_synced[5];
    assign read_binary[4] = read_binary[5] ^ read_synced[4];
    assign read_binary[3] = read_binary[4] ^ read_synced[3];
    assign read_binary[2] = read_binary[3] ^ read_synced[2];
    assign read_binary[1] = read_binary[2] ^ read_synced[1];
    assign read_binary[0] = read_binary[1] ^ read_synced[0];

    // Room is registered a cycle ahead to keep the subtraction off the buffer's
    // write enables. It counts this cycle's claim (a bypass word or a memory read,
    // whose word arrives next cycle) and sees a freed slot one cycle late.
    wire        buffer_claim;
    reg         buffer_free;

    assign buffer_used = write_binary - read_binary + {5'd0, read_pending} + {5'd0, buffer_claim};
    assign buffer_room = ~cross_quiet & buffer_free;

    always @(posedge clk) begin
        if (rst) begin
            buffer_free <= 1'b0;
        end else begin
            buffer_free <= ~buffer_used[5];
        end
    end

    vlc_packer_fifo u_fifo (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .queue_ready (queue_count != {QUEUE_BITS{1'b0}}),
        .queue_high  (queue_count >= QUEUE_LIMIT - 1),
        .draining    (draining),
        .queue_word  (queue_head),
        .queue_pop   (queue_pop),
        .buffer_room (buffer_room),
        .buffer_quiet(cross_quiet),
        .buffer_write(buffer_write),
        .buffer_claim(buffer_claim),
        .buffer_word (buffer_word),
        .read_pending(read_pending),
        .holding     (memory_holding)
    );

    vlc_crossing_buffer #(
        .INDEX_BITS(5)
    ) u_buffer (
        .clk        (clk),
        .scan_en    (scan_en),
        .write      (buffer_write),
        .write_index(write_binary[4:0]),
        .write_word (buffer_word),
        .read_index (cross_read_index),
        .read_word  ({cross_read_tag, cross_read_data})
    );

    vlc_stall #(
        .QUEUE_LIMIT(QUEUE_LIMIT),
        .COUNT_WIDTH(QUEUE_BITS)
    ) u_stall (
        .clk        (clk),
        .rst        (rst),
        .push_count (push_count),
        .leave      (buffer_write),
        .queue_count(queue_count),
        .holding    (memory_holding),
        .room       (buffer_room),
        .stall      (stall),
        .draining   (draining)
    );

endmodule
