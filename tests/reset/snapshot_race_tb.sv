`timescale 1ns / 1ps

module snapshot_race_tb;
  import tcm_pkg::*;

  localparam real CLK_PERIOD  = 12.82;
  localparam real RING_PERIOD = 100.0;
  localparam real RING_PHASE  = 23.7;   // ring_clk rises at RING_PHASE + k * RING_PERIOD
  localparam int  COUNT_BITS  = RING_BITS - PORTS;
  localparam int  COUNTERS    = COUNT_BITS / 8;

  logic        clk = 0;
  logic        ring_clk = 0;
  logic        rst_n = 0;
  logic        ring_rst_n = 0;
  logic        ring_in = 0;
  logic        ring_shift = 0;
  logic        ring_capture = 0;
  logic        ring_update = 0;
  logic        ring_out;
  logic        event_a_valid = 0;
  logic [4:0]  event_a_port = '0;
  logic        event_b_valid = 0;
  logic [4:0]  event_b_port = '0;
  logic        trellis_valid = 0;
  logic [4:0]  trellis_port = '0;
  logic [23:0] enables;
  logic        enables_ready;

  tcm_ring dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (1'b0),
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

  // CLOCKS
  initial forever begin
    #(CLK_PERIOD / 2) clk = 1;
    #(CLK_PERIOD / 2) clk = 0;
  end

  initial begin
    #(RING_PHASE) ring_clk = 1;
    forever begin
      #(RING_PERIOD / 2) ring_clk = 0;
      #(RING_PERIOD / 2) ring_clk = 1;
    end
  end

  // MODEL
  // Counter id: framing_errors of port p is p, trellis_errors of port p is
  // 24 + p, port_errors is 48; its value is bits 8 id + 7 : 8 id of the
  // counter part of the segment.
  int counts[COUNTERS];
  int failures = 0;
  int captures = 0;
  int mixed_captures = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL %s", message);
  endfunction

  // One event a cycle, on the falling edge, so that each counts at the next
  // rising edge.
  task automatic count_events(int id, int n);
    repeat (n) begin
      @(negedge clk);
      event_a_valid = 0;
      trellis_valid = 0;
      if (id < PORTS) begin
        event_a_valid = 1;
        event_a_port = 5'(id);
      end else if (id < 2 * PORTS) begin
        trellis_valid = 1;
        trellis_port = 5'(id - PORTS);
      end else begin
        event_a_valid = 1;
        event_a_port = 5'(PORTS + 3);
      end
      counts[id] = (counts[id] + 1) % 256;
    end
    @(negedge clk);
    event_a_valid = 0;
    trellis_valid = 0;
  endtask

  // RING
  // Strobes change 10 ns after a rising edge of ring_clk and act at the next.
  task automatic ring_op(bit shift, bit capture);
    @(posedge ring_clk);
    #10;
    ring_shift = shift;
    ring_capture = capture;
    ring_in = 0;
  endtask

  // Captures, then shifts the segment out through ring_out, sampled before
  // each rising edge; returns the counter part.
  task automatic capture_and_read(output logic [COUNT_BITS-1:0] word, output realtime t_capture);
    logic [RING_BITS-1:0] segment;
    ring_op(0, 1);
    @(posedge ring_clk);
    t_capture = $realtime;
    #10;
    ring_capture = 0;
    ring_shift = 1;
    for (int k = 0; k < RING_BITS; k++) begin
      #(RING_PERIOD - 11);
      segment[k] = ring_out;
      @(posedge ring_clk);
      #10;
    end
    ring_shift = 0;
    word = segment[RING_BITS-1:PORTS];
  endtask

  // Every counter old, or every counter zero, as no event comes after the
  // reset.
  task automatic check_capture(string trial, logic [COUNT_BITS-1:0] word, realtime t_capture, int old_counts[COUNTERS]);
    bit all_old, all_zero;
    int old_seen, zero_seen;
    all_old = 1;
    all_zero = 1;
    old_seen = 0;
    zero_seen = 0;
    for (int id = 0; id < COUNTERS; id++) begin
      if (word[8*id +: 8] !== 8'(old_counts[id])) all_old = 0;
      else old_seen++;
      if (word[8*id +: 8] !== 8'd0) all_zero = 0;
      else zero_seen++;
    end
    captures++;
    if (all_old) begin
      $display("%s: capture at %0.1f ns holds the counts from before the reset", trial, t_capture);
    end else if (all_zero) begin
      $display("%s: capture at %0.1f ns holds the counts since the reset", trial, t_capture);
    end else begin
      mixed_captures++;
      fail($sformatf("%s: capture at %0.1f ns is neither the counts from before the reset nor those since it (%0d of %0d counters old, %0d zero)",
                     trial, t_capture, old_seen, COUNTERS, zero_seen));
    end
  endtask

  // CORE RESET ON A LOAD
  // rst_n falls in the time step of the clk edge at which the hold register
  // loads for the given request. In silicon the counters clear inside the
  // register's setup window there, so it can take some bits old and some
  // zero, which a zero-delay simulation never does: the word is forced in,
  // every second counter old and the others zero.
  logic [COUNT_BITS-1:0] mixed;

  task automatic reset_on_load(bit request, int old_counts[COUNTERS]);
    for (int id = 0; id < COUNTERS; id++) mixed[8*id +: 8] = id % 2 == 0 ? 8'(old_counts[id]) : 8'd0;
    do @(negedge clk);
    while (!(dut.snapshot_load === 1'b1 && dut.snapshot_request === request));
    @(posedge clk);
    rst_n = 0;
    #0.001;
    force dut.snapshot_hold = mixed;
    #0.001;
    release dut.snapshot_hold;
  endtask

  // Makes fresh counts and waits until the shadow surely holds them.
  task automatic make_counts(output int old_counts[COUNTERS]);
    for (int id = 0; id < COUNTERS; id++) count_events(id, 1 + $urandom_range(40));
    #(20 * RING_PERIOD + 64 * CLK_PERIOD);
    old_counts = counts;
  endtask

  task automatic long_reset(bit request);
    int old_counts[COUNTERS];
    logic [COUNT_BITS-1:0] word;
    realtime t_capture;
    string trial;
    trial = $sformatf("long reset at a load for request %0d", request);
    make_counts(old_counts);
    reset_on_load(request, old_counts);
    counts = '{default: 0};
    #(3 * RING_PERIOD);
    capture_and_read(word, t_capture);
    check_capture(trial, word, t_capture, old_counts);
    capture_and_read(word, t_capture);
    check_capture(trial, word, t_capture, old_counts);
    // release between clk edges, then the core's wait and an exchange
    @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1;
    #(64 * CLK_PERIOD + 10 * RING_PERIOD);
    capture_and_read(word, t_capture);
    check_capture(trial, word, t_capture, old_counts);
  endtask

  task automatic short_reset(bit request, int delay_periods);
    int old_counts[COUNTERS];
    logic [COUNT_BITS-1:0] word;
    realtime t_capture;
    string trial;
    trial = $sformatf("short reset at a load for request %0d, capture %0d ring periods later", request, delay_periods);
    make_counts(old_counts);
    reset_on_load(request, old_counts);
    counts = '{default: 0};
    #(CLK_PERIOD * 0.3);
    rst_n = 1;
    #(delay_periods * RING_PERIOD);
    capture_and_read(word, t_capture);
    check_capture(trial, word, t_capture, old_counts);
    capture_and_read(word, t_capture);
    check_capture(trial, word, t_capture, old_counts);
  endtask

  // SEQUENCE
  initial begin
    void'($urandom(7));
    #30 rst_n = 1;
    #(RING_PHASE + 2.5 * RING_PERIOD - $realtime) ring_rst_n = 1;
    #(64 * CLK_PERIOD + 10 * RING_PERIOD);
    long_reset(0);
    long_reset(1);
    for (int delay = 2; delay <= 6; delay += 2) begin
      short_reset(0, delay);
      short_reset(1, delay);
    end
    if (failures > 0 || captures != 18) begin
      $error("snapshot race FAIL: %0d of %0d captures mixed old and cleared counts", mixed_captures, captures);
    end else begin
      $display("snapshot race PASS: %0d captures around core resets on a snapshot load, each clean", captures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #50ms;
    $error("snapshot race FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
