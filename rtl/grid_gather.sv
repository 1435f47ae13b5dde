// Grid gather unit
module grid_gather (
    input  logic              clk,
    input  logic              rst,
    input  logic [7:0]        cfg_radius,
    input  logic [3:0]        cfg_cell_shift,
    input  logic              query_valid,
    input  logic [9:0]        query_index,
    output logic              query_ready,
    output logic              item_valid,
    output logic              item_first,
    output logic              item_last,
    output logic [9:0]        item_index,
    output logic [74:0]       item_point,
    output logic [4:0]        item_count,
    output logic [3:0]        point_ce,
    output logic [3:0]        point_we,
    output logic [3:0][7:0]   point_addr,
    output logic [3:0][127:0] point_wdata,
    input  logic [3:0][127:0] point_rdata,
    output logic              directory_ce,
    output logic              directory_we,
    output logic [7:0]        directory_addr,
    output logic [31:0]       directory_wdata,
    input  logic [31:0]       directory_rdata
);

    logic                  query_taken;
    logic [9:0]            current_query;
    logic                  front_read;
    logic                  front_wait;
    logic                  front_capture;
    logic [38:0]           query_word;
    logic signed [12:0]    query_x;
    logic signed [12:0]    query_y;
    logic signed [12:0]    query_z;
    logic signed [12:0]    cell_x;
    logic signed [12:0]    cell_y;
    logic signed [12:0]    cell_z;
    logic [38:0]           query_point;
    logic [7:0]            radius;
    logic [15:0]           radius_product;
    logic [15:0]           radius_squared;

    logic                  walking;
    logic                  finish;
    logic [3:0]            walk_ce;
    logic [3:0][7:0]       walk_row;
    logic [3:0][10:0]      next_point;
    logic [3:0]            candidate_sent;
    logic [3:0]            candidate_arriving;
    logic [3:0][7:0]       row_sent;
    logic [3:0][7:0]       row_arriving;
    logic [3:0]            lane_valid;
    logic [3:0][9:0]       lane_index;
    logic [3:0]            sorted_valid;
    logic [3:0][9:0]       sorted_index;
    logic                  head_valid;
    logic [9:0]            head_index;
    logic                  second_valid;

    logic [9:0]            emit_query;
    logic [2:0]            drain;
    logic                  emit_query_pending;
    logic                  emit_neighbors;
    logic [4:0]            emitted;
    logic                  emit_query_read;
    logic                  emit_neighbor_read;
    logic                  emit_ce;
    logic [9:0]            emit_index;
    logic [1:0]            tag_valid;
    logic [1:0]            tag_first;
    logic [1:0]            tag_last;
    logic [1:0][9:0]       tag_index;
    logic [1:0][4:0]       tag_count;

    // accept a query while the walk is idle
    assign query_ready = !rst && !front_read && !front_wait && !front_capture && (!walking || finish);
    assign query_taken = query_valid && query_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            front_read <= 1'b0;
            front_wait <= 1'b0;
            front_capture <= 1'b0;
        end else begin
            front_read <= query_taken;
            front_wait <= front_read;
            front_capture <= front_wait;
        end
        if (query_taken) begin
            current_query <= query_index;
        end
    end

    // hold the query coordinates and find its cell
    assign query_word = point_rdata[current_query[1:0]][38:0];
    assign query_x = query_word[12:0];
    assign query_y = query_word[25:13];
    assign query_z = query_word[38:26];
    assign cell_x = query_x >>> cfg_cell_shift;
    assign cell_y = query_y >>> cfg_cell_shift;
    assign cell_z = query_z >>> cfg_cell_shift;

    always_ff @(posedge clk) begin
        if (front_capture) begin
            query_point <= query_word;
        end
    end

    // square the radius from a registered copy
    gather_square u_radius_square (
        .value  (radius),
        .square (radius_product)
    );

    always_ff @(posedge clk) begin
        radius <= cfg_radius;
        radius_squared <= radius_product;
    end

    // walk the chains
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            next_point[bank] = point_rdata[bank][86:76];
        end
    end

    gather_walk u_walk (
        .clk            (clk),
        .rst            (rst),
        .start          (front_capture),
        .cell_x         (cell_x[2:0]),
        .cell_y         (cell_y[2:0]),
        .cell_z         (cell_z[1:0]),
        .head           (directory_rdata[10:0]),
        .next_point     (next_point),
        .walking        (walking),
        .finish         (finish),
        .directory_ce   (directory_ce),
        .directory_addr (directory_addr),
        .point_ce       (walk_ce),
        .point_row      (walk_row)
    );

    assign directory_we = 1'b0;
    assign directory_wdata = '0;

    // tag walk reads, leaving out the query itself
    // The check is made at issue, no later than the end cycle, because the next query can replace
    // current_query at the end of that cycle.
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (rst) begin
                candidate_sent[bank] <= 1'b0;
                candidate_arriving[bank] <= 1'b0;
            end else begin
                candidate_sent[bank] <= walk_ce[bank] && {walk_row[bank], 2'(bank)} != current_query;
                candidate_arriving[bank] <= candidate_sent[bank];
            end
            row_sent[bank] <= walk_row[bank];
            row_arriving[bank] <= row_sent[bank];
        end
    end

    // test the returning points
    for (genvar bank = 0; bank < 4; bank++) begin : g_lane
        gather_distance u_distance (
            .clk            (clk),
            .rst            (rst),
            .valid          (candidate_arriving[bank]),
            .index          ({row_arriving[bank], 2'(bank)}),
            .point          (point_rdata[bank][38:0]),
            .query          (query_point),
            .radius_squared (radius_squared),
            .neighbor_valid (lane_valid[bank]),
            .neighbor_index (lane_index[bank])
        );
    end

    gather_sort u_sort (
        .clk          (clk),
        .rst          (rst),
        .valid        (lane_valid),
        .index        (lane_index),
        .sorted_valid (sorted_valid),
        .sorted_index (sorted_index)
    );

    gather_keep u_keep (
        .clk             (clk),
        .rst             (rst),
        .candidate_valid (sorted_valid),
        .candidate_index (sorted_index),
        .shift           (emit_neighbor_read),
        .head_valid      (head_valid),
        .head_index      (head_index),
        .second_valid    (second_valid)
    );

    // wait for the last merge after the walk ends
    always_ff @(posedge clk) begin
        if (rst) begin
            drain <= 3'd0;
        end else if (finish) begin
            drain <= 3'd6;
        end else if (drain != 3'd0) begin
            drain <= drain - 3'd1;
        end
        if (finish) begin
            emit_query <= current_query;
        end
    end

    // re-read the query point, then each neighbor
    // The emission skips a cycle in which the next query's point is read.
    assign emit_query_read = emit_query_pending && !front_read;
    assign emit_neighbor_read = emit_neighbors && !front_read;
    assign emit_ce = emit_query_read || emit_neighbor_read;
    assign emit_index = emit_query_read ? emit_query : head_index;

    always_ff @(posedge clk) begin
        if (rst) begin
            emit_query_pending <= 1'b0;
            emit_neighbors <= 1'b0;
        end else begin
            if (drain == 3'd1) begin
                emit_query_pending <= 1'b1;
            end else if (emit_query_read) begin
                emit_query_pending <= 1'b0;
            end
            if (emit_query_read) begin
                emit_neighbors <= head_valid;
            end else if (emit_neighbor_read) begin
                emit_neighbors <= second_valid;
            end
        end
        if (emit_query_read) begin
            emitted <= 5'd0;
        end else if (emit_neighbor_read) begin
            emitted <= emitted + 5'd1;
        end
    end

    // drive the banks
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            point_we[bank] = 1'b0;
            point_wdata[bank] = '0;
            if (front_read && current_query[1:0] == 2'(bank)) begin
                point_ce[bank] = 1'b1;
                point_addr[bank] = current_query[9:2];
            end else if (emit_ce && emit_index[1:0] == 2'(bank)) begin
                point_ce[bank] = 1'b1;
                point_addr[bank] = emit_index[9:2];
            end else begin
                point_ce[bank] = walk_ce[bank];
                point_addr[bank] = walk_row[bank];
            end
        end
    end

    // carry each item to its returning word
    always_ff @(posedge clk) begin
        if (rst) begin
            tag_valid <= 2'b00;
        end else begin
            tag_valid <= {tag_valid[0], emit_ce};
        end
        tag_first[0] <= emit_query_read;
        tag_last[0] <= emit_query_read ? !head_valid : !second_valid;
        tag_index[0] <= emit_index;
        tag_count[0] <= emit_query_read ? 5'd0 : emitted + 5'd1;
        tag_first[1] <= tag_first[0];
        tag_last[1] <= tag_last[0];
        tag_index[1] <= tag_index[0];
        tag_count[1] <= tag_count[0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            item_valid <= 1'b0;
            item_first <= 1'b0;
            item_last <= 1'b0;
        end else begin
            item_valid <= tag_valid[1];
            item_first <= tag_valid[1] && tag_first[1];
            item_last <= tag_valid[1] && tag_last[1];
        end
        item_index <= tag_index[1];
        item_count <= tag_count[1];
        item_point <= point_rdata[tag_index[1][1:0]][74:0];
    end

    // Two read sources never meet on one bank.
    for (genvar bank = 0; bank < 4; bank++) begin : g_check
        assert property (@(posedge clk) disable iff (rst)
            !(walk_ce[bank] && ((front_read && current_query[1:0] == 2'(bank)) || (emit_ce && emit_index[1:0] == 2'(bank)))));
    end

endmodule
