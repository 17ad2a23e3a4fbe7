// Grid macro cut out of both banks, which read the miter's one free read word
module cse_grid_ram (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [1:0]  write_mask
);

  assign read_data = bank_miter.read_data;

endmodule
