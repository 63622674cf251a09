// Clamp of one tone and its four 2D coset distances.
module tcm_tone_metric
  import tcm_pkg::*;
(
  input  logic                     clk,
  input  logic [29:0]              point,        // I, Q and bits per tone, from a register
  output logic                     x_sign,       // clamped point, two cycles after point
  output logic [11:0]              x_magnitude,
  output logic                     y_sign,
  output logic [11:0]              y_magnitude,
  output logic [4*SUBSET_BITS-1:0] distances     // d(c) at c*SUBSET_BITS, five cycles after point
);

  // FIELDS AND CONSTELLATION LIMITS
  // Limits are in units, and the corner limit T applies to crosses only.
  logic signed [12:0] x;
  logic signed [12:0] y;
  logic [3:0]         bits;
  logic [7:0]         limit;
  logic [6:0]         corner;
  logic               is_cross;

  assign x = point[29:17];
  assign y = point[16:4];
  assign bits = point[3:0];

  always_comb begin
    case (bits)
      4'd3:    limit = 8'd3;
      4'd4:    limit = 8'd3;
      4'd5:    limit = 8'd5;
      4'd6:    limit = 8'd7;
      4'd7:    limit = 8'd11;
      4'd8:    limit = 8'd15;
      4'd9:    limit = 8'd23;
      4'd10:   limit = 8'd31;
      4'd11:   limit = 8'd47;
      4'd12:   limit = 8'd63;
      4'd13:   limit = 8'd95;
      4'd14:   limit = 8'd127;
      4'd15:   limit = 8'd191;
      default: limit = 8'd1;
    endcase
  end

  always_comb begin
    case (bits)
      4'd7:    corner = 7'd7;
      4'd9:    corner = 7'd15;
      4'd11:   corner = 7'd31;
      4'd13:   corner = 7'd63;
      4'd15:   corner = 7'd127;
      default: corner = 7'd3;
    endcase
  end

  assign is_cross = bits[0] & (bits >= 4'd5);

  // STAGE 1: CLAMP, SIGN AND MAGNITUDE
  logic signed [12:0] limit_high;
  logic signed [12:0] limit_low;
  logic [11:0]        x_negated;
  logic [11:0]        y_negated;
  logic               x_over;
  logic               y_over;
  logic               stage_1_x_sign;
  logic [11:0]        stage_1_x_magnitude;
  logic               stage_1_y_sign;
  logic [11:0]        stage_1_y_magnitude;
  logic [10:0]        stage_1_corner;
  logic               stage_1_is_cross;
  logic               stage_1_three_bit;
  logic               stage_1_zero_bit;

  assign limit_high = {1'b0, limit, 4'b0000};
  assign limit_low = -limit_high;
  assign x_negated = 12'd0 - x[11:0];
  assign y_negated = 12'd0 - y[11:0];
  assign x_over = (x > limit_high) | (x < limit_low);
  assign y_over = (y > limit_high) | (y < limit_low);

  always_ff @(posedge clk) begin
    stage_1_x_sign <= x[12];
    stage_1_y_sign <= y[12];
    stage_1_x_magnitude <= x_over ? limit_high[11:0] : x[12] ? x_negated : x[11:0];
    stage_1_y_magnitude <= y_over ? limit_high[11:0] : y[12] ? y_negated : y[11:0];
    stage_1_corner <= {corner, 4'b0000};
    stage_1_is_cross <= is_cross;
    stage_1_three_bit <= (bits == 4'd3);
    stage_1_zero_bit <= (bits == 4'd0);
  end

  // STAGE 2: CROSS CORNERS
  // Both coordinates share T, so the smaller excess is the smaller magnitude.
  logic x_past_corner;
  logic y_past_corner;
  logic x_not_larger;
  logic stage_2_three_bit;
  logic stage_2_zero_bit;

  assign x_past_corner = stage_1_x_magnitude > {1'b0, stage_1_corner};
  assign y_past_corner = stage_1_y_magnitude > {1'b0, stage_1_corner};
  assign x_not_larger = stage_1_x_magnitude <= stage_1_y_magnitude;

  always_ff @(posedge clk) begin
    x_sign <= stage_1_x_sign;
    y_sign <= stage_1_y_sign;
    if (stage_1_is_cross & x_past_corner & y_past_corner & x_not_larger) begin
      x_magnitude <= {1'b0, stage_1_corner};
    end else begin
      x_magnitude <= stage_1_x_magnitude;
    end
    if (stage_1_is_cross & x_past_corner & y_past_corner & ~x_not_larger) begin
      y_magnitude <= {1'b0, stage_1_corner};
    end else begin
      y_magnitude <= stage_1_y_magnitude;
    end
    stage_2_three_bit <= stage_1_three_bit;
    stage_2_zero_bit <= stage_1_zero_bit;
  end

  // STAGE 3: PER-DIMENSION DISTANCES
  // Distances are in sixteenths, and 32 stands for 32 or more. The two points
  // of a 3-bit coset share one coordinate, so one term of d(c) is the distance
  // to that coordinate and the other a per-dimension class distance.
  logic [5:0] x_class_distance [2];
  logic [5:0] y_class_distance [2];
  logic [5:0] x_minus_one;
  logic [5:0] x_plus_one;
  logic [5:0] y_minus_one;
  logic [5:0] y_plus_one;
  logic [5:0] term_x [4];
  logic [5:0] term_y [4];
  logic [5:0] stage_3_term_x [4];
  logic [5:0] stage_3_term_y [4];

  tcm_class_distance u_x_distance (
    .sign        (x_sign),
    .magnitude   (x_magnitude),
    .class_0     (x_class_distance[0]),
    .class_1     (x_class_distance[1]),
    .minus_one   (x_minus_one),
    .plus_one    (x_plus_one)
  );

  tcm_class_distance u_y_distance (
    .sign        (y_sign),
    .magnitude   (y_magnitude),
    .class_0     (y_class_distance[0]),
    .class_1     (y_class_distance[1]),
    .minus_one   (y_minus_one),
    .plus_one    (y_plus_one)
  );

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      term_x[c] = x_class_distance[c >> 1];
      term_y[c] = y_class_distance[c & 1];
    end
    if (stage_2_three_bit) begin
      term_y[0] = y_minus_one;
      term_x[1] = x_minus_one;
      term_x[2] = x_plus_one;
      term_y[3] = y_plus_one;
    end
    if (stage_2_zero_bit) begin
      for (int c = 0; c < 4; c++) begin
        term_x[c] = (c == 0) ? 6'd0 : 6'd32;
        term_y[c] = (c == 0) ? 6'd0 : 6'd32;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_3_term_x <= term_x;
    stage_3_term_y <= term_y;
  end

  // STAGE 4: QUANTIZED SQUARES
  function automatic logic [DIST_BITS-1:0] quantized_square(input logic [5:0] distance);
    logic [9:0] square;
    square = 10'(distance[4:0]) * 10'(distance[4:0]);
    if (distance[5]) begin
      return DIST_BITS'(DMAX);
    end
    return DIST_BITS'(square >> (10 - DIST_BITS));
  endfunction

  logic [DIST_BITS-1:0] stage_4_square_x [4];
  logic [DIST_BITS-1:0] stage_4_square_y [4];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      stage_4_square_x[c] <= quantized_square(stage_3_term_x[c]);
      stage_4_square_y[c] <= quantized_square(stage_3_term_y[c]);
    end
  end

  // STAGE 5: COSET DISTANCES
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      distances[c*SUBSET_BITS +: SUBSET_BITS] <= SUBSET_BITS'(stage_4_square_x[c]) + SUBSET_BITS'(stage_4_square_y[c]);
    end
  end

endmodule
