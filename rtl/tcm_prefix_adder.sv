// Kogge-Stone adder, modulo 2^WIDTH.
module tcm_prefix_adder #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] carry;

  // BIT GENERATE AND PROPAGATE
  assign half_sum = a ^ b;
  assign generate_bits[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
  assign propagate_bits[0][0] = 1'b0;
  assign generate_bits[0][WIDTH-1:1] = a[WIDTH-1:1] & b[WIDTH-1:1];
  assign propagate_bits[0][WIDTH-1:1] = half_sum[WIDTH-1:1];

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_bits[level+1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-SPAN]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-SPAN];
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  // SUM
  assign carry = {generate_bits[LEVELS][WIDTH-2:0], carry_in};
  assign sum = half_sum ^ carry;

endmodule
