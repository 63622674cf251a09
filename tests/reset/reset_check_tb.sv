`timescale 1ns / 1ps

module reset_check_tb;

  localparam real CLK_PERIOD  = 12.82;
  localparam real RING_PERIOD = 100.0;
  localparam real RING_PHASE  = 23.7;   // ring_clk rises at RING_PHASE + k * RING_PERIOD
  localparam int  RESET_WAIT  = 64;     // core cycles before it asks for the enable vector

  // PINS
  logic        clk = 0;
  logic        ring_clk = 0;
  logic        rst_n = 1'bx;
  logic        ring_rst_n = 1'bx;
  logic        in_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic [4:0]  out_port;
  logic        out_eos;
  logic        ring_out;
  logic [3:0]  scan_out;

  // Every data input is unknown. in_valid, the ring strobes and scan_en are
  // low, so the specification lets the data beside them take any value.
  tcm_decoder dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (1'b0),
    .in_ready     (in_ready),
    .in_data      (60'bx),
    .in_port      (5'bx),
    .in_sos       (1'bx),
    .in_eos       (1'bx),
    .out_valid    (out_valid),
    .out_ready    (1'b1),
    .out_data     (out_data),
    .out_port     (out_port),
    .out_eos      (out_eos),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (1'bx),
    .ring_shift   (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .ring_out     (ring_out),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'bx),
    .scan_out     (scan_out)
  );

  // CLOCKS
  initial begin
    forever begin
      #(CLK_PERIOD / 2) clk = 1;
      #(CLK_PERIOD / 2) clk = 0;
    end
  end

  initial begin
    #(RING_PHASE) ring_clk = 1;
    forever begin
      #(RING_PERIOD / 2) ring_clk = 0;
      #(RING_PERIOD / 2) ring_clk = 1;
    end
  end

  // MONITOR
  // in_ready, out_valid and ring_out must be known as soon as the resets
  // are asserted, the other outputs a few cycles after both are released.
  bit      asserted = 0;
  bit      released = 0;
  bit      ready_seen = 0;
  int      failures = 0;
  int      samples = 0;
  realtime first_unknown[string];

  function automatic void probe(string name, bit unknown, string value);
    if (unknown && !first_unknown.exists(name)) begin
      first_unknown[name] = $realtime;
      failures++;
      $display("FAIL %s is %s at %0.2f ns", name, value, $realtime);
    end
  endfunction

  always @(negedge clk) begin
    if (asserted) begin
      samples++;
      probe("in_ready", $isunknown(in_ready), $sformatf("%b", in_ready));
      probe("out_valid", $isunknown(out_valid), $sformatf("%b", out_valid));
      probe("ring_out", $isunknown(ring_out), $sformatf("%b", ring_out));
    end
    if (released) begin
      probe("out_eos", $isunknown(out_eos), $sformatf("%b", out_eos));
      probe("out_port", $isunknown(out_port), $sformatf("%b", out_port));
      probe("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
      if (out_valid === 1'b1) begin
        probe("out_data", $isunknown(out_data), $sformatf("%b", out_data));
      end
      ready_seen |= in_ready === 1'b1;
    end
  end

  // SEQUENCE
  // The releases fall between clock edges, rst_n first and ring_rst_n half
  // a ring period later, at least 5 ns away from any ring_clk edge.
  initial begin
    realtime release_time;

    #30;
    rst_n = 0;
    ring_rst_n = 0;
    #1 asserted = 1;
    #(4 * RING_PERIOD);
    rst_n = 1;
    release_time = $realtime;
    @(posedge ring_clk);
    #(RING_PERIOD / 2) ring_rst_n = 1;
    repeat (4) @(posedge clk);
    #1 released = 1;

    // The core raises in_ready at most 64 cycles and 8 ring periods after
    // rst_n rises.
    #(release_time + RESET_WAIT * CLK_PERIOD + 12 * RING_PERIOD - $realtime);
    if (!ready_seen) begin
      failures++;
      $display("FAIL in_ready did not rise within %0d cycles and 12 ring periods of the reset", RESET_WAIT);
    end
    if (failures > 0) begin
      $error("reset check FAIL: %0d unknown or missing outputs in %0d samples", failures, samples);
    end else begin
      $display("reset check PASS: outputs known in %0d samples up to %0.2f ns", samples, $realtime);
    end
    $finish;
  end

endmodule
