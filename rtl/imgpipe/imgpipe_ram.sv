// Line-buffer SRAM: one IHP single-port macro chosen by depth and width
module imgpipe_ram #(
  parameter int DEPTH = 256,
  parameter int BITS = 8
) (
  input  logic                     clock,
  input  logic                     access,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  input  logic [BITS-1:0]          write_mask,
  output logic [BITS-1:0]          read_data
);
  // A_DLY must be tied high (macro datasheet). The BIST port is unused.
`define IMGPIPE_RAM_MACRO(NAME) \
    NAME u_macro ( \
      .A_CLK(clock), .A_MEN(access), .A_WEN(write), .A_REN(access), .A_ADDR(address), \
      .A_DIN(write_data), .A_BM(write_mask), .A_DOUT(read_data), .A_DLY(1'b1), \
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), \
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0));

  // An unsupported size instantiates a module that does not exist, so elaboration stops.
  if (DEPTH == 256 && BITS == 8) begin : g_256x8
    `IMGPIPE_RAM_MACRO(RM_IHPSG13_1P_256x8_c3_bm_bist)
  end else if (DEPTH == 256 && BITS == 16) begin : g_256x16
    `IMGPIPE_RAM_MACRO(RM_IHPSG13_1P_256x16_c2_bm_bist)
  end else if (DEPTH == 256 && BITS == 32) begin : g_256x32
    `IMGPIPE_RAM_MACRO(RM_IHPSG13_1P_256x32_c2_bm_bist)
  end else if (DEPTH == 64 && BITS == 64) begin : g_64x64
    `IMGPIPE_RAM_MACRO(RM_IHPSG13_1P_64x64_c2_bm_bist)
  end else if (DEPTH == 512 && BITS == 8) begin : g_512x8
    `IMGPIPE_RAM_MACRO(RM_IHPSG13_1P_512x8_c3_bm_bist)
  end else begin : g_unsupported
    imgpipe_ram_size_not_supported u_macro ();
  end

`undef IMGPIPE_RAM_MACRO
endmodule
