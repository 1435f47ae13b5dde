// Feature unit

module feature_unit (
    input  logic         clk,
    input  logic         rst,
    input  logic         start,
    output logic         done,
    output logic         busy,
    input  logic [8:0]   keypoint_count,

    output logic         query_valid,
    output logic [9:0]   query_index,
    input  logic         query_ready,
    input  logic         item_valid,
    input  logic         item_first,
    input  logic         item_last,
    input  logic [9:0]   item_index,
    input  logic [74:0]  item_point,
    input  logic [4:0]   item_count,

    output logic         source_descriptor_ce,
    output logic         source_descriptor_we,
    output logic [7:0]   source_descriptor_addr,
    output logic [255:0] source_descriptor_wdata,
    input  logic [255:0] source_descriptor_rdata
);

    localparam int QUEUE_DEPTH = 9;
    localparam int ENTRY_BITS = 54;
    localparam int TAG_BITS = 3;
    localparam int TAG_LAST = 2;
    localparam int TAG_OWN = 1;
    localparam int TAG_EMPTY = 0;

    typedef enum logic [2:0] {
        ISSUE_IDLE,
        ISSUE_OWN,
        ISSUE_WAIT,
        ISSUE_NEIGHBORS,
        ISSUE_END
    } issue_state_t;

    // run control
    logic                    running;
    logic [8:0]              keypoint_total;
    logic                    finished;

    // query issue
    issue_state_t            issue_state;
    logic [8:0]              keypoint_row;
    logic [8:0]              next_row;
    logic [9:0]              keypoint_index;
    logic [9:0]              next_index;
    logic                    next_index_valid;
    logic [3:0]              position;
    logic                    query_taken;

    // index reads and row writes
    logic                    read_pending;
    logic [7:0]              read_row;
    logic                    read_stage1;
    logic                    read_stage2;
    logic                    write_pending;
    logic [8:0]              rows_written;

    // item input
    logic [38:0]             query_point;
    logic signed [12:0]      normal_sum [3];
    logic [2:0][8:0]         item_offset;
    logic [2:0][7:0]         item_normal;
    logic                    expect_own;
    logic [4:0]              gathers_left;
    logic [15:0][9:0]        neighbor_list;
    logic [4:0]              neighbor_count;

    // item queue
    logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue;
    logic [3:0]              queue_head;
    logic [3:0]              queue_tail;
    logic [3:0]              queue_count;
    logic [ENTRY_BITS-1:0]   head;
    logic                    head_own;
    logic                    head_last;
    logic                    head_first;
    logic                    phase;
    logic [3:0]              end_gap;
    logic                    pop_query;
    logic                    pop_pair;
    logic                    pop;
    logic [23:0]             source_normal;

    // pair pipeline output
    logic                    pair_valid;
    logic [TAG_BITS-1:0]     pair_tag;
    logic [3:0]              alpha_bin;
    logic [3:0]              phi_bin;
    logic [3:0]              theta_bin;
    logic [2:0][3:0]         pair_bin;
    logic                    end_pending;
    logic                    end_own;
    logic [4:0]              end_count;
    logic [4:0]              pair_total;

    // histograms
    logic [2:0][10:0][4:0]   counts;
    logic                    own_waiting;
    logic [4:0]              own_count;
    logic                    own_load;
    logic                    neighbor_load;
    logic                    snapshot_load;
    logic                    snapshot_replace;
    logic [2:0][10:0][4:0]   snapshot;
    logic [12:0]             snapshot_weight;
    logic [2:0][17:0]        snapshot_product;
    logic                    snapshot_busy;
    logic [3:0]              snapshot_step;
    logic                    snapshot_adding;
    logic [2:0][10:0][17:0]  sums;
    logic [17:0]             total;
    logic                    sums_loaded;
    logic [4:0]              sums_pending;
    logic [9:0]              sums_index;
    logic [7:0]              sums_row;

    // normalization
    logic                    normalize_start;
    logic                    normalizing;
    logic [5:0]              normalize_step;
    logic                    normalized;
    logic [6:0]              quotient;
    logic [230:0]            row_bins;

    // Clamp the keypoint count to the descriptor rows
    assign keypoint_total = keypoint_count > 9'd256 ? 9'd256 : keypoint_count;
    assign next_row = keypoint_row + 9'd1;
    assign query_taken = query_valid && query_ready;

    // Run the phase from start to done
    assign finished = issue_state == ISSUE_END && rows_written == keypoint_total && !write_pending;

    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= running && finished && !done;
            if (start && !running) begin
                running <= 1'b1;
            end else if (done) begin
                running <= 1'b0;
            end
        end
    end

    assign busy = running;

    // Issue the keypoint query and then one query per neighbor
    always_ff @(posedge clk) begin
        if (rst) begin
            issue_state <= ISSUE_IDLE;
            query_valid <= 1'b0;
            next_index_valid <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            case (issue_state)
                ISSUE_IDLE: begin
                    if (start && !running) begin
                        keypoint_row <= 9'd0;
                        next_index_valid <= 1'b0;
                        if (keypoint_total == 9'd0) begin
                            issue_state <= ISSUE_END;
                        end else begin
                            read_pending <= 1'b1;
                            read_row <= 8'd0;
                            issue_state <= ISSUE_OWN;
                        end
                    end
                end

                ISSUE_OWN: begin
                    if (!query_valid && next_index_valid) begin
                        query_valid <= 1'b1;
                        query_index <= next_index;
                        keypoint_index <= next_index;
                        next_index_valid <= 1'b0;
                        if (next_row != keypoint_total) begin
                            read_pending <= 1'b1;
                            read_row <= next_row[7:0];
                        end
                    end
                    if (query_taken) begin
                        query_valid <= 1'b0;
                        issue_state <= ISSUE_WAIT;
                    end
                end

                // Offer no neighbor query until the own counts have left the counters,
                // because neighbor items would otherwise be counted on top of them.
                ISSUE_WAIT: begin
                    if (own_load) begin
                        position <= 4'd0;
                        if (own_count != 5'd0) begin
                            issue_state <= ISSUE_NEIGHBORS;
                        end else begin
                            keypoint_row <= next_row;
                            issue_state <= next_row == keypoint_total ? ISSUE_END : ISSUE_OWN;
                        end
                    end
                end

                ISSUE_NEIGHBORS: begin
                    if (!query_valid) begin
                        query_valid <= 1'b1;
                        query_index <= neighbor_list[position];
                    end
                    if (query_taken) begin
                        query_valid <= 1'b0;
                        position <= position + 4'd1;
                        if (5'(position) + 5'd1 == neighbor_count) begin
                            keypoint_row <= next_row;
                            issue_state <= next_row == keypoint_total ? ISSUE_END : ISSUE_OWN;
                        end
                    end
                end

                ISSUE_END: begin
                    if (done) begin
                        issue_state <= ISSUE_IDLE;
                    end
                end

                default: begin
                    issue_state <= ISSUE_IDLE;
                end
            endcase

            // Take the index two cycles after its read
            if (read_stage2) begin
                next_index <= source_descriptor_rdata[240:231];
                next_index_valid <= 1'b1;
            end
            if (source_descriptor_ce && !source_descriptor_we) begin
                read_pending <= 1'b0;
            end
        end
    end

    // Drive the descriptor port, a finished row ahead of an index read
    always_ff @(posedge clk) begin
        if (rst) begin
            source_descriptor_ce <= 1'b0;
            source_descriptor_we <= 1'b0;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
        end else begin
            source_descriptor_ce <= write_pending || (read_pending && !source_descriptor_ce);
            source_descriptor_we <= write_pending;
            source_descriptor_addr <= write_pending ? sums_row : read_row;
            read_stage1 <= source_descriptor_ce && !source_descriptor_we;
            read_stage2 <= read_stage1;
        end
    end

    // Write the bins from the low bits of the sums
    always_comb begin
        for (int feature = 0; feature < 3; feature++) begin
            for (int bin = 0; bin < 11; bin++) begin
                row_bins[7*(11*feature+bin) +: 7] = sums[feature][bin][6:0];
            end
        end
    end

    assign source_descriptor_wdata = {15'd0, sums_index, row_bins};

    // Keep the coordinates of the query in flight
    always_ff @(posedge clk) begin
        if (item_valid && item_first) begin
            query_point <= item_point[38:0];
        end
    end

    // Form the offset and round the normal of each item. Only the low 9 bits of the offset are
    // kept, because no neighbor lies more than 255 cm from its query.
    always_comb begin
        for (int i = 0; i < 3; i++) begin
            item_offset[i] = item_point[13*i +: 9] - query_point[13*i +: 9];
            normal_sum[i] = signed'({item_point[39+12*i+11], item_point[39+12*i +: 12]}) + 13'sd16;
            item_normal[i] = normal_sum[i][12:5];
        end
    end

    // Tell the keypoint gather from the neighbor gathers
    always_ff @(posedge clk) begin
        if (rst || (start && !running)) begin
            expect_own <= 1'b1;
            gathers_left <= 5'd0;
        end else if (item_valid && item_last) begin
            if (expect_own) begin
                gathers_left <= item_count;
                expect_own <= item_count == 5'd0;
                neighbor_count <= item_count;
            end else begin
                gathers_left <= gathers_left - 5'd1;
                expect_own <= gathers_left == 5'd1;
            end
        end
    end

    // Collect the keypoint's neighbor list
    always_ff @(posedge clk) begin
        if (item_valid && !item_first && expect_own) begin
            neighbor_list <= {neighbor_list[14:0], item_index};
        end
    end

    // Queue the items, since the gather delivers up to one a cycle and a pair takes two
    always_ff @(posedge clk) begin
        if (item_valid) begin
            queue[queue_tail] <= {expect_own, item_last, item_first, item_normal, item_offset};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_head <= 4'd0;
            queue_tail <= 4'd0;
            queue_count <= 4'd0;
        end else begin
            if (item_valid) begin
                queue_tail <= queue_tail == 4'(QUEUE_DEPTH - 1) ? 4'd0 : queue_tail + 4'd1;
            end
            if (pop) begin
                queue_head <= queue_head == 4'(QUEUE_DEPTH - 1) ? 4'd0 : queue_head + 4'd1;
            end
            queue_count <= queue_count + 4'(item_valid) - 4'(pop);
        end
    end

    assign head = queue[queue_head];
    assign head_own = head[53];
    assign head_last = head[52];
    assign head_first = head[51];

    // Take a query item at once, and start a pair only on phase 0 and only 13 cycles or more after the
    // previous end of a gather. The shared units of the pair pipeline rely on the fixed phase, and the
    // end spacing leaves the snapshot time to be added.
    assign pop_query = queue_count != 4'd0 && head_first && !head_last;
    assign pop_pair = queue_count != 4'd0 && (!head_first || head_last) && !phase
                      && (!head_last || end_gap == 4'd0);
    assign pop = pop_query || pop_pair;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= 1'b0;
            end_gap <= 4'd0;
        end else begin
            phase <= !phase;
            if (pop_pair && head_last) begin
                end_gap <= 4'd12;
            end else if (end_gap != 4'd0) begin
                end_gap <= end_gap - 4'd1;
            end
        end
    end

    // Keep the rounded normal of the query whose pairs are leaving the queue
    always_ff @(posedge clk) begin
        if (pop_query) begin
            source_normal <= head[50:27];
        end
    end

    feature_pair #(
        .TAG_BITS (TAG_BITS)
    ) u_pair (
        .clk           (clk),
        .rst           (rst),
        .in_valid      (pop_pair),
        .in_tag        ({head_last, head_own, head_first}),
        .offset        (head[26:0]),
        .source_normal (source_normal),
        .target_normal (head[50:27]),
        .out_valid     (pair_valid),
        .out_tag       (pair_tag),
        .alpha_bin     (alpha_bin),
        .phi_bin       (phi_bin),
        .theta_bin     (theta_bin)
    );

    assign pair_bin[0] = alpha_bin;
    assign pair_bin[1] = phi_bin;
    assign pair_bin[2] = theta_bin;

    // Act on the end of a gather one cycle after its last pair is counted
    always_ff @(posedge clk) begin
        if (rst) begin
            end_pending <= 1'b0;
        end else begin
            end_pending <= pair_valid && pair_tag[TAG_LAST];
        end
    end

    // Count the pairs of the gather that is leaving the pipeline
    always_ff @(posedge clk) begin
        if (rst) begin
            pair_total <= 5'd0;
        end else if (pair_valid) begin
            pair_total <= pair_tag[TAG_LAST] ? 5'd0 : pair_total + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        end_own <= pair_tag[TAG_OWN];
        end_count <= pair_total + 5'(!pair_tag[TAG_EMPTY]);
    end

    assign neighbor_load = end_pending && !end_own;
    assign own_load = own_waiting && !sums_loaded;
    assign snapshot_load = neighbor_load || own_load;

    // Count the pairs of the gather in flight
    always_ff @(posedge clk) begin
        if (rst) begin
            counts <= '0;
        end else if (snapshot_load) begin
            counts <= '0;
        end else if (pair_valid && !pair_tag[TAG_EMPTY]) begin
            for (int feature = 0; feature < 3; feature++) begin
                for (int bin = 0; bin < 11; bin++) begin
                    if (pair_bin[feature] == 4'(bin)) begin
                        counts[feature][bin] <= counts[feature][bin] + 5'd1;
                    end
                end
            end
        end
    end

    // Hold the keypoint's own counts until the sums are free
    always_ff @(posedge clk) begin
        if (rst || (start && !running)) begin
            own_waiting <= 1'b0;
        end else if (end_pending && end_own) begin
            own_waiting <= 1'b1;
            own_count <= end_count;
        end else if (own_load) begin
            own_waiting <= 1'b0;
        end
    end

    // Copy the counts and weight them into the sums over 12 cycles. The keypoint's own counts take the
    // same path with a weight of 4096 and replace the previous keypoint's bins.
    always_ff @(posedge clk) begin
        if (rst || (start && !running)) begin
            snapshot_busy <= 1'b0;
        end else if (snapshot_load) begin
            snapshot_busy <= 1'b1;
            snapshot_step <= 4'd0;
            snapshot_replace <= own_load;
        end else if (snapshot_busy) begin
            snapshot_step <= snapshot_step + 4'd1;
            if (snapshot_step == 4'd11) begin
                snapshot_busy <= 1'b0;
            end
        end
    end

    assign snapshot_adding = snapshot_busy && snapshot_step != 4'd0;

    // Form each head's product a cycle before it is added
    always_ff @(posedge clk) begin
        if (snapshot_load) begin
            snapshot <= counts;
            snapshot_weight <= own_load ? 13'd4096 : reciprocal(end_count);
        end else begin
            for (int feature = 0; feature < 3; feature++) begin
                snapshot[feature] <= {5'd0, snapshot[feature][10:1]};
            end
        end
        for (int feature = 0; feature < 3; feature++) begin
            snapshot_product[feature] <= 18'(snapshot[feature][0]) * 18'(snapshot_weight);
        end
    end

    // Weight and drain the sums
    always_ff @(posedge clk) begin
        if (snapshot_adding) begin
            for (int feature = 0; feature < 3; feature++) begin
                sums[feature] <= {(snapshot_replace ? 18'd0 : sums[feature][0]) + snapshot_product[feature],
                                  sums[feature][10:1]};
            end
        end else if (normalizing) begin
            sums[0] <= {sums[1][0], sums[0][10:1]};
            sums[1] <= {sums[2][0], sums[1][10:1]};
            sums[2] <= {18'(quotient), sums[2][10:1]};
        end
    end

    // Track the gathers that still owe counts to the sums
    assign normalize_start = sums_loaded && sums_pending == 5'd0 && !snapshot_busy && !normalizing
                             && !normalized;

    always_ff @(posedge clk) begin
        if (rst || (start && !running)) begin
            sums_loaded <= 1'b0;
        end else if (own_load) begin
            sums_loaded <= 1'b1;
            sums_pending <= own_count;
            sums_index <= keypoint_index;
            sums_row <= keypoint_row[7:0];
            total <= {1'b0, own_count, 12'd0};
        end else begin
            if (neighbor_load) begin
                total <= total + 18'(weighted_count(end_count));
            end
            if (snapshot_busy && snapshot_step == 4'd11 && !snapshot_replace) begin
                sums_pending <= sums_pending - 5'd1;
            end
            if (source_descriptor_ce && source_descriptor_we) begin
                sums_loaded <= 1'b0;
            end
        end
    end

    // Send the 33 sums through the divider and shift the quotients in behind them. The chain shifts 41
    // times, because each quotient appears 8 cycles after its sum, so bin 0 ends at the head.
    always_ff @(posedge clk) begin
        if (rst || (start && !running)) begin
            normalizing <= 1'b0;
            normalized <= 1'b0;
            write_pending <= 1'b0;
            rows_written <= 9'd0;
        end else begin
            if (normalize_start) begin
                normalizing <= 1'b1;
                normalize_step <= 6'd0;
            end else if (normalizing) begin
                normalize_step <= normalize_step + 6'd1;
                if (normalize_step == 6'd40) begin
                    normalizing <= 1'b0;
                    normalized <= 1'b1;
                    write_pending <= 1'b1;
                end
            end
            if (write_pending) begin
                write_pending <= 1'b0;
                rows_written <= rows_written + 9'd1;
            end
            if (own_load) begin
                normalized <= 1'b0;
            end
        end
    end

    feature_divider u_divider (
        .clk      (clk),
        .sum      (sums[0][0]),
        .total    (total),
        .quotient (quotient)
    );

    function automatic logic [12:0] reciprocal(input logic [4:0] count);
        case (count)
            5'd1: reciprocal = 13'd4096;
            5'd2: reciprocal = 13'd2048;
            5'd3: reciprocal = 13'd1365;
            5'd4: reciprocal = 13'd1024;
            5'd5: reciprocal = 13'd819;
            5'd6: reciprocal = 13'd683;
            5'd7: reciprocal = 13'd585;
            5'd8: reciprocal = 13'd512;
            5'd9: reciprocal = 13'd455;
            5'd10: reciprocal = 13'd410;
            5'd11: reciprocal = 13'd372;
            5'd12: reciprocal = 13'd341;
            5'd13: reciprocal = 13'd315;
            5'd14: reciprocal = 13'd293;
            5'd15: reciprocal = 13'd273;
            5'd16: reciprocal = 13'd256;
            default: reciprocal = 13'd0;
        endcase
    endfunction

    function automatic logic [12:0] weighted_count(input logic [4:0] count);
        case (count)
            5'd1, 5'd2, 5'd4, 5'd8, 5'd16: weighted_count = 13'd4096;
            5'd3, 5'd5, 5'd7, 5'd9, 5'd13, 5'd15: weighted_count = 13'd4095;
            5'd6: weighted_count = 13'd4098;
            5'd10: weighted_count = 13'd4100;
            5'd11, 5'd12: weighted_count = 13'd4092;
            5'd14: weighted_count = 13'd4102;
            default: weighted_count = 13'd0;
        endcase
    endfunction

    // A neighbor gather must not end while the previous one is still being weighted
    assert property (@(posedge clk) disable iff (rst) !(snapshot_load && snapshot_busy));

    // The queue must never overflow
    assert property (@(posedge clk) disable iff (rst) !(item_valid && queue_count == 4'(QUEUE_DEPTH) && !pop));

endmodule
