// Trellis-coded modulation decoder for the 24 upstream ports of a line card.
module tcm_decoder
  import tcm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [59:0] in_data,
  input  logic [4:0]  in_port,
  input  logic        in_sos,
  input  logic        in_eos,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [4:0]  out_port,
  output logic        out_eos,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_out,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // CLOCKS AND RESETS
  logic core_rst_n;
  logic ring_clock;
  logic ring_reset_n;
  logic forward_clk;
  logic traceback_clk;
  logic drain_clk;
  logic forward_busy;
  logic traceback_busy;
  logic drain_busy;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  clock_mux u_ring_clock_mux (
    .clk_func (ring_clk),
    .clk_test (clk),
    .select   (test_mode),
    .clk_out  (ring_clock)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // The gated clocks also run while the core is in reset. A simulation that
  // starts with the reset already low gives the asynchronous clears no edge,
  // so the registers behind a closed gate would keep their start values.
  logic forward_enable;
  logic traceback_enable;
  logic drain_enable;

  assign forward_enable = forward_busy | ~core_rst_n;
  assign traceback_enable = traceback_busy | ~core_rst_n;
  assign drain_enable = drain_busy | ~core_rst_n;

  clock_gate u_gate_forward (
    .clk         (clk),
    .enable      (forward_enable),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  clock_gate u_gate_traceback (
    .clk         (clk),
    .enable      (traceback_enable),
    .test_enable (scan_en),
    .gated_clk   (traceback_clk)
  );

  clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (drain_enable),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  // INPUT
  logic [23:0] enables;
  logic        enables_ready;
  logic        fill_ready;
  logic [1:0]  fill_buffer;
  logic        point_write_valid;
  logic [8:0]  point_write_addr;
  logic [59:0] point_write_data;
  logic        fill_done;
  logic [4:0]  fill_port;
  logic [9:0]  fill_steps;
  logic        event_a_valid;
  logic [4:0]  event_a_port;
  logic        event_b_valid;
  logic [4:0]  event_b_port;

  tcm_input u_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_port       (in_port),
    .in_sos        (in_sos),
    .in_eos        (in_eos),
    .enables       (enables),
    .enables_ready (enables_ready),
    .fill_ready    (fill_ready),
    .wr_valid      (point_write_valid),
    .wr_addr       (point_write_addr),
    .wr_points     (point_write_data),
    .fill_done     (fill_done),
    .fill_port     (fill_port),
    .fill_steps    (fill_steps),
    .event_a_valid (event_a_valid),
    .event_a_port  (event_a_port),
    .event_b_valid (event_b_valid),
    .event_b_port  (event_b_port)
  );

  // RECEIVED POINTS
  logic        fwd_read;
  logic [1:0]  fwd_buffer;
  logic [8:0]  fwd_addr;
  logic        fwd_first;
  logic        fwd_last;
  logic        fwd_valid;
  logic [8:0]  fwd_step;
  logic        fwd_first_out;
  logic        fwd_last_out;
  logic [59:0] fwd_points;
  logic        tb_read;
  logic [1:0]  tb_buffer;
  logic [8:0]  tb_addr;
  logic        tb_first;
  logic        tb_tail;
  logic        tb_valid;
  logic [8:0]  tb_step;
  logic        tb_first_out;
  logic        tb_tail_out;
  logic [59:0] tb_points;

  tcm_point_buffer u_points (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wr_valid      (point_write_valid),
    .wr_buffer     (fill_buffer),
    .wr_addr       (point_write_addr),
    .wr_points     (point_write_data),
    .fwd_read      (fwd_read),
    .fwd_buffer    (fwd_buffer),
    .fwd_addr      (fwd_addr),
    .fwd_first     (fwd_first),
    .fwd_last      (fwd_last),
    .fwd_valid     (fwd_valid),
    .fwd_step      (fwd_step),
    .fwd_first_out (fwd_first_out),
    .fwd_last_out  (fwd_last_out),
    .fwd_points    (fwd_points),
    .tb_read       (tb_read),
    .tb_buffer     (tb_buffer),
    .tb_addr       (tb_addr),
    .tb_first      (tb_first),
    .tb_tail       (tb_tail),
    .tb_valid      (tb_valid),
    .tb_step       (tb_step),
    .tb_first_out  (tb_first_out),
    .tb_tail_out   (tb_tail_out),
    .tb_points     (tb_points)
  );

  // FORWARD PASS
  logic                     forward_start;
  logic                     branch_valid;
  logic                     unused_branch_first;
  logic                     branch_last;
  logic [8:0]               branch_step;
  logic [8*SUBSET_BITS-1:0] branch_metrics;
  logic [64*MW-1:0]         candidates;
  logic [16*MW-1:0]         state_metrics;
  logic [16*MW-1:0]         next_metrics;
  logic                     decision_valid;
  logic [8:0]               decision_step;
  logic [31:0]              decisions;
  logic                     end_valid;
  logic                     end_nonzero;

  tcm_bmu u_bmu (
    .clk         (forward_clk),
    .rst_n       (core_rst_n),
    .in_valid    (fwd_valid),
    .in_first    (fwd_first_out),
    .in_last     (fwd_last_out),
    .in_step     (fwd_step),
    .in_points   (fwd_points),
    .out_valid   (branch_valid),
    .out_first   (unused_branch_first),
    .out_last    (branch_last),
    .out_step    (branch_step),
    .out_metrics (branch_metrics)
  );

  tcm_smu u_smu (
    .clk           (forward_clk),
    .rst_n         (core_rst_n),
    .start         (forward_start),
    .metrics_valid (branch_valid),
    .metrics       (branch_metrics),
    .next_metrics  (next_metrics),
    .candidates    (candidates),
    .state_metrics (state_metrics)
  );

  tcm_cmp u_cmp (
    .clk            (forward_clk),
    .rst_n          (core_rst_n),
    .candidates     (candidates),
    .step_valid     (branch_valid),
    .step_last      (branch_last),
    .step           (branch_step),
    .state_metrics  (state_metrics),
    .next_metrics   (next_metrics),
    .decision_valid (decision_valid),
    .decision_step  (decision_step),
    .decisions      (decisions),
    .end_valid      (end_valid),
    .end_nonzero    (end_nonzero)
  );

  // SURVIVORS
  logic        survivor_write_bank;
  logic        survivor_read_bank;
  logic [31:0] survivor_word;

  tcm_survivor u_survivor (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .wr_valid (decision_valid),
    .wr_bank  (survivor_write_bank),
    .wr_addr  (decision_step),
    .wr_data  (decisions),
    .rd_valid (tb_read),
    .rd_bank  (survivor_read_bank),
    .rd_addr  (tb_addr),
    .rd_data  (survivor_word)
  );

  // TRACEBACK
  logic        decoded_valid;
  logic [8:0]  decoded_step;
  logic [31:0] decoded_word;
  logic        traceback_done;

  tcm_tbu u_tbu (
    .clk          (traceback_clk),
    .rst_n        (core_rst_n),
    .in_valid     (tb_valid),
    .in_first     (tb_first_out),
    .in_tail      (tb_tail_out),
    .in_step      (tb_step),
    .in_decisions (survivor_word),
    .in_points    (tb_points),
    .out_valid    (decoded_valid),
    .out_step     (decoded_step),
    .out_word     (decoded_word),
    .out_done     (traceback_done)
  );

  // OUTPUT
  logic       output_write_bank;
  logic       drain_start;
  logic       drain_bank;
  logic [9:0] drain_steps;
  logic [4:0] drain_port;
  logic       drain_done;

  tcm_output u_output (
    .clk         (clk),
    .drain_clk   (drain_clk),
    .rst_n       (core_rst_n),
    .wr_valid    (decoded_valid),
    .wr_bank     (output_write_bank),
    .wr_addr     (decoded_step),
    .wr_data     (decoded_word),
    .drain_start (drain_start),
    .drain_bank  (drain_bank),
    .drain_steps (drain_steps),
    .drain_port  (drain_port),
    .drain_done  (drain_done),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_port    (out_port),
    .out_eos     (out_eos)
  );

  // SEQUENCER
  logic       trellis_valid;
  logic [4:0] trellis_port;

  tcm_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .fill_done           (fill_done),
    .fill_port           (fill_port),
    .fill_steps          (fill_steps),
    .fill_ready          (fill_ready),
    .fill_buffer         (fill_buffer),
    .fwd_read            (fwd_read),
    .fwd_buffer          (fwd_buffer),
    .fwd_addr            (fwd_addr),
    .fwd_first           (fwd_first),
    .fwd_last            (fwd_last),
    .forward_start       (forward_start),
    .survivor_write_bank (survivor_write_bank),
    .end_valid           (end_valid),
    .end_nonzero         (end_nonzero),
    .tb_read             (tb_read),
    .tb_buffer           (tb_buffer),
    .tb_addr             (tb_addr),
    .tb_first            (tb_first),
    .tb_tail             (tb_tail),
    .survivor_read_bank  (survivor_read_bank),
    .output_write_bank   (output_write_bank),
    .traceback_done      (traceback_done),
    .drain_start         (drain_start),
    .drain_bank          (drain_bank),
    .drain_steps         (drain_steps),
    .drain_port          (drain_port),
    .drain_done          (drain_done),
    .forward_busy        (forward_busy),
    .traceback_busy      (traceback_busy),
    .drain_busy          (drain_busy),
    .trellis_valid       (trellis_valid),
    .trellis_port        (trellis_port)
  );

  // CONTROL RING
  tcm_ring u_ring (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ring_clk      (ring_clock),
    .ring_rst_n    (ring_reset_n),
    .scan_en       (scan_en),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .ring_out      (ring_out),
    .event_a_valid (event_a_valid),
    .event_a_port  (event_a_port),
    .event_b_valid (event_b_valid),
    .event_b_port  (event_b_port),
    .trellis_valid (trellis_valid),
    .trellis_port  (trellis_port),
    .enables       (enables),
    .enables_ready (enables_ready)
  );

  // SCAN
  // The chains are stitched in layout, which rewires these outputs.
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 4'b0;

endmodule
