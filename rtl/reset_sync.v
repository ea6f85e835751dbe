// Both edges of the reset pass two flops, so the domain sees assertion and
// release on its own clock edge. Test modes take the port directly.
module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst
);

    wire rst_n_synced;

    sync_cell u_sync (
        .clk(clk),
        .d  (rst_n_in),
        .q  (rst_n_synced)
    );

    assign rst = test_mode ? ~rst_n_in : ~rst_n_synced;

endmodule
