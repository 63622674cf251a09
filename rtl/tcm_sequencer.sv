// Buffer ownership and stage control for fill, forward pass, traceback and drain.
module tcm_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       fill_done,
  input  logic [4:0] fill_port,
  input  logic [9:0] fill_steps,
  output logic       fill_ready,
  output logic [1:0] fill_buffer,

  output logic       fwd_read,
  output logic [1:0] fwd_buffer,
  output logic [8:0] fwd_addr,
  output logic       fwd_first,
  output logic       fwd_last,
  output logic       forward_start,
  output logic       survivor_write_bank,
  input  logic       end_valid,
  input  logic       end_nonzero,

  output logic       tb_read,
  output logic [1:0] tb_buffer,
  output logic [8:0] tb_addr,
  output logic       tb_first,
  output logic       tb_tail,
  output logic       survivor_read_bank,
  output logic       output_write_bank,
  input  logic       traceback_done,

  output logic       drain_start,
  output logic       drain_bank,
  output logic [9:0] drain_steps,
  output logic [4:0] drain_port,
  input  logic       drain_done,

  output logic       forward_busy,
  output logic       traceback_busy,
  output logic       drain_busy,

  output logic       trellis_valid,
  output logic [4:0] trellis_port
);

  // Every stage takes symbols in arrival order, so point buffers rotate
  // 0, 1, 2 and the survivor and output banks alternate. The counters below
  // say how many symbols sit between two stages.
  logic [1:0] buffers_used;        // filled, traceback not finished
  logic [1:0] forward_waiting;     // filled, forward pass not started
  logic [1:0] survivors_used;      // forward pass started, traceback not finished
  logic [1:0] traceback_waiting;   // forward pass finished, traceback not started
  logic [1:0] outputs_used;        // traceback started, drain not finished
  logic [1:0] drain_waiting;       // traceback finished, drain not started

  logic       forward_go;
  logic       traceback_go;
  logic       drain_go;

  // DESCRIPTORS
  logic [4:0] symbol_port [3];
  logic [9:0] symbol_steps [3];
  logic [4:0] output_port [2];
  logic [9:0] output_steps [2];

  logic [4:0] forward_port;
  logic [9:0] forward_steps;
  logic [4:0] traceback_port;
  logic [9:0] traceback_steps;

  always_ff @(posedge clk) begin
    if (fill_done) begin
      symbol_port[fill_buffer] <= fill_port;
      symbol_steps[fill_buffer] <= fill_steps;
    end
    if (traceback_go) begin
      output_port[output_write_bank] <= traceback_port;
      output_steps[output_write_bank] <= traceback_steps;
    end
  end

  // Buffer numbers never reach 3, so the reads fall back to entry 0.
  always_comb begin
    case (fwd_buffer)
      2'd1:    {forward_port, forward_steps} = {symbol_port[1], symbol_steps[1]};
      2'd2:    {forward_port, forward_steps} = {symbol_port[2], symbol_steps[2]};
      default: {forward_port, forward_steps} = {symbol_port[0], symbol_steps[0]};
    endcase
    case (tb_buffer)
      2'd1:    {traceback_port, traceback_steps} = {symbol_port[1], symbol_steps[1]};
      2'd2:    {traceback_port, traceback_steps} = {symbol_port[2], symbol_steps[2]};
      default: {traceback_port, traceback_steps} = {symbol_port[0], symbol_steps[0]};
    endcase
  end

  function automatic logic [1:0] next_buffer(input logic [1:0] buffer);
    return (buffer == 2'd2) ? 2'd0 : buffer + 2'd1;
  endfunction

  // OCCUPANCY
  assign fill_ready = buffers_used != 2'd3;
  assign forward_go = !forward_busy && forward_waiting != 2'd0 && survivors_used != 2'd2;
  assign traceback_go = !traceback_busy && traceback_waiting != 2'd0 && outputs_used != 2'd2;
  assign drain_go = !drain_busy && drain_waiting != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffers_used <= '0;
      forward_waiting <= '0;
      survivors_used <= '0;
      traceback_waiting <= '0;
      outputs_used <= '0;
      drain_waiting <= '0;
      fill_buffer <= '0;
    end else begin
      buffers_used <= buffers_used + 2'(fill_done) - 2'(traceback_done);
      forward_waiting <= forward_waiting + 2'(fill_done) - 2'(forward_go);
      survivors_used <= survivors_used + 2'(forward_go) - 2'(traceback_done);
      traceback_waiting <= traceback_waiting + 2'(end_valid) - 2'(traceback_go);
      outputs_used <= outputs_used + 2'(traceback_go) - 2'(drain_done);
      drain_waiting <= drain_waiting + 2'(traceback_done) - 2'(drain_go);
      if (fill_done) begin
        fill_buffer <= next_buffer(fill_buffer);
      end
    end
  end

  // FORWARD PASS
  // The pass and its clock stay on from the metric start until end_valid,
  // which comes after the last decision word has been written.
  logic [8:0] forward_last_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_busy <= 1'b0;
      forward_start <= 1'b0;
      fwd_read <= 1'b0;
      fwd_buffer <= '0;
      fwd_addr <= '0;
      fwd_first <= 1'b0;
      fwd_last <= 1'b0;
      forward_last_addr <= '0;
      survivor_write_bank <= 1'b0;
      trellis_valid <= 1'b0;
      trellis_port <= '0;
    end else begin
      forward_start <= forward_go;
      trellis_valid <= end_valid & end_nonzero;
      if (end_valid) begin
        trellis_port <= forward_port;
      end

      if (forward_go) begin
        forward_busy <= 1'b1;
        fwd_read <= 1'b1;
        fwd_addr <= '0;
        fwd_first <= 1'b1;
        fwd_last <= 1'b0;
        forward_last_addr <= 9'(forward_steps - 10'd1);
      end else if (fwd_read) begin
        fwd_read <= !fwd_last;
        fwd_addr <= fwd_addr + 9'd1;
        fwd_first <= 1'b0;
        fwd_last <= fwd_addr + 9'd1 == forward_last_addr;
      end

      if (end_valid) begin
        forward_busy <= 1'b0;
        fwd_buffer <= next_buffer(fwd_buffer);
        survivor_write_bank <= !survivor_write_bank;
      end
    end
  end

  // TRACEBACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      traceback_busy <= 1'b0;
      tb_read <= 1'b0;
      tb_buffer <= '0;
      tb_addr <= '0;
      tb_first <= 1'b0;
      tb_tail <= 1'b0;
      survivor_read_bank <= 1'b0;
      output_write_bank <= 1'b0;
    end else begin
      if (traceback_go) begin
        traceback_busy <= 1'b1;
        tb_read <= 1'b1;
        tb_addr <= 9'(traceback_steps - 10'd1);
        tb_first <= 1'b1;
        tb_tail <= 1'b1;
      end else if (tb_read) begin
        tb_read <= tb_addr != 9'd0;
        tb_addr <= tb_addr - 9'd1;
        tb_first <= 1'b0;
        tb_tail <= tb_first;
      end

      if (traceback_done) begin
        traceback_busy <= 1'b0;
        tb_buffer <= next_buffer(tb_buffer);
        survivor_read_bank <= !survivor_read_bank;
        output_write_bank <= !output_write_bank;
      end
    end
  end

  // DRAIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      drain_start <= 1'b0;
      drain_bank <= 1'b0;
      drain_steps <= '0;
      drain_port <= '0;
    end else begin
      drain_start <= drain_go;
      if (drain_go) begin
        drain_busy <= 1'b1;
        drain_steps <= output_steps[drain_bank];
        drain_port <= output_port[drain_bank];
      end

      if (drain_done) begin
        drain_busy <= 1'b0;
        drain_bank <= !drain_bank;
      end
    end
  end

endmodule
