// Orthonormal triad of one frame

module hypothesis_triad (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic [2:0][12:0]      point_a,
  input  logic [2:0][12:0]      point_b,
  input  logic [2:0][12:0]      point_c,
  output logic                  done,
  output logic                  degenerate,
  output logic [2:0][2:0][15:0] axes
);

  typedef enum logic [3:0] {
    IDLE,
    DIFFERENCE,
    CROSS,
    WIDTH,
    SHIFT,
    SQUARE,
    ROOT,
    DIVIDE,
    CHECK
  } state_t;

  typedef enum logic [1:0] {
    VECTOR_U,
    VECTOR_V,
    VECTOR_N
  } vector_t;

  state_t  state;
  vector_t vector;
  logic [4:0] step;
  logic       cross_axis;

  logic signed [13:0] u [3];
  logic signed [13:0] v [3];
  logic signed [27:0] n [3];
  logic signed [15:0] e1 [3];
  logic signed [15:0] e2 [3];
  logic signed [15:0] e3 [3];
  logic signed [15:0] scaled [3];
  logic signed [5:0]  shift;
  logic signed [5:0]  shift_u;
  logic signed [5:0]  shift_v;
  logic signed [5:0]  shift_n;
  logic [14:0]        half_root_u;
  logic [14:0]        half_root_v;
  logic [15:0]        root_n;
  logic [31:0]        square_sum;
  logic signed [31:0] hold;

  logic signed [15:0] multiplier_a;
  logic signed [15:0] multiplier_b;
  logic signed [31:0] product;

  logic               root_load;
  logic               root_iterate;
  logic [15:0]        root;
  logic               divide_load;
  logic               divide_iterate;
  logic [3:0]         divide_count;
  logic               divide_ending;
  logic [2:0]         divide_negative;
  logic [15:0]        divide_root;
  logic [2:0][14:0]   quotient;

  logic signed [27:0] selected [3];
  logic [26:0]        magnitude_bits;
  logic [4:0]         significant;
  logic signed [31:0] cross_difference;
  logic signed [15:0] rounded;
  logic [1:0]         component;
  logic signed [7:0]  order;
  logic [4:0]         order_clamped;
  logic [31:0]        scaled_root_n;

  // Share one multiplier
  hypothesis_multiplier u_multiplier (
    .clk     (clk),
    .a       (multiplier_a),
    .b       (multiplier_b),
    .product (product)
  );

  // Take square roots
  assign root_load    = state == ROOT && step == 5'd0;
  assign root_iterate = state == ROOT && step != 5'd9;

  hypothesis_root u_root (
    .clk     (clk),
    .load    (root_load),
    .iterate (root_iterate),
    .value   (square_sum),
    .root    (root)
  );

  // Divide the three components together. The division of u runs on while v is normalized.
  assign divide_load    = state == ROOT && step == 5'd9 && vector != VECTOR_V;
  assign divide_iterate = divide_count != 4'd0;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      divide_count  <= '0;
      divide_ending <= 1'b0;
    end else begin
      divide_ending <= divide_count == 4'd1;
      if (divide_load) begin
        divide_count <= 4'd15;
      end else if (divide_iterate) begin
        divide_count <= divide_count - 4'd1;
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_divider
    logic [15:0] magnitude;

    assign magnitude = scaled[i][15] ? 16'(-scaled[i]) : scaled[i];

    hypothesis_divider u_divider (
      .clk       (clk),
      .load      (divide_load),
      .iterate   (divide_iterate),
      .numerator ({magnitude, 15'd0} + {15'd0, root}),
      .divisor   ({divide_root, 1'b0}),
      .quotient  (quotient[i])
    );
  end

  // Select the vector to normalize
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      case (vector)
        VECTOR_U: selected[i] = 28'(u[i]);
        VECTOR_V: selected[i] = 28'(v[i]);
        default:  selected[i] = n[i];
      endcase
    end
  end

  // Count the significant bits of the widest component
  always_comb begin
    magnitude_bits = '0;
    for (int i = 0; i < 3; i++) begin
      magnitude_bits = magnitude_bits | (selected[i][26:0] ^ {27{selected[i][27]}});
    end
    significant = '0;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (magnitude_bits[bit_index]) begin
        significant = 5'(bit_index + 1);
      end
    end
  end

  // Select multiplier operands
  always_comb begin
    multiplier_a = '0;
    multiplier_b = '0;
    case (state)
      CROSS: begin
        case (step)
          5'd0: begin
            multiplier_a = cross_axis ? e3[1] : 16'(u[1]);
            multiplier_b = cross_axis ? e1[2] : 16'(v[2]);
          end
          5'd1: begin
            multiplier_a = cross_axis ? e3[2] : 16'(u[2]);
            multiplier_b = cross_axis ? e1[1] : 16'(v[1]);
          end
          5'd2: begin
            multiplier_a = cross_axis ? e3[2] : 16'(u[2]);
            multiplier_b = cross_axis ? e1[0] : 16'(v[0]);
          end
          5'd3: begin
            multiplier_a = cross_axis ? e3[0] : 16'(u[0]);
            multiplier_b = cross_axis ? e1[2] : 16'(v[2]);
          end
          5'd4: begin
            multiplier_a = cross_axis ? e3[0] : 16'(u[0]);
            multiplier_b = cross_axis ? e1[1] : 16'(v[1]);
          end
          default: begin
            multiplier_a = cross_axis ? e3[1] : 16'(u[1]);
            multiplier_b = cross_axis ? e1[0] : 16'(v[0]);
          end
        endcase
      end
      SQUARE: begin
        case (step)
          5'd0: begin
            multiplier_a = scaled[0];
            multiplier_b = scaled[0];
          end
          5'd1: begin
            multiplier_a = scaled[1];
            multiplier_b = scaled[1];
          end
          default: begin
            multiplier_a = scaled[2];
            multiplier_b = scaled[2];
          end
        endcase
      end
      default: begin
        multiplier_a = $signed({1'b0, half_root_u});
        multiplier_b = $signed({1'b0, half_root_v});
      end
    endcase
  end

  assign cross_difference = hold - product;
  assign rounded          = 16'((cross_difference + 32'sd8192) >>> 14);
  assign component        = 2'((step - 5'd3) >> 1);

  // Clamp the sine test order at 16. A root shifted that far already exceeds every product.
  assign order         = 8'(shift_n) - 8'(shift_u) - 8'(shift_v) + 8'sd1;
  assign order_clamped = order > 8'sd16 ? 5'd16 : order[4:0];
  assign scaled_root_n = {16'd0, root_n} << order_clamped;

  // Step through the solve
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step  <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      step <= step + 5'd1;
      case (state)
        IDLE: begin
          step <= '0;
        end
        DIFFERENCE: begin
          state      <= CROSS;
          step       <= '0;
          cross_axis <= 1'b0;
        end
        CROSS: begin
          if (step == 5'd7) begin
            step <= '0;
            if (cross_axis) begin
              state <= CHECK;
            end else begin
              state  <= WIDTH;
              vector <= VECTOR_U;
            end
          end
        end
        WIDTH: begin
          state <= SHIFT;
        end
        SHIFT: begin
          state <= SQUARE;
          step  <= '0;
        end
        SQUARE: begin
          if (step == 5'd4) begin
            state <= ROOT;
            step  <= '0;
          end
        end
        ROOT: begin
          if (step == 5'd9) begin
            step <= '0;
            case (vector)
              VECTOR_U: begin
                state  <= WIDTH;
                vector <= VECTOR_V;
              end
              VECTOR_V: begin
                state  <= WIDTH;
                vector <= VECTOR_N;
              end
              default: begin
                state <= DIVIDE;
              end
            endcase
          end
        end
        DIVIDE: begin
          step <= '0;
          if (divide_ending) begin
            state      <= CROSS;
            cross_axis <= 1'b1;
          end
        end
        CHECK: begin
          if (step == 5'd2) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // Restart from any step, because the hypothesis unit abandons the solve of a rejected draw
      if (start) begin
        state <= DIFFERENCE;
        step  <= '0;
      end
    end
  end

  // Form edge vectors
  always_ff @(posedge clk) begin
    if (state == DIFFERENCE) begin
      for (int i = 0; i < 3; i++) begin
        u[i] <= 14'($signed(point_b[i])) - 14'($signed(point_a[i]));
        v[i] <= 14'($signed(point_c[i])) - 14'($signed(point_a[i]));
      end
    end
  end

  // Collect cross products. Even terms are held and odd terms complete a component.
  always_ff @(posedge clk) begin
    if (state == CROSS && step >= 5'd2) begin
      if (!step[0]) begin
        hold <= product;
      end else if (cross_axis) begin
        e2[component] <= rounded;
      end else begin
        n[component] <= cross_difference[27:0];
      end
    end
  end

  // Shift to 16 bits. With 15 zeros appended, one right shift by shift + 15 covers both directions.
  always_ff @(posedge clk) begin
    if (state == WIDTH) begin
      shift <= $signed({1'b0, significant}) - 6'sd15;
    end
    if (state == SHIFT) begin
      for (int i = 0; i < 3; i++) begin
        scaled[i] <= 16'({selected[i], 15'd0} >> 5'(shift + 6'sd15));
      end
      case (vector)
        VECTOR_U: shift_u <= shift;
        VECTOR_V: shift_v <= shift;
        default:  shift_n <= shift;
      endcase
    end
  end

  // Sum the squares
  always_ff @(posedge clk) begin
    if (state == SQUARE && step == 5'd2) begin
      square_sum <= product;
    end else if (state == SQUARE && step >= 5'd3) begin
      square_sum <= square_sum + product;
    end
  end

  // Keep the roots, of u and v only the upper bits
  always_ff @(posedge clk) begin
    if (state == ROOT && step == 5'd9) begin
      case (vector)
        VECTOR_U: half_root_u <= root[15:1];
        VECTOR_V: half_root_v <= root[15:1];
        default:  root_n <= root;
      endcase
    end
  end

  // Hold the divisor and signs, then sign the quotients, those of u while the solve has moved on to v
  always_ff @(posedge clk) begin
    if (divide_load) begin
      divide_root <= root;
      for (int i = 0; i < 3; i++) begin
        divide_negative[i] <= scaled[i][15];
      end
    end
    if (divide_ending) begin
      for (int i = 0; i < 3; i++) begin
        if (state != DIVIDE) begin
          e1[i] <= divide_negative[i] ? -$signed({1'b0, quotient[i]}) : $signed({1'b0, quotient[i]});
        end else begin
          e3[i] <= divide_negative[i] ? -$signed({1'b0, quotient[i]}) : $signed({1'b0, quotient[i]});
        end
      end
    end
  end

  // Flag a vertex sine below 1/8 or a zero cross product
  always_ff @(posedge clk) begin
    if (state == CHECK && step == 5'd2) begin
      degenerate <= (n[0] == 0 && n[1] == 0 && n[2] == 0) || order < 0 || scaled_root_n < product;
    end
  end

  // Pack the axes
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      axes[0][i] = e1[i];
      axes[1][i] = e2[i];
      axes[2][i] = e3[i];
    end
  end

endmodule
