// Correspondence build and copy

module correspondence_build #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  clear,
    input  logic [7:0]            cfg_ratio,

    input  logic                  move,
    output logic                  result_full,
    input  logic [LANES-1:0]      lane_valid,
    input  logic [LANES-1:0][9:0] lane_best,
    input  logic [LANES-1:0][9:0] lane_second,
    input  logic [LANES-1:0][7:0] lane_index,
    input  logic [LANES-1:0][9:0] lane_point,
    output logic                  build_idle,

    input  logic                  copy_start,
    output logic                  copy_busy,
    output logic                  copy_write,
    output logic [7:0]            copy_row,
    output logic [77:0]           copy_word,
    output logic [8:0]            correspondence_count,

    output logic [3:0]            point_ce,
    output logic [3:0]            point_we,
    output logic [3:0][7:0]       point_addr,
    output logic [3:0][127:0]     point_wdata,
    input  logic [3:0][127:0]     point_rdata,

    output logic                  target_keypoint_ce,
    output logic                  target_keypoint_we,
    output logic [7:0]            target_keypoint_addr,
    output logic [63:0]           target_keypoint_wdata,
    input  logic [63:0]           target_keypoint_rdata,

    output logic                  correspondence_ce,
    output logic                  correspondence_we,
    output logic [7:0]            correspondence_addr,
    output logic [127:0]          correspondence_wdata,
    input  logic [127:0]          correspondence_rdata
);

    localparam int LANE_BITS = $clog2(LANES);

    logic [LANE_BITS-1:0] scan_lane;
    logic                 scan_done;

    logic        candidate_valid;
    logic [9:0]  candidate_best;
    logic [9:0]  candidate_second;
    logic [7:0]  candidate_index;
    logic [9:0]  candidate_point;

    logic             pair_valid;
    logic [3:0][11:0] pair_product;
    logic [9:0]       pair_best;
    logic [7:0]       pair_index;
    logic [9:0]       pair_point;

    logic             half_valid;
    logic [1:0][13:0] half_product;
    logic [9:0]       half_best;
    logic [7:0]       half_index;
    logic [9:0]       half_point;
    logic [17:0]      product;

    logic        limit_valid;
    logic [9:0]  limit;
    logic [9:0]  limit_best;
    logic [7:0]  limit_index;
    logic [9:0]  limit_point;
    logic        accepted;

    logic [7:0]      point_row;
    logic [2:0][1:0] fetch_bank;
    logic [1:0]      fetch_valid;
    logic            build_write;
    logic [38:0]     source_position;

    logic       copy_read;
    logic       copy_more;
    logic [1:0] copy_tag;

    // Tie off the read-only ports
    assign point_we = '0;
    assign point_wdata = '0;
    assign target_keypoint_we = 1'b0;
    assign target_keypoint_wdata = '0;

    // Scan the lane results in lane order
    assign scan_done = result_full && scan_lane == LANE_BITS'(LANES - 1);

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            result_full <= 1'b0;
        end else if (move) begin
            result_full <= 1'b1;
        end else if (scan_done) begin
            result_full <= 1'b0;
        end
        if (move) begin
            scan_lane <= '0;
        end else begin
            scan_lane <= scan_lane + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            candidate_valid <= 1'b0;
            pair_valid <= 1'b0;
            half_valid <= 1'b0;
            limit_valid <= 1'b0;
        end else begin
            candidate_valid <= result_full && lane_valid[scan_lane];
            pair_valid <= candidate_valid;
            half_valid <= pair_valid;
            limit_valid <= half_valid;
        end
        candidate_best <= lane_best[scan_lane];
        candidate_second <= lane_second[scan_lane];
        candidate_index <= lane_index[scan_lane];
        candidate_point <= lane_point[scan_lane];
    end

    // Multiply by the ratio two bits at a time, then add in a tree of two-input sums.
    // A generic multiplier mapped to a ripple array here and missed the clock.
    always_ff @(posedge clk) begin
        for (int pair = 0; pair < 4; pair++) begin
            pair_product[pair] <= (cfg_ratio[2*pair] ? 12'(candidate_second) : 12'd0)
                                + (cfg_ratio[2*pair+1] ? {1'b0, candidate_second, 1'b0} : 12'd0);
        end
        pair_best <= candidate_best;
        pair_index <= candidate_index;
        pair_point <= candidate_point;
    end

    always_ff @(posedge clk) begin
        half_product[0] <= 14'(pair_product[0]) + {pair_product[1], 2'd0};
        half_product[1] <= 14'(pair_product[2]) + {pair_product[3], 2'd0};
        half_best <= pair_best;
        half_index <= pair_index;
        half_point <= pair_point;
    end

    assign product = 18'(half_product[0]) + {half_product[1], 4'd0};

    always_ff @(posedge clk) begin
        limit <= product[17:8];
        limit_best <= half_best;
        limit_index <= half_index;
        limit_point <= half_point;
    end

    assign accepted = limit_valid && limit_best <= limit;

    // Fetch the source point and the target keypoint
    always_ff @(posedge clk) begin
        if (rst || clear) begin
            point_ce <= 4'd0;
            target_keypoint_ce <= 1'b0;
            fetch_valid <= 2'b00;
        end else begin
            point_ce <= accepted ? 4'b0001 << limit_point[1:0] : 4'd0;
            target_keypoint_ce <= accepted;
            fetch_valid <= {fetch_valid[0], target_keypoint_ce};
        end
        point_row <= limit_point[9:2];
        target_keypoint_addr <= limit_index;
        fetch_bank <= {fetch_bank[1:0], limit_point[1:0]};
    end

    assign point_addr = {4{point_row}};
    assign source_position = point_rdata[fetch_bank[2]][38:0];
    assign build_write = fetch_valid[1];

    assign build_idle = !result_full && !candidate_valid && !pair_valid && !half_valid && !limit_valid
                      && !target_keypoint_ce && fetch_valid == 2'b00;

    // Write each correspondence, then read them back for the copy
    assign copy_read = correspondence_ce && !correspondence_we;
    assign copy_more = copy_read && 9'(correspondence_addr) != correspondence_count - 9'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            correspondence_ce <= 1'b0;
            correspondence_we <= 1'b0;
        end else begin
            correspondence_ce <= build_write || (copy_start && correspondence_count != 9'd0) || copy_more;
            correspondence_we <= build_write;
        end
    end

    always_ff @(posedge clk) begin
        if (build_write) begin
            correspondence_addr <= correspondence_count[7:0];
        end else if (copy_start) begin
            correspondence_addr <= 8'd0;
        end else if (copy_read) begin
            correspondence_addr <= correspondence_addr + 8'd1;
        end
        if (build_write) begin
            correspondence_wdata[77:0] <= {target_keypoint_rdata[38:0], source_position};
        end
    end

    assign correspondence_wdata[127:78] = '0;

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            correspondence_count <= 9'd0;
        end else if (build_write) begin
            correspondence_count <= correspondence_count + 9'd1;
        end
    end

    // Follow each copy read to its data
    always_ff @(posedge clk) begin
        if (rst) begin
            copy_tag <= 2'b00;
        end else begin
            copy_tag <= {copy_tag[0], copy_read};
        end
    end

    always_ff @(posedge clk) begin
        if (copy_start) begin
            copy_row <= 8'd0;
        end else if (copy_write) begin
            copy_row <= copy_row + 8'd1;
        end
    end

    assign copy_write = copy_tag[1];
    assign copy_word = correspondence_rdata[77:0];
    assign copy_busy = copy_read || copy_tag != 2'b00;

endmodule
