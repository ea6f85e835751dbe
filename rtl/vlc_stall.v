// Words in use in the write queue and FIFO memory, the stall to the scan unit, and
// the drain mode of the memory
module vlc_stall #(
    parameter QUEUE_LIMIT = 3,
    parameter COUNT_WIDTH = 4
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire [1:0]             push_count,
    input  wire                   leave,
    input  wire [COUNT_WIDTH-1:0] queue_count,
    input  wire                   holding,
    input  wire                   room,
    output reg                    stall,
    output reg                    draining
);

    localparam ENTRIES    = 128;
    localparam FREE_LIMIT = 16;

    // Headroom. The count below is a register and stall follows it; the scan unit
    // registers stall again and issues once more behind it, a lane takes five
    // cycles and the merge three. When the count first reaches 112 (at most 113 at
    // two words a cycle), items from 11 scan cycles are still on their way: 11 x 80
    // bits and the 64 bits held in the merge make 14 words, and the header and
    // status writers may add 2 in the first cycle, so 129 words against 128 in the
    // memory and 8 in the write queue. The queue gives up a word every cycle while
    // it holds QUEUE_LIMIT - 1 or more, since only a shorter queue lets a memory
    // read go first or keeps its word back from an empty memory. It therefore
    // first reaches QUEUE_LIMIT at exactly that value, and from there the merge
    // fills it by 1.25 a cycle plus one held word, so over those 11 cycles it grows
    // by at most 4 beyond QUEUE_LIMIT: 3 + 4 fits in 8. Drain mode only adds an
    // earlier stall. Three lanes bring 1.875 words a cycle: 22 words behind the
    // count and 10 beyond the queue limit, so the packer gives them a limit of 5
    // in 16.

    // Drain mode starts 16 words below the stall limit. Of the starts tried on runs
    // of escape mode 3 codes, alone and spanning two macroblocks, this one gave the
    // lowest worst-case cycles a macroblock.
    localparam DRAIN_START = ENTRIES - FREE_LIMIT - 16;

    // words in use
    reg  [7:0] used;
    wire       at_limit;
    wire       drain_start;
    wire       queue_full;
    wire       queue_high;

    assign at_limit = (used >= ENTRIES - FREE_LIMIT);
    assign drain_start = (used >= DRAIN_START);
    assign queue_full = (queue_count >= QUEUE_LIMIT);
    assign queue_high = (queue_count >= QUEUE_LIMIT - 1);

    // While the memory holds words, every word costs a write and a read, so a port
    // that writes first settles at half a word a cycle and the memory never
    // empties, although the fabric takes 0.71. Once the memory nears the stall
    // limit we therefore drain it: reads go first, and the scan unit also stops
    // while QUEUE_LIMIT - 1 words wait and the crossing buffer has room, until the
    // memory is empty and words take the bypass again.
    always @(posedge clk) begin
        if (rst) begin
            used <= 8'd0;
            stall <= 1'b0;
            draining <= 1'b0;
        end else begin
            used <= used + {6'd0, push_count} - {7'd0, leave};
            stall <= at_limit | queue_full | (draining & room & queue_high);
            draining <= holding & (draining | drain_start);
        end
    end

endmodule
