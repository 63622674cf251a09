// Radix-4 compare-select of the sixteen states and the end-of-symbol best-state search.
module tcm_cmp
  import tcm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [64*MW-1:0]   candidates,
  input  logic               step_valid,
  input  logic               step_last,
  input  logic [8:0]         step,
  input  logic [16*MW-1:0]   state_metrics,
  output logic [16*MW-1:0]   next_metrics,
  output logic               decision_valid,
  output logic [8:0]         decision_step,
  output logic [31:0]        decisions,
  output logic               end_valid,
  output logic               end_nonzero
);

  // COMPARE-SELECT
  logic [31:0] decision_bits;

  for (genvar state = 0; state < 16; state++) begin : g_state
    logic [MW-1:0] candidate [4];
    logic          beats_1_0;
    logic          beats_2_0;
    logic          beats_3_0;
    logic          beats_2_1;
    logic          beats_3_1;
    logic          beats_3_2;
    logic [3:0]    select;

    for (genvar j = 0; j < 4; j++) begin : g_candidate
      assign candidate[j] = candidates[(4*state+j)*MW +: MW];
    end

    // Candidate k beats a lower i only when strictly smaller, so ties go to the lowest j.
    tcm_modulo_less #(.WIDTH(MW)) u_less_1_0 (.a(candidate[1]), .b(candidate[0]), .less(beats_1_0));
    tcm_modulo_less #(.WIDTH(MW)) u_less_2_0 (.a(candidate[2]), .b(candidate[0]), .less(beats_2_0));
    tcm_modulo_less #(.WIDTH(MW)) u_less_3_0 (.a(candidate[3]), .b(candidate[0]), .less(beats_3_0));
    tcm_modulo_less #(.WIDTH(MW)) u_less_2_1 (.a(candidate[2]), .b(candidate[1]), .less(beats_2_1));
    tcm_modulo_less #(.WIDTH(MW)) u_less_3_1 (.a(candidate[3]), .b(candidate[1]), .less(beats_3_1));
    tcm_modulo_less #(.WIDTH(MW)) u_less_3_2 (.a(candidate[3]), .b(candidate[2]), .less(beats_3_2));

    assign select[0] = ~beats_1_0 & ~beats_2_0 & ~beats_3_0;
    assign select[1] = beats_1_0 & ~beats_2_1 & ~beats_3_1;
    assign select[2] = beats_2_0 & beats_2_1 & ~beats_3_2;
    assign select[3] = beats_3_0 & beats_3_1 & beats_3_2;

    assign next_metrics[state*MW +: MW] = ({MW{select[0]}} & candidate[0])
                                        | ({MW{select[1]}} & candidate[1])
                                        | ({MW{select[2]}} & candidate[2])
                                        | ({MW{select[3]}} & candidate[3]);

    assign decision_bits[2*state] = select[1] | select[3];
    assign decision_bits[2*state+1] = select[2] | select[3];
  end

  // DECISION WORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      decisions <= decision_bits;
      decision_step <= step;
    end
  end

  // BEST-STATE SEARCH
  // A tree of four registered levels over the metrics that the last step
  // left in the state-metric registers, lowest state on a tie.
  logic [3:0]    search_valid;
  logic [MW-1:0] level_1_metric [8];
  logic [0:0]    level_1_state [8];
  logic [MW-1:0] level_2_metric [4];
  logic [1:0]    level_2_state [4];
  logic [MW-1:0] level_3_metric [2];
  logic [2:0]    level_3_state [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_valid <= '0;
    end else begin
      search_valid <= {search_valid[2:0], step_valid & step_last};
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_level_1
    logic [MW-1:0] low;
    logic [MW-1:0] high;
    logic          high_wins;

    assign low = state_metrics[(2*i)*MW +: MW];
    assign high = state_metrics[(2*i+1)*MW +: MW];

    tcm_modulo_less #(.WIDTH(MW)) u_less (.a(high), .b(low), .less(high_wins));

    always_ff @(posedge clk) begin
      if (search_valid[0]) begin
        level_1_metric[i] <= high_wins ? high : low;
        level_1_state[i] <= high_wins;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_level_2
    logic high_wins;

    tcm_modulo_less #(.WIDTH(MW)) u_less (.a(level_1_metric[2*i+1]), .b(level_1_metric[2*i]), .less(high_wins));

    always_ff @(posedge clk) begin
      if (search_valid[1]) begin
        level_2_metric[i] <= high_wins ? level_1_metric[2*i+1] : level_1_metric[2*i];
        level_2_state[i] <= high_wins ? {1'b1, level_1_state[2*i+1]} : {1'b0, level_1_state[2*i]};
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_level_3
    logic high_wins;

    tcm_modulo_less #(.WIDTH(MW)) u_less (.a(level_2_metric[2*i+1]), .b(level_2_metric[2*i]), .less(high_wins));

    always_ff @(posedge clk) begin
      if (search_valid[2]) begin
        level_3_metric[i] <= high_wins ? level_2_metric[2*i+1] : level_2_metric[2*i];
        level_3_state[i] <= high_wins ? {1'b1, level_2_state[2*i+1]} : {1'b0, level_2_state[2*i]};
      end
    end
  end

  // The last level reduces the winner to one flag, because the sequencer
  // only needs to know whether the best end state is zero.
  logic upper_wins;

  tcm_modulo_less #(.WIDTH(MW)) u_less_final (.a(level_3_metric[1]), .b(level_3_metric[0]), .less(upper_wins));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= search_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (search_valid[3]) begin
      end_nonzero <= upper_wins | (level_3_state[0] != 3'd0);
    end
  end

endmodule
