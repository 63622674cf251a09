// Survivor memories seen only through the words that the traceback takes.
module survivor_reads #(
  parameter bit SEPARATE_BANKS = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic        wr_bank,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_request,
  input  logic        rd_bank,
  input  logic [8:0]  rd_addr,
  output logic [31:0] taken
);

  // The sequencer never reads the bank that the forward pass is writing.
  // SEPARATE_BANKS holds the environment to that, and 0 lets it go.
  logic        rd_valid;
  logic [31:0] rd_data;
  logic [1:0]  pending;

  assign rd_valid = rd_request && !(SEPARATE_BANKS && wr_valid && wr_bank == rd_bank);

  tcm_survivor u_survivor (.*);

  // WORD TAKEN TWO CYCLES AFTER THE READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= {pending[0], rd_valid};
    end
  end

  assign taken = pending[1] ? rd_data : '0;

endmodule
