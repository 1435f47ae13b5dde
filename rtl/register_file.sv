// Register file

module register_file #(
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             rst,

    input  logic             csr_req,
    input  logic             csr_we,
    input  logic [11:0]      csr_addr,
    input  logic [31:0]      csr_wdata,
    output logic             csr_ack,
    output logic [31:0]      csr_rdata,
    output logic             csr_irq,

    input  logic             core_rst,
    input  logic             core_start_mask,
    input  logic             core_done_toggle,
    input  logic             core_idle,
    output logic             start_toggle,
    output logic             done_mask,

    output logic [7:0]       cfg_radius,
    output logic [3:0]       cfg_cell_shift,
    output logic [7:0]       cfg_ratio,
    output logic [15:0]      cfg_inlier_threshold,
    output logic [11:0]      cfg_hypothesis_count,
    output logic [31:0]      cfg_seed,
    output logic [7:0]       cfg_edge_tolerance,
    output logic [15:0]      cfg_min_edge,
    output logic             cfg_early_abort,

    input  logic [8:0][15:0] result_rotation,
    input  logic [2:0][15:0] result_translation,
    input  logic [8:0]       result_inliers,
    input  logic [11:0]      result_hypothesis,
    input  logic             result_pose_valid,
    input  logic [11:0]      result_rejected,
    input  logic [10:0]      result_point_count,
    input  logic [8:0]       result_keypoint_count,
    input  logic [10:0]      result_keypoint_flags,
    input  logic [8:0]       result_target_keypoint_count,
    input  logic [8:0]       result_target_descriptor_count,
    input  logic [8:0]       result_correspondence_count,
    input  logic [15:0]      result_dropped_beats,
    input  logic [2:0]       result_overflow,
    input  logic [31:0]      result_registration_cycles,
    input  logic [31:0]      result_scoring_cycles
);

    localparam logic [31:0] IDENTIFICATION = 32'h4C50_4352;

    // Register word addresses
    localparam logic [9:0] ID                      = 10'h000;
    localparam logic [9:0] CAPABILITY              = 10'h001;
    localparam logic [9:0] CONTROL                 = 10'h002;
    localparam logic [9:0] STATUS                  = 10'h003;
    localparam logic [9:0] INTERRUPT_STATUS        = 10'h004;
    localparam logic [9:0] INTERRUPT_ENABLE        = 10'h005;
    localparam logic [9:0] INTERRUPT_CLEAR         = 10'h006;
    localparam logic [9:0] RADIUS                  = 10'h008;
    localparam logic [9:0] CELL_SHIFT              = 10'h009;
    localparam logic [9:0] RATIO                   = 10'h00A;
    localparam logic [9:0] INLIER_THRESHOLD        = 10'h00B;
    localparam logic [9:0] HYPOTHESIS_COUNT        = 10'h00C;
    localparam logic [9:0] SEED                    = 10'h00D;
    localparam logic [9:0] EDGE_TOLERANCE          = 10'h00E;
    localparam logic [9:0] MIN_EDGE                = 10'h00F;
    localparam logic [9:0] ROTATION_FIRST          = 10'h010;
    localparam logic [9:0] ROTATION_LAST           = 10'h018;
    localparam logic [9:0] TRANSLATION_FIRST       = 10'h019;
    localparam logic [9:0] TRANSLATION_LAST        = 10'h01B;
    localparam logic [9:0] INLIERS                 = 10'h01C;
    localparam logic [9:0] BEST_HYPOTHESIS         = 10'h01D;
    localparam logic [9:0] REJECTED                = 10'h01E;
    localparam logic [9:0] POINT_COUNT             = 10'h020;
    localparam logic [9:0] KEYPOINT_COUNT          = 10'h021;
    localparam logic [9:0] KEYPOINT_FLAGS          = 10'h022;
    localparam logic [9:0] TARGET_KEYPOINT_COUNT   = 10'h023;
    localparam logic [9:0] TARGET_DESCRIPTOR_COUNT = 10'h024;
    localparam logic [9:0] CORRESPONDENCE_COUNT    = 10'h025;
    localparam logic [9:0] DROPPED_BEATS           = 10'h026;
    localparam logic [9:0] REGISTRATION_CYCLES     = 10'h028;
    localparam logic [9:0] SCORING_CYCLES          = 10'h029;

    logic [9:0]       word;
    logic             accept;
    logic             write;
    logic             busy;
    logic             start_accept;
    logic             done_event;
    logic             owned;

    logic             core_reset;
    logic             receive_mask;
    logic             start_clear;
    logic             done_toggle_seen;
    logic             core_idle_seen;

    logic             done_flag;
    logic             interrupt_status;
    logic             interrupt_enable;

    logic [8:0][15:0] rotation;
    logic [2:0][15:0] translation;
    logic [8:0]       inliers;
    logic [11:0]      best_hypothesis;
    logic             pose_valid;
    logic [11:0]      rejected;
    logic [10:0]      point_count;
    logic [8:0]       keypoint_count;
    logic [10:0]      keypoint_flags;
    logic [8:0]       target_keypoint_count;
    logic [8:0]       target_descriptor_count;
    logic [8:0]       correspondence_count;
    logic [15:0]      dropped_beats;
    logic [3:0]       overflow;
    logic [31:0]      registration_cycles;
    logic [31:0]      scoring_cycles;

    logic [6:0]       status;
    logic [31:0]      read_value;

    // Bring the core reset and the core's levels across
    sync_bit u_core_reset_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (core_rst),
        .q   (core_reset)
    );

    sync_bit u_start_mask_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (core_start_mask),
        .q   (start_clear)
    );

    assign receive_mask = rst | core_reset;

    sync_bit u_done_sync (
        .clk (clk),
        .rst (receive_mask),
        .d   (core_done_toggle),
        .q   (done_toggle_seen)
    );

    // Hold this at busy while masked. A reset must never show an idle engine early.
    sync_bit u_idle_sync (
        .clk (clk),
        .rst (receive_mask),
        .d   (core_idle),
        .q   (core_idle_seen)
    );

    // Tell the core that done events are masked
    always_ff @(posedge clk) begin
        done_mask <= receive_mask;
    end

    // Decode the access
    assign word = csr_addr[11:2];
    assign accept = csr_req & ~csr_ack & ~rst;
    assign write = accept & csr_we;

    // Stay busy until the done event has set DONE, so that no read sees neither
    assign busy = receive_mask | start_clear | owned | ~core_idle_seen | (start_toggle != done_toggle_seen);
    assign start_accept = write & (word == CONTROL) & csr_wdata[0] & ~busy;
    assign done_event = owned & ~receive_mask & core_idle_seen & (start_toggle == done_toggle_seen);

    // Acknowledge one cycle after the accepting edge
    always_ff @(posedge clk) begin
        if (rst) begin
            csr_ack <= 1'b0;
        end else begin
            csr_ack <= accept;
        end
    end

    // Flip the start toggle. Clear it only once the core masks its receiver.
    always_ff @(posedge clk) begin
        if (start_clear) begin
            start_toggle <= 1'b0;
        end else if (start_accept) begin
            start_toggle <= ~start_toggle;
        end
    end

    // Track a run started from this port
    always_ff @(posedge clk) begin
        if (receive_mask) begin
            owned <= 1'b0;
        end else if (start_accept) begin
            owned <= 1'b1;
        end else if (done_event) begin
            owned <= 1'b0;
        end
    end

    // Configuration, locked while busy
    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_radius <= 8'd120;
            cfg_cell_shift <= 4'd7;
            cfg_ratio <= 8'd230;
            cfg_inlier_threshold <= 16'd400;
            cfg_hypothesis_count <= 12'd2048;
            cfg_seed <= 32'h1ACE_5EED;
            cfg_edge_tolerance <= 8'd26;
            cfg_min_edge <= 16'd400;
            cfg_early_abort <= 1'b0;
        end else if (write & ~busy) begin
            case (word)
                CONTROL:          cfg_early_abort <= csr_wdata[1];
                RADIUS:           cfg_radius <= csr_wdata[7:0];
                CELL_SHIFT:       cfg_cell_shift <= csr_wdata[3:0];
                RATIO:            cfg_ratio <= csr_wdata[7:0];
                INLIER_THRESHOLD: cfg_inlier_threshold <= csr_wdata[15:0];
                HYPOTHESIS_COUNT: cfg_hypothesis_count <= csr_wdata[11:0];
                SEED:             cfg_seed <= csr_wdata;
                EDGE_TOLERANCE:   cfg_edge_tolerance <= csr_wdata[7:0];
                MIN_EDGE:         cfg_min_edge <= csr_wdata[15:0];
                default:          ;
            endcase
        end
    end

    // Done flag and interrupt
    always_ff @(posedge clk) begin
        if (rst) begin
            done_flag <= 1'b0;
        end else if (done_event) begin
            done_flag <= 1'b1;
        end else if (start_accept) begin
            done_flag <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            interrupt_status <= 1'b0;
        end else if (done_event) begin
            interrupt_status <= 1'b1;
        end else if (write & (word == INTERRUPT_CLEAR) & csr_wdata[0]) begin
            interrupt_status <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            interrupt_enable <= 1'b0;
        end else if (write & (word == INTERRUPT_ENABLE)) begin
            interrupt_enable <= csr_wdata[0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            csr_irq <= 1'b0;
        end else begin
            csr_irq <= interrupt_status & interrupt_enable;
        end
    end

    // Capture the results of an owned run. The core holds them until its next start.
    always_ff @(posedge clk) begin
        if (rst) begin
            rotation <= '0;
            translation <= '0;
            inliers <= '0;
            best_hypothesis <= '0;
            pose_valid <= 1'b0;
            rejected <= '0;
            point_count <= '0;
            keypoint_count <= '0;
            keypoint_flags <= '0;
            target_keypoint_count <= '0;
            target_descriptor_count <= '0;
            correspondence_count <= '0;
            dropped_beats <= '0;
            overflow <= '0;
            registration_cycles <= '0;
            scoring_cycles <= '0;
        end else if (done_event) begin
            rotation <= result_rotation;
            translation <= result_translation;
            inliers <= result_inliers;
            best_hypothesis <= result_hypothesis;
            pose_valid <= result_pose_valid;
            rejected <= result_rejected;
            point_count <= result_point_count;
            keypoint_count <= result_keypoint_count;
            keypoint_flags <= result_keypoint_flags;
            target_keypoint_count <= result_target_keypoint_count;
            target_descriptor_count <= result_target_descriptor_count;
            correspondence_count <= result_correspondence_count;
            dropped_beats <= result_dropped_beats;
            overflow <= {result_keypoint_flags > 11'd256, result_overflow};
            registration_cycles <= result_registration_cycles;
            scoring_cycles <= result_scoring_cycles;
        end
    end

    // Select the read data
    assign status = {overflow, pose_valid, done_flag, busy};

    always_comb begin
        read_value = '0;
        case (word)
            ID:                      read_value = IDENTIFICATION;
            CAPABILITY:              read_value[3:0] = 4'(LANES);
            CONTROL:                 read_value[1] = cfg_early_abort;
            STATUS:                  read_value[6:0] = status;
            INTERRUPT_STATUS:        read_value[0] = interrupt_status;
            INTERRUPT_ENABLE:        read_value[0] = interrupt_enable;
            RADIUS:                  read_value[7:0] = cfg_radius;
            CELL_SHIFT:              read_value[3:0] = cfg_cell_shift;
            RATIO:                   read_value[7:0] = cfg_ratio;
            INLIER_THRESHOLD:        read_value[15:0] = cfg_inlier_threshold;
            HYPOTHESIS_COUNT:        read_value[11:0] = cfg_hypothesis_count;
            SEED:                    read_value = cfg_seed;
            EDGE_TOLERANCE:          read_value[7:0] = cfg_edge_tolerance;
            MIN_EDGE:                read_value[15:0] = cfg_min_edge;
            INLIERS:                 read_value[8:0] = inliers;
            BEST_HYPOTHESIS:         read_value[11:0] = best_hypothesis;
            REJECTED:                read_value[11:0] = rejected;
            POINT_COUNT:             read_value[10:0] = point_count;
            KEYPOINT_COUNT:          read_value[8:0] = keypoint_count;
            KEYPOINT_FLAGS:          read_value[10:0] = keypoint_flags;
            TARGET_KEYPOINT_COUNT:   read_value[8:0] = target_keypoint_count;
            TARGET_DESCRIPTOR_COUNT: read_value[8:0] = target_descriptor_count;
            CORRESPONDENCE_COUNT:    read_value[8:0] = correspondence_count;
            DROPPED_BEATS:           read_value[15:0] = dropped_beats;
            REGISTRATION_CYCLES:     read_value = registration_cycles;
            SCORING_CYCLES:          read_value = scoring_cycles;
            default: begin
                if (word >= ROTATION_FIRST && word <= ROTATION_LAST) begin
                    read_value = 32'(signed'(rotation[word - ROTATION_FIRST]));
                end else if (word >= TRANSLATION_FIRST && word <= TRANSLATION_LAST) begin
                    read_value = 32'(signed'(translation[word - TRANSLATION_FIRST]));
                end
            end
        endcase
    end

    // Register the read data
    always_ff @(posedge clk) begin
        if (rst) begin
            csr_rdata <= '0;
        end else if (accept) begin
            csr_rdata <= csr_we ? 32'd0 : read_value;
        end
    end

endmodule
