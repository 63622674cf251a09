// Branch metrics: the eight 4D subset metrics of one step.
module tcm_bmu
  import tcm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic [8:0]               in_step,
  input  logic [59:0]              in_points,
  output logic                     out_valid,
  output logic                     out_first,
  output logic                     out_last,
  output logic [8:0]               out_step,
  output logic [8*SUBSET_BITS-1:0] out_metrics
);

  localparam int TONE_LATENCY = 5;
  localparam int PAIR_BITS = DIST_BITS + 2;
  localparam logic [PAIR_BITS-1:0] METRIC_CAP = PAIR_BITS'(2 * DMAX);

  // INPUT REGISTER
  logic [59:0] points;

  always_ff @(posedge clk) begin
    points <= in_points;
  end

  // TAGS
  // Stage 0 is the input register and stage TONE_LATENCY+2 the output.
  logic       valid [TONE_LATENCY+3];
  logic       first [TONE_LATENCY+3];
  logic       last [TONE_LATENCY+3];
  logic [8:0] step [TONE_LATENCY+3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TONE_LATENCY + 3; i++) begin
        valid[i] <= 1'b0;
      end
    end else begin
      valid[0] <= in_valid;
      for (int i = 1; i < TONE_LATENCY + 3; i++) begin
        valid[i] <= valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    first[0] <= in_first;
    last[0] <= in_last;
    step[0] <= in_step;
    for (int i = 1; i < TONE_LATENCY + 3; i++) begin
      first[i] <= first[i-1];
      last[i] <= last[i-1];
      step[i] <= step[i-1];
    end
  end

  assign out_valid = valid[TONE_LATENCY+2];
  assign out_first = first[TONE_LATENCY+2];
  assign out_last = last[TONE_LATENCY+2];
  assign out_step = step[TONE_LATENCY+2];

  // COSET DISTANCES OF BOTH TONES
  // The clamped points serve the traceback only.
  logic [4*SUBSET_BITS-1:0] distances_a;
  logic [4*SUBSET_BITS-1:0] distances_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                     unused_sign [4];
  logic [11:0]              unused_magnitude [4];
  /* verilator lint_on UNUSEDSIGNAL */

  tcm_tone_metric u_tone_a (
    .clk         (clk),
    .point       (points[29:0]),
    .x_sign      (unused_sign[0]),
    .x_magnitude (unused_magnitude[0]),
    .y_sign      (unused_sign[1]),
    .y_magnitude (unused_magnitude[1]),
    .distances   (distances_a)
  );

  tcm_tone_metric u_tone_b (
    .clk         (clk),
    .point       (points[59:30]),
    .x_sign      (unused_sign[2]),
    .x_magnitude (unused_magnitude[2]),
    .y_sign      (unused_sign[3]),
    .y_magnitude (unused_magnitude[3]),
    .distances   (distances_b)
  );

  // PAIR SUMS
  // Subset s = u0 + 2 u1 + 4 u2 with u3 = 0 uses coset 2 u1 of tone A and
  // coset 2 (u0^u1^u2) + u2 of tone B. u3 = 1 inverts both cosets.
  logic [PAIR_BITS-1:0] pair_sum [8][2];

  for (genvar subset = 0; subset < 8; subset++) begin : g_subset
    localparam int U0 = subset & 1;
    localparam int U1 = (subset >> 1) & 1;
    localparam int U2 = (subset >> 2) & 1;
    localparam int COSET_A = 2 * U1;
    localparam int COSET_B = 2 * (U0 ^ U1 ^ U2) + U2;

    always_ff @(posedge clk) begin
      pair_sum[subset][0] <= PAIR_BITS'(distances_a[COSET_A*SUBSET_BITS +: SUBSET_BITS])
                           + PAIR_BITS'(distances_b[COSET_B*SUBSET_BITS +: SUBSET_BITS]);
      pair_sum[subset][1] <= PAIR_BITS'(distances_a[(3-COSET_A)*SUBSET_BITS +: SUBSET_BITS])
                           + PAIR_BITS'(distances_b[(3-COSET_B)*SUBSET_BITS +: SUBSET_BITS]);
    end
  end

  // SUBSET METRICS
  for (genvar subset = 0; subset < 8; subset++) begin : g_metric
    logic second_smaller;
    logic first_capped;
    logic second_capped;

    assign second_smaller = pair_sum[subset][1] < pair_sum[subset][0];
    assign first_capped = pair_sum[subset][0] > METRIC_CAP;
    assign second_capped = pair_sum[subset][1] > METRIC_CAP;

    always_ff @(posedge clk) begin
      if (second_smaller ? second_capped : first_capped) begin
        out_metrics[subset*SUBSET_BITS +: SUBSET_BITS] <= SUBSET_BITS'(METRIC_CAP);
      end else if (second_smaller) begin
        out_metrics[subset*SUBSET_BITS +: SUBSET_BITS] <= SUBSET_BITS'(pair_sum[subset][1]);
      end else begin
        out_metrics[subset*SUBSET_BITS +: SUBSET_BITS] <= SUBSET_BITS'(pair_sum[subset][0]);
      end
    end
  end

endmodule
