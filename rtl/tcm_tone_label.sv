// Label of a sliced point of one tone: undoes the cross fold and the bit interleave.
module tcm_tone_label (
  input  logic [3:0]  bits,
  input  logic [1:0]  coset,
  input  logic [7:0]  x_index,     // (X - 1) / 2 of the sliced point
  input  logic [7:0]  y_index,
  input  logic        lower_row,   // 3-bit table row
  output logic [14:0] label        // bits above the tone's size are not defined
);

  // CROSS FOLD
  // Points beyond T in X are the moved corner points of the rectangle. In
  // index units the shifts are multiples of B = 2^(m-1): by B or 2B in X,
  // and in Y by B where |Y| > B, else by 2B towards the far band.
  logic [7:0] block;
  logic       right;
  logic       left;
  logic       y_positive;
  logic       y_large;
  logic [7:0] x_shift;
  logic [7:0] y_shift;
  logic [7:0] x_rectangle;
  logic [7:0] y_rectangle;

  always_comb begin
    case (bits)
      4'd5:    block = 8'd2;
      4'd7:    block = 8'd4;
      4'd9:    block = 8'd8;
      4'd11:   block = 8'd16;
      4'd13:   block = 8'd32;
      4'd15:   block = 8'd64;
      default: block = 8'd0;
    endcase
  end

  assign right = (block != 8'd0) & ($signed(x_index) >= $signed(block));
  assign left = (block != 8'd0) & ($signed(x_index) < -$signed(block));
  assign y_positive = ~y_index[7];
  assign y_large = ($signed(y_index) >= $signed({1'b0, block[7:1]})) | ($signed(y_index) < -$signed({1'b0, block[7:1]}));

  always_comb begin
    x_shift = 8'd0;
    y_shift = 8'd0;
    if (right | left) begin
      if (y_large) begin
        x_shift = right ? -block : {block[6:0], 1'b0};
        y_shift = y_positive ? block : -block;
      end else begin
        x_shift = right ? -{block[6:0], 1'b0} : block;
        y_shift = y_positive ? -{block[6:0], 1'b0} : {block[6:0], 1'b0};
      end
    end
  end

  assign x_rectangle = x_index + x_shift;
  assign y_rectangle = y_index + y_shift;

  // LABEL
  // X bits take the odd label positions and Y bits the even ones.
  always_comb begin
    for (int k = 0; k < 15; k++) begin
      label[k] = k[0] ? x_rectangle[k >> 1] : y_rectangle[k >> 1];
    end
    if (bits == 4'd3) begin
      label = {12'd0, lower_row, coset};
    end
  end

endmodule
