// Register bank on the register clock.
// Writes take effect on the accepting edge and reads answer one clock later. The settings are staged
// here and reach the pixel clock only on a commit, through a four-phase handshake during which they
// must not be written. Statistics arrive from the pixel clock the same way and are held for reading.
// While hold is up after a reset of either side, both handshakes stay idle. A commit written
// meanwhile, or cut short by a pixel reset before its acknowledge is seen here, is kept and its
// request raised afterwards; one whose acknowledge was seen is over, and a pixel reset undoes it.
module imgpipe_regs #(
  parameter int WIDTH = 256,
  parameter int CHANNELS = 3,
  parameter int TAPS = 5,
  parameter int COEF_BITS = 8,
  parameter int COLOUR_BITS = 10,
  parameter int GAMMA_SEGMENTS = 16,
  parameter int CONFIG_BITS = 1,
  parameter logic [CONFIG_BITS-1:0] CONFIG_DEFAULT = '0,
  localparam int STATS_BITS = 32 + CHANNELS * 48
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   hold,

  input  logic                   reg_valid,
  output logic                   reg_ready,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_rvalid,
  output logic [31:0]            reg_rdata,

  output logic [CONFIG_BITS-1:0] config_staged,
  output logic                   commit_request,
  input  logic                   commit_acknowledge,

  input  logic                   stats_request,
  output logic                   stats_acknowledge,
  input  logic [STATS_BITS-1:0]  stats_snapshot
);
  localparam int COEFFICIENTS = ((TAPS + 1) / 2) * ((TAPS + 1) / 2);
  localparam int KNOTS = GAMMA_SEGMENTS + 1;
  localparam int SHIFT_AT = COEFFICIENTS * COEF_BITS;
  localparam int MATRIX_AT = SHIFT_AT + 4;
  localparam int KNOTS_AT = MATRIX_AT + CHANNELS * CHANNELS * COLOUR_BITS;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_SHIFT = 8'h03;
  localparam logic [7:0] ADDRESS_FRAME = 8'h04;
  localparam logic [7:0] ADDRESS_SUM = 8'h08;
  localparam logic [7:0] ADDRESS_RANGE = 8'h0c;
  localparam logic [7:0] ADDRESS_MATRIX = 8'h20;
  localparam logic [7:0] ADDRESS_COEF = 8'h40;
  localparam logic [7:0] ADDRESS_KNOT = 8'h80;

  logic accept, writing;
  logic commit_acknowledge_synced, stats_request_synced;
  logic [STATS_BITS-1:0] stats;
  logic commit_busy, commit_pending, commit_written;

  imgpipe_sync #(.BITS(2)) u_handshake_sync (
    .clock(clock), .reset_n(reset_n), .clear(hold),
    .source({commit_acknowledge, stats_request}),
    .synced({commit_acknowledge_synced, stats_request_synced})
  );

  // Bus
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) reg_ready <= 1'b0;
    else reg_ready <= 1'b1;

  assign accept = reg_valid && reg_ready;
  assign writing = accept && reg_write;

  // Settings
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) config_staged <= CONFIG_DEFAULT;
    else if (writing) begin
      if (reg_addr == ADDRESS_SHIFT) config_staged[SHIFT_AT +: 4] <= reg_wdata[3:0];
      for (int index = 0; index < COEFFICIENTS; index++)
        if (reg_addr == ADDRESS_COEF + 8'(index))
          config_staged[index*COEF_BITS +: COEF_BITS] <= reg_wdata[COEF_BITS-1:0];
      for (int index = 0; index < CHANNELS * CHANNELS; index++)
        if (reg_addr == ADDRESS_MATRIX + 8'(index))
          config_staged[MATRIX_AT + index*COLOUR_BITS +: COLOUR_BITS] <= reg_wdata[COLOUR_BITS-1:0];
      for (int index = 0; index < KNOTS; index++)
        if (reg_addr == ADDRESS_KNOT + 8'(index))
          config_staged[KNOTS_AT + index*8 +: 8] <= reg_wdata[7:0];
    end

  // Commit handshake
  assign commit_busy = commit_pending || commit_request || commit_acknowledge_synced;
  assign commit_written = writing && reg_addr == ADDRESS_CONTROL && reg_wdata[0] && !commit_busy;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      commit_pending <= 1'b0;
      commit_request <= 1'b0;
    end else if (hold) begin
      commit_request <= 1'b0;
      if (commit_written) commit_pending <= 1'b1;
    end else if (commit_request && commit_acknowledge_synced) begin
      commit_pending <= 1'b0;
      commit_request <= 1'b0;
    end else if (commit_pending && !commit_request && !commit_acknowledge_synced) begin
      commit_request <= 1'b1;
    end else if (commit_written) begin
      commit_pending <= 1'b1;
      commit_request <= 1'b1;
    end

  // Statistics hand-over
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      stats_acknowledge <= 1'b0;
      stats <= '0;
    end else if (hold) begin
      stats_acknowledge <= 1'b0;
    end else if (stats_request_synced && !stats_acknowledge) begin
      stats_acknowledge <= 1'b1;
      stats <= stats_snapshot;
    end else if (!stats_request_synced) begin
      stats_acknowledge <= 1'b0;
    end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (reg_addr == ADDRESS_ID) read_value = {16'(WIDTH), 4'd0, 4'(CHANNELS), 8'(TAPS)};
    if (reg_addr == ADDRESS_STATUS) read_value = {31'd0, commit_busy};
    if (reg_addr == ADDRESS_SHIFT) read_value = 32'(config_staged[SHIFT_AT +: 4]);
    if (reg_addr == ADDRESS_FRAME) read_value = stats[31:0];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (reg_addr == ADDRESS_SUM + 8'(channel)) read_value = stats[32 + channel*48 +: 32];
      if (reg_addr == ADDRESS_RANGE + 8'(channel)) read_value = 32'(stats[64 + channel*48 +: 16]);
    end
    for (int index = 0; index < COEFFICIENTS; index++)
      if (reg_addr == ADDRESS_COEF + 8'(index)) read_value = 32'(config_staged[index*COEF_BITS +: COEF_BITS]);
    for (int index = 0; index < CHANNELS * CHANNELS; index++)
      if (reg_addr == ADDRESS_MATRIX + 8'(index))
        read_value = 32'(config_staged[MATRIX_AT + index*COLOUR_BITS +: COLOUR_BITS]);
    for (int index = 0; index < KNOTS; index++)
      if (reg_addr == ADDRESS_KNOT + 8'(index)) read_value = 32'(config_staged[KNOTS_AT + index*8 +: 8]);
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) reg_rvalid <= 1'b0;
    else reg_rvalid <= accept && !reg_write;

  always_ff @(posedge clock)
    if (accept && !reg_write) reg_rdata <= read_value;
endmodule
