// Output stage on fab_clk: reads the crossing buffer into the f_ register
module vlc_output (
    input  wire        fab_clk,
    input  wire        fab_rst,
    input  wire [5:0]  cross_write_pointer,
    input  wire        cross_core_request,
    input  wire        cross_core_acknowledge,
    input  wire [63:0] cross_read_data,
    input  wire [4:0]  cross_read_tag,
    output wire [5:0]  cross_read_pointer,
    output wire [4:0]  cross_read_index,
    output wire        cross_fab_request,
    output wire        cross_fab_acknowledge,
    output reg  [63:0] f_tdata,
    output reg  [7:0]  f_tkeep,
    output reg  [1:0]  f_tdest,
    output reg         f_tlast,
    output reg         f_tvalid,
    input  wire        f_tready
);

    wire [5:0] read_binary;
    wire [5:0] write_synced;
    wire       quiet;
    wire       load;

    vlc_crossing_side #(
        .POINTER_BITS(6)
    ) u_side (
        .clk                 (fab_clk),
        .rst                 (fab_rst),
        .step                (load),
        .other_request       (cross_core_request),
        .other_acknowledge   (cross_core_acknowledge),
        .other_pointer       (cross_write_pointer),
        .request             (cross_fab_request),
        .acknowledge         (cross_fab_acknowledge),
        .pointer             (cross_read_pointer),
        .pointer_binary      (read_binary),
        .other_pointer_synced(write_synced),
        .quiet               (quiet)
    );

    assign cross_read_index = read_binary[4:0];

    // A word on f_ stays until it is taken, also while the handshake runs.
    assign load = ~quiet & (write_synced != cross_read_pointer) & (~f_tvalid | f_tready);

    // Tags are {data, last, bytes - 1}; a header word that is not last with one
    // byte stands for the status word.
    wire       status;
    wire [2:0] bytes;

    assign status = (cross_read_tag == 5'b00000);
    assign bytes = status ? 3'd7 : cross_read_tag[2:0];

    // packed MSB-first, sent from byte 0
    wire [63:0] bytes_swapped;
    wire [7:0]  keep;

    genvar position;
    generate
        for (position = 0; position < 8; position = position + 1) begin : byte_order
            assign bytes_swapped[8*position +: 8] = cross_read_data[56-8*position +: 8];
        end
        for (position = 1; position < 8; position = position + 1) begin : byte_keep
            localparam [2:0] INDEX = position;

            assign keep[position] = (bytes >= INDEX);
        end
    endgenerate

    // every word holds at least one byte
    assign keep[0] = 1'b1;

    always @(posedge fab_clk) begin
        if (load) begin
            f_tdata <= bytes_swapped;
        end
        if (fab_rst) begin
            f_tvalid <= 1'b0;
            f_tkeep <= 8'd0;
            f_tdest <= 2'd0;
            f_tlast <= 1'b0;
        end else if (load) begin
            f_tvalid <= 1'b1;
            f_tkeep <= keep;
            f_tdest <= {status, cross_read_tag[4]};
            f_tlast <= cross_read_tag[3] | status;
        end else if (f_tready) begin
            f_tvalid <= 1'b0;
        end
    end

endmodule
