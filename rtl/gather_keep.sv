// Gather neighbor list
module gather_keep (
    input  logic            clk,
    input  logic            rst,
    input  logic [3:0]      candidate_valid,
    input  logic [3:0][9:0] candidate_index,
    input  logic            shift,
    output logic            head_valid,
    output logic [9:0]      head_index,
    output logic            second_valid
);

    logic [15:0]      kept_valid;
    logic [15:0][9:0] kept_index;

    logic [3:0][15:0] above;
    logic [5:0][15:0] passed;
    logic [3:0][16:0] clear;
    logic [15:0]      merged_valid;
    logic [15:0][9:0] merged_index;

    // compare each candidate with each kept entry
    always_comb begin
        for (int candidate = 0; candidate < 4; candidate++) begin
            for (int slot = 0; slot < 16; slot++) begin
                above[candidate][slot] = candidate_valid[candidate]
                    && (!kept_valid[slot] || candidate_index[candidate] > kept_index[slot]);
            end
        end
    end

    // pad the comparisons for the first and last rows
    always_comb begin
        passed[0] = '1;
        passed[5] = '0;
        for (int candidate = 0; candidate < 4; candidate++) begin
            passed[candidate+1] = above[candidate];
            clear[candidate] = {~above[candidate], 1'b1};
        end
    end

    // merge the sorted candidates into the sorted list
    // Entry i moves down by the number of candidates above it, and candidate j lands below the j
    // candidates and the kept entries ahead of it, so each slot takes exactly one source.
    always_comb begin
        merged_valid = '0;
        merged_index = '0;
        for (int slot = 0; slot < 16; slot++) begin
            for (int moved = 0; moved <= 4 && moved <= slot; moved++) begin
                if (passed[moved][slot-moved] && !passed[moved+1][slot-moved]) begin
                    merged_valid[slot] = merged_valid[slot] | kept_valid[slot-moved];
                    merged_index[slot] = merged_index[slot] | kept_index[slot-moved];
                end
            end
            for (int candidate = 0; candidate < 4 && candidate <= slot; candidate++) begin
                if (above[candidate][slot-candidate] && clear[candidate][slot-candidate]) begin
                    merged_valid[slot] = 1'b1;
                    merged_index[slot] = merged_index[slot] | candidate_index[candidate];
                end
            end
        end
    end

    // shift out during the emission, merge otherwise
    always_ff @(posedge clk) begin
        if (rst) begin
            kept_valid <= '0;
        end else if (shift) begin
            kept_valid <= {1'b0, kept_valid[15:1]};
        end else begin
            kept_valid <= merged_valid;
        end
        if (shift) begin
            kept_index <= {10'd0, kept_index[15:1]};
        end else begin
            kept_index <= merged_index;
        end
    end

    assign head_valid = kept_valid[0];
    assign head_index = kept_index[0];
    assign second_valid = kept_valid[1];

    // The emission and the walk of one query never overlap in time.
    assert property (@(posedge clk) disable iff (rst) !(shift && (|candidate_valid)));

endmodule
