// Two survivor memories used in turn by the forward pass and the traceback.
module tcm_survivor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_valid,
  input  logic        wr_bank,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        rd_valid,
  input  logic        rd_bank,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  // REQUESTS PER BANK
  // The sequencer keeps the forward pass and the traceback on different banks.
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
    assign read_hit = rd_valid && rd_bank == 1'(bank);

    assign select[bank] = write_hit | read_hit;
    assign write[bank] = write_hit;
    assign address[bank] = write_hit ? wr_addr : rd_addr;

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

  // MACROS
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

  // READ MUX
  logic [1:0] bank_delay;

  always_ff @(posedge clk) begin
    bank_delay <= {bank_delay[0], rd_bank};
  end

  assign rd_data = bank_delay[1] ? capture[1] : capture[0];

endmodule
