// Stream unit testbench

`timescale 1ns / 1ps

module stream_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #0.444444 clk = ~clk;

    // case files and settings
    string case_dir;
    int seed;
    int gap_percent;
    int stall_percent;
    int beat_total;
    int taken_expected;
    int out_total;
    int reset_after;
    int pose_delay;
    int cell_shift;
    int errors = 0;

    logic [131:0] beats [0:8191];
    logic [131:0] out_expected [0:2047];
    logic [127:0] point_expected [0:1023];
    logic [31:0] directory_expected [0:255];
    logic [255:0] source_expected [0:255];
    logic [63:0] target_keypoint_expected [0:255];
    logic [255:0] target_descriptor_expected [0:255];
    logic [255:0] descriptor_rows [0:255];
    logic [31:0] status_expected [0:7];
    logic [15:0] pose_words [0:14];

    // memories, as the wrappers behave
    logic [127:0] point_rows [0:3][0:255];
    logic [31:0] directory_rows [0:255];
    logic [255:0] source_rows [0:255];
    logic [63:0] target_keypoint_rows [0:255];
    logic [255:0] target_descriptor_rows [0:255];

    logic egress_phase = 1'b0;

    // ingress ports
    logic ingress_start = 1'b0;
    logic ingress_done;
    logic ingress_busy;
    logic [127:0] s_tdata = '0;
    logic s_tvalid = 1'b0;
    logic s_tready_unit;
    logic s_tready;
    logic s_tlast = 1'b0;
    logic [2:0] s_tuser = '0;
    logic [3:0] ingress_point_ce;
    logic [3:0] ingress_point_we;
    logic [3:0][7:0] ingress_point_addr;
    logic [3:0][127:0] ingress_point_wdata;
    logic directory_ce;
    logic directory_we;
    logic [7:0] directory_addr;
    logic [31:0] directory_wdata;
    logic [31:0] directory_rdata;
    logic ingress_source_ce;
    logic ingress_source_we;
    logic [7:0] ingress_source_addr;
    logic [255:0] ingress_source_wdata;
    logic target_keypoint_ce;
    logic target_keypoint_we;
    logic [7:0] target_keypoint_addr;
    logic [63:0] target_keypoint_wdata;
    logic target_descriptor_ce;
    logic target_descriptor_we;
    logic [7:0] target_descriptor_addr;
    logic [255:0] target_descriptor_wdata;
    logic [10:0] point_count;
    logic [8:0] keypoint_count;
    logic [10:0] keypoint_flags_seen;
    logic [8:0] target_keypoint_count;
    logic [8:0] target_descriptor_count;
    logic [8:0] target_count;
    logic [2:0] overflow;
    logic [15:0] dropped_beats;

    // egress ports
    logic egress_start = 1'b0;
    logic egress_done;
    logic egress_busy;
    logic [8:0][15:0] pose_rotation;
    logic [2:0][15:0] pose_translation;
    logic [8:0] pose_inliers;
    logic [11:0] pose_hypothesis;
    logic pose_valid;
    logic pose_ready = 1'b0;
    logic egress_source_ce;
    logic egress_source_we;
    logic [7:0] egress_source_addr;
    logic [255:0] egress_source_wdata;
    logic [3:0] egress_point_ce;
    logic [3:0] egress_point_we;
    logic [3:0][7:0] egress_point_addr;
    logic [3:0][127:0] egress_point_wdata;
    logic [127:0] m_tdata;
    logic m_tvalid_unit;
    logic m_tvalid;
    logic m_tready = 1'b0;
    logic m_tlast;
    logic [2:0] m_tuser;

    // shared memory ports, given by phase
    logic [3:0] point_ce;
    logic [3:0] point_we;
    logic [3:0][7:0] point_addr;
    logic [3:0][127:0] point_wdata;
    logic [3:0][127:0] point_rdata;
    logic source_ce;
    logic source_we;
    logic [7:0] source_addr;
    logic [255:0] source_wdata;
    logic [255:0] source_rdata;
    logic [63:0] target_keypoint_rdata;
    logic [255:0] target_descriptor_rdata;

    assign point_ce = egress_phase ? egress_point_ce : ingress_point_ce;
    assign point_we = egress_phase ? egress_point_we : ingress_point_we;
    assign point_addr = egress_phase ? egress_point_addr : ingress_point_addr;
    assign point_wdata = egress_phase ? egress_point_wdata : ingress_point_wdata;
    assign source_ce = egress_phase ? egress_source_ce : ingress_source_ce;
    assign source_we = egress_phase ? egress_source_we : ingress_source_we;
    assign source_addr = egress_phase ? egress_source_addr : ingress_source_addr;
    assign source_wdata = egress_phase ? egress_source_wdata : ingress_source_wdata;

    // force the stream handshakes low in reset, as the top does
    assign s_tready = s_tready_unit & ~rst;
    assign m_tvalid = m_tvalid_unit & ~rst;

    ingress u_ingress (
        .clk(clk),
        .rst(rst),
        .start(ingress_start),
        .done(ingress_done),
        .busy(ingress_busy),
        .s_axis_tdata(s_tdata),
        .s_axis_tvalid(s_tvalid),
        .s_axis_tready(s_tready_unit),
        .s_axis_tlast(s_tlast),
        .s_axis_tuser(s_tuser),
        .cfg_cell_shift(cell_shift[3:0]),
        .point_ce(ingress_point_ce),
        .point_we(ingress_point_we),
        .point_addr(ingress_point_addr),
        .point_wdata(ingress_point_wdata),
        .point_rdata(point_rdata),
        .directory_ce(directory_ce),
        .directory_we(directory_we),
        .directory_addr(directory_addr),
        .directory_wdata(directory_wdata),
        .directory_rdata(directory_rdata),
        .source_descriptor_ce(ingress_source_ce),
        .source_descriptor_we(ingress_source_we),
        .source_descriptor_addr(ingress_source_addr),
        .source_descriptor_wdata(ingress_source_wdata),
        .source_descriptor_rdata(source_rdata),
        .target_keypoint_ce(target_keypoint_ce),
        .target_keypoint_we(target_keypoint_we),
        .target_keypoint_addr(target_keypoint_addr),
        .target_keypoint_wdata(target_keypoint_wdata),
        .target_keypoint_rdata(target_keypoint_rdata),
        .target_descriptor_ce(target_descriptor_ce),
        .target_descriptor_we(target_descriptor_we),
        .target_descriptor_addr(target_descriptor_addr),
        .target_descriptor_wdata(target_descriptor_wdata),
        .target_descriptor_rdata(target_descriptor_rdata),
        .point_count(point_count),
        .keypoint_count(keypoint_count),
        .keypoint_flags_seen(keypoint_flags_seen),
        .target_keypoint_count(target_keypoint_count),
        .target_descriptor_count(target_descriptor_count),
        .target_count(target_count),
        .overflow(overflow),
        .dropped_beats(dropped_beats)
    );

    egress u_egress (
        .clk(clk),
        .rst(rst),
        .start(egress_start),
        .done(egress_done),
        .busy(egress_busy),
        .keypoint_count(keypoint_count),
        .pose_rotation(pose_rotation),
        .pose_translation(pose_translation),
        .pose_inliers(pose_inliers),
        .pose_hypothesis(pose_hypothesis),
        .pose_valid(pose_valid),
        .pose_ready(pose_ready),
        .source_descriptor_ce(egress_source_ce),
        .source_descriptor_we(egress_source_we),
        .source_descriptor_addr(egress_source_addr),
        .source_descriptor_wdata(egress_source_wdata),
        .source_descriptor_rdata(source_rdata),
        .point_ce(egress_point_ce),
        .point_we(egress_point_we),
        .point_addr(egress_point_addr),
        .point_wdata(egress_point_wdata),
        .point_rdata(point_rdata),
        .m_axis_tdata(m_tdata),
        .m_axis_tvalid(m_tvalid_unit),
        .m_axis_tready(m_tready),
        .m_axis_tlast(m_tlast),
        .m_axis_tuser(m_tuser)
    );

    // model the macros: sample at the edge, register the output at the next
    logic [3:0][127:0] point_macro_out;
    logic [3:0] point_read_issued;
    logic [31:0] directory_macro_out;
    logic directory_read_issued;
    logic [255:0] source_macro_out;
    logic source_read_issued;

    for (genvar bank = 0; bank < 4; bank++) begin : g_point_bank
        always @(posedge clk) begin
            point_read_issued[bank] <= point_ce[bank] & ~point_we[bank];
            if (point_ce[bank] & point_we[bank]) begin
                point_rows[bank][point_addr[bank]] <= point_wdata[bank];
            end
            if (point_ce[bank] & ~point_we[bank]) begin
                point_macro_out[bank] <= point_rows[bank][point_addr[bank]];
            end
            if (point_read_issued[bank]) begin
                point_rdata[bank] <= point_macro_out[bank];
            end
        end
    end

    always @(posedge clk) begin
        directory_read_issued <= directory_ce & ~directory_we;
        if (directory_ce & directory_we) begin
            directory_rows[directory_addr] <= directory_wdata;
        end
        if (directory_ce & ~directory_we) begin
            directory_macro_out <= directory_rows[directory_addr];
        end
        if (directory_read_issued) begin
            directory_rdata <= directory_macro_out;
        end
    end

    always @(posedge clk) begin
        source_read_issued <= source_ce & ~source_we;
        if (source_ce & source_we) begin
            source_rows[source_addr] <= source_wdata;
        end
        if (source_ce & ~source_we) begin
            source_macro_out <= source_rows[source_addr];
        end
        if (source_read_issued) begin
            source_rdata <= source_macro_out;
        end
    end

    always @(posedge clk) begin
        if (target_keypoint_ce & target_keypoint_we) begin
            target_keypoint_rows[target_keypoint_addr] <= target_keypoint_wdata;
        end
        if (target_descriptor_ce & target_descriptor_we) begin
            target_descriptor_rows[target_descriptor_addr] <= target_descriptor_wdata;
        end
    end

    // check that no unit reads a memory that it only writes
    always @(posedge clk) begin
        if (!rst && !egress_phase) begin
            if ((target_keypoint_ce & ~target_keypoint_we) | (target_descriptor_ce & ~target_descriptor_we)) begin
                $display("ERROR: ingress read a target memory");
                errors++;
            end
        end
    end

    // drive the input stream with random gaps
    int beat_index = 0;
    int accepted = 0;
    logic feeding = 1'b0;
    logic reset_armed = 1'b0;

    always @(posedge clk) begin
        if (s_tvalid && s_tready) begin
            beat_index = beat_index + 1;
            accepted = accepted + 1;
            if (reset_armed && accepted == reset_after) begin
                rst <= 1'b1;
                reset_armed <= 1'b0;
            end
        end
        if (s_tvalid && !s_tready) begin
            s_tvalid <= 1'b1;
        end else if (feeding && beat_index < beat_total && $urandom_range(99) >= gap_percent) begin
            s_tvalid <= 1'b1;
            {s_tlast, s_tuser, s_tdata} <= beats[beat_index];
        end else begin
            s_tvalid <= 1'b0;
        end
    end

    // take the output stream with random stalls and compare it
    int out_index = 0;
    logic draining = 1'b0;
    logic final_taken = 1'b0;

    always @(posedge clk) begin
        if (!rst && egress_done !== final_taken) begin
            $display("ERROR: egress done is %b in the cycle after the last beat was %0s", egress_done, final_taken ? "taken" : "not taken");
            errors++;
        end
        final_taken = m_tvalid && m_tready && out_index == out_total - 1;
        if (m_tvalid && m_tready) begin
            if (out_index >= out_total) begin
                $display("ERROR: output beat %0d is beyond the %0d expected", out_index, out_total);
                errors++;
            end else if ({m_tlast, m_tuser, m_tdata} !== out_expected[out_index]) begin
                $display("ERROR: output beat %0d is %h, expected %h", out_index, {m_tlast, m_tuser, m_tdata}, out_expected[out_index]);
                errors++;
            end
            out_index = out_index + 1;
        end
        m_tready <= draining && ($urandom_range(99) >= stall_percent);
    end

    // check the ready and valid rules
    always @(posedge clk) begin
        if (s_tready_unit && !ingress_busy) begin
            $display("ERROR: s_axis_tready high outside a load");
            errors++;
        end
    end

    task automatic compare_word(input string name, input int row, input logic [255:0] actual, input logic [255:0] expected);
        if (actual !== expected) begin
            if (errors < 20) begin
                $display("ERROR: %s row %0d is %h, expected %h", name, row, actual, expected);
            end
            errors++;
        end
    endtask

    task automatic check_memories();
        for (int index = 0; index < 1024; index++) begin
            compare_word("point", index, 256'(point_rows[index % 4][index / 4]), 256'(point_expected[index]));
        end
        for (int row = 0; row < 256; row++) begin
            compare_word("directory", row, 256'(directory_rows[row]), 256'(directory_expected[row]));
            compare_word("source descriptor", row, source_rows[row], source_expected[row]);
            compare_word("target keypoint", row, 256'(target_keypoint_rows[row]), 256'(target_keypoint_expected[row]));
            compare_word("target descriptor", row, target_descriptor_rows[row], target_descriptor_expected[row]);
        end
    endtask

    task automatic check_status();
        logic [31:0] actual [0:7];
        string names [0:7];
        actual[0] = 32'(point_count);
        actual[1] = 32'(keypoint_count);
        actual[2] = 32'(keypoint_flags_seen);
        actual[3] = 32'(target_keypoint_count);
        actual[4] = 32'(target_descriptor_count);
        actual[5] = 32'(target_count);
        actual[6] = 32'(overflow);
        actual[7] = 32'(dropped_beats);
        names = '{"point_count", "keypoint_count", "keypoint_flags_seen", "target_keypoint_count",
                  "target_descriptor_count", "target_count", "overflow", "dropped_beats"};
        for (int item = 0; item < 8; item++) begin
            if (actual[item] !== status_expected[item]) begin
                $display("ERROR: %s is %0d, expected %0d", names[item], actual[item], status_expected[item]);
                errors++;
            end
        end
    endtask

    task automatic run_load(output int cycles);
        cycles = 0;
        @(negedge clk);
        ingress_start = 1'b1;
        @(negedge clk);
        ingress_start = 1'b0;
        feeding = 1'b1;
        cycles = 1;
        while (!ingress_done) begin
            @(negedge clk);
            cycles++;
            if (cycles > 200000) begin
                $display("ERROR: load did not finish");
                $finish;
            end
        end
        feeding = 1'b0;
    endtask

    // fill every row so that a stray or missing write shows
    task automatic fill_memories();
        for (int row = 0; row < 256; row++) begin
            for (int bank = 0; bank < 4; bank++) begin
                point_rows[bank][row] = '1;
            end
            directory_rows[row] = '1;
            source_rows[row] = '1;
            target_keypoint_rows[row] = '1;
            target_descriptor_rows[row] = '1;
        end
    endtask

    initial begin
        int load_cycles;
        int output_cycles;

        if (!$value$plusargs("dir=%s", case_dir)) begin
            $display("ERROR: no +dir");
            $finish;
        end
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("gap=%d", gap_percent));
        void'($value$plusargs("stall=%d", stall_percent));
        void'($value$plusargs("beats=%d", beat_total));
        void'($value$plusargs("taken=%d", taken_expected));
        void'($value$plusargs("out=%d", out_total));
        void'($value$plusargs("reset_after=%d", reset_after));
        void'($value$plusargs("pose_delay=%d", pose_delay));
        void'($value$plusargs("cell_shift=%d", cell_shift));
        void'($urandom(seed));

        $readmemh({case_dir, "/beats.hex"}, beats);
        $readmemh({case_dir, "/out.hex"}, out_expected);
        $readmemh({case_dir, "/points.hex"}, point_expected);
        $readmemh({case_dir, "/directory.hex"}, directory_expected);
        $readmemh({case_dir, "/source.hex"}, source_expected);
        $readmemh({case_dir, "/target_keypoints.hex"}, target_keypoint_expected);
        $readmemh({case_dir, "/target_descriptors.hex"}, target_descriptor_expected);
        $readmemh({case_dir, "/descriptors.hex"}, descriptor_rows);
        $readmemh({case_dir, "/status.hex"}, status_expected);
        $readmemh({case_dir, "/pose.hex"}, pose_words);

        for (int entry = 0; entry < 9; entry++) begin
            pose_rotation[entry] = pose_words[entry];
        end
        for (int axis = 0; axis < 3; axis++) begin
            pose_translation[axis] = pose_words[9 + axis];
        end
        pose_inliers = pose_words[12][8:0];
        pose_hypothesis = pose_words[13][11:0];
        pose_valid = pose_words[14][0];
        fill_memories();

        // reset
        repeat (4) @(negedge clk);
        rst = 1'b0;

        // interrupt a load with a reset in mid-traffic
        if (reset_after > 0) begin
            $display("load: reset after %0d beats", reset_after);
            @(negedge clk);
            ingress_start = 1'b1;
            @(negedge clk);
            ingress_start = 1'b0;
            feeding = 1'b1;
            reset_armed = 1'b1;
            wait (rst);
            @(negedge clk);
            @(negedge clk);
            if (accepted != reset_after) begin
                $display("ERROR: a beat was accepted in the reset cycle");
                errors++;
            end
            feeding = 1'b0;
            repeat (3) @(negedge clk);
            rst = 1'b0;
            accepted = 0;
        end

        // load
        $display("load: %0d beats offered, gaps %0d%%", beat_total - beat_index, gap_percent);
        run_load(load_cycles);
        $display("load: done after %0d cycles, %0d beats accepted", load_cycles, accepted);
        if (accepted != taken_expected) begin
            $display("ERROR: %0d beats accepted, expected %0d", accepted, taken_expected);
            errors++;
        end
        if (gap_percent == 0 && load_cycles != taken_expected + 261) begin
            $display("ERROR: load took %0d cycles, expected %0d", load_cycles, taken_expected + 261);
            errors++;
        end
        repeat (8) @(negedge clk);
        if (accepted != taken_expected) begin
            $display("ERROR: beats accepted after done");
            errors++;
        end
        check_status();
        check_memories();
        $display("load: memories and status checked, %0d errors", errors);

        // stand in for the feature unit
        for (int row = 0; row < 256; row++) begin
            if (row < int'(keypoint_count)) begin
                source_rows[row] = descriptor_rows[row];
            end
        end

        // output, with the pose arriving after pose_delay cycles
        egress_phase = 1'b1;
        @(negedge clk);
        egress_start = 1'b1;
        draining = 1'b1;
        @(negedge clk);
        egress_start = 1'b0;
        output_cycles = 1;
        fork
            begin
                repeat (pose_delay) @(negedge clk);
                pose_ready = 1'b1;
                @(negedge clk);
                pose_ready = 1'b0;
            end
        join_none
        while (!egress_done) begin
            @(negedge clk);
            output_cycles++;
            if (output_cycles > 200000) begin
                $display("ERROR: output did not finish");
                $finish;
            end
        end
        $display("output: done after %0d cycles, %0d beats", output_cycles, out_index);
        if (out_index != out_total) begin
            $display("ERROR: %0d output beats, expected %0d", out_index, out_total);
            errors++;
        end
        repeat (8) @(negedge clk);
        if (m_tvalid || egress_busy || ingress_busy) begin
            $display("ERROR: a unit is still active after done");
            errors++;
        end

        if (errors == 0) begin
            $display("STREAM PASS");
        end else begin
            $display("STREAM FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
