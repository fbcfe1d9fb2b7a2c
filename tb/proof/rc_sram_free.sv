// the macro wrapper for proofs, its read data free in every cycle
module rc_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule
