// Feature pair bins

module feature_pair #(
    parameter int TAG_BITS = 8
) (
    input  logic                clk,
    input  logic                rst,

    input  logic                in_valid,
    input  logic [TAG_BITS-1:0] in_tag,
    input  logic [74:0]         source_point,
    input  logic [74:0]         target_point,

    output logic                out_valid,
    output logic [TAG_BITS-1:0] out_tag,
    output logic [3:0]          alpha_bin,
    output logic [3:0]          phi_bin,
    output logic [3:0]          theta_bin
);

    localparam int STAGES = 15;
    localparam logic [3:0] MIDDLE = 4'd5;

    logic [STAGES:1]               valid;
    logic [STAGES:1][TAG_BITS-1:0] tag;

    // stage 1
    logic signed [13:0]      difference [3];
    logic signed [12:0]      source_sum [3];
    logic signed [12:0]      target_sum [3];
    logic signed [8:0]       offset_1 [3];
    logic signed [7:0]       source_normal_1 [3];
    logic signed [7:0]       target_normal_1 [3];

    // stage 2
    logic [7:0]              offset_magnitude [3];
    logic [7:0]              magnitude_or;
    logic [2:0]              scale;
    logic signed [8:0]       offset_2 [3];
    logic [2:0]              scale_2;
    logic                    zero_2;
    logic signed [7:0]       source_normal_2 [3];
    logic signed [7:0]       target_normal_2 [3];
    logic signed [13:0]      normal_product_2 [3][3];

    // stage 3
    logic signed [8:0]       scaled_3 [3];
    logic signed [14:0]      normal_dot_3;
    logic signed [14:0]      normal_cross_3 [3];
    logic                    zero_3;
    logic signed [7:0]       source_normal_3 [3];
    logic signed [7:0]       target_normal_3 [3];

    // stage 4
    logic signed [15:0]      dot_sum;
    logic signed [14:0]      cross_sum [3];
    logic signed [15:0]      source_part_4 [3];
    logic signed [15:0]      target_part_4 [3];
    logic signed [17:0]      square_4 [3];
    logic signed [9:0]       cross_4 [3];
    logic signed [9:0]       dot_4;
    logic signed [8:0]       scaled_4 [3];
    logic                    zero_4;

    // stage 5
    logic signed [17:0]      source_along_5;
    logic signed [17:0]      target_along_5;
    logic [17:0]             length_square_5;
    logic signed [17:0]      triple_part_5 [3];
    logic signed [9:0]       dot_5;
    logic                    zero_5;

    // stage 6
    logic [17:0]             source_magnitude;
    logic [17:0]             target_magnitude;
    logic [18:0]             length_sum;
    logic signed [17:0]      source_along_6;
    logic signed [17:0]      target_along_6;
    logic                    swap_6;
    logic signed [18:0]      triple_6;
    logic [9:0]              length_6;
    logic signed [9:0]       dot_6;
    logic                    zero_6;

    // stage 7
    logic signed [18:0]      along_pick;
    logic signed [18:0]      other_pick;
    logic signed [18:0]      along_sum;
    logic signed [18:0]      other_sum;
    logic signed [18:0]      triple_sum;
    logic signed [12:0]      along_shift;
    logic signed [12:0]      other_shift;
    logic signed [11:0]      triple_shift;
    logic signed [9:0]       a_7;
    logic signed [9:0]       b_7;
    logic signed [9:0]       t_7;
    logic signed [9:0]       x_7;
    logic [9:0]              length_7;
    logic                    zero_7;

    // stage 8
    logic [17:0]             a_square_8;
    logic [17:0]             t_square_8;
    logic [17:0]             x_square_8;
    logic signed [18:0]      ax_8;
    logic signed [9:0]       b_8;
    logic [9:0]              length_8;
    logic                    a_negative_8;
    logic                    t_negative_8;
    logic                    x_negative_8;
    logic                    zero_8;

    // stage 9
    logic signed [19:0]      v_difference;
    logic [17:0]             v_square_9;
    logic signed [19:0]      y_9;
    logic [11:0]             aa_9;
    logic [11:0]             tt_9;
    logic [11:0]             xx_9;
    logic [9:0]              length_9;
    logic                    a_negative_9;
    logic                    t_negative_9;
    logic                    x_negative_9;
    logic                    zero_9;

    // stage 10
    logic [18:0]             aa_scaled;
    logic [4:0]              phi_steps;
    logic signed [19:0]      y_sum;
    logic signed [13:0]      y_shift;
    logic [11:0]             v_narrow_10;
    logic signed [11:0]      y_10;
    logic [3:0]              phi_10;
    logic [11:0]             tt_10;
    logic [11:0]             xx_10;
    logic                    t_negative_10;
    logic                    x_negative_10;
    logic                    zero_10;

    // stage 11
    logic [18:0]             tt_scaled;
    logic [4:0]              alpha_steps;
    logic [3:0]              alpha_11;
    logic [3:0]              phi_11;
    logic [21:0]             y_square_11;
    logic [17:0]             w_low_11;
    logic [17:0]             w_high_11;
    logic                    v_zero_11;
    logic                    y_negative_11;
    logic                    x_negative_11;
    logic                    zero_11;

    // stage 12
    logic [13:0]             yy_12;
    logic [15:0]             ww_12;
    logic [3:0]              alpha_12;
    logic [3:0]              phi_12;
    logic                    v_zero_12;
    logic                    y_negative_12;
    logic                    x_negative_12;
    logic                    zero_12;

    // stage 13
    logic [16:0]             sum_13;
    logic [15:0]             ww_13;
    logic [3:0]              alpha_13;
    logic [3:0]              phi_13;
    logic                    v_zero_13;
    logic                    y_negative_13;
    logic                    x_negative_13;
    logic                    zero_13;

    // stage 14
    logic [4:0]              reached;
    logic [4:0]              reached_14;
    logic [3:0]              alpha_14;
    logic [3:0]              phi_14;
    logic                    v_zero_14;
    logic                    y_negative_14;
    logic                    x_negative_14;
    logic                    zero_14;

    // stage 15
    logic [2:0]              theta_steps;
    logic [3:0]              theta_value;

    // Carry valid and tag
    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
        end else begin
            valid <= {valid[STAGES-1:1], in_valid};
        end
    end

    always_ff @(posedge clk) begin
        tag <= {tag[STAGES-1:1], in_tag};
    end

    assign out_valid = valid[STAGES];
    assign out_tag = tag[STAGES];

    // Form the offset and round the normals
    always_comb begin
        for (int i = 0; i < 3; i++) begin
            difference[i] = signed'({target_point[13*i+12], target_point[13*i +: 13]}) - signed'({source_point[13*i+12], source_point[13*i +: 13]});
            source_sum[i] = signed'({source_point[39+12*i+11], source_point[39+12*i +: 12]}) + 13'sd16;
            target_sum[i] = signed'({target_point[39+12*i+11], target_point[39+12*i +: 12]}) + 13'sd16;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            offset_1[i] <= difference[i][8:0];
            source_normal_1[i] <= source_sum[i][12:5];
            target_normal_1[i] <= target_sum[i][12:5];
        end
    end

    // Find the offset scale and multiply the normals
    always_comb begin
        for (int i = 0; i < 3; i++) begin
            offset_magnitude[i] = offset_1[i][8] ? 8'(-offset_1[i]) : offset_1[i][7:0];
        end
        magnitude_or = offset_magnitude[0] | offset_magnitude[1] | offset_magnitude[2];
        scale = 3'd7;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (magnitude_or[bit_index]) begin
                scale = 3'(7 - bit_index);
            end
        end
    end

    always_ff @(posedge clk) begin
        offset_2 <= offset_1;
        scale_2 <= scale;
        zero_2 <= magnitude_or == 8'd0;
        source_normal_2 <= source_normal_1;
        target_normal_2 <= target_normal_1;
        for (int i = 0; i < 3; i++) begin
            for (int j = 0; j < 3; j++) begin
                normal_product_2[i][j] <= 14'(source_normal_1[i] * target_normal_1[j]);
            end
        end
    end

    // Scale the offset and sum the normal products. Scaling changes no bin, because every feature
    // depends only on the offset's direction, and it keeps the later rounding equally fine near and far.
    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            scaled_3[i] <= offset_2[i] <<< scale_2;
        end
        normal_dot_3 <= 15'(normal_product_2[0][0]) + 15'(normal_product_2[1][1]) + 15'(normal_product_2[2][2]);
        normal_cross_3[0] <= 15'(normal_product_2[1][2]) - 15'(normal_product_2[2][1]);
        normal_cross_3[1] <= 15'(normal_product_2[2][0]) - 15'(normal_product_2[0][2]);
        normal_cross_3[2] <= 15'(normal_product_2[0][1]) - 15'(normal_product_2[1][0]);
        zero_3 <= zero_2;
        source_normal_3 <= source_normal_2;
        target_normal_3 <= target_normal_2;
    end

    // Multiply by the scaled offset and round the normal terms
    always_comb begin
        dot_sum = 16'(normal_dot_3 + 15'sd8) >>> 4;
        for (int i = 0; i < 3; i++) begin
            cross_sum[i] = (normal_cross_3[i] + 15'sd16) >>> 5;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            source_part_4[i] <= 16'(source_normal_3[i] * scaled_3[i]);
            target_part_4[i] <= 16'(target_normal_3[i] * scaled_3[i]);
            square_4[i] <= 18'(scaled_3[i] * scaled_3[i]);
            cross_4[i] <= cross_sum[i][9:0];
        end
        if (dot_sum > 16'sd511) begin
            dot_4 <= 10'sd511;
        end else if (dot_sum < -16'sd511) begin
            dot_4 <= -10'sd511;
        end else begin
            dot_4 <= dot_sum[9:0];
        end
        scaled_4 <= scaled_3;
        zero_4 <= zero_3;
    end

    // Sum the dot products and form the triple product terms
    always_ff @(posedge clk) begin
        source_along_5 <= 18'(source_part_4[0]) + 18'(source_part_4[1]) + 18'(source_part_4[2]);
        target_along_5 <= 18'(target_part_4[0]) + 18'(target_part_4[1]) + 18'(target_part_4[2]);
        length_square_5 <= 18'(square_4[0] + square_4[1] + square_4[2]);
        for (int i = 0; i < 3; i++) begin
            triple_part_5[i] <= 18'(scaled_4[i] * cross_4[i]);
        end
        dot_5 <= dot_4;
        zero_5 <= zero_4;
    end

    // Choose u and round the length
    always_comb begin
        source_magnitude = source_along_5[17] ? 18'(-source_along_5) : source_along_5;
        target_magnitude = target_along_5[17] ? 18'(-target_along_5) : target_along_5;
        length_sum = 19'(length_square_5) + 19'd128;
    end

    always_ff @(posedge clk) begin
        swap_6 <= target_magnitude > source_magnitude;
        source_along_6 <= source_along_5;
        target_along_6 <= target_along_5;
        triple_6 <= 19'(triple_part_5[0]) + 19'(triple_part_5[1]) + 19'(triple_part_5[2]);
        length_6 <= length_sum[17:8];
        dot_6 <= dot_5;
        zero_6 <= zero_5;
    end

    // Narrow a, b and the triple product
    always_comb begin
        along_pick = swap_6 ? -19'(target_along_6) : 19'(source_along_6);
        other_pick = swap_6 ? -19'(source_along_6) : 19'(target_along_6);
        along_sum = along_pick + 19'sd32;
        other_sum = other_pick + 19'sd32;
        triple_sum = triple_6 + 19'sd64;
        along_shift = along_sum[18:6];
        other_shift = other_sum[18:6];
        triple_shift = triple_sum[18:7];
    end

    always_ff @(posedge clk) begin
        if (along_shift > 13'sd511) begin
            a_7 <= 10'sd511;
        end else if (along_shift < -13'sd511) begin
            a_7 <= -10'sd511;
        end else begin
            a_7 <= along_shift[9:0];
        end
        if (other_shift > 13'sd511) begin
            b_7 <= 10'sd511;
        end else if (other_shift < -13'sd511) begin
            b_7 <= -10'sd511;
        end else begin
            b_7 <= other_shift[9:0];
        end
        if (triple_shift > 12'sd511) begin
            t_7 <= 10'sd511;
        end else if (triple_shift < -12'sd511) begin
            t_7 <= -10'sd511;
        end else begin
            t_7 <= triple_shift[9:0];
        end
        x_7 <= dot_6;
        length_7 <= length_6;
        zero_7 <= zero_6;
    end

    // Square the narrowed terms
    always_ff @(posedge clk) begin
        a_square_8 <= 18'(a_7 * a_7);
        t_square_8 <= 18'(t_7 * t_7);
        x_square_8 <= 18'(x_7 * x_7);
        ax_8 <= 19'(a_7 * x_7);
        b_8 <= b_7;
        length_8 <= length_7;
        a_negative_8 <= a_7[9];
        t_negative_8 <= t_7[9];
        x_negative_8 <= x_7[9];
        zero_8 <= zero_7;
    end

    // Form |v| squared and the theta numerator
    always_comb begin
        v_difference = signed'({2'b00, length_8, 8'd0}) - signed'({2'b00, a_square_8});
    end

    always_ff @(posedge clk) begin
        v_square_9 <= v_difference[19] ? 18'd0 : v_difference[17:0];
        y_9 <= 20'(signed'({b_8, 8'd0})) - 20'(ax_8);
        aa_9 <= 12'((19'(a_square_8) + 19'd32) >> 6);
        tt_9 <= 12'((19'(t_square_8) + 19'd32) >> 6);
        xx_9 <= 12'((19'(x_square_8) + 19'd32) >> 6);
        length_9 <= length_8;
        a_negative_9 <= a_negative_8;
        t_negative_9 <= t_negative_8;
        x_negative_9 <= x_negative_8;
        zero_9 <= zero_8;
    end

    // Bin phi and narrow v and y
    always_comb begin
        aa_scaled = 19'(aa_9) * 19'd121;
        phi_steps[0] = aa_scaled >= 19'(length_9) * 19'd4;
        phi_steps[1] = aa_scaled >= 19'(length_9) * 19'd36;
        phi_steps[2] = aa_scaled >= 19'(length_9) * 19'd100;
        phi_steps[3] = aa_scaled >= 19'(length_9) * 19'd196;
        phi_steps[4] = aa_scaled >= 19'(length_9) * 19'd324;
        y_sum = y_9 + 20'sd32;
        y_shift = y_sum[19:6];
    end

    always_ff @(posedge clk) begin
        phi_10 <= a_negative_9 ? MIDDLE - 4'(step_count(phi_steps)) : MIDDLE + 4'(step_count(phi_steps));
        v_narrow_10 <= 12'((19'(v_square_9) + 19'd32) >> 6);
        if (y_shift > 14'sd2047) begin
            y_10 <= 12'sd2047;
        end else if (y_shift < -14'sd2047) begin
            y_10 <= -12'sd2047;
        end else begin
            y_10 <= y_shift[11:0];
        end
        tt_10 <= tt_9;
        xx_10 <= xx_9;
        t_negative_10 <= t_negative_9;
        x_negative_10 <= x_negative_9;
        zero_10 <= zero_9;
    end

    // Bin alpha and start the theta products
    always_comb begin
        tt_scaled = 19'(tt_10) * 19'd121;
        alpha_steps[0] = tt_scaled >= 19'(v_narrow_10);
        alpha_steps[1] = tt_scaled >= 19'(v_narrow_10) * 19'd9;
        alpha_steps[2] = tt_scaled >= 19'(v_narrow_10) * 19'd25;
        alpha_steps[3] = tt_scaled >= 19'(v_narrow_10) * 19'd49;
        alpha_steps[4] = tt_scaled >= 19'(v_narrow_10) * 19'd81;
    end

    always_ff @(posedge clk) begin
        alpha_11 <= t_negative_10 ? MIDDLE - 4'(step_count(alpha_steps)) : MIDDLE + 4'(step_count(alpha_steps));
        phi_11 <= phi_10;
        y_square_11 <= 22'(y_10 * y_10);
        w_low_11 <= 18'(xx_10) * 18'(v_narrow_10[5:0]);
        w_high_11 <= 18'(xx_10) * 18'(v_narrow_10[11:6]);
        v_zero_11 <= v_narrow_10 == 12'd0;
        y_negative_11 <= y_10[11];
        x_negative_11 <= x_negative_10;
        zero_11 <= zero_10;
    end

    // Round the theta squares
    always_ff @(posedge clk) begin
        yy_12 <= 14'((23'(y_square_11) + 23'd128) >> 8);
        ww_12 <= 16'((25'(w_low_11) + (25'(w_high_11) << 6) + 25'd128) >> 8);
        alpha_12 <= alpha_11;
        phi_12 <= phi_11;
        v_zero_12 <= v_zero_11;
        y_negative_12 <= y_negative_11;
        x_negative_12 <= x_negative_11;
        zero_12 <= zero_11;
    end

    // Add the theta squares
    always_ff @(posedge clk) begin
        sum_13 <= 17'(yy_12) + 17'(ww_12);
        ww_13 <= ww_12;
        alpha_13 <= alpha_12;
        phi_13 <= phi_12;
        v_zero_13 <= v_zero_12;
        y_negative_13 <= y_negative_12;
        x_negative_13 <= x_negative_12;
        zero_13 <= zero_12;
    end

    // Test theta against the folded edges
    always_comb begin
        reached[0] = 25'(sum_13) * 25'd236 >= 25'(ww_13) << 8;
        reached[1] = 25'(sum_13) * 25'd181 >= 25'(ww_13) << 8;
        reached[2] = 25'(sum_13) * 25'd110 >= 25'(ww_13) << 8;
        reached[3] = 25'(sum_13) * 25'd44 >= 25'(ww_13) << 8;
        reached[4] = 25'(sum_13) * 25'd5 >= 25'(ww_13) << 8;
    end

    always_ff @(posedge clk) begin
        reached_14 <= reached;
        alpha_14 <= alpha_13;
        phi_14 <= phi_13;
        v_zero_14 <= v_zero_13;
        y_negative_14 <= y_negative_13;
        x_negative_14 <= x_negative_13;
        zero_14 <= zero_13;
    end

    // Unfold the theta sector
    always_comb begin
        if (x_negative_14) begin
            theta_steps = 3'd3 + 3'(!reached_14[3]) + 3'(!reached_14[1]);
        end else begin
            theta_steps = 3'(reached_14[0]) + 3'(reached_14[2]) + 3'(reached_14[4]);
        end
        theta_value = y_negative_14 ? MIDDLE - 4'(theta_steps) : MIDDLE + 4'(theta_steps);
    end

    // Apply the zero-vector bins
    always_ff @(posedge clk) begin
        alpha_bin <= (zero_14 || v_zero_14) ? MIDDLE : alpha_14;
        phi_bin <= zero_14 ? MIDDLE : phi_14;
        theta_bin <= (zero_14 || v_zero_14) ? MIDDLE : theta_value;
    end

    function automatic logic [2:0] step_count(input logic [4:0] steps);
        step_count = 3'(steps[0]) + 3'(steps[1]) + 3'(steps[2]) + 3'(steps[3]) + 3'(steps[4]);
    endfunction

endmodule
