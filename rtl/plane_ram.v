// chip enable held low in scan shift, so shifting never touches the array
module plane_ram (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output wire [31:0] rdata,
    input  wire         scan_en
);

    fakeram7_256x32 u_ram (
        .clk    (clk),
        .ce_in  (ce & ~scan_en),
        .we_in  (we),
        .addr_in(addr),
        .wd_in  (wdata),
        .rd_out (rdata)
    );

endmodule
