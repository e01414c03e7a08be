// Reduced configuration: one channel, 3 x 3 window, one 64 x 64 SRAM
module imgpipe_reduced (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic [7:0]  pix_data,

  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_valid,
  output logic        reg_ready,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_rvalid,
  output logic [31:0] reg_rdata,

  input  logic        clk_out,
  input  logic        rst_out_n,
  input  logic        out_clk_sel,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_sof,
  output logic        out_eol,
  output logic [7:0]  out_data
);
  imgpipe #(
    .WIDTH(64), .CHANNELS(1), .TAPS(3), .COEF_BITS(4), .COLOUR_BITS(6), .GAMMA_SEGMENTS(2),
    .RAM_BITS(64), .FIFO_DEPTH(8)
  ) u_imgpipe (.*);
endmodule
