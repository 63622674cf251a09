// Four-word stand-in for the survivor SRAM, so that the checker sees its contents.
module sram_512x32 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] memory [4];

  always_ff @(posedge clk) begin
    if (select && write) begin
      memory[address[1:0]] <= write_data;
    end
    if (select && !write) begin
      read_data <= memory[address[1:0]];
    end
  end

endmodule
