// Modulo comparison: a is smaller when bit WIDTH-1 of a - b is set.
module tcm_modulo_less #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             less
);

  // The carry into the top bit of a + ~b + 1 comes from a balanced (G, T)
  // tree over the low bits, with the carry-in as a generating leaf.
  localparam int LEAVES = WIDTH;
  localparam int LEVELS = $clog2(LEAVES);

  logic [LEAVES-1:0] generate_bits [LEVELS+1];
  logic [LEAVES-1:0] transmit_bits [LEVELS+1];
  logic              top_carry;

  // LEAVES: CARRY-IN, THEN BITS 0 TO WIDTH-2
  assign generate_bits[0][0] = 1'b1;
  assign transmit_bits[0][0] = 1'b0;
  assign generate_bits[0][LEAVES-1:1] = a[WIDTH-2:0] & ~b[WIDTH-2:0];
  assign transmit_bits[0][LEAVES-1:1] = a[WIDTH-2:0] | ~b[WIDTH-2:0];

  // REDUCTION TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = (LEAVES + (1 << level) - 1) >> level;
    localparam int NEXT = (COUNT + 1) / 2;
    for (genvar i = 0; i < NEXT; i++) begin : g_node
      if (2 * i + 1 < COUNT) begin : g_merge
        assign generate_bits[level+1][i] = generate_bits[level][2*i+1] | (transmit_bits[level][2*i+1] & generate_bits[level][2*i]);
        assign transmit_bits[level+1][i] = transmit_bits[level][2*i+1] & transmit_bits[level][2*i];
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][2*i];
        assign transmit_bits[level+1][i] = transmit_bits[level][2*i];
      end
    end
    if (NEXT < LEAVES) begin : g_unused
      assign generate_bits[level+1][LEAVES-1:NEXT] = '0;
      assign transmit_bits[level+1][LEAVES-1:NEXT] = '0;
    end
  end

  assign top_carry = generate_bits[LEVELS][0];
  assign less = a[WIDTH-1] ^ ~b[WIDTH-1] ^ top_carry;

endmodule
