// Sixteen state metrics and their 64 candidate sums.
module tcm_smu
  import tcm_pkg::*;
(
  input  logic                     clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                     rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                     start,
  input  logic                     metrics_valid,
  input  logic [8*SUBSET_BITS-1:0] metrics,
  input  logic [16*MW-1:0]         next_metrics,
  output logic [64*MW-1:0]         candidates,
  output logic [16*MW-1:0]         state_metrics
);

  localparam logic [MW-1:0] PENALTY = MW'(1 << (MW - 2));

  // STATE METRICS
  // The metrics need no reset because every forward pass begins with start.
  for (genvar state = 0; state < 16; state++) begin : g_state
    always_ff @(posedge clk) begin
      if (start) begin
        state_metrics[state*MW +: MW] <= (state == 0) ? '0 : PENALTY;
      end else if (metrics_valid) begin
        state_metrics[state*MW +: MW] <= next_metrics[state*MW +: MW];
      end
    end
  end

  // CANDIDATES
  // Decision j = u1 + 2 u2 of state (a, b, c, d) comes from state
  // (d, a^u1, b^u2, c^u2) through subset d + 2 u1 + 4 u2.
  for (genvar state = 0; state < 16; state++) begin : g_target
    for (genvar j = 0; j < 4; j++) begin : g_decision
      localparam int U1 = j & 1;
      localparam int U2 = (j >> 1) & 1;
      localparam int A = state & 1;
      localparam int B = (state >> 1) & 1;
      localparam int C = (state >> 2) & 1;
      localparam int D = (state >> 3) & 1;
      localparam int PREDECESSOR = D + 2 * (A ^ U1) + 4 * (B ^ U2) + 8 * (C ^ U2);
      localparam int SUBSET = D + 2 * U1 + 4 * U2;

      tcm_prefix_adder #(
        .WIDTH(MW)
      ) u_add (
        .a        (state_metrics[PREDECESSOR*MW +: MW]),
        .b        (MW'(metrics[SUBSET*SUBSET_BITS +: SUBSET_BITS])),
        .carry_in (1'b0),
        .sum      (candidates[(4*state+j)*MW +: MW])
      );
    end
  end

endmodule
