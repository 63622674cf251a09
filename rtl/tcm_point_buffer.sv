// Three received-point buffers with a fill port, a forward read port and a traceback read port.
module tcm_point_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_valid,
  input  logic [1:0]  wr_buffer,
  input  logic [8:0]  wr_addr,
  input  logic [59:0] wr_points,

  input  logic        fwd_read,
  input  logic [1:0]  fwd_buffer,
  input  logic [8:0]  fwd_addr,
  input  logic        fwd_first,
  input  logic        fwd_last,
  output logic        fwd_valid,
  output logic [8:0]  fwd_step,
  output logic        fwd_first_out,
  output logic        fwd_last_out,
  output logic [59:0] fwd_points,

  input  logic        tb_read,
  input  logic [1:0]  tb_buffer,
  input  logic [8:0]  tb_addr,
  input  logic        tb_first,
  input  logic        tb_tail,
  output logic        tb_valid,
  output logic [8:0]  tb_step,
  output logic        tb_first_out,
  output logic        tb_tail_out,
  output logic [59:0] tb_points
);

  // REQUESTS PER BUFFER
  // The sequencer never gives one buffer to two users in a cycle, so the
  // address mux only needs a fixed order.
  logic [2:0]  select;
  logic [2:0]  write;
  logic [8:0]  address [3];
  logic [2:0]  read_issued;
  logic [31:0] low_data [3];
  logic [31:0] high_data [3];
  logic [29:0] low_capture [3];
  logic [29:0] high_capture [3];

  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_buffer
    logic write_hit;
    logic fwd_hit;
    logic tb_hit;

    assign write_hit = wr_valid && wr_buffer == 2'(buffer);
    assign fwd_hit = fwd_read && fwd_buffer == 2'(buffer);
    assign tb_hit = tb_read && tb_buffer == 2'(buffer);

    assign select[buffer] = write_hit | fwd_hit | tb_hit;
    assign write[buffer] = write_hit;
    assign address[buffer] = write_hit ? wr_addr : (fwd_hit ? fwd_addr : tb_addr);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_issued[buffer] <= 1'b0;
      end else begin
        read_issued[buffer] <= fwd_hit | tb_hit;
      end
    end

    // CAPTURE
    always_ff @(posedge clk) begin
      if (read_issued[buffer]) begin
        low_capture[buffer] <= low_data[buffer][29:0];
        high_capture[buffer] <= high_data[buffer][29:0];
      end
    end
  end

  // MACROS
  sram_512x32 u_low_0 (
    .clk        (clk),
    .select     (select[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data ({2'b00, wr_points[29:0]}),
    .read_data  (low_data[0])
  );

  sram_512x32 u_low_1 (
    .clk        (clk),
    .select     (select[1]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data ({2'b00, wr_points[29:0]}),
    .read_data  (low_data[1])
  );

  sram_512x32 u_low_2 (
    .clk        (clk),
    .select     (select[2]),
    .write      (write[2]),
    .address    (address[2]),
    .write_data ({2'b00, wr_points[29:0]}),
    .read_data  (low_data[2])
  );

  sram_512x32 u_high_0 (
    .clk        (clk),
    .select     (select[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data ({2'b00, wr_points[59:30]}),
    .read_data  (high_data[0])
  );

  sram_512x32 u_high_1 (
    .clk        (clk),
    .select     (select[1]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data ({2'b00, wr_points[59:30]}),
    .read_data  (high_data[1])
  );

  sram_512x32 u_high_2 (
    .clk        (clk),
    .select     (select[2]),
    .write      (write[2]),
    .address    (address[2]),
    .write_data ({2'b00, wr_points[59:30]}),
    .read_data  (high_data[2])
  );

  logic [11:0] unused_spare_bits;

  assign unused_spare_bits = {low_data[0][31:30], low_data[1][31:30], low_data[2][31:30],
                              high_data[0][31:30], high_data[1][31:30], high_data[2][31:30]};

  // FORWARD TAGS
  logic [1:0] fwd_valid_delay;
  logic [1:0] fwd_buffer_delay [2];
  logic [8:0] fwd_step_delay [2];
  logic [1:0] fwd_first_delay;
  logic [1:0] fwd_last_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_valid_delay <= '0;
    end else begin
      fwd_valid_delay <= {fwd_valid_delay[0], fwd_read};
    end
  end

  always_ff @(posedge clk) begin
    fwd_buffer_delay[0] <= fwd_buffer;
    fwd_buffer_delay[1] <= fwd_buffer_delay[0];
    fwd_step_delay[0] <= fwd_addr;
    fwd_step_delay[1] <= fwd_step_delay[0];
    fwd_first_delay <= {fwd_first_delay[0], fwd_first};
    fwd_last_delay <= {fwd_last_delay[0], fwd_last};
  end

  assign fwd_valid = fwd_valid_delay[1];
  assign fwd_step = fwd_step_delay[1];
  assign fwd_first_out = fwd_first_delay[1];
  assign fwd_last_out = fwd_last_delay[1];

  always_comb begin
    case (fwd_buffer_delay[1])
      2'd1:    fwd_points = {high_capture[1], low_capture[1]};
      2'd2:    fwd_points = {high_capture[2], low_capture[2]};
      default: fwd_points = {high_capture[0], low_capture[0]};
    endcase
  end

  // TRACEBACK TAGS
  logic [1:0] tb_valid_delay;
  logic [1:0] tb_buffer_delay [2];
  logic [8:0] tb_step_delay [2];
  logic [1:0] tb_first_delay;
  logic [1:0] tb_tail_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_valid_delay <= '0;
    end else begin
      tb_valid_delay <= {tb_valid_delay[0], tb_read};
    end
  end

  always_ff @(posedge clk) begin
    tb_buffer_delay[0] <= tb_buffer;
    tb_buffer_delay[1] <= tb_buffer_delay[0];
    tb_step_delay[0] <= tb_addr;
    tb_step_delay[1] <= tb_step_delay[0];
    tb_first_delay <= {tb_first_delay[0], tb_first};
    tb_tail_delay <= {tb_tail_delay[0], tb_tail};
  end

  assign tb_valid = tb_valid_delay[1];
  assign tb_step = tb_step_delay[1];
  assign tb_first_out = tb_first_delay[1];
  assign tb_tail_out = tb_tail_delay[1];

  always_comb begin
    case (tb_buffer_delay[1])
      2'd1:    tb_points = {high_capture[1], low_capture[1]};
      2'd2:    tb_points = {high_capture[2], low_capture[2]};
      default: tb_points = {high_capture[0], low_capture[0]};
    endcase
  end

endmodule
