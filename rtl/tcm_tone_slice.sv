// Nearest constellation coordinates of one clamped tone, per coset class.
module tcm_tone_slice (
  input  logic        x_sign,
  input  logic [11:0] x_magnitude,
  input  logic        y_sign,
  input  logic [11:0] y_magnitude,
  output logic [7:0]  x_index [2],   // (p - 1) / 2 of the nearest X of class 0 and 1
  output logic [7:0]  y_index [2],
  output logic [3:0]  lower_row      // 3-bit table: the lower row's point of coset c wins
);

  // PER-DIMENSION SLICE
  // Works on the magnitude, where the class flips with the sign and a tie
  // always goes to the smaller magnitude. The index of -p is ~index(p).
  function automatic logic [7:0] nearest_index(input logic sign, input logic [11:0] magnitude, input logic point_class);
    logic [12:0] offset;
    logic [7:0]  quotient;
    logic [7:0]  index;
    offset = {1'b0, magnitude} - 13'd16;
    quotient = offset[12:5];
    if (quotient[0] == (point_class ^ sign)) begin
      index = quotient;
    end else if (offset[4:0] == 5'd0) begin
      index = quotient - 8'd1;
    end else begin
      index = quotient + 8'd1;
    end
    return sign ? ~index : index;
  endfunction

  for (genvar point_class = 0; point_class < 2; point_class++) begin : g_class
    assign x_index[point_class] = nearest_index(x_sign, x_magnitude, 1'(point_class));
    assign y_index[point_class] = nearest_index(y_sign, y_magnitude, 1'(point_class));
  end

  // 3-BIT TABLE
  // The choice follows the quantized distance, which saturates at two units.
  // At a clamped coordinate of -3 both points of cosets 1 and 3 saturate, and
  // the tie goes to the upper row even though the lower point is nearer.
  logic x_below_minus_one;
  logic y_below_minus_one;
  logic x_below_one;
  logic y_below_one;
  logic x_above_minus_three;
  logic y_above_minus_three;

  assign x_below_minus_one = x_sign & (x_magnitude > 12'd16);
  assign y_below_minus_one = y_sign & (y_magnitude > 12'd16);
  assign x_below_one = x_sign | (x_magnitude < 12'd16);
  assign y_below_one = y_sign | (y_magnitude < 12'd16);
  assign x_above_minus_three = ~x_sign | (x_magnitude < 12'd48);
  assign y_above_minus_three = ~y_sign | (y_magnitude < 12'd48);

  assign lower_row[0] = x_below_minus_one;
  assign lower_row[1] = y_below_one & y_above_minus_three;
  assign lower_row[2] = y_below_minus_one;
  assign lower_row[3] = x_below_one & x_above_minus_three;

endmodule
