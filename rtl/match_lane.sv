// Match lane

module match_lane (
    input  logic         clk,
    input  logic         rst,

    input  logic         load,
    input  logic [240:0] source_word,
    input  logic         swap,
    input  logic         swap_parity,

    input  logic [230:0] target_bins,
    input  logic         update,
    input  logic         update_first,
    input  logic [7:0]   update_index,

    input  logic         move,
    input  logic         move_parity,
    output logic         result_valid,
    output logic [9:0]   result_best,
    output logic [9:0]   result_second,
    output logic [7:0]   result_index,
    output logic [9:0]   result_point
);

    localparam int BINS = 33;
    localparam int GROUPS = 8;

    logic [230:0] next_bins;
    logic [9:0]   next_point;
    logic         next_valid;
    logic [230:0] active_bins;
    logic [1:0][9:0] batch_point;
    logic [1:0]      batch_valid;

    logic [BINS-1:0][6:0]   difference;
    logic [GROUPS-1:0][8:0] quad_sum;
    logic [6:0]             last_difference;
    logic [2:0][10:0]       triple_sum;
    logic [12:0]            total;
    logic [9:0]             distance;

    logic [9:0] best;
    logic [9:0] second;
    logic [7:0] best_index;
    logic [9:0] best_base;
    logic [9:0] second_base;
    logic       closer_than_best;
    logic       closer_than_second;

    // Hold the next batch's descriptor
    always_ff @(posedge clk) begin
        if (load) begin
            next_bins <= source_word[230:0];
            next_point <= source_word[240:231];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            next_valid <= 1'b0;
        end else if (load) begin
            next_valid <= 1'b1;
        end else if (swap) begin
            next_valid <= 1'b0;
        end
    end

    // Swap it in when the batch's first target arrives
    always_ff @(posedge clk) begin
        if (swap) begin
            active_bins <= next_bins;
            batch_point[swap_parity] <= next_point;
            batch_valid[swap_parity] <= next_valid;
        end
    end

    // Form the absolute differences
    always_ff @(posedge clk) begin
        for (int bin = 0; bin < BINS; bin++) begin
            if (active_bins[7*bin +: 7] >= target_bins[7*bin +: 7]) begin
                difference[bin] <= active_bins[7*bin +: 7] - target_bins[7*bin +: 7];
            end else begin
                difference[bin] <= target_bins[7*bin +: 7] - active_bins[7*bin +: 7];
            end
        end
    end

    // Add groups of four, bin 32 passes alone
    always_ff @(posedge clk) begin
        for (int group = 0; group < GROUPS; group++) begin
            quad_sum[group] <= 9'(difference[4*group]) + 9'(difference[4*group+1])
                             + 9'(difference[4*group+2]) + 9'(difference[4*group+3]);
        end
        last_difference <= difference[BINS-1];
    end

    // Add groups of three
    always_ff @(posedge clk) begin
        triple_sum[0] <= 11'(quad_sum[0]) + 11'(quad_sum[1]) + 11'(quad_sum[2]);
        triple_sum[1] <= 11'(quad_sum[3]) + 11'(quad_sum[4]) + 11'(quad_sum[5]);
        triple_sum[2] <= 11'(quad_sum[6]) + 11'(quad_sum[7]) + 11'(last_difference);
    end

    // Saturate the total to 10 bits
    assign total = 13'(triple_sum[0]) + 13'(triple_sum[1]) + 13'(triple_sum[2]);

    always_ff @(posedge clk) begin
        if (total[12:10] != 3'd0) begin
            distance <= 10'd1023;
        end else begin
            distance <= total[9:0];
        end
    end

    // Update best and second best
    assign best_base = update_first ? 10'd1023 : best;
    assign second_base = update_first ? 10'd1023 : second;
    assign closer_than_best = distance < best_base;
    assign closer_than_second = distance < second_base;

    always_ff @(posedge clk) begin
        if (update) begin
            if (closer_than_best) begin
                best <= distance;
                second <= best_base;
                best_index <= update_index;
            end else begin
                best <= best_base;
                second <= closer_than_second ? distance : second_base;
            end
        end
    end

    // Hand the finished batch to the correspondence build
    always_ff @(posedge clk) begin
        if (move) begin
            result_valid <= batch_valid[move_parity];
            result_best <= best;
            result_second <= second;
            result_index <= best_index;
            result_point <= batch_point[move_parity];
        end
    end

endmodule
