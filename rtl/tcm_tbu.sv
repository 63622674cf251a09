// Traceback: survivor walk from state zero, re-slice and decoded bits of each step.
module tcm_tbu
  import tcm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_tail,
  input  logic [8:0]  in_step,
  input  logic [31:0] in_decisions,
  input  logic [59:0] in_points,
  output logic        out_valid,
  output logic [8:0]  out_step,
  output logic [31:0] out_word,
  output logic        out_done
);

  localparam int PAIR_BITS = DIST_BITS + 2;
  localparam int STAGES = 9;    // tag stages, the output register follows

  // TAGS
  // Stage i is loaded at the end of cycle i after the input cycle.
  logic       valid [STAGES];
  logic       tail [STAGES];
  logic [8:0] step [STAGES];
  logic [3:0] bits_a [STAGES];
  logic [3:0] bits_b [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        valid[i] <= 1'b0;
      end
    end else begin
      valid[0] <= in_valid;
      for (int i = 1; i < STAGES; i++) begin
        valid[i] <= valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tail[0] <= in_tail;
    step[0] <= in_step;
    bits_a[0] <= in_points[3:0];
    bits_b[0] <= in_points[33:30];
    for (int i = 1; i < STAGES; i++) begin
      tail[i] <= tail[i-1];
      step[i] <= step[i-1];
      bits_a[i] <= bits_a[i-1];
      bits_b[i] <= bits_b[i-1];
    end
  end

  // INPUT REGISTER
  logic        first;
  logic [31:0] decisions;
  logic [59:0] points;

  always_ff @(posedge clk) begin
    first <= in_first;
    decisions <= in_decisions;
    points <= in_points;
  end

  // STATE LOOP
  // For state (a, b, c, d) and decision j = u1 + 2 u2 the predecessor is
  // (d, a^u1, b^u2, c^u2), and u0 is d.
  logic [3:0] state;
  logic [3:0] current;
  logic [1:0] decision;
  logic [3:0] predecessor;
  logic [2:0] subset [1:5];

  assign current = first ? 4'd0 : state;
  assign decision = decisions[2*current +: 2];
  assign predecessor = {current[2] ^ decision[1], current[1] ^ decision[1], current[0] ^ decision[0], current[3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 4'd0;
    end else if (valid[0]) begin
      state <= predecessor;
    end
  end

  always_ff @(posedge clk) begin
    subset[1] <= {decision, current[3]};
    for (int i = 2; i <= 5; i++) begin
      subset[i] <= subset[i-1];
    end
  end

  // RE-SLICE
  // Clamped points leave the tone metric two cycles after the input register,
  // and distances five cycles after it.
  logic                     x_sign [2];
  logic [11:0]              x_magnitude [2];
  logic                     y_sign [2];
  logic [11:0]              y_magnitude [2];
  logic [4*SUBSET_BITS-1:0] distances [2];
  logic [7:0]               x_index [2][2];
  logic [7:0]               y_index [2][2];
  logic [3:0]               lower_row [2];
  logic [7:0]               sliced_x [2][3:5][2];
  logic [7:0]               sliced_y [2][3:5][2];
  logic [3:0]               sliced_row [2][3:5];

  for (genvar tone = 0; tone < 2; tone++) begin : g_tone
    tcm_tone_metric u_metric (
      .clk         (clk),
      .point       (points[30*tone +: 30]),
      .x_sign      (x_sign[tone]),
      .x_magnitude (x_magnitude[tone]),
      .y_sign      (y_sign[tone]),
      .y_magnitude (y_magnitude[tone]),
      .distances   (distances[tone])
    );

    tcm_tone_slice u_slice (
      .x_sign      (x_sign[tone]),
      .x_magnitude (x_magnitude[tone]),
      .y_sign      (y_sign[tone]),
      .y_magnitude (y_magnitude[tone]),
      .x_index     (x_index[tone]),
      .y_index     (y_index[tone]),
      .lower_row   (lower_row[tone])
    );

    always_ff @(posedge clk) begin
      sliced_x[tone][3] <= x_index[tone];
      sliced_y[tone][3] <= y_index[tone];
      sliced_row[tone][3] <= lower_row[tone];
      for (int i = 4; i <= 5; i++) begin
        sliced_x[tone][i] <= sliced_x[tone][i-1];
        sliced_y[tone][i] <= sliced_y[tone][i-1];
        sliced_row[tone][i] <= sliced_row[tone][i-1];
      end
    end
  end

  // PAIR SUMS OF THE TRACED SUBSET
  logic [1:0]           coset_a;
  logic [1:0]           coset_b;
  logic [1:0]           other_coset_a;
  logic [1:0]           other_coset_b;
  logic [PAIR_BITS-1:0] pair_sum [2];
  logic [1:0]           pair_coset_a;
  logic [1:0]           pair_coset_b;
  logic [7:0]           pair_x [2][2];
  logic [7:0]           pair_y [2][2];
  logic [3:0]           pair_row [2];

  assign coset_a = {subset[5][1], 1'b0};
  assign coset_b = {^subset[5], subset[5][2]};
  assign other_coset_a = ~coset_a;
  assign other_coset_b = ~coset_b;

  always_ff @(posedge clk) begin
    pair_sum[0] <= PAIR_BITS'(distances[0][coset_a*SUBSET_BITS +: SUBSET_BITS])
                 + PAIR_BITS'(distances[1][coset_b*SUBSET_BITS +: SUBSET_BITS]);
    pair_sum[1] <= PAIR_BITS'(distances[0][other_coset_a*SUBSET_BITS +: SUBSET_BITS])
                 + PAIR_BITS'(distances[1][other_coset_b*SUBSET_BITS +: SUBSET_BITS]);
    pair_coset_a <= coset_a;
    pair_coset_b <= coset_b;
    for (int tone = 0; tone < 2; tone++) begin
      pair_x[tone] <= sliced_x[tone][5];
      pair_y[tone] <= sliced_y[tone][5];
      pair_row[tone] <= sliced_row[tone][5];
    end
  end

  // CHOICE OF U3 AND THE SLICED POINTS
  logic       u3;
  logic [1:0] coset [2];
  logic [1:0] chosen_coset [2];
  logic [7:0] chosen_x [2];
  logic [7:0] chosen_y [2];
  logic       chosen_row [2];
  logic [2:0] coded;

  assign u3 = pair_sum[1] < pair_sum[0];
  assign coset[0] = pair_coset_a ^ {2{u3}};
  assign coset[1] = pair_coset_b ^ {2{u3}};

  always_ff @(posedge clk) begin
    for (int tone = 0; tone < 2; tone++) begin
      chosen_coset[tone] <= coset[tone];
      chosen_x[tone] <= pair_x[tone][coset[tone][1]];
      chosen_y[tone] <= pair_y[tone][coset[tone][0]];
      chosen_row[tone] <= pair_row[tone][coset[tone]];
    end
    coded <= {u3, pair_coset_b[0], pair_coset_a[1]};
  end

  // LABELS AND UNCODED FIELDS
  logic [14:0] label [2];
  logic [3:0]  uncoded_count [2];
  logic [2:0]  kept_coded;
  logic [1:0]  kept_count;
  logic        zero_bit;

  tcm_tone_label u_label_a (
    .bits      (bits_a[7]),
    .coset     (chosen_coset[0]),
    .x_index   (chosen_x[0]),
    .y_index   (chosen_y[0]),
    .lower_row (chosen_row[0]),
    .label     (label[0])
  );

  tcm_tone_label u_label_b (
    .bits      (bits_b[7]),
    .coset     (chosen_coset[1]),
    .x_index   (chosen_x[1]),
    .y_index   (chosen_y[1]),
    .lower_row (chosen_row[1]),
    .label     (label[1])
  );

  assign zero_bit = (bits_a[7] == 4'd0);
  assign uncoded_count[0] = zero_bit ? 4'd0 : bits_a[7] - 4'd2;
  assign uncoded_count[1] = bits_b[7] - 4'd2;

  // FORCED BITS
  // A two-step symbol with a zero-bit first step loses u1, u2 and u3 there.
  always_comb begin
    case ({zero_bit, tail[7]})
      2'b01: begin
        kept_coded = {2'b00, coded[2]};
        kept_count = 2'd1;
      end
      2'b10: begin
        kept_coded = {2'b00, coded[1]};
        kept_count = 2'd1;
      end
      2'b11: begin
        kept_coded = 3'b000;
        kept_count = 2'd0;
      end
      default: begin
        kept_coded = coded;
        kept_count = 2'd3;
      end
    endcase
  end

  logic [2:0]  field_coded;
  logic [1:0]  field_coded_count;
  logic [12:0] field_a;
  logic [3:0]  field_a_count;
  logic [12:0] field_b;
  logic [3:0]  field_b_count;

  always_ff @(posedge clk) begin
    field_coded <= kept_coded;
    field_coded_count <= kept_count;
    field_a <= label[0][14:2] & ~(13'h1fff << uncoded_count[0]);
    field_a_count <= uncoded_count[0];
    field_b <= label[1][14:2] & ~(13'h1fff << uncoded_count[1]);
    field_b_count <= uncoded_count[1];
  end

  // OUTPUT WORD
  logic [4:0]  b_offset;
  logic [4:0]  marker;
  logic [31:0] word;

  assign b_offset = 5'(field_coded_count) + 5'(field_a_count);
  assign marker = b_offset + 5'(field_b_count);
  assign word = (32'd1 << marker)
              | 32'(field_coded)
              | (32'(field_a) << field_coded_count)
              | (32'(field_b) << b_offset);

  always_ff @(posedge clk) begin
    out_word <= word;
    out_step <= step[8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_done <= 1'b0;
    end else begin
      out_valid <= valid[8];
      out_done <= valid[8] & (step[8] == 9'd0);
    end
  end

endmodule
