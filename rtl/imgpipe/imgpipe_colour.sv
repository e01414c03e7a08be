// Colour matrix and gamma curve.
// The matrix is signed fixed point with COLOUR_BITS-2 fraction bits, and its sums are clamped to
// 0 to 255. Gamma is a curve of GAMMA_SEGMENTS equal segments between programmable knots, shared by
// all channels, with linear interpolation inside a segment.
module imgpipe_colour #(
  parameter int CHANNELS = 3,
  parameter int COLOUR_BITS = 10,
  parameter int GAMMA_SEGMENTS = 16
) (
  input  logic                                   clock,
  input  logic                                   reset_n,

  input  logic [CHANNELS*CHANNELS*COLOUR_BITS-1:0] matrix,
  input  logic [(GAMMA_SEGMENTS+1)*8-1:0]        knots,

  input  logic                                   in_valid,
  input  logic                                   in_sof,
  input  logic                                   in_eol,
  input  logic [CHANNELS*8-1:0]                  in_data,

  output logic                                   out_valid,
  output logic                                   out_sof,
  output logic                                   out_eol,
  output logic [CHANNELS*8-1:0]                  out_data
);
  localparam int PRODUCT_BITS = 9 + COLOUR_BITS;
  localparam int SUM_BITS = PRODUCT_BITS + $clog2(CHANNELS) + 1;
  localparam int FRACTION = COLOUR_BITS - 2;
  localparam int SEGMENT_BITS = $clog2(GAMMA_SEGMENTS);
  localparam int STEP_BITS = 8 - SEGMENT_BITS;
  localparam int STAGES = 4;

  // Tags
  logic [STAGES-1:0] valid_pipe, sof_pipe, eol_pipe;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) valid_pipe <= '0;
    else valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};

  always_ff @(posedge clock) begin
    sof_pipe <= {sof_pipe[STAGES-2:0], in_sof};
    eol_pipe <= {eol_pipe[STAGES-2:0], in_eol};
  end

  // Matrix products
  logic signed [PRODUCT_BITS-1:0] product [CHANNELS][CHANNELS];

  always_ff @(posedge clock)
    for (int row = 0; row < CHANNELS; row++)
      for (int column = 0; column < CHANNELS; column++)
        product[row][column] <= $signed({1'b0, in_data[column*8 +: 8]})
                                * $signed(matrix[(row*CHANNELS+column)*COLOUR_BITS +: COLOUR_BITS]);

  // Matrix sums, scaled and clamped
  logic [7:0] corrected [CHANNELS];

  always_ff @(posedge clock)
    for (int row = 0; row < CHANNELS; row++) begin
      logic signed [SUM_BITS-1:0] sum;
      sum = '0;
      for (int column = 0; column < CHANNELS; column++) sum += SUM_BITS'(product[row][column]);
      sum = sum >>> FRACTION;
      if (sum < 0) corrected[row] <= 8'd0;
      else if (sum > 255) corrected[row] <= 8'd255;
      else corrected[row] <= sum[7:0];
    end

  // Gamma segment lookup
  logic [7:0]           knot_low [CHANNELS];
  logic signed [8:0]    knot_step [CHANNELS];
  logic [STEP_BITS-1:0] position [CHANNELS];

  always_ff @(posedge clock)
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [SEGMENT_BITS-1:0] segment;
      logic [7:0] low, high;
      segment = corrected[channel][7 -: SEGMENT_BITS];
      low = knots[segment*8 +: 8];
      high = knots[(segment+1)*8 +: 8];
      knot_low[channel] <= low;
      knot_step[channel] <= $signed({1'b0, high}) - $signed({1'b0, low});
      position[channel] <= corrected[channel][STEP_BITS-1:0];
    end

  // Gamma interpolation
  always_ff @(posedge clock)
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic signed [9+STEP_BITS:0] offset;
      logic signed [9:0] value;
      offset = knot_step[channel] * $signed({1'b0, position[channel]});
      value = $signed({2'b0, knot_low[channel]}) + 10'(offset >>> STEP_BITS);
      out_data[channel*8 +: 8] <= value[7:0];
    end

  assign out_valid = valid_pipe[STAGES-1];
  assign out_sof = sof_pipe[STAGES-1];
  assign out_eol = eol_pipe[STAGES-1];
endmodule
