// Match array unit testbench

`timescale 1ns/1ps

module match_array_tb;

    parameter int LANES = 4;
    parameter string VECTORS = "build/match/vectors";

    localparam int MAX_CASES = 64;
    localparam int WATCHDOG = 100000;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic start = 1'b0;
    logic done;
    logic busy;
    logic [8:0] keypoint_count = '0;
    logic [8:0] target_count = '0;
    logic [7:0] cfg_ratio = '0;
    logic [8:0] correspondence_count;

    logic         source_descriptor_ce;
    logic         source_descriptor_we;
    logic [7:0]   source_descriptor_addr;
    logic [255:0] source_descriptor_wdata;
    logic [255:0] source_descriptor_rdata;
    logic         target_descriptor_ce;
    logic         target_descriptor_we;
    logic [7:0]   target_descriptor_addr;
    logic [255:0] target_descriptor_wdata;
    logic [255:0] target_descriptor_rdata;
    logic [3:0]        point_ce;
    logic [3:0]        point_we;
    logic [3:0][7:0]   point_addr;
    logic [3:0][127:0] point_wdata;
    logic [3:0][127:0] point_rdata;
    logic         target_keypoint_ce;
    logic         target_keypoint_we;
    logic [7:0]   target_keypoint_addr;
    logic [63:0]  target_keypoint_wdata;
    logic [63:0]  target_keypoint_rdata;
    logic         correspondence_ce;
    logic         correspondence_we;
    logic [7:0]   correspondence_addr;
    logic [127:0] correspondence_wdata;
    logic [127:0] correspondence_rdata;

    logic [255:0] source_memory [256];
    logic [255:0] target_memory [256];
    logic [255:0] target_loaded [256];
    logic [127:0] point_memory [1024];
    logic [63:0]  keypoint_memory [256];
    logic [127:0] correspondence_memory [256];
    logic [127:0] expected [256];
    logic [43:0]  cases [MAX_CASES];

    int errors = 0;
    int start_cycle = 0;
    int first_copy_cycle = 0;
    int last_write_cycle = 0;
    int cycle = 0;
    int write_count = 0;
    int done_count = 0;
    bit copying = 1'b0;

    always #0.444444 clk = !clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    match_array #(
        .LANES (LANES)
    ) dut (
        .clk                     (clk),
        .rst                     (rst),
        .start                   (start),
        .done                    (done),
        .busy                    (busy),
        .keypoint_count          (keypoint_count),
        .target_count            (target_count),
        .cfg_ratio               (cfg_ratio),
        .correspondence_count    (correspondence_count),
        .source_descriptor_ce    (source_descriptor_ce),
        .source_descriptor_we    (source_descriptor_we),
        .source_descriptor_addr  (source_descriptor_addr),
        .source_descriptor_wdata (source_descriptor_wdata),
        .source_descriptor_rdata (source_descriptor_rdata),
        .target_descriptor_ce    (target_descriptor_ce),
        .target_descriptor_we    (target_descriptor_we),
        .target_descriptor_addr  (target_descriptor_addr),
        .target_descriptor_wdata (target_descriptor_wdata),
        .target_descriptor_rdata (target_descriptor_rdata),
        .point_ce                (point_ce),
        .point_we                (point_we),
        .point_addr              (point_addr),
        .point_wdata             (point_wdata),
        .point_rdata             (point_rdata),
        .target_keypoint_ce      (target_keypoint_ce),
        .target_keypoint_we      (target_keypoint_we),
        .target_keypoint_addr    (target_keypoint_addr),
        .target_keypoint_wdata   (target_keypoint_wdata),
        .target_keypoint_rdata   (target_keypoint_rdata),
        .correspondence_ce       (correspondence_ce),
        .correspondence_we       (correspondence_we),
        .correspondence_addr     (correspondence_addr),
        .correspondence_wdata    (correspondence_wdata),
        .correspondence_rdata    (correspondence_rdata)
    );

    // Model the macros: data two cycles after the request, held until the next read
    logic [255:0] source_read;
    logic [255:0] target_read;
    logic [3:0][127:0] point_read;
    logic [63:0]  keypoint_read;
    logic [127:0] correspondence_read;
    logic [7:0]   read_pending;

    always @(posedge clk) begin
        read_pending <= {correspondence_ce && !correspondence_we, target_keypoint_ce, point_ce,
                         target_descriptor_ce && !target_descriptor_we, source_descriptor_ce};
        if (source_descriptor_ce) begin
            source_read <= source_memory[source_descriptor_addr];
        end
        if (target_descriptor_ce && target_descriptor_we) begin
            target_memory[target_descriptor_addr] <= target_descriptor_wdata;
        end else if (target_descriptor_ce) begin
            target_read <= target_memory[target_descriptor_addr];
        end
        for (int bank = 0; bank < 4; bank++) begin
            if (point_ce[bank]) begin
                point_read[bank] <= point_memory[4 * point_addr[bank] + bank];
            end
        end
        if (target_keypoint_ce) begin
            keypoint_read <= keypoint_memory[target_keypoint_addr];
        end
        if (correspondence_ce && correspondence_we) begin
            correspondence_memory[correspondence_addr] <= correspondence_wdata;
        end else if (correspondence_ce) begin
            correspondence_read <= correspondence_memory[correspondence_addr];
        end

        if (read_pending[0]) source_descriptor_rdata <= source_read;
        if (read_pending[1]) target_descriptor_rdata <= target_read;
        for (int bank = 0; bank < 4; bank++) begin
            if (read_pending[2 + bank]) point_rdata[bank] <= point_read[bank];
        end
        if (read_pending[6]) target_keypoint_rdata <= keypoint_read;
        if (read_pending[7]) correspondence_rdata <= correspondence_read;
    end

    // Check every port access against the counts
    always @(posedge clk) begin
        if (!rst) begin
            if (source_descriptor_ce && (source_descriptor_we || source_descriptor_addr >= keypoint_count)) begin
                $display("ERROR cycle %0d: source descriptor access at row %0d, K %0d", cycle, source_descriptor_addr, keypoint_count);
                errors++;
            end
            if (target_descriptor_ce && !target_descriptor_we && (copying || target_descriptor_addr >= target_count)) begin
                $display("ERROR cycle %0d: target descriptor read at row %0d, T %0d", cycle, target_descriptor_addr, target_count);
                errors++;
            end
            if (target_descriptor_ce && target_descriptor_we && !copying) begin
                $display("ERROR cycle %0d: target descriptor written before the copy", cycle);
                errors++;
            end
            if (point_we != 4'd0 || target_keypoint_we || (point_ce & (point_ce - 4'd1)) != 4'd0) begin
                $display("ERROR cycle %0d: point or target keypoint access %b %b", cycle, point_ce, point_we);
                errors++;
            end
            if (correspondence_ce && correspondence_we) begin
                if (copying || correspondence_addr != 8'(write_count)) begin
                    $display("ERROR cycle %0d: correspondence write at row %0d, expected %0d", cycle, correspondence_addr, write_count);
                    errors++;
                end
                write_count <= write_count + 1;
                last_write_cycle <= cycle;
            end
            if (correspondence_ce && !correspondence_we && !copying) begin
                copying <= 1'b1;
                first_copy_cycle <= cycle;
            end
            if (!busy && (source_descriptor_ce || target_descriptor_ce || point_ce != 4'd0
                          || target_keypoint_ce || correspondence_ce)) begin
                $display("ERROR cycle %0d: memory access while not busy", cycle);
                errors++;
            end
            if (done) begin
                done_count <= done_count + 1;
                if (!busy) begin
                    $display("ERROR cycle %0d: done without busy", cycle);
                    errors++;
                end
            end
        end
    end

    task automatic load_case(input int number);
        string prefix;
        prefix = $sformatf("%s/case%02d", VECTORS, number);
        $readmemh({prefix, "_source.hex"}, source_memory);
        $readmemh({prefix, "_target.hex"}, target_memory);
        $readmemh({prefix, "_target.hex"}, target_loaded);
        $readmemh({prefix, "_point.hex"}, point_memory);
        $readmemh({prefix, "_keypoint.hex"}, keypoint_memory);
        $readmemh({prefix, "_expect.hex"}, expected);
        for (int row = 0; row < 256; row++) begin
            correspondence_memory[row] = '0;
        end
    endtask

    task automatic run_case(input int number, input int abort_after, output int cycles);
        load_case(number);
        keypoint_count = 9'(cases[number][43:32]);
        target_count = 9'(cases[number][31:20]);
        cfg_ratio = cases[number][19:12];
        @(negedge clk);
        write_count = 0;
        done_count = 0;
        copying = 1'b0;
        start = 1'b1;
        start_cycle = cycle;
        @(negedge clk);
        start = 1'b0;
        if (abort_after > 0) begin
            repeat (abort_after) @(negedge clk);
            rst = 1'b1;
            repeat (4) @(negedge clk);
            rst = 1'b0;
            @(negedge clk);
            if (busy || done || source_descriptor_ce || target_descriptor_ce || correspondence_ce) begin
                $display("ERROR case %0d: still active after reset", number);
                errors++;
            end
            cycles = 0;
            return;
        end
        while (!done && cycle - start_cycle < WATCHDOG) begin
            @(negedge clk);
        end
        cycles = cycle - start_cycle;
        if (!done) begin
            $display("ERROR case %0d: no done within %0d cycles", number, WATCHDOG);
            errors++;
            return;
        end
        @(negedge clk);
        if (busy || done_count != 1) begin
            $display("ERROR case %0d: busy %b after done, %0d done pulses", number, busy, done_count);
            errors++;
        end
    endtask

    task automatic check_case(input int number);
        int expected_count;
        expected_count = int'(cases[number][11:0]);
        if (int'(correspondence_count) != expected_count) begin
            $display("ERROR case %0d: %0d correspondences, expected %0d", number, correspondence_count, expected_count);
            errors++;
        end
        for (int row = 0; row < 256; row++) begin
            if (row < expected_count && correspondence_memory[row] !== expected[row]) begin
                $display("ERROR case %0d: correspondence %0d is %h, expected %h", number, row, correspondence_memory[row], expected[row]);
                errors++;
            end
            if (row < expected_count && target_memory[row] !== {128'd0, expected[row]}) begin
                $display("ERROR case %0d: copy row %0d is %h, expected %h", number, row, target_memory[row], expected[row]);
                errors++;
            end
            if (row >= expected_count && target_memory[row] !== target_loaded[row]) begin
                $display("ERROR case %0d: target descriptor row %0d changed", number, row);
                errors++;
            end
        end
    endtask

    initial begin
        int case_count;
        int cycles;
        int bound;
        cases = '{default: '1};
        $readmemh({VECTORS, "/cases.hex"}, cases);
        case_count = 0;
        while (case_count < MAX_CASES && cases[case_count] !== '1 && cases[case_count] !== 'x) begin
            case_count++;
        end
        $display("match array testbench, %0d lanes, %0d cases", LANES, case_count);

        repeat (5) @(negedge clk);
        rst = 1'b0;

        for (int number = 0; number < case_count; number++) begin
            run_case(number, 0, cycles);
            check_case(number);
            $display("case %2d: K %3d, T %3d, ratio %3d, C %3d, %6d cycles, %0d errors so far",
                     number, keypoint_count, target_count, cfg_ratio, correspondence_count, cycles, errors);
            if (keypoint_count == 9'd256 && target_count == 9'd256) begin
                bound = 65536 / LANES + 2 * LANES + 24 + int'(correspondence_count);
                $display("case %2d: matching %0d cycles, start to done %0d cycles, bound %0d",
                         number, first_copy_cycle - start_cycle - 1, cycles, bound);
                $display("FIGURE last_correspondence_cycle %0d lanes %0d case %0d", last_write_cycle - start_cycle, LANES, number);
                if (cycles > bound || cycles < 65536 / LANES + int'(correspondence_count)) begin
                    $display("ERROR case %0d: %0d cycles from start to done, outside %0d to %0d",
                             number, cycles, 65536 / LANES + int'(correspondence_count), bound);
                    errors++;
                end
            end
        end

        // Reset in mid-run, then run the same case again
        run_case(1, 3000, cycles);
        run_case(1, 0, cycles);
        check_case(1);
        $display("case  1 after a reset in mid-run: C %3d, %6d cycles, %0d errors so far", correspondence_count, cycles, errors);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
