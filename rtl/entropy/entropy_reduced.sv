// Reduced configuration for CI: one lane of 3-bit symbols
module entropy_reduced #(
  parameter int LANES = 1,
  parameter int SYMBOL_BITS = 3,
  parameter int FRAME_BYTES = 4,
  parameter int QUEUE_DEPTH = 8,
  parameter int FIFO_DEPTH = 8
) (
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic [LANES-1:0]             sym_valid,
  output logic [LANES-1:0]             sym_ready,
  input  logic [LANES-1:0]             sym_last,
  input  logic [LANES*SYMBOL_BITS-1:0] sym_data,

  input  logic                         clk_reg,
  input  logic                         rst_reg_n,
  input  logic                         reg_valid,
  output logic                         reg_ready,
  input  logic                         reg_write,
  input  logic [7:0]                   reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_rvalid,
  output logic [31:0]                  reg_rdata,

  input  logic                         clk_out,
  input  logic                         rst_out_n,
  input  logic                         out_clk_sel,
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [7:0]                   out_data,
  output logic                         out_clk
);
  entropy #(
    .LANES(LANES), .SYMBOL_BITS(SYMBOL_BITS), .FRAME_BYTES(FRAME_BYTES),
    .QUEUE_DEPTH(QUEUE_DEPTH), .FIFO_DEPTH(FIFO_DEPTH)
  ) u_entropy (.*);
endmodule
