// Distances of one clamped coordinate to the nearest point of each coset class.
module tcm_class_distance (
  input  logic        sign,
  input  logic [11:0] magnitude,   // sixteenths
  output logic [5:0]  class_0,     // nearest p = 1 mod 4
  output logic [5:0]  class_1,     // nearest p = 3 mod 4
  output logic [5:0]  minus_one,   // to +1, 32 for 32 or more
  output logic [5:0]  plus_one     // to -1, 32 for 32 or more
);

  // CLASS DISTANCES OF THE MAGNITUDE
  // A negative coordinate swaps the classes of its magnitude.
  logic [5:0] offset;
  logic [5:0] magnitude_class_0;
  logic [5:0] magnitude_class_1;

  assign offset = magnitude[5:0] - 6'd16;
  assign magnitude_class_0 = (offset <= 6'd32) ? offset : 6'd0 - offset;
  assign magnitude_class_1 = 6'd32 - magnitude_class_0;

  assign class_0 = sign ? magnitude_class_1 : magnitude_class_0;
  assign class_1 = sign ? magnitude_class_0 : magnitude_class_1;

  // DISTANCES TO +1 AND -1
  logic [5:0] near;
  logic [5:0] far;

  always_comb begin
    if (magnitude >= 12'd48) begin
      near = 6'd32;
    end else if (magnitude[5:4] != 2'b00) begin
      near = magnitude[5:0] - 6'd16;
    end else begin
      near = 6'd16 - magnitude[5:0];
    end
  end

  assign far = (magnitude >= 12'd16) ? 6'd32 : {2'b01, magnitude[3:0]};

  assign minus_one = sign ? far : near;
  assign plus_one = sign ? near : far;

endmodule
