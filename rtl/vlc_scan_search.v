// First LANES + 1 set bits of a scan-ordered mask, and the mask without the first LANES.
// Prefix counts saturate at LANES + 1 and are thermometer coded, built as a Sklansky tree.
module vlc_scan_search #(
    parameter LANES = 2
) (
    input  wire [63:0]            mask,
    output wire [6*(LANES+1)-1:0] index,
    output wire [LANES:0]         found,
    output wire [63:0]            rest
);

    localparam WIDTH = LANES + 1;

    // saturating sum of two thermometer counts, bit m set for a count above m
    function [WIDTH-1:0] combine;
        input [WIDTH-1:0] low;
        input [WIDTH-1:0] high;
        integer m;
        integer n;
        begin
            combine = low | high;
            for (m = 1; m < WIDTH; m = m + 1) begin
                for (n = 0; n < m; n = n + 1) begin
                    combine[m] = combine[m] | (low[n] & high[m-1-n]);
                end
            end
        end
    endfunction

    genvar stage;
    genvar position;
    genvar lane;

    // inclusive prefix counts, one tree level per stage
    wire [64*WIDTH-1:0] leaves;

    generate
        for (position = 0; position < 64; position = position + 1) begin : g_leaf
            assign leaves[WIDTH*position +: WIDTH] = {{(WIDTH-1){1'b0}}, mask[position]};
        end

        for (stage = 0; stage < 6; stage = stage + 1) begin : g_stage
            wire [64*WIDTH-1:0] below;
            wire [64*WIDTH-1:0] count;

            if (stage == 0) begin : g_base
                assign below = leaves;
            end else begin : g_chain
                assign below = g_stage[stage-1].count;
            end

            for (position = 0; position < 64; position = position + 1) begin : g_node
                if (((position >> stage) & 1) == 1) begin : g_join
                    localparam LOW = ((position >> stage) << stage) - 1;
                    assign count[WIDTH*position +: WIDTH] = combine(below[WIDTH*LOW +: WIDTH], below[WIDTH*position +: WIDTH]);
                end else begin : g_pass
                    assign count[WIDTH*position +: WIDTH] = below[WIDTH*position +: WIDTH];
                end
            end
        end
    endgenerate

    // counts of the set bits ahead of each position
    wire [64*WIDTH-1:0] total;
    wire [64*WIDTH-1:0] ahead;

    assign total = g_stage[5].count;
    assign ahead = {total[64*WIDTH-WIDTH-1:0], {WIDTH{1'b0}}};
    assign found = total[64*WIDTH-1 -: WIDTH];

    generate
        for (position = 0; position < 64; position = position + 1) begin : g_rest
            assign rest[position] = mask[position] & ahead[WIDTH*position + LANES - 1];
        end
    endgenerate

    // k-th set bit and its index
    generate
        for (lane = 0; lane <= LANES; lane = lane + 1) begin : g_lane
            wire [63:0] hit;
            reg  [5:0]  encoded;
            integer bit_index;

            for (position = 0; position < 64; position = position + 1) begin : g_hit
                if (lane == 0) begin : g_first
                    assign hit[position] = mask[position] & ~ahead[WIDTH*position];
                end else begin : g_later
                    assign hit[position] = mask[position] & ahead[WIDTH*position + lane - 1] & ~ahead[WIDTH*position + lane];
                end
            end

            always @(*) begin
                encoded = 6'd0;
                for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
                    encoded = encoded | ({6{hit[bit_index]}} & bit_index[5:0]);
                end
            end

            assign index[6*lane +: 6] = encoded;
        end
    endgenerate

endmodule
