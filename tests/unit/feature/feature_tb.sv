// Feature unit bench
module feature_tb;

    localparam int RECORD = 19;
    localparam int ROW_BITS = 256;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         start = 1'b0;
    logic         done;
    logic         busy;
    logic [8:0]   keypoint_count;
    logic         query_valid;
    logic [9:0]   query_index;
    logic         query_ready;
    logic         item_valid = 1'b0;
    logic         item_first = 1'b0;
    logic         item_last = 1'b0;
    logic [9:0]   item_index = '0;
    logic [74:0]  item_point = '0;
    logic [4:0]   item_count = '0;
    logic         source_descriptor_ce;
    logic         source_descriptor_we;
    logic [7:0]   source_descriptor_addr;
    logic [255:0] source_descriptor_wdata;
    logic [255:0] source_descriptor_rdata;

    logic [74:0]  points [1024];
    logic [31:0]  records [RECORD*1024];
    logic [255:0] initial_rows [256];
    logic [255:0] expected [256];
    logic [31:0]  setup [4];
    logic [255:0] rows [256];

    always #1 clk = ~clk;

    feature_unit dut (.*);

    // model the descriptor macro and its output flop
    logic [255:0] macro_word;
    logic         macro_sent = 1'b0;

    always @(posedge clk) begin
        if (source_descriptor_ce) begin
            if (source_descriptor_we) begin
                rows[source_descriptor_addr] <= source_descriptor_wdata;
            end else begin
                macro_word <= rows[source_descriptor_addr];
            end
        end
        macro_sent <= source_descriptor_ce && !source_descriptor_we;
        if (macro_sent) begin
            source_descriptor_rdata <= macro_word;
        end
    end

    // behavioural gather with the model's cycle counts
    int    cycle = 0;
    int    walk_left = 0;
    int    pending_index [$];
    int    pending_at [$];
    bit    pending_first [$];
    bit    pending_last [$];
    int    pending_count [$];
    int    pause_seed = 7;
    bit    paused = 1'b0;

    assign query_ready = !rst && walk_left == 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        item_valid <= 1'b0;
        item_first <= 1'b0;
        item_last <= 1'b0;
        if (rst) begin
            walk_left <= 0;
            pending_index.delete();
            pending_at.delete();
            pending_first.delete();
            pending_last.delete();
            pending_count.delete();
        end else begin
            if (walk_left > 0) begin
                walk_left <= walk_left - 1;
            end
            if (query_valid && query_ready) begin
                int base;
                int count;
                base = RECORD * int'(query_index);
                count = int'(records[base]);
                walk_left <= int'(records[base+1]) - 1;
                for (int k = 0; k <= count; k++) begin
                    pending_index.push_back(k == 0 ? int'(query_index) : int'(records[base+2+k]));
                    pending_at.push_back(cycle + int'(records[base+2]) + k);
                    pending_first.push_back(k == 0);
                    pending_last.push_back(k == count);
                    pending_count.push_back(count);
                end
            end

            // emit one item a cycle, pausing for a cycle at most once between the items of a query
            pause_seed = (pause_seed * 1103515245 + 12345) & 32'h7fffffff;
            if (pending_at.size() > 0 && pending_at[0] <= cycle + 1 && !pending_first[0] && !paused
                    && (pause_seed % 11) == 0) begin
                paused = 1'b1;
            end else if (pending_at.size() > 0 && pending_at[0] <= cycle + 1) begin
                if (pending_first[0]) begin
                    paused = 1'b0;
                end
                item_valid <= 1'b1;
                item_first <= pending_first[0];
                item_last <= pending_last[0];
                item_index <= 10'(pending_index[0]);
                item_point <= points[pending_index[0]];
                item_count <= 5'(pending_count[0]);
                void'(pending_index.pop_front());
                void'(pending_at.pop_front());
                void'(pending_first.pop_front());
                void'(pending_last.pop_front());
                void'(pending_count.pop_front());
            end
        end
    end

    // watch busy and done
    int done_pulses = 0;
    always @(posedge clk) begin
        if (!rst && done) begin
            done_pulses <= done_pulses + 1;
            if (!busy) begin
                $error("done without busy");
            end
        end
    end

    task automatic pulse_start();
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
    endtask

    task automatic wait_done(output int cycles);
        int begin_cycle;
        begin_cycle = cycle;
        while (!done) begin
            @(posedge clk);
            if (cycle - begin_cycle > 400000) begin
                $display("BENCH FAIL: no done after %0d cycles", cycle - begin_cycle);
                $finish;
            end
        end
        cycles = cycle - begin_cycle;
        @(posedge clk);
    endtask

    function automatic int compare_rows(int count);
        int errors;
        errors = 0;
        for (int row = 0; row < 256; row++) begin
            logic [255:0] want;
            want = row < count ? expected[row] : initial_rows[row];
            if (rows[row] !== want) begin
                if (errors < 8) begin
                    $display("  row %0d: got %h", row, rows[row]);
                    $display("  row %0d: want %h", row, want);
                end
                errors++;
            end
        end
        return errors;
    endfunction

    initial begin
        string folder;
        int    count;
        int    cycles;
        int    errors;
        int    abort_after;

        if (!$value$plusargs("data=%s", folder)) begin
            folder = "build/feature/unit/random";
        end
        $readmemh({folder, "/points.hex"}, points);
        $readmemh({folder, "/records.hex"}, records);
        $readmemh({folder, "/rows.hex"}, initial_rows);
        $readmemh({folder, "/expected.hex"}, expected);
        $readmemh({folder, "/setup.hex"}, setup);
        count = int'(setup[0]);
        abort_after = int'(setup[1]);
        keypoint_count = 9'(count);
        errors = 0;

        // run once from reset
        rows = initial_rows;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        $display("run 1: %0d keypoints", count);
        pulse_start();
        wait_done(cycles);
        errors += compare_rows(count);
        $display("run 1: %0d cycles, %0d per keypoint, %0d row errors", cycles, cycles / (count > 0 ? count : 1), errors);

        // reset in mid-run, then run again from the loaded rows
        if (abort_after > 0) begin
            rows = initial_rows;
            pulse_start();
            repeat (abort_after) @(posedge clk);
            @(negedge clk);
            rst = 1'b1;
            repeat (4) @(negedge clk);
            rst = 1'b0;
            if (busy || query_valid || source_descriptor_ce) begin
                $display("BENCH FAIL: outputs active after reset");
                $finish;
            end
            rows = initial_rows;
            $display("run 2: reset after %0d cycles, then a full run", abort_after);
            pulse_start();
            wait_done(cycles);
            errors += compare_rows(count);
            $display("run 2: %0d cycles, %0d row errors in all", cycles, errors);
        end

        // a second start works from the finished rows, whose index fields are unchanged
        pulse_start();
        wait_done(cycles);
        errors += compare_rows(count);
        $display("run 3: restart on written rows, %0d row errors in all", errors);

        // no keypoints: done without touching a row
        keypoint_count = 9'd0;
        pulse_start();
        wait_done(cycles);
        errors += compare_rows(count);
        $display("run 4: no keypoints, done after %0d cycles, %0d row errors in all", cycles, errors);
        if (cycles > 4) begin
            $display("BENCH FAIL: done took %0d cycles without keypoints", cycles);
            errors++;
        end

        if (done_pulses != (abort_after > 0 ? 4 : 3)) begin
            $display("BENCH FAIL: %0d done pulses", done_pulses);
        end else if (errors != 0) begin
            $display("BENCH FAIL: %0d row errors", errors);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
