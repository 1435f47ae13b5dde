// Gather candidate sort
module gather_sort (
    input  logic            clk,
    input  logic            rst,
    input  logic [3:0]      valid,
    input  logic [3:0][9:0] index,
    output logic [3:0]      sorted_valid,
    output logic [3:0][9:0] sorted_index
);

    logic [3:0][3:0] ahead;
    logic [3:0][1:0] rank;
    logic [3:0]      next_valid;
    logic [3:0][9:0] next_index;

    // compare every pair, valid and higher first
    always_comb begin
        ahead = '0;
        for (int first = 0; first < 4; first++) begin
            for (int second = first + 1; second < 4; second++) begin
                ahead[first][second] = valid[first] && (!valid[second] || index[first] >= index[second]);
                ahead[second][first] = !ahead[first][second];
            end
        end
    end

    // count the entries ahead of each
    always_comb begin
        for (int entry = 0; entry < 4; entry++) begin
            rank[entry] = 2'd0;
            for (int other = 0; other < 4; other++) begin
                rank[entry] = rank[entry] + 2'(ahead[other][entry]);
            end
        end
    end

    // place each entry at its rank
    always_comb begin
        next_valid = '0;
        next_index = '0;
        for (int position = 0; position < 4; position++) begin
            for (int entry = 0; entry < 4; entry++) begin
                if (rank[entry] == 2'(position)) begin
                    next_valid[position] = next_valid[position] | valid[entry];
                    next_index[position] = next_index[position] | index[entry];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sorted_valid <= '0;
        end else begin
            sorted_valid <= next_valid;
        end
        sorted_index <= next_index;
    end

endmodule
