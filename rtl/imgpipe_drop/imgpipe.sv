// Image pipeline test block, drop revision: the statistics unit gets the window size.
// Pixels enter on clk_pix, pass the line buffers, the window filter, the colour matrix and the gamma
// curve, and leave through an asynchronous FIFO on the output clock, which a kit mux takes from
// clk_out or clk_pix. Statistics of the processed frames and all settings sit on the register bus
// (clk_reg). The pipeline never stalls: the input takes a pixel only when the FIFO has room for it
// and for every pixel already in flight.
module imgpipe #(
  parameter int WIDTH = 256,
  parameter int CHANNELS = 3,
  parameter int TAPS = 5,
  parameter int COEF_BITS = 7,
  parameter int COLOUR_BITS = 8,
  parameter int GAMMA_SEGMENTS = 16,
  parameter int RAM_BITS = 8,
  parameter int FIFO_DEPTH = 16
) (
  input  logic                  clk_pix,
  input  logic                  rst_pix_n,
  input  logic                  pix_valid,
  output logic                  pix_ready,
  input  logic                  pix_sof,
  input  logic                  pix_eol,
  input  logic [CHANNELS*8-1:0] pix_data,

  input  logic                  clk_reg,
  input  logic                  rst_reg_n,
  input  logic                  reg_valid,
  output logic                  reg_ready,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_rvalid,
  output logic [31:0]           reg_rdata,

  input  logic                  clk_out,
  input  logic                  rst_out_n,
  input  logic                  out_clk_sel,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  out_sof,
  output logic                  out_eol,
  output logic [CHANNELS*8-1:0] out_data
);
  localparam int PIXEL_BITS = CHANNELS * 8;
  localparam int KNOTS = GAMMA_SEGMENTS + 1;
  localparam int HALF = (TAPS + 1) / 2;
  localparam int SHIFT_AT = HALF * HALF * COEF_BITS;
  localparam int MATRIX_AT = SHIFT_AT + 4;
  localparam int KNOTS_AT = MATRIX_AT + CHANNELS * CHANNELS * COLOUR_BITS;
  localparam int CONFIG_BITS = KNOTS_AT + KNOTS * 8;
  localparam int STATS_BITS = 32 + CHANNELS * 48;
  localparam int LEVEL_BITS = $clog2(FIFO_DEPTH) + 2;

  // Reset values: centre tap 1, unit matrix, straight gamma
  function automatic logic [CONFIG_BITS-1:0] config_default();
    logic [CONFIG_BITS-1:0] value;
    value = '0;
    value[(HALF*HALF - 1)*COEF_BITS +: COEF_BITS] = COEF_BITS'(1);
    for (int channel = 0; channel < CHANNELS; channel++)
      value[MATRIX_AT + (channel*CHANNELS + channel)*COLOUR_BITS +: COLOUR_BITS] = COLOUR_BITS'(1) << (COLOUR_BITS - 2);
    for (int knot = 0; knot < KNOTS; knot++)
      value[KNOTS_AT + knot*8 +: 8] = (knot * 256 / GAMMA_SEGMENTS > 255) ? 8'd255 : 8'(knot * 256 / GAMMA_SEGMENTS);
    return value;
  endfunction

  localparam logic [CONFIG_BITS-1:0] CONFIG_DEFAULT = config_default();

  // Output clock mux, an explicit kit cell so that the flow and the constraints can name its pins
  logic out_clock;

  sg13g2_mux2_1 u_out_clock_mux (.A0(clk_out), .A1(clk_pix), .S(out_clk_sel), .X(out_clock));

  // Reset synchronizers
  logic pix_reset_n, reg_reset_n, out_reset_n;

  imgpipe_reset_sync u_pix_reset (.clock(clk_pix), .async_reset_n(rst_pix_n), .reset_n(pix_reset_n));
  imgpipe_reset_sync u_reg_reset (.clock(clk_reg), .async_reset_n(rst_reg_n), .reset_n(reg_reset_n));
  imgpipe_reset_sync u_out_reset (.clock(out_clock), .async_reset_n(rst_out_n), .reset_n(out_reset_n));

  // Reset links of the register and pixel sides
  logic reg_busy, reg_hold, pix_busy, pix_hold;

  imgpipe_reset_link u_reg_link (
    .clock(clk_reg), .reset_n(reg_reset_n), .other_reset_pin_n(rst_pix_n), .other_busy(pix_busy),
    .busy(reg_busy), .hold(reg_hold)
  );

  imgpipe_reset_link u_pix_link (
    .clock(clk_pix), .reset_n(pix_reset_n), .other_reset_pin_n(rst_reg_n), .other_busy(reg_busy),
    .busy(pix_busy), .hold(pix_hold)
  );

  // Register bank
  logic [CONFIG_BITS-1:0] config_staged, config_active;
  logic                   commit_request, commit_acknowledge;
  logic                   stats_request, stats_acknowledge;
  logic [STATS_BITS-1:0]  stats_snapshot;

  imgpipe_regs #(
    .WIDTH(WIDTH), .CHANNELS(CHANNELS), .TAPS(TAPS), .COEF_BITS(COEF_BITS), .COLOUR_BITS(COLOUR_BITS),
    .GAMMA_SEGMENTS(GAMMA_SEGMENTS), .CONFIG_BITS(CONFIG_BITS), .CONFIG_DEFAULT(CONFIG_DEFAULT)
  ) u_regs (
    .clock(clk_reg), .reset_n(reg_reset_n), .hold(reg_hold),
    .reg_valid(reg_valid), .reg_ready(reg_ready), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_rvalid(reg_rvalid), .reg_rdata(reg_rdata),
    .config_staged(config_staged), .commit_request(commit_request), .commit_acknowledge(commit_acknowledge),
    .stats_request(stats_request), .stats_acknowledge(stats_acknowledge), .stats_snapshot(stats_snapshot)
  );

  // Settings in use on the pixel clock
  // The staged settings are copied when the request is first seen and put in use three clocks later,
  // only if the request is still up and no reset of the register side has been seen meanwhile. A
  // register reset clears the staged settings and withdraws the request at once, so a copy that such
  // a reset cut across is never used.
  logic commit_request_synced;
  logic [CONFIG_BITS-1:0] config_taken;
  logic [1:0] commit_wait;

  imgpipe_sync u_commit_sync (
    .clock(clk_pix), .reset_n(pix_reset_n), .clear(pix_hold), .source(commit_request), .synced(commit_request_synced)
  );

  always_ff @(posedge clk_pix or negedge pix_reset_n)
    if (!pix_reset_n) begin
      commit_acknowledge <= 1'b0;
      commit_wait <= '0;
      config_active <= CONFIG_DEFAULT;
    end else if (pix_hold || !commit_request_synced) begin
      commit_acknowledge <= 1'b0;
      commit_wait <= '0;
    end else if (!commit_acknowledge) begin
      if (commit_wait == 2'd3) begin
        commit_acknowledge <= 1'b1;
        config_active <= config_taken;
      end else begin
        commit_wait <= commit_wait + 2'd1;
      end
    end

  always_ff @(posedge clk_pix)
    if (!pix_hold && commit_request_synced && !commit_acknowledge && commit_wait == '0) config_taken <= config_staged;

  // Pixel pipeline
  logic accept;
  logic column_valid, column_sof, column_eol;
  logic [TAPS*PIXEL_BITS-1:0] column_data;
  logic [TAPS-1:0] row_mask, column_mask;
  logic filtered_valid, filtered_sof, filtered_eol;
  logic [PIXEL_BITS-1:0] filtered_data;
  logic result_valid, result_sof, result_eol;
  logic [PIXEL_BITS-1:0] result_data;

  assign accept = pix_valid && pix_ready;

  imgpipe_linebuf #(.WIDTH(WIDTH), .CHANNELS(CHANNELS), .TAPS(TAPS), .RAM_BITS(RAM_BITS)) u_linebuf (
    .clock(clk_pix), .reset_n(pix_reset_n),
    .in_valid(accept), .in_sof(pix_sof), .in_eol(pix_eol), .in_data(pix_data),
    .column_valid(column_valid), .column_sof(column_sof), .column_eol(column_eol), .column_data(column_data),
    .row_mask(row_mask), .column_mask(column_mask)
  );

  imgpipe_filter #(.CHANNELS(CHANNELS), .TAPS(TAPS), .COEF_BITS(COEF_BITS)) u_filter (
    .clock(clk_pix), .reset_n(pix_reset_n),
    .coefficients(config_active[SHIFT_AT-1:0]), .shift(config_active[SHIFT_AT +: 4]),
    .column_valid(column_valid), .column_sof(column_sof), .column_eol(column_eol), .column_data(column_data),
    .row_mask(row_mask), .column_mask(column_mask),
    .out_valid(filtered_valid), .out_sof(filtered_sof), .out_eol(filtered_eol), .out_data(filtered_data)
  );

  imgpipe_colour #(.CHANNELS(CHANNELS), .COLOUR_BITS(COLOUR_BITS), .GAMMA_SEGMENTS(GAMMA_SEGMENTS)) u_colour (
    .clock(clk_pix), .reset_n(pix_reset_n),
    .matrix(config_active[KNOTS_AT-1:MATRIX_AT]), .knots(config_active[CONFIG_BITS-1:KNOTS_AT]),
    .in_valid(filtered_valid), .in_sof(filtered_sof), .in_eol(filtered_eol), .in_data(filtered_data),
    .out_valid(result_valid), .out_sof(result_sof), .out_eol(result_eol), .out_data(result_data)
  );

  imgpipe_stats #(.CHANNELS(CHANNELS), .TAPS(TAPS)) u_stats (
    .clock(clk_pix), .reset_n(pix_reset_n), .hold(pix_hold),
    .in_valid(result_valid), .in_sof(result_sof), .in_eol(result_eol), .in_data(result_data),
    .request(stats_request), .acknowledge(stats_acknowledge), .snapshot(stats_snapshot)
  );

  // Input credit: FIFO room for this pixel and every one in flight
  logic [LEVEL_BITS-1:0] in_flight, fifo_level;
  logic [LEVEL_BITS-1:0] room;
  logic                  fifo_clearing;

  always_ff @(posedge clk_pix or negedge pix_reset_n)
    if (!pix_reset_n) in_flight <= '0;
    else in_flight <= in_flight + LEVEL_BITS'(accept) - LEVEL_BITS'(result_valid);

  assign room = LEVEL_BITS'(FIFO_DEPTH) - fifo_level - in_flight - LEVEL_BITS'(accept);

  always_ff @(posedge clk_pix or negedge pix_reset_n)
    if (!pix_reset_n) pix_ready <= 1'b0;
    else pix_ready <= !fifo_clearing && !room[LEVEL_BITS-1] && room != '0;

  // Output FIFO
  logic [$clog2(FIFO_DEPTH):0] write_level;

  assign fifo_level = LEVEL_BITS'(write_level);

  imgpipe_fifo #(.BITS(PIXEL_BITS + 2), .DEPTH(FIFO_DEPTH)) u_fifo (
    .write_clock(clk_pix), .write_reset_n(pix_reset_n),
    .write_enable(result_valid), .write_data({result_sof, result_eol, result_data}),
    .write_drained(in_flight == '0), .write_clearing(fifo_clearing), .write_level(write_level),
    .read_clock(out_clock), .read_reset_n(out_reset_n),
    .read_valid(out_valid), .read_ready(out_ready), .read_data({out_sof, out_eol, out_data})
  );
endmodule
