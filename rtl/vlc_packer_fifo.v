// FIFO memory between the write queue and the crossing buffer. Words go straight
// to the crossing buffer while the memory is empty; otherwise the single port writes
// whenever the queue holds a word and reads when it does not, or reads first in
// drain mode while the queue is short. A read whose word the crossing buffer cannot
// take in the next cycle is undone and repeated later.
module vlc_packer_fifo (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        queue_ready,
    input  wire        queue_high,
    input  wire        draining,
    input  wire [68:0] queue_word,
    output wire        queue_pop,
    input  wire        buffer_room,
    input  wire        buffer_quiet,
    output wire        buffer_write,
    output wire        buffer_claim,
    output wire [68:0] buffer_word,
    output reg         read_pending,
    output wire        holding
);

    reg  [6:0]  write_address;
    reg  [6:0]  read_address;
    reg  [7:0]  count;
    wire [4:0]  pick [0:128];
    reg  [4:0]  read_tag;
    wire [63:0] read_data;
    wire        empty;
    wire        full;
    wire        bypass;
    wire        ram_write;
    wire        ram_read;
    wire        undo;
    wire        read_first;

    assign empty = (count == 8'd0);
    assign full = count[7];
    assign bypass = queue_ready & empty & ~read_pending & buffer_room;
    assign read_first = draining & ~empty & buffer_room & ~queue_high;

    // A short queue waits for buffer room rather than enter an empty memory, so a
    // brief pause of the fabric does not send the stream through the memory at
    // half the rate.
    assign ram_write = queue_ready & ~bypass & ~full & ~read_first & (queue_high | ~empty);
    assign ram_read = ~ram_write & ~empty & buffer_room;
    assign holding = ~empty;
    assign undo = read_pending & buffer_quiet;

    assign queue_pop = bypass | ram_write;
    assign buffer_write = bypass | (read_pending & ~buffer_quiet);
    assign buffer_claim = bypass | ram_read;
    assign buffer_word = read_pending ? {read_tag, read_data} : queue_word;

    fifo_ram u_ram (
        .clk    (clk),
        .ce     (ram_write | ram_read),
        .we     (ram_write),
        .addr   (ram_write ? write_address : read_address),
        .wdata  (queue_word[63:0]),
        .rdata  (read_data),
        .scan_en(scan_en)
    );

    // word tags beside the memory, one clock gate per entry
    assign pick[0] = 5'd0;

    genvar position;
    generate
        for (position = 0; position < 128; position = position + 1) begin : tag_entries
            localparam [6:0] INDEX = position;

            wire      entry_clk;
            reg [4:0] entry;

            clock_gate u_gate (
                .clk        (clk),
                .enable     ((ram_write & (write_address == INDEX)) | rst),
                .test_enable(scan_en),
                .gated_clk  (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= queue_word[68:64];
            end

            assign pick[position + 1] = pick[position] | (entry & {5{read_address == INDEX}});
        end
    endgenerate

    always @(posedge clk) begin
        if (ram_read) begin
            read_tag <= pick[128];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            write_address <= 7'd0;
            read_address <= 7'd0;
            count <= 8'd0;
            read_pending <= 1'b0;
        end else begin
            write_address <= write_address + {6'd0, ram_write};
            read_address <= read_address + {6'd0, ram_read} - {6'd0, undo};
            count <= count + {7'd0, ram_write} - {7'd0, ram_read} + {7'd0, undo};
            read_pending <= ram_read;
        end
    end

endmodule
