// Match array

module match_array #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 start,
    output logic                 done,
    output logic                 busy,

    input  logic [8:0]           keypoint_count,
    input  logic [8:0]           target_count,
    input  logic [7:0]           cfg_ratio,
    output logic [8:0]           correspondence_count,

    output logic                 source_descriptor_ce,
    output logic                 source_descriptor_we,
    output logic [7:0]           source_descriptor_addr,
    output logic [255:0]         source_descriptor_wdata,
    input  logic [255:0]         source_descriptor_rdata,

    output logic                 target_descriptor_ce,
    output logic                 target_descriptor_we,
    output logic [7:0]           target_descriptor_addr,
    output logic [255:0]         target_descriptor_wdata,
    input  logic [255:0]         target_descriptor_rdata,

    output logic [3:0]           point_ce,
    output logic [3:0]           point_we,
    output logic [3:0][7:0]      point_addr,
    output logic [3:0][127:0]    point_wdata,
    input  logic [3:0][127:0]    point_rdata,

    output logic                 target_keypoint_ce,
    output logic                 target_keypoint_we,
    output logic [7:0]           target_keypoint_addr,
    output logic [63:0]          target_keypoint_wdata,
    input  logic [63:0]          target_keypoint_rdata,

    output logic                 correspondence_ce,
    output logic                 correspondence_we,
    output logic [7:0]           correspondence_addr,
    output logic [127:0]         correspondence_wdata,
    input  logic [127:0]         correspondence_rdata
);

    localparam int LANE_BITS = $clog2(LANES);
    localparam int STREAM_STAGES = 8;
    localparam int SWAP_STAGE = 2;
    localparam int UPDATE_STAGE = 7;

    typedef enum logic [1:0] {
        IDLE,
        MATCH,
        COPY
    } state_t;

    state_t state;
    logic   launch;
    logic   targets_present;

    logic                      load_start;
    logic                      load_active;
    logic                      load_issue;
    logic                      load_next_issue;
    logic [8:0]                load_row;
    logic [8:0]                load_address;
    logic [8:0]                load_next_address;
    logic [LANE_BITS-1:0]      load_lane;
    logic                      load_last;
    logic [1:0]                load_tag_valid;
    logic [1:0]                load_tag_last;
    logic [1:0][LANE_BITS-1:0] load_tag_lane;
    logic [LANES-1:0]          lane_load;
    logic                      next_full;

    logic                      batch_start;
    logic                      batch_parity;
    logic                      stream_more;
    logic [8:0]                stream_next_row;
    logic [STREAM_STAGES-1:0]  stream_valid;
    logic [STREAM_STAGES-1:0]  stream_first;
    logic [STREAM_STAGES-1:0]  stream_last;
    logic [STREAM_STAGES-1:0]  stream_parity;
    logic [230:0]              target_bins;
    logic [7:0]                update_count;
    logic [7:0]                update_index;
    logic                      final_parity;
    logic                      move;

    logic                      result_full;
    logic [LANES-1:0]          lane_valid;
    logic [LANES-1:0][9:0]     lane_best;
    logic [LANES-1:0][9:0]     lane_second;
    logic [LANES-1:0][7:0]     lane_index;
    logic [LANES-1:0][9:0]     lane_point;
    logic                      build_idle;
    logic                      all_loaded;
    logic                      matching_over;
    logic                      copy_busy;
    logic                      copy_write;
    logic [7:0]                copy_row;
    logic [77:0]               copy_word;

    // Tie off the unused write port
    assign source_descriptor_we = 1'b0;
    assign source_descriptor_wdata = '0;

    // Step through matching and the copy
    assign launch = start && state == IDLE;
    assign targets_present = target_count != 9'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            busy <= state != IDLE || launch;
            done <= state == COPY && !copy_busy;
            case (state)
                IDLE: begin
                    if (launch) begin
                        state <= MATCH;
                    end
                end
                MATCH: begin
                    if (matching_over) begin
                        state <= COPY;
                    end
                end
                default: begin
                    if (!copy_busy) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Load the next batch while the current one streams
    assign load_start = state == MATCH && !load_active && !next_full
                      && targets_present && load_row < keypoint_count;
    assign load_next_issue = load_start || (load_issue && !load_last);
    assign load_next_address = load_start ? load_row : load_address + 9'd1;

    always_ff @(posedge clk) begin
        if (rst || launch) begin
            load_active <= 1'b0;
            load_issue <= 1'b0;
            load_row <= 9'd0;
            source_descriptor_ce <= 1'b0;
        end else begin
            if (load_start) begin
                load_active <= 1'b1;
                load_row <= load_row + 9'(LANES);
            end else if (load_tag_last[1]) begin
                load_active <= 1'b0;
            end
            load_issue <= load_next_issue;
            source_descriptor_ce <= load_next_issue && load_next_address < keypoint_count;
        end
    end

    always_ff @(posedge clk) begin
        if (load_next_issue) begin
            load_address <= load_next_address;
            load_lane <= load_start ? '0 : load_lane + 1'b1;
            load_last <= !load_start && load_lane == LANE_BITS'(LANES - 2);
        end
    end

    assign source_descriptor_addr = load_address[7:0];

    // Follow each read to its data
    always_ff @(posedge clk) begin
        if (rst) begin
            load_tag_valid <= 2'b00;
            load_tag_last <= 2'b00;
        end else begin
            load_tag_valid <= {load_tag_valid[0], source_descriptor_ce};
            load_tag_last <= {load_tag_last[0], load_issue && load_last};
        end
        load_tag_lane <= {load_tag_lane[0], load_lane};
    end

    always_comb begin
        lane_load = '0;
        lane_load[load_tag_lane[1]] = load_tag_valid[1];
    end

    always_ff @(posedge clk) begin
        if (rst || launch) begin
            next_full <= 1'b0;
        end else if (load_tag_last[1]) begin
            next_full <= 1'b1;
        end else if (batch_start) begin
            next_full <= 1'b0;
        end
    end

    // Start a batch once loaded and the previous one has issued its last read
    assign stream_more = stream_valid[0] && !stream_last[0];
    assign batch_start = state == MATCH && next_full && !stream_more;

    always_ff @(posedge clk) begin
        if (rst || launch) begin
            batch_parity <= 1'b0;
        end else if (batch_start) begin
            batch_parity <= !batch_parity;
        end
    end

    // Stream the targets past every lane
    always_ff @(posedge clk) begin
        if (batch_start) begin
            stream_next_row <= 9'd1;
        end else begin
            stream_next_row <= stream_next_row + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stream_valid <= '0;
            stream_first <= '0;
            stream_last <= '0;
        end else begin
            stream_valid <= {stream_valid[STREAM_STAGES-2:0], batch_start || stream_more};
            stream_first <= {stream_first[STREAM_STAGES-2:0], batch_start};
            if (batch_start) begin
                stream_last <= {stream_last[STREAM_STAGES-2:0], target_count == 9'd1};
            end else begin
                stream_last <= {stream_last[STREAM_STAGES-2:0], stream_more && stream_next_row == target_count - 9'd1};
            end
        end
        stream_parity <= {stream_parity[STREAM_STAGES-2:0], batch_start ? batch_parity : stream_parity[0]};
    end

    // Capture the target bus once, close to the macro
    always_ff @(posedge clk) begin
        target_bins <= target_descriptor_rdata[230:0];
    end

    // Count targets at the update stage
    assign update_index = stream_first[UPDATE_STAGE] ? 8'd0 : update_count;

    always_ff @(posedge clk) begin
        update_count <= update_index + 8'd1;
    end

    // Move a finished batch into the result registers
    always_ff @(posedge clk) begin
        if (rst) begin
            move <= 1'b0;
        end else begin
            move <= stream_last[UPDATE_STAGE];
        end
        final_parity <= stream_parity[UPDATE_STAGE];
    end

    // Loading a batch takes longer than scanning one, so the results are always free here.
    results_free: assert property (@(posedge clk) disable iff (rst) !(move && result_full));

    // Instantiate the lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        match_lane u_lane (
            .clk           (clk),
            .rst           (rst),
            .load          (lane_load[lane]),
            .source_word   (source_descriptor_rdata[240:0]),
            .swap          (stream_first[SWAP_STAGE]),
            .swap_parity   (stream_parity[SWAP_STAGE]),
            .target_bins   (target_bins),
            .update        (stream_valid[UPDATE_STAGE]),
            .update_first  (stream_first[UPDATE_STAGE]),
            .update_index  (update_index),
            .move          (move),
            .move_parity   (final_parity),
            .result_valid  (lane_valid[lane]),
            .result_best   (lane_best[lane]),
            .result_second (lane_second[lane]),
            .result_index  (lane_index[lane]),
            .result_point  (lane_point[lane])
        );
    end

    // Build and copy the correspondences
    correspondence_build #(
        .LANES (LANES)
    ) u_build (
        .clk                   (clk),
        .rst                   (rst),
        .clear                 (launch),
        .cfg_ratio             (cfg_ratio),
        .move                  (move),
        .result_full           (result_full),
        .lane_valid            (lane_valid),
        .lane_best             (lane_best),
        .lane_second           (lane_second),
        .lane_index            (lane_index),
        .lane_point            (lane_point),
        .build_idle            (build_idle),
        .copy_start            (matching_over),
        .copy_busy             (copy_busy),
        .copy_write            (copy_write),
        .copy_row              (copy_row),
        .copy_word             (copy_word),
        .correspondence_count  (correspondence_count),
        .point_ce              (point_ce),
        .point_we              (point_we),
        .point_addr            (point_addr),
        .point_wdata           (point_wdata),
        .point_rdata           (point_rdata),
        .target_keypoint_ce    (target_keypoint_ce),
        .target_keypoint_we    (target_keypoint_we),
        .target_keypoint_addr  (target_keypoint_addr),
        .target_keypoint_wdata (target_keypoint_wdata),
        .target_keypoint_rdata (target_keypoint_rdata),
        .correspondence_ce     (correspondence_ce),
        .correspondence_we     (correspondence_we),
        .correspondence_addr   (correspondence_addr),
        .correspondence_wdata  (correspondence_wdata),
        .correspondence_rdata  (correspondence_rdata)
    );

    // Wait for the last batch to leave the build
    assign all_loaded = load_row >= keypoint_count || !targets_present;
    assign matching_over = state == MATCH && all_loaded && !load_active && !next_full
                         && stream_valid == '0 && !move && build_idle;

    // Drive the target descriptor port for the stream or the copy
    always_ff @(posedge clk) begin
        if (rst) begin
            target_descriptor_ce <= 1'b0;
            target_descriptor_we <= 1'b0;
        end else begin
            target_descriptor_ce <= batch_start || stream_more || copy_write;
            target_descriptor_we <= copy_write;
        end
    end

    always_ff @(posedge clk) begin
        if (copy_write) begin
            target_descriptor_addr <= copy_row;
            target_descriptor_wdata[77:0] <= copy_word;
        end else if (batch_start) begin
            target_descriptor_addr <= 8'd0;
        end else begin
            target_descriptor_addr <= stream_next_row[7:0];
        end
    end

    assign target_descriptor_wdata[255:78] = '0;

endmodule
