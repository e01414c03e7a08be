// Frame statistics and their hand-over to the register clock, drop revision.
// Running sums, minimum and maximum restart at each start of frame. The minimum leaves out the border,
// the first TAPS-1 lines and columns, whose filter window reaches outside the frame.
// Every end of line copies the figures to a line-end snapshot, and a four-phase handshake carries the
// newest snapshot to the register clock. The transfer copy stays unchanged while a request is open,
// so the other side can sample it.
module imgpipe_stats #(
  parameter int CHANNELS = 3,
  parameter int TAPS = 5,
  localparam int BITS = 32 + CHANNELS * 48
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  hold,

  input  logic                  in_valid,
  input  logic                  in_sof,
  input  logic                  in_eol,
  input  logic [CHANNELS*8-1:0] in_data,

  output logic                  request,
  input  logic                  acknowledge,
  output logic [BITS-1:0]       snapshot
);
  // Running figures
  logic [15:0] frames, lines;
  logic [31:0] sum [CHANNELS];
  logic [7:0]  minimum [CHANNELS], maximum [CHANNELS];

  logic [BITS-1:0] running, line_end;

  // Column of the pixel, counted up to the first one past the border
  localparam int BORDER = TAPS - 1;
  localparam int COLUMN_BITS = $clog2(BORDER + 1);

  logic [COLUMN_BITS-1:0] column, column_now;
  logic                   counted;

  assign column_now = in_sof ? '0 : column;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) column <= '0;
    else if (in_valid) column <= in_eol ? '0 : (column_now == COLUMN_BITS'(BORDER)) ? column_now : column_now + 1'b1;

  always_comb begin
    logic [15:0] next_frames, next_lines;
    next_frames = in_sof ? frames + 1'b1 : frames;
    next_lines = in_sof ? 16'd0 : lines;
    counted = next_lines >= 16'(BORDER) && column_now == COLUMN_BITS'(BORDER);
    running[15:0] = next_frames;
    running[31:16] = next_lines + 16'(in_eol);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [7:0] value;
      value = in_data[channel*8 +: 8];
      running[32 + channel*48 +: 32] = (in_sof ? 32'd0 : sum[channel]) + 32'(value);
      running[64 + channel*48 +: 8] = in_sof ? 8'hff : (counted && value < minimum[channel]) ? value : minimum[channel];
      running[72 + channel*48 +: 8] = (in_sof || value > maximum[channel]) ? value : maximum[channel];
    end
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      frames <= '0;
      lines <= '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        sum[channel] <= '0;
        minimum[channel] <= 8'hff;
        maximum[channel] <= '0;
      end
    end else if (in_valid) begin
      frames <= running[15:0];
      lines <= running[31:16];
      for (int channel = 0; channel < CHANNELS; channel++) begin
        sum[channel] <= running[32 + channel*48 +: 32];
        minimum[channel] <= running[64 + channel*48 +: 8];
        maximum[channel] <= running[72 + channel*48 +: 8];
      end
    end

  // Line-end snapshot
  logic line_end_fresh;
  logic line_done;

  assign line_done = in_valid && in_eol;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) line_end <= '0;
    else if (line_done) line_end <= running;

  // Hand-over
  // The snapshot is loaded one clock before the request rises, so a reset of this side that cuts a
  // load short also keeps the request down.
  logic acknowledge_synced;
  logic take, taken;

  imgpipe_sync u_acknowledge_sync (
    .clock(clock), .reset_n(reset_n), .clear(hold), .source(acknowledge), .synced(acknowledge_synced)
  );

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      take <= 1'b0;
      taken <= 1'b0;
      request <= 1'b0;
      line_end_fresh <= 1'b0;
    end else begin
      take <= !hold && !take && !taken && !request && !acknowledge_synced && line_end_fresh;
      taken <= take && !hold;
      if (hold) request <= 1'b0;
      else if (taken) request <= 1'b1;
      else if (acknowledge_synced) request <= 1'b0;
      line_end_fresh <= line_done || (line_end_fresh && !take);
    end

  // The transfer copy has no reset, so a reset of this side cannot change it under a sampling read.
  always_ff @(posedge clock)
    if (take) snapshot <= line_end;
endmodule
