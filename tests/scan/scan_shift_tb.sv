// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MAX_BITS = 8192;
    localparam int EXTRA_BITS = 64;
    localparam real PERIOD = 10.0;

    logic         clk = 1'b0;
    logic         reg_clk = 1'b0;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;
    wire          s_axis_tready;
    wire  [127:0] m_axis_tdata;
    wire          m_axis_tvalid;
    wire          m_axis_tlast;
    wire  [2:0]   m_axis_tuser;
    wire          csr_ack;
    wire  [31:0]  csr_rdata;
    wire          csr_irq;

    int chain_length [CHAINS];
    int chain_inverting [CHAINS];
    int chain_latches [CHAINS];
    logic pattern [CHAINS][MAX_BITS];
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    int first_error [CHAINS];
    logic [31:0] lfsr [CHAINS];
    int pattern_bits;
    int cycles;
    int failed;
    logic expected;

    // Hold shift mode with the resets released and the other inputs idle
    lewis_pcr dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .reg_clk       (reg_clk),
        .reg_rst_n     (1'b1),
        .s_axis_tdata  (128'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (1'b0),
        .s_axis_tuser  (3'd0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b0),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .csr_req       (1'b0),
        .csr_we        (1'b0),
        .csr_addr      (12'd0),
        .csr_wdata     (32'd0),
        .csr_ack       (csr_ack),
        .csr_rdata     (csr_rdata),
        .csr_irq       (csr_irq),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Run both clocks in phase, as one tester clock drives them
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) reg_clk = ~reg_clk;

    initial begin
        `include "chains.svh"

        // Make one pseudo-random pattern per chain, longer than the longest chain
        pattern_bits = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain_length[chain] > pattern_bits) pattern_bits = chain_length[chain];
        end
        pattern_bits += EXTRA_BITS;
        if (pattern_bits > MAX_BITS) begin
            $display("SCAN ERROR: %0d-bit patterns exceed the testbench's %0d bits", pattern_bits, MAX_BITS);
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1ACE_0001 + 32'h0101_0101 * chain;
            for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
                lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0040_0007 : 32'd0);
                pattern[chain][bit_index] = lfsr[chain][0];
            end
            mismatches[chain] = 0;
            unknowns[chain] = 0;
            first_error[chain] = -1;
        end
        cycles = pattern_bits - EXTRA_BITS + pattern_bits;
        $display("scan: shifting %0d bits into each chain over %0d cycles of %.0f ns",
                 pattern_bits, cycles, PERIOD);

        // Drive scan_in 1 ns after each falling edge, and sample scan_out 1 ns before each rising edge
        #1.0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
            end
            #(PERIOD / 2 - 2.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= chain_length[chain] && cycle < chain_length[chain] + pattern_bits) begin
                    expected = pattern[chain][cycle - chain_length[chain]] ^ (chain_inverting[chain] != 0);
                    if (scan_out[chain] !== expected) begin
                        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknowns[chain]++;
                        mismatches[chain]++;
                        if (first_error[chain] < 0) first_error[chain] = cycle;
                    end
                end
            end
            #(PERIOD / 2 + 2.0);
            if (cycle % 500 == 499) $display("scan: %0d of %0d cycles", cycle + 1, cycles);
        end

        // Report every chain
        failed = 0;
        $display("scan: chain  length  latches  inverting  result");
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0) begin
                $display("scan: %5d  %6d  %7d  %9s  pass", chain, chain_length[chain], chain_latches[chain],
                         chain_inverting[chain] ? "yes" : "no");
            end else begin
                failed++;
                $display("scan: %5d  %6d  %7d  %9s  FAIL, %0d of %0d bits wrong (%0d unknown), first after %0d shifts",
                         chain, chain_length[chain], chain_latches[chain], chain_inverting[chain] ? "yes" : "no",
                         mismatches[chain], pattern_bits, unknowns[chain], first_error[chain]);
            end
        end
        if (failed == 0) begin
            $display("SCAN PASS: %0d chains return their %0d-bit patterns", CHAINS, pattern_bits);
        end else begin
            $display("SCAN FAIL: %0d of %0d chains do not return their patterns", failed, CHAINS);
        end
        $finish;
    end

endmodule
