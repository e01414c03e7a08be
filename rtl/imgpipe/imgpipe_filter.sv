// Window filter with programmable, mirror-symmetric coefficients.
// The window holds the last TAPS columns of the current line. Pixels of rows and columns outside the
// frame enter the window as zero, so the border reads as black. The kernel is symmetric about its
// centre row and column, so the pixels that share a coefficient are added first and each channel
// needs only HALF x HALF multipliers. Pre-sums, row sums, the total and the final shift and clamp
// each take one register stage.
module imgpipe_filter #(
  parameter int CHANNELS = 3,
  parameter int TAPS = 5,
  parameter int COEF_BITS = 8,
  localparam int HALF = (TAPS + 1) / 2
) (
  input  logic                              clock,
  input  logic                              reset_n,

  input  logic [HALF*HALF*COEF_BITS-1:0]    coefficients,
  input  logic [3:0]                        shift,

  input  logic                              column_valid,
  input  logic                              column_sof,
  input  logic                              column_eol,
  input  logic [TAPS*CHANNELS*8-1:0]        column_data,
  input  logic [TAPS-1:0]                   row_mask,
  input  logic [TAPS-1:0]                   column_mask,

  output logic                              out_valid,
  output logic                              out_sof,
  output logic                              out_eol,
  output logic [CHANNELS*8-1:0]             out_data
);
  localparam int PIXEL_BITS = CHANNELS * 8;
  localparam int GROUP_BITS = 10;
  localparam int PRODUCT_BITS = GROUP_BITS + 1 + COEF_BITS;
  localparam int ROW_BITS = PRODUCT_BITS + $clog2(HALF);
  localparam int SUM_BITS = ROW_BITS + $clog2(HALF);
  localparam int STAGES = 5;

  // Tags
  logic [STAGES-1:0] valid_pipe, sof_pipe, eol_pipe;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) valid_pipe <= '0;
    else valid_pipe <= {valid_pipe[STAGES-2:0], column_valid};

  always_ff @(posedge clock) begin
    sof_pipe <= {sof_pipe[STAGES-2:0], column_sof};
    eol_pipe <= {eol_pipe[STAGES-2:0], column_eol};
  end

  // Window, with pixels outside the frame as zero
  logic [TAPS*PIXEL_BITS-1:0] window [TAPS];

  always_ff @(posedge clock)
    if (column_valid) begin
      for (int column = 0; column < TAPS - 1; column++)
        window[column] <= column_mask[column] ? window[column+1] : '0;
      for (int row = 0; row < TAPS; row++)
        window[TAPS-1][row*PIXEL_BITS +: PIXEL_BITS] <= row_mask[row] ? column_data[row*PIXEL_BITS +: PIXEL_BITS] : '0;
    end

  // Pre-sums of the pixels that share a coefficient
  logic [GROUP_BITS-1:0] group [CHANNELS][HALF][HALF];

  always_ff @(posedge clock)
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int row = 0; row < HALF; row++)
        for (int column = 0; column < HALF; column++) begin
          logic [GROUP_BITS-1:0] sum;
          sum = GROUP_BITS'(window[column][(row*CHANNELS+channel)*8 +: 8]);
          if (row != TAPS - 1 - row)
            sum += GROUP_BITS'(window[column][((TAPS-1-row)*CHANNELS+channel)*8 +: 8]);
          if (column != TAPS - 1 - column)
            sum += GROUP_BITS'(window[TAPS-1-column][(row*CHANNELS+channel)*8 +: 8]);
          if (row != TAPS - 1 - row && column != TAPS - 1 - column)
            sum += GROUP_BITS'(window[TAPS-1-column][((TAPS-1-row)*CHANNELS+channel)*8 +: 8]);
          group[channel][row][column] <= sum;
        end

  // Row sums of products
  logic signed [ROW_BITS-1:0] row_sum [CHANNELS][HALF];

  always_ff @(posedge clock)
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int row = 0; row < HALF; row++) begin
        logic signed [ROW_BITS-1:0] sum;
        sum = '0;
        for (int column = 0; column < HALF; column++)
          sum += ROW_BITS'($signed({1'b0, group[channel][row][column]})
                           * $signed(coefficients[(row*HALF+column)*COEF_BITS +: COEF_BITS]));
        row_sum[channel][row] <= sum;
      end

  // Total
  logic signed [SUM_BITS-1:0] total [CHANNELS];

  always_ff @(posedge clock)
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic signed [SUM_BITS-1:0] sum;
      sum = '0;
      for (int row = 0; row < HALF; row++) sum += SUM_BITS'(row_sum[channel][row]);
      total[channel] <= sum;
    end

  // Shift and clamp
  always_ff @(posedge clock)
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic signed [SUM_BITS-1:0] scaled;
      scaled = total[channel] >>> shift;
      if (scaled < 0) out_data[channel*8 +: 8] <= 8'd0;
      else if (scaled > 255) out_data[channel*8 +: 8] <= 8'd255;
      else out_data[channel*8 +: 8] <= scaled[7:0];
    end

  assign out_valid = valid_pipe[STAGES-1];
  assign out_sof = sof_pipe[STAGES-1];
  assign out_eol = eol_pipe[STAGES-1];
endmodule
