// Scan shift of every chain of a vc1_vlc gate netlist
`timescale 1ns/1ps
module scan_shift;

    localparam CHAINS = 8;
    localparam MAX_CYCLES = 8192;

    reg scan_clk = 1'b0;
    reg scan_en = 1'b1;
    reg test_mode = 1'b1;
    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;
    wire q_tready;
    wire [63:0] f_tdata;
    wire [7:0] f_tkeep;
    wire [1:0] f_tdest;
    wire f_tlast;
    wire f_tvalid;

    vc1_vlc dut (
        .core_clk(1'b0),
        .fab_clk(1'b0),
        .scan_clk(scan_clk),
        .core_rst_n(1'b1),
        .fab_rst_n(1'b1),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .q_tdata(128'd0),
        .q_tuser(4'd0),
        .q_tlast(1'b0),
        .q_tvalid(1'b0),
        .q_tready(q_tready),
        .f_tdata(f_tdata),
        .f_tkeep(f_tkeep),
        .f_tdest(f_tdest),
        .f_tlast(f_tlast),
        .f_tvalid(f_tvalid),
        .f_tready(1'b0)
    );

    // pattern and response of each chain, one bit a cycle
    reg sent [0:CHAINS-1][0:MAX_CYCLES-1];
    reg seen [0:CHAINS-1][0:MAX_CYCLES-1];
    reg [31:0] lfsr [0:CHAINS-1];

    integer cycles;
    integer cycle;
    integer chain;
    integer length;
    integer total;
    integer errors;
    integer chain_errors;
    integer expected_total;
    reg polarity;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 4000;
        if (!$value$plusargs("flops=%d", expected_total))
            expected_total = -1;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h0101_0101) ^ 32'h8000_0001;

        // Each flop starts unknown, so a chain's output stays unknown until
        // the first pattern bit has crossed it: that cycle gives its length.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                sent[chain][cycle] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
            end
            #5 scan_clk = 1'b1;
            #5 scan_clk = 1'b0;
            #1;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                seen[chain][cycle] = scan_out[chain];
            if (cycle % 200 == 199)
                $display("SCAN %0d cycles", cycle + 1);
        end

        // length, polarity and every later bit of each chain
        errors = 0;
        total = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length = -1;
            for (cycle = 0; cycle < cycles && length < 0; cycle = cycle + 1)
                if (seen[chain][cycle] === 1'b0 || seen[chain][cycle] === 1'b1)
                    length = cycle + 1;
            chain_errors = 0;
            if (length < 0 || length > cycles - 64) begin
                $display("SCAN chain %0d: no pattern out in %0d cycles", chain, cycles);
                chain_errors = 1;
            end else begin
                polarity = seen[chain][length - 1] ^ sent[chain][0];
                for (cycle = length - 1; cycle < cycles; cycle = cycle + 1)
                    if (seen[chain][cycle] !== (sent[chain][cycle - length + 1] ^ polarity))
                        chain_errors = chain_errors + 1;
                $display("SCAN chain %0d: length %0d, %s, %0d of %0d bits wrong", chain, length,
                         polarity ? "inverting" : "not inverting", chain_errors, cycles - length + 1);
                total = total + length;
            end
            if (chain_errors != 0)
                errors = errors + 1;
        end
        $display("SCAN flops in chains %0d, in the netlist %0d", total, expected_total);
        if (expected_total >= 0 && total != expected_total)
            errors = errors + 1;
        if (errors == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL: %0d faults", errors);
        $finish;
    end

endmodule
