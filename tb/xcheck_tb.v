// Four-state check: no control output is unknown once both resets have acted
`timescale 1ps/1ps
module xcheck_tb;

    reg core_clk = 1'b0;
    reg fab_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg fab_rst_n = 1'b0;
    reg f_tready = 1'b0;
    integer cycle;
    integer errors;

    wire [7:0]  scan_out;
    wire        q_tready;
    wire [63:0] f_tdata;
    wire [7:0]  f_tkeep;
    wire [1:0]  f_tdest;
    wire        f_tlast;
    wire        f_tvalid;

    always #444 core_clk = ~core_clk;
    always #625 fab_clk = ~fab_clk;

    vc1_vlc dut (
        .core_clk  (core_clk),
        .fab_clk   (fab_clk),
        .scan_clk  (1'b0),
        .core_rst_n(core_rst_n),
        .fab_rst_n (fab_rst_n),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (8'b0),
        .scan_out  (scan_out),
        .q_tdata   (128'b0),
        .q_tuser   (4'b0),
        .q_tlast   (1'b0),
        .q_tvalid  (1'b0),
        .q_tready  (q_tready),
        .f_tdata   (f_tdata),
        .f_tkeep   (f_tkeep),
        .f_tdest   (f_tdest),
        .f_tlast   (f_tlast),
        .f_tvalid  (f_tvalid),
        .f_tready  (f_tready)
    );

    // control outputs, sampled on each core edge after the resets end
    initial begin
        errors = 0;
        #20000;
        core_rst_n = 1'b1;
        fab_rst_n = 1'b1;
        f_tready = 1'b1;
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(posedge core_clk);
            #100;
            if (^{q_tready, f_tvalid, f_tlast, f_tdest, scan_out} === 1'bx) begin
                errors = errors + 1;
                if (errors < 5)
                    $display("unknown control output at %0t: q_tready=%b f_tvalid=%b f_tlast=%b f_tdest=%b",
                             $time, q_tready, f_tvalid, f_tlast, f_tdest);
            end
        end
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL: %0d samples with unknown control outputs", errors);
        $finish;
    end

endmodule
