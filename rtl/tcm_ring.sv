// Error counters, the enable and snapshot handshakes, and the ring segment.
module tcm_ring
  import tcm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_out,

  input  logic        event_a_valid,
  input  logic [4:0]  event_a_port,
  input  logic        event_b_valid,
  input  logic [4:0]  event_b_port,
  input  logic        trellis_valid,
  input  logic [4:0]  trellis_port,

  output logic [23:0] enables,
  output logic        enables_ready
);

  localparam int COUNT_BITS = RING_BITS - PORTS;   // counter part of the segment

  // ERROR COUNTERS
  // Bit i of counts is bit i + 24 of the ring segment.
  logic [COUNT_BITS-1:0] counts;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [7:0] framing_errors;
    logic [7:0] trellis_errors;
    logic       framing_a;
    logic       framing_b;
    logic       trellis_hit;

    assign framing_a = event_a_valid && event_a_port == 5'(port);
    assign framing_b = event_b_valid && event_b_port == 5'(port);
    assign trellis_hit = trellis_valid && trellis_port == 5'(port);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        framing_errors <= '0;
        trellis_errors <= '0;
      end else begin
        framing_errors <= framing_errors + 8'(framing_a) + 8'(framing_b);
        trellis_errors <= trellis_errors + 8'(trellis_hit);
      end
    end

    assign counts[8*port +: 8] = framing_errors;
    assign counts[8*PORTS + 8*port +: 8] = trellis_errors;
  end

  logic [7:0] port_errors;
  logic       outside_a;
  logic       outside_b;

  assign outside_a = event_a_valid && event_a_port >= 5'(PORTS);
  assign outside_b = event_b_valid && event_b_port >= 5'(PORTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_errors <= '0;
    end else begin
      port_errors <= port_errors + 8'(outside_a) + 8'(outside_b);
    end
  end

  assign counts[COUNT_BITS-1 -: 8] = port_errors;

  // RESET WAIT
  // After its own reset the core stays out of both handshakes for 64 cycles,
  // so that an exchange the reset cut short has ended on the ring side before
  // the core drives its flops again.
  logic [6:0] settle_count;
  logic       settled;

  assign settled = settle_count[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 7'd1;
    end
  end

  // SNAPSHOT, CORE SIDE
  // The acknowledge is 2'b01 for a request of 0 and 2'b10 for a request of
  // 1, and the core reset clears it to 2'b00, which completes no exchange.
  // It is set one cycle after the load, so a reset that falls on the load's
  // edge while the counters clear leaves it at 2'b00.
  logic                  snapshot_request;
  logic                  snapshot_request_seen;
  logic [1:0]            snapshot_wanted;
  logic [1:0]            snapshot_ack;
  logic                  snapshot_load;
  logic                  snapshot_loaded;
  logic                  snapshot_clk;
  logic [COUNT_BITS-1:0] snapshot_hold;

  sync_bit u_snapshot_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_seen)
  );

  assign snapshot_wanted = {snapshot_request_seen, !snapshot_request_seen};
  assign snapshot_load = settled && !snapshot_loaded && snapshot_ack != snapshot_wanted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_loaded <= 1'b0;
      snapshot_ack <= 2'b00;
    end else begin
      snapshot_loaded <= snapshot_load;
      if (snapshot_loaded) begin
        snapshot_ack <= snapshot_wanted;
      end
    end
  end

  clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // The ring samples this register, so it has no reset.
  always_ff @(posedge snapshot_clk) begin
    snapshot_hold <= counts;
  end

  // ENABLES, CORE SIDE
  logic        enable_request;
  logic        enable_asked;
  logic        enable_ack;
  logic        enable_ack_seen;
  logic [23:0] enable_hold;

  sync_bit u_enable_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enable_ack),
    .q     (enable_ack_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_request <= 1'b0;
      enable_asked <= 1'b0;
      enables <= '0;
      enables_ready <= 1'b0;
    end else if (settled) begin
      if (!enable_asked) begin
        enable_request <= !enable_request;
        enable_asked <= 1'b1;
      end else if (enable_ack_seen == enable_request) begin
        enables <= enable_hold;
        enables_ready <= 1'b1;
        enable_request <= !enable_request;
      end
    end
  end

  // ENABLES, RING SIDE
  logic        enable_request_seen;
  logic [23:0] enable_register;

  sync_bit u_enable_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (enable_request),
    .q     (enable_request_seen)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      enable_ack <= 1'b0;
    end else if (enable_request_seen != enable_ack) begin
      enable_ack <= !enable_ack;
    end
  end

  // The core samples this register, so it has no reset.
  always_ff @(posedge ring_clk) begin
    if (enable_request_seen != enable_ack) begin
      enable_hold <= enable_register;
    end
  end

  // SNAPSHOT, RING SIDE
  // The acknowledge bits cross on their own. A load changes both and a reset
  // clears one, so no skew between them can show the answer early.
  logic                  snapshot_asked;
  logic [1:0]            snapshot_answer;
  logic [1:0]            snapshot_ack_seen;
  logic [COUNT_BITS-1:0] shadow;

  sync_bit u_snapshot_ack0_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_ack[0]),
    .q     (snapshot_ack_seen[0])
  );

  sync_bit u_snapshot_ack1_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_ack[1]),
    .q     (snapshot_ack_seen[1])
  );

  assign snapshot_answer = {snapshot_request, !snapshot_request};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot_request <= 1'b0;
      snapshot_asked <= 1'b0;
      shadow <= '0;
    end else if (!snapshot_asked) begin
      snapshot_request <= !snapshot_request;
      snapshot_asked <= 1'b1;
    end else if (snapshot_ack_seen == snapshot_answer) begin
      shadow <= snapshot_hold;
      snapshot_request <= !snapshot_request;
    end
  end

  // SEGMENT
  // All strobes act on the values from before the edge, and a capture wins
  // over a shift.
  logic [RING_BITS-1:0] segment;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      segment <= '0;
      enable_register <= '0;
    end else begin
      if (ring_capture) begin
        segment <= {shadow, enable_register};
      end else if (ring_shift) begin
        segment <= {ring_in, segment[RING_BITS-1:1]};
      end
      if (ring_update) begin
        enable_register <= segment[23:0];
      end
    end
  end

  assign ring_out = segment[0];

endmodule
