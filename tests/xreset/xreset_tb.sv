// Four-state reset testbench

`timescale 1ps / 1fs

module xreset_tb;

    localparam realtime CORE_PERIOD = 888.889;
    localparam realtime REGISTER_PERIOD = 4000.0;
    localparam realtime CORE_OFFSET = 100.0;
    localparam realtime REGISTER_OFFSET = 1300.0;
    localparam realtime RESET_LENGTH = 24000.0;
    localparam realtime SAMPLE_STEP = 25.0;
    localparam realtime DRIVE_DELAY = 50.0;

    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] STATUS = 12'h00C;
    localparam logic [31:0] ID_VALUE = 32'h4C50_4352;

    logic         clk = 1'b0;
    logic         reg_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic         csr_req = 1'b0;
    logic         csr_we = 1'b0;
    logic [11:0]  csr_addr = '0;
    wire          s_axis_tready;
    wire  [127:0] m_axis_tdata;
    wire          m_axis_tvalid;
    wire          m_axis_tlast;
    wire  [2:0]   m_axis_tuser;
    wire          csr_ack;
    wire  [31:0]  csr_rdata;
    wire          csr_irq;
    wire  [15:0]  scan_out;

    typedef enum int {READY, VALID, LAST, USER, ACK, IRQ, READ, KINDS} kind_t;

    bit in_reset = 1'b1;
    bit sampling = 1'b1;
    int violations [KINDS];
    int total;
    logic [31:0] data;
    int reads;

    // Keep both streams and the register port idle in functional mode
    lewis_pcr dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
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
        .csr_req       (csr_req),
        .csr_we        (csr_we),
        .csr_addr      (csr_addr),
        .csr_wdata     (32'd0),
        .csr_ack       (csr_ack),
        .csr_rdata     (csr_rdata),
        .csr_irq       (csr_irq),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // Run both clocks at their functional periods
    initial begin
        #(CORE_OFFSET);
        forever #(CORE_PERIOD / 2) clk = ~clk;
    end

    initial begin
        #(REGISTER_OFFSET);
        forever #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;
    end

    // Count every violation, and report the first of each kind
    task automatic violation(input kind_t kind, input string message);
        violations[kind]++;
        if (violations[kind] == 1) $display("xreset: at %0.3f ns, %s", $realtime / 1000.0, message);
    endtask

    // Sample the control outputs between all edges
    initial begin
        #1.0;
        while (sampling) begin
            if (in_reset) begin
                if (s_axis_tready !== 1'b0)
                    violation(READY, $sformatf("s_axis_tready is %b in reset", s_axis_tready));
                if (m_axis_tvalid !== 1'b0)
                    violation(VALID, $sformatf("m_axis_tvalid is %b in reset", m_axis_tvalid));
                if (csr_ack !== 1'b0)
                    violation(ACK, $sformatf("csr_ack is %b in reset", csr_ack));
            end else begin
                if ($isunknown(s_axis_tready)) violation(READY, "s_axis_tready is unknown");
                if ($isunknown(m_axis_tvalid)) violation(VALID, "m_axis_tvalid is unknown");
                if ($isunknown(m_axis_tlast)) violation(LAST, "m_axis_tlast is unknown");
                if ($isunknown(m_axis_tuser)) violation(USER, $sformatf("m_axis_tuser is %b", m_axis_tuser));
                if ($isunknown(csr_ack)) violation(ACK, "csr_ack is unknown");
                if ($isunknown(csr_irq)) violation(IRQ, "csr_irq is unknown");
            end
            #(SAMPLE_STEP);
        end
    end

    // Read one register, and take the data in the acknowledge cycle
    task automatic read_register(input logic [11:0] address, output logic [31:0] value);
        int cycles;
        @(posedge reg_clk);
        #(DRIVE_DELAY);
        csr_req = 1'b1;
        csr_we = 1'b0;
        csr_addr = address;
        cycles = 0;
        do begin
            @(negedge reg_clk);
            cycles++;
        end while (csr_ack !== 1'b1 && cycles < 16);
        value = csr_rdata;
        if (csr_ack !== 1'b1) begin
            violation(READ, $sformatf("no acknowledge for a read of 0x%03h within 16 cycles", address));
        end else if ($isunknown(csr_rdata)) begin
            violation(READ, $sformatf("read of 0x%03h returns %h", address, csr_rdata));
        end
        @(posedge reg_clk);
        #(DRIVE_DELAY);
        csr_req = 1'b0;
    endtask

    initial begin
        for (int kind = 0; kind < KINDS; kind++) violations[kind] = 0;
        $display("xreset: both resets asserted for %0.1f ns, every flop starts unknown", RESET_LENGTH / 1000.0);
        #(RESET_LENGTH);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        in_reset = 1'b0;
        $display("xreset: resets released at %0.3f ns", $realtime / 1000.0);

        // Read ID in the first cycle after the release
        read_register(ID, data);
        $display("xreset: ID reads %h at %0.3f ns", data, $realtime / 1000.0);
        if (data !== ID_VALUE) violation(READ, $sformatf("ID reads %h, not %h", data, ID_VALUE));

        // Poll STATUS until BUSY falls
        reads = 0;
        do begin
            read_register(STATUS, data);
            reads++;
        end while (data[0] !== 1'b0 && reads < 16);
        $display("xreset: STATUS reads %h after %0d reads, at %0.3f ns", data, reads, $realtime / 1000.0);
        if (data[0] !== 1'b0) violation(READ, "BUSY does not fall within 16 reads");

        // Watch the idle outputs a while longer
        #(50 * REGISTER_PERIOD);
        sampling = 1'b0;
        #(SAMPLE_STEP);
        total = 0;
        for (int kind = 0; kind < KINDS; kind++) total += violations[kind];
        if (total == 0) begin
            $display("XRESET PASS: control outputs low in reset and known from the release to %0.1f ns",
                     $realtime / 1000.0);
        end else begin
            $display("XRESET FAIL: %0d samples or reads failed", total);
        end
        $finish;
    end

endmodule
