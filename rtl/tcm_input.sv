// Input transfers, framing checks and point writes of the symbol being filled.
module tcm_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [59:0] in_data,
  input  logic [4:0]  in_port,
  input  logic        in_sos,
  input  logic        in_eos,

  input  logic [23:0] enables,
  input  logic        enables_ready,
  input  logic        fill_ready,

  output logic        wr_valid,
  output logic [8:0]  wr_addr,
  output logic [59:0] wr_points,
  output logic        fill_done,
  output logic [4:0]  fill_port,
  output logic [9:0]  fill_steps,

  output logic        event_a_valid,
  output logic [4:0]  event_a_port,
  output logic        event_b_valid,
  output logic [4:0]  event_b_port
);

  // INPUT REGISTER
  // The port fields are registered every cycle and qualified by step_valid,
  // so the late inputs see no logic before their first flop.
  logic        accept;
  logic        step_valid;
  logic        step_sos;
  logic        step_eos;
  logic [4:0]  step_port;
  logic [59:0] step_points;
  logic [23:0] step_enables;   // vector held in the cycle of acceptance

  assign accept = in_valid & in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    step_sos <= in_sos;
    step_eos <= in_eos;
    step_port <= in_port;
    step_points <= in_data;
    step_enables <= enables;
  end

  // READY
  // A closing step blocks the next symbol until the sequencer has seen
  // fill_done and assigned a new buffer, because fill_ready is stale until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enables_ready & fill_ready & ~(accept & in_eos) & ~(step_valid & step_eos) & ~fill_done;
    end
  end

  // FRAMING CHECKS
  logic       symbol_open;
  logic       symbol_live;   // open, enabled and not failed
  logic [4:0] symbol_port;
  logic [9:0] symbol_steps;

  logic [31:0] enable_table;
  logic [3:0]  bits_a;
  logic [3:0]  bits_b;
  logic        port_in_range;
  logic        bad_start_tones;
  logic        bad_tones;

  assign enable_table = {8'b0, step_enables};
  assign bits_a = step_points[3:0];
  assign bits_b = step_points[33:30];
  assign port_in_range = step_port < 5'd24;
  assign bad_start_tones = bits_b < 4'd2 || bits_a == 4'd1;
  assign bad_tones = bits_b < 4'd2 || bits_a < 4'd2;

  logic       next_open;
  logic       next_live;
  logic [4:0] next_port;
  logic [9:0] next_steps;
  logic       write;
  logic [8:0] write_addr;
  logic       close_good;
  logic       count_a;
  logic [4:0] count_a_port;
  logic       count_b;
  logic [4:0] count_b_port;

  always_comb begin
    next_open = symbol_open;
    next_live = symbol_live;
    next_port = symbol_port;
    next_steps = symbol_steps;
    write = 1'b0;
    write_addr = symbol_steps[8:0];
    close_good = 1'b0;
    count_a = 1'b0;
    count_a_port = step_port;
    count_b = 1'b0;
    count_b_port = symbol_port;

    if (step_valid) begin
      if (step_sos) begin
        // Second start
        if (symbol_open && symbol_live) begin
          count_a = 1'b1;
          count_a_port = symbol_port;
        end

        next_open = 1'b1;
        next_port = step_port;
        next_steps = 10'd1;
        write_addr = 9'd0;
        count_b_port = step_port;

        if (!port_in_range) begin
          count_b = 1'b1;
          next_live = 1'b0;
        end else if (!enable_table[step_port]) begin
          next_live = 1'b0;
        end else if (bad_start_tones || step_eos) begin
          count_b = 1'b1;
          next_live = 1'b0;
        end else begin
          next_live = 1'b1;
          write = 1'b1;
        end
      end else if (!symbol_open) begin
        // Step outside a symbol, counted against its own port number
        count_a = 1'b1;
      end else if (symbol_live) begin
        if (step_port != symbol_port || bad_tones || symbol_steps == 10'd512) begin
          count_b = 1'b1;
          next_live = 1'b0;
        end else begin
          write = 1'b1;
          next_steps = symbol_steps + 10'd1;
          close_good = step_eos;
        end
      end

      if (step_eos) begin
        next_open = 1'b0;
        next_live = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_open <= 1'b0;
      symbol_live <= 1'b0;
      symbol_port <= '0;
      symbol_steps <= '0;
      wr_valid <= 1'b0;
      fill_done <= 1'b0;
      event_a_valid <= 1'b0;
      event_b_valid <= 1'b0;
    end else begin
      symbol_open <= next_open;
      symbol_live <= next_live;
      symbol_port <= next_port;
      symbol_steps <= next_steps;
      wr_valid <= write;
      fill_done <= close_good;
      event_a_valid <= count_a;
      event_b_valid <= count_b;
    end
  end

  // OUTPUT FIELDS
  always_ff @(posedge clk) begin
    wr_addr <= write_addr;
    wr_points <= step_points;
    fill_port <= symbol_port;
    fill_steps <= next_steps;
    event_a_port <= count_a_port;
    event_b_port <= count_b_port;
  end

endmodule
