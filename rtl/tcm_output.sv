// Output memories, bit packing and the output transfer port.
module tcm_output (
  input  logic        clk,
  input  logic        drain_clk,
  input  logic        rst_n,

  input  logic        wr_valid,
  input  logic        wr_bank,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        drain_start,
  input  logic        drain_bank,
  input  logic [9:0]  drain_steps,
  input  logic [4:0]  drain_port,
  output logic        drain_done,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [4:0]  out_port,
  output logic        out_eos
);

  localparam int FIFO_DEPTH = 8;

  // READ SEQUENCE
  // Each read holds one word slot of the FIFO until its step is packed, and
  // the last read holds a second one for the closing word. Reads stop while
  // the slots are taken, so out_ready never has to stall the memory pipeline.
  logic       read_active;
  logic       read_bank;
  logic [8:0] read_addr;
  logic [8:0] read_last_addr;
  logic       read_request;
  logic       read_is_last;
  logic [3:0] reserved;   // FIFO words plus slots held by reads in flight

  assign read_request = read_active && reserved <= 4'(FIFO_DEPTH - 2);
  assign read_is_last = read_addr == read_last_addr;

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_bank <= 1'b0;
      read_addr <= '0;
      read_last_addr <= '0;
      out_port <= '0;
    end else if (drain_start) begin
      read_active <= 1'b1;
      read_bank <= drain_bank;
      read_addr <= '0;
      read_last_addr <= 9'(drain_steps - 10'd1);
      out_port <= drain_port;
    end else if (read_request) begin
      read_active <= !read_is_last;
      read_addr <= read_addr + 9'd1;
    end
  end

  // MEMORIES
  // The traceback writes one bank while the drain reads the other.
  logic [1:0]  select;
  logic [1:0]  write;
  logic [8:0]  address [2];
  logic [1:0]  read_issued;
  logic [31:0] read_data [2];
  logic [31:0] capture [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write_hit;
    logic read_hit;

    assign write_hit = wr_valid && wr_bank == 1'(bank);
    assign read_hit = read_request && read_bank == 1'(bank);

    assign select[bank] = write_hit | read_hit;
    assign write[bank] = write_hit;
    assign address[bank] = write_hit ? wr_addr : read_addr;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_issued[bank] <= 1'b0;
      end else begin
        read_issued[bank] <= read_hit;
      end
    end

    // CAPTURE
    always_ff @(posedge clk) begin
      if (read_issued[bank]) begin
        capture[bank] <= read_data[bank];
      end
    end
  end

  sram_512x32 u_bank_0 (
    .clk        (clk),
    .select     (select[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data (wr_data),
    .read_data  (read_data[0])
  );

  sram_512x32 u_bank_1 (
    .clk        (clk),
    .select     (select[1]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data (wr_data),
    .read_data  (read_data[1])
  );

  // STEP TAGS
  logic [1:0] item_valid;
  logic [1:0] item_last;

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= '0;
      item_last <= '0;
    end else begin
      item_valid <= {item_valid[0], read_request};
      item_last <= {item_last[0], read_request & read_is_last};
    end
  end

  // MARKER
  // A stored word is (1 << k) | data, with k at most 29.
  logic [31:0] step_word;
  logic [4:0]  step_bits;
  logic [28:0] step_data;

  assign step_word = read_bank ? capture[1] : capture[0];

  always_comb begin
    step_bits = '0;
    for (int i = 0; i < 30; i++) begin
      if (step_word[i]) begin
        step_bits = 5'(i);
      end
    end
  end

  assign step_data = step_word[28:0] & ~(29'(1) << step_bits);

  // PACKING
  logic        flush;
  logic [30:0] pending;
  logic [4:0]  pending_bits;
  logic [60:0] merged;
  logic [5:0]  merged_bits;
  logic        push;
  logic [31:0] push_data;
  logic        push_eos;
  logic        release_slot;

  assign merged = 61'(pending) | (61'(step_data) << pending_bits);
  assign merged_bits = 6'(pending_bits) + 6'(step_bits);

  // The closing word is skipped only when the last step fills a word exactly.
  always_comb begin
    push = 1'b0;
    push_data = merged[31:0];
    push_eos = 1'b0;
    release_slot = 1'b0;
    if (flush) begin
      push = 1'b1;
      push_data = {1'b0, pending};
      push_eos = 1'b1;
    end else if (item_valid[1]) begin
      push = merged_bits >= 6'd32;
      push_eos = item_last[1] && merged_bits == 6'd32;
      release_slot = !push || push_eos;
    end
  end

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
      pending <= '0;
      pending_bits <= '0;
    end else if (flush) begin
      flush <= 1'b0;
      pending <= '0;
      pending_bits <= '0;
    end else if (item_valid[1]) begin
      flush <= item_last[1] && merged_bits != 6'd32;
      if (push) begin
        pending <= 31'(merged[60:32]);
        pending_bits <= 5'(merged_bits - 6'd32);
      end else begin
        pending <= merged[30:0];
        pending_bits <= 5'(merged_bits);
      end
    end
  end

  // WORD FIFO
  // out_ready reaches only the output register, the read pointer and
  // word_taken. The slot count sees a taken word one cycle late, which
  // only delays the next read.
  logic [32:0] fifo [FIFO_DEPTH];
  logic [3:0]  write_ptr;   // wrap bit above the index
  logic [3:0]  read_ptr;
  logic        load;
  logic        word_taken;

  assign load = write_ptr != read_ptr && (!out_valid || out_ready);

  always_ff @(posedge drain_clk) begin
    if (push) begin
      fifo[write_ptr[2:0]] <= {push_eos, push_data};
    end
  end

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      word_taken <= 1'b0;
      reserved <= '0;
    end else begin
      write_ptr <= write_ptr + 4'(push);
      read_ptr <= read_ptr + 4'(load);
      word_taken <= load;
      reserved <= reserved + 4'(read_request) + 4'(read_request & read_is_last) - 4'(release_slot) - 4'(word_taken);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_eos <= 1'b0;
      out_data <= '0;
      drain_done <= 1'b0;
    end else begin
      drain_done <= out_valid & out_ready & out_eos;
      if (load) begin
        out_valid <= 1'b1;
        out_eos <= fifo[read_ptr[2:0]][32];
        out_data <= fifo[read_ptr[2:0]][31:0];
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
