// Top-level smoke test

`timescale 1ps/1ps

module lewis_pcr_smoke;

    localparam int CLK_HALF = 444;
    localparam int REG_CLK_HALF = 2000;
    localparam int RESET_LENGTH = 24000;
    localparam int MAX_BEATS = 4096;

    localparam logic [11:0] ID                  = 12'h000;
    localparam logic [11:0] CAPABILITY          = 12'h004;
    localparam logic [11:0] CONTROL             = 12'h008;
    localparam logic [11:0] STATUS              = 12'h00C;
    localparam logic [11:0] INTERRUPT_STATUS    = 12'h010;
    localparam logic [11:0] INTERRUPT_ENABLE    = 12'h014;
    localparam logic [11:0] INTERRUPT_CLEAR     = 12'h018;
    localparam logic [11:0] RADIUS              = 12'h020;
    localparam logic [11:0] SEED                = 12'h034;
    localparam logic [11:0] INLIERS             = 12'h070;
    localparam logic [11:0] REGISTRATION_CYCLES = 12'h0A0;
    localparam logic [11:0] SCORING_CYCLES      = 12'h0A4;

    logic         clk = 1'b0;
    logic         reg_clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         reg_rst_n = 1'b1;
    logic [127:0] s_axis_tdata = '0;
    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tready;
    logic         s_axis_tlast = 1'b0;
    logic [2:0]   s_axis_tuser = '0;
    logic [127:0] m_axis_tdata;
    logic         m_axis_tvalid;
    logic         m_axis_tready = 1'b1;
    logic         m_axis_tlast;
    logic [2:0]   m_axis_tuser;
    logic         csr_req = 1'b0;
    logic         csr_we = 1'b0;
    logic [11:0]  csr_addr = '0;
    logic [31:0]  csr_wdata = '0;
    logic         csr_ack;
    logic [31:0]  csr_rdata;
    logic         csr_irq;
    logic [15:0]  scan_out;

    logic [131:0] input_beats [MAX_BEATS];
    logic [131:0] output_beats [MAX_BEATS];
    logic [43:0]  configuration [16];
    logic [43:0]  expected [64];
    logic [31:0]  counts [3];

    int input_count;
    int output_count;
    int register_count;
    int sent;
    int received;
    int failures = 0;
    logic sending = 1'b0;
    logic start_forbidden = 1'b0;
    logic [31:0] value;

    lewis_pcr dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .csr_req       (csr_req),
        .csr_we        (csr_we),
        .csr_addr      (csr_addr),
        .csr_wdata     (csr_wdata),
        .csr_ack       (csr_ack),
        .csr_rdata     (csr_rdata),
        .csr_irq       (csr_irq),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'h0),
        .scan_out      (scan_out)
    );

    always #CLK_HALF clk = ~clk;
    always #REG_CLK_HALF reg_clk = ~reg_clk;

    // Report a mismatch
    task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
        if (got !== want) begin
            $display("FAIL %s: got %08x, expected %08x", what, got, want);
            failures++;
        end
    endtask

    // Register accesses
    task automatic csr_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
        @(negedge reg_clk);
        csr_req = 1'b1;
        csr_we = we;
        csr_addr = addr;
        csr_wdata = wdata;
        do @(posedge reg_clk); while (!csr_ack);
        rdata = csr_rdata;
        @(negedge reg_clk);
        csr_req = 1'b0;
    endtask

    task automatic csr_write(input logic [11:0] addr, input logic [31:0] wdata);
        logic [31:0] unused;
        csr_access(1'b1, addr, wdata, unused);
    endtask

    task automatic csr_read(input logic [11:0] addr, output logic [31:0] rdata);
        csr_access(1'b0, addr, 32'h0, rdata);
    endtask

    task automatic wait_idle;
        int polls = 0;
        do begin
            csr_read(STATUS, value);
            polls++;
        end while (value[0] && polls < 100000);
        if (value[0]) begin
            $display("FAIL engine never became idle");
            failures++;
        end
    endtask

    // Reset pulses of the minimum length, at an offset from a reg_clk edge
    task automatic pulse_resets(input logic core, input logic register, input int offset = 137);
        @(posedge reg_clk);
        #offset;
        if (core) rst_n = 1'b0;
        if (register) reg_rst_n = 1'b0;
        #RESET_LENGTH;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
    endtask

    // Drive the input stream
    always @(posedge clk) begin
        if (s_axis_tvalid && s_axis_tready) begin
            sent <= sent + 1;
        end
    end

    always_comb begin
        s_axis_tvalid = sending && (sent < input_count);
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} = input_beats[sent];
    end

    // Compare the output stream
    always @(posedge clk) begin
        if (m_axis_tvalid && m_axis_tready) begin
            if (received < output_count && {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== output_beats[received]) begin
                $display("FAIL output beat %0d: got %033x, expected %033x", received,
                         {m_axis_tlast, m_axis_tuser, m_axis_tdata}, output_beats[received]);
                failures++;
            end
            received <= received + 1;
        end
    end

    // Check that nothing passes a port in reset
    always @(posedge clk) begin
        if (!rst_n && (s_axis_tready || m_axis_tvalid)) begin
            $display("FAIL stream handshake open during core reset");
            failures++;
        end
    end

    always @(posedge reg_clk) begin
        if (!reg_rst_n && csr_ack) begin
            $display("FAIL csr_ack during register reset");
            failures++;
        end
    end

    // Flag a start that nobody asked for
    always @(posedge clk) begin
        if (start_forbidden && s_axis_tready) begin
            $display("FAIL spurious start");
            failures++;
        end
    end

    // One full registration from the vectors
    task automatic registration(input string name);
        int cycles;
        sent = 0;
        received = 0;
        for (int i = 0; i < 8; i++) begin
            csr_write(configuration[i][43:32], configuration[i][31:0]);
        end
        csr_write(INTERRUPT_ENABLE, 32'h1);
        csr_write(CONTROL, 32'h1);
        sending = 1'b1;

        // Try a second start and a configuration write while busy
        csr_write(RADIUS, 32'd17);
        csr_write(CONTROL, 32'h3);
        cycles = 0;
        while (!csr_irq && cycles < 4000000) begin
            @(posedge reg_clk);
            cycles++;
        end
        sending = 1'b0;
        check({name, " interrupt"}, {31'h0, csr_irq}, 32'h1);
        check({name, " output beats"}, received, output_count);
        for (int i = 0; i < register_count; i++) begin
            csr_read(expected[i][43:32], value);
            check($sformatf("%s register %03x", name, expected[i][43:32]), value, expected[i][31:0]);
        end
        csr_read(REGISTRATION_CYCLES, value);
        $display("%s: registration_cycles %0d", name, value);
        csr_read(SCORING_CYCLES, value);
        $display("%s: scoring_cycles %0d", name, value);
        csr_write(INTERRUPT_CLEAR, 32'h1);
        @(posedge reg_clk);
        @(posedge reg_clk);
        check({name, " interrupt cleared"}, {31'h0, csr_irq}, 32'h0);
    endtask

    initial begin
        $readmemh("build/top/input.hex", input_beats);
        $readmemh("build/top/output.hex", output_beats);
        $readmemh("build/top/configuration.hex", configuration);
        $readmemh("build/top/registers.hex", expected);
        $readmemh("build/top/counts.hex", counts);
        input_count = counts[0];
        output_count = counts[1];
        register_count = counts[2];

        // Power up with both resets
        // Fall at once so that the synchronizers see an edge
        $display("smoke: power-up reset");
        #1;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #(RESET_LENGTH + 1000);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        wait_idle();
        csr_read(ID, value);
        check("ID", value, 32'h4C504352);
        csr_read(CAPABILITY, value);
        check("CAPABILITY", value, 32'd4);
        csr_read(RADIUS, value);
        check("RADIUS reset value", value, 32'd120);
        csr_read(SEED, value);
        check("SEED reset value", value, 32'h1ACE5EED);

        // Write and read back
        $display("smoke: register access");
        csr_write(RADIUS, 32'd99);
        csr_read(RADIUS, value);
        check("RADIUS written", value, 32'd99);
        csr_write(12'hFFC, 32'hFFFFFFFF);
        csr_read(12'hFFC, value);
        check("unmapped", value, 32'd0);

        // Register reset alone, then an access in the first cycle after it
        $display("smoke: register reset alone");
        pulse_resets(1'b0, 1'b1);
        csr_read(RADIUS, value);
        check("RADIUS after register reset", value, 32'd120);
        wait_idle();

        // Core reset alone keeps the registers
        $display("smoke: core reset alone");
        csr_write(RADIUS, 32'd77);
        pulse_resets(1'b1, 1'b0);
        csr_read(STATUS, value);
        check("BUSY during core recovery", {31'h0, value[0]}, 32'h1);
        wait_idle();
        csr_read(RADIUS, value);
        check("RADIUS after core reset", value, 32'd77);

        // Both resets together
        $display("smoke: both resets");
        pulse_resets(1'b1, 1'b1);
        wait_idle();
        csr_read(RADIUS, value);
        check("RADIUS after both resets", value, 32'd120);

        // A full registration
        $display("smoke: registration 1");
        registration("run 1");

        // A core reset in mid-load aborts with no done
        $display("smoke: core reset in mid-load");
        sent = 0;
        received = 0;
        csr_write(CONTROL, 32'h1);
        sending = 1'b1;
        wait (sent == input_count / 2);
        pulse_resets(1'b1, 1'b0);
        sending = 1'b0;
        wait_idle();
        csr_read(STATUS, value);
        check("DONE after aborted run", {31'h0, value[1]}, 32'h0);
        csr_read(INTERRUPT_STATUS, value);
        check("interrupt after aborted run", value, 32'h0);

        // The next registration is unaffected
        $display("smoke: registration 2");
        registration("run 2");

        // A register reset in mid-run lets the run finish without a done
        $display("smoke: register reset in mid-run");
        sent = 0;
        received = 0;
        csr_write(CONTROL, 32'h1);
        sending = 1'b1;
        wait (sent == input_count);
        pulse_resets(1'b0, 1'b1);
        csr_read(STATUS, value);
        check("BUSY after register reset in mid-run", {31'h0, value[0]}, 32'h1);
        wait_idle();
        sending = 1'b0;
        check("output of the orphaned run", received, output_count);
        csr_read(STATUS, value);
        check("DONE of the orphaned run", {31'h0, value[1]}, 32'h0);
        csr_read(INLIERS, value);
        check("results of the orphaned run", value, 32'h0);
        csr_read(INTERRUPT_STATUS, value);
        check("interrupt of the orphaned run", value, 32'h0);

        // The next registration is unaffected
        $display("smoke: registration 3");
        registration("run 3");

        // Reset after a finished run, at every phase of reg_clk, with both toggles at 1
        for (int step = 0; step < 9; step++) begin
            int kind;
            int offset;
            string which;
            kind = step % 3;
            offset = 100 + step * 433;
            which = kind == 0 ? "core" : kind == 1 ? "register" : "core and register";
            $display("smoke: %0s reset after a run, offset %0d ps", which, offset);
            registration($sformatf("run %0d", 4 + step));
            start_forbidden = 1'b1;
            pulse_resets(kind != 1, kind != 0, offset);
            if (kind == 0) begin
                csr_write(CONTROL, 32'h1);
            end
            repeat (7) @(posedge reg_clk);
            csr_read(STATUS, value);
            check("BUSY seven cycles after reset", {31'h0, value[0]}, 32'h0);
            check("DONE after reset", {31'h0, value[1]}, {31'h0, kind == 0});
            repeat (400) @(posedge clk);
            csr_read(INTERRUPT_STATUS, value);
            check("interrupt after reset", value, 32'h0);
            check("irq after reset", {31'h0, csr_irq}, 32'h0);
            start_forbidden = 1'b0;
        end

        if (failures == 0) begin
            $display("SMOKE PASS");
        end else begin
            $display("SMOKE FAIL (%0d)", failures);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #400ms;
        $display("SMOKE FAIL (watchdog)");
        $finish;
    end

endmodule
