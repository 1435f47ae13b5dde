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

    localparam int TAG_BITS = 8;
    localparam int TAG_FIRST = 7;
    localparam int TAG_LAST = 6;
    localparam int TAG_OWN = 5;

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
    logic                    item_valid_r;
    logic                    item_first_r;
    logic                    item_last_r;
    logic [9:0]              item_index_r;
    logic [74:0]             item_point_r;
    logic [4:0]              item_count_r;
    logic [74:0]             source_point;
    logic                    expect_own;
    logic [4:0]              gathers_left;
    logic [15:0][9:0]        neighbor_list;
    logic [4:0]              neighbor_count;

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

    // histograms
    logic [2:0][10:0][4:0]   counts;
    logic                    own_waiting;
    logic [4:0]              own_count;
    logic                    own_load;
    logic                    snapshot_load;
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
    logic [17:0]             normalize_total;
    logic                    collecting;
    logic                    quotient_valid;
    logic [6:0]              quotient;
    logic [5:0]              collected;
    logic [230:0]            row_bins;
    logic [9:0]              row_index;
    logic [7:0]              row_address;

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
            source_descriptor_addr <= write_pending ? row_address : read_row;
            read_stage1 <= source_descriptor_ce && !source_descriptor_we;
            read_stage2 <= read_stage1;
        end
    end

    assign source_descriptor_wdata = {15'd0, row_index, row_bins};

    // Register the items
    always_ff @(posedge clk) begin
        if (rst) begin
            item_valid_r <= 1'b0;
        end else begin
            item_valid_r <= item_valid;
        end
    end

    always_ff @(posedge clk) begin
        item_first_r <= item_first;
        item_last_r <= item_last;
        item_index_r <= item_index;
        item_point_r <= item_point;
        item_count_r <= item_count;
    end

    // Keep the query point of the gather in flight
    always_ff @(posedge clk) begin
        if (item_valid_r && item_first_r) begin
            source_point <= item_point_r;
        end
    end

    // Tell the keypoint gather from the neighbor gathers
    always_ff @(posedge clk) begin
        if (rst || (start && !running)) begin
            expect_own <= 1'b1;
            gathers_left <= 5'd0;
        end else if (item_valid_r && item_last_r) begin
            if (expect_own) begin
                gathers_left <= item_count_r;
                expect_own <= item_count_r == 5'd0;
                neighbor_count <= item_count_r;
            end else begin
                gathers_left <= gathers_left - 5'd1;
                expect_own <= gathers_left == 5'd1;
            end
        end
    end

    // Collect the keypoint's neighbor list
    always_ff @(posedge clk) begin
        if (item_valid_r && !item_first_r && expect_own) begin
            neighbor_list <= {neighbor_list[14:0], item_index_r};
        end
    end

    feature_pair #(
        .TAG_BITS (TAG_BITS)
    ) u_pair (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (item_valid_r),
        .in_tag       ({item_first_r, item_last_r, expect_own, item_count_r}),
        .source_point (source_point),
        .target_point (item_point_r),
        .out_valid    (pair_valid),
        .out_tag      (pair_tag),
        .alpha_bin    (alpha_bin),
        .phi_bin      (phi_bin),
        .theta_bin    (theta_bin)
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

    always_ff @(posedge clk) begin
        end_own <= pair_tag[TAG_OWN];
        end_count <= pair_tag[4:0];
    end

    assign snapshot_load = end_pending && !end_own;
    assign own_load = own_waiting && !sums_loaded;

    // Count the pairs of the gather in flight
    always_ff @(posedge clk) begin
        if (rst) begin
            counts <= '0;
        end else if (snapshot_load || own_load) begin
            counts <= '0;
        end else if (pair_valid && !pair_tag[TAG_FIRST]) begin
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

    // Copy a neighbor's counts and weight them into the sums over 12 cycles
    always_ff @(posedge clk) begin
        if (rst || (start && !running)) begin
            snapshot_busy <= 1'b0;
        end else if (snapshot_load) begin
            snapshot_busy <= 1'b1;
            snapshot_step <= 4'd0;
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
            snapshot_weight <= reciprocal(end_count);
        end else if (snapshot_busy) begin
            for (int feature = 0; feature < 3; feature++) begin
                snapshot[feature] <= {5'd0, snapshot[feature][10:1]};
                snapshot_product[feature] <= 18'(snapshot[feature][0]) * 18'(snapshot_weight);
            end
        end
    end

    // Load, weight and drain the sums
    always_ff @(posedge clk) begin
        if (own_load) begin
            for (int feature = 0; feature < 3; feature++) begin
                for (int bin = 0; bin < 11; bin++) begin
                    sums[feature][bin] <= {1'b0, counts[feature][bin], 12'd0};
                end
            end
        end else if (snapshot_adding) begin
            for (int feature = 0; feature < 3; feature++) begin
                sums[feature] <= {sums[feature][0] + snapshot_product[feature], sums[feature][10:1]};
            end
        end else if (normalizing) begin
            sums[0] <= {sums[1][0], sums[0][10:1]};
            sums[1] <= {sums[2][0], sums[1][10:1]};
            sums[2] <= {sums[0][0], sums[2][10:1]};
        end
    end

    // Track the gathers that still owe counts to the sums
    assign normalize_start = sums_loaded && sums_pending == 5'd0 && !snapshot_busy && !normalizing
                             && !collecting;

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
            if (snapshot_load) begin
                total <= total + 18'(weighted_count(end_count));
            end
            if (snapshot_busy && snapshot_step == 4'd11) begin
                sums_pending <= sums_pending - 5'd1;
            end
            if (normalizing && normalize_step == 6'd32) begin
                sums_loaded <= 1'b0;
            end
        end
    end

    // Send the 33 sums through the divider
    always_ff @(posedge clk) begin
        if (rst || (start && !running)) begin
            normalizing <= 1'b0;
            collecting <= 1'b0;
            write_pending <= 1'b0;
            rows_written <= 9'd0;
        end else begin
            if (normalize_start) begin
                normalizing <= 1'b1;
                collecting <= 1'b1;
                normalize_step <= 6'd0;
                normalize_total <= total;
                row_index <= sums_index;
                row_address <= sums_row;
            end else if (normalizing) begin
                normalize_step <= normalize_step + 6'd1;
                if (normalize_step == 6'd32) begin
                    normalizing <= 1'b0;
                end
            end
            if (quotient_valid && collected == 6'd32) begin
                write_pending <= 1'b1;
            end
            if (write_pending) begin
                write_pending <= 1'b0;
                collecting <= 1'b0;
                rows_written <= rows_written + 9'd1;
            end
        end
    end

    feature_divider u_divider (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (normalizing),
        .sum       (sums[0][0]),
        .total     (normalize_total),
        .out_valid (quotient_valid),
        .quotient  (quotient)
    );

    // Shift the bins into the row, bin 0 ending lowest
    always_ff @(posedge clk) begin
        if (normalize_start) begin
            collected <= 6'd0;
        end else if (quotient_valid) begin
            row_bins <= {quotient, row_bins[230:7]};
            collected <= collected + 6'd1;
        end
    end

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

endmodule
