// Register bank on the register clock.
// Writes take effect on the accepting edge and reads answer one clock later. Settings are staged
// here and reach the core clock on a commit. The counters come back the other way over a second
// four-phase handshake that repeats as long as the bank is out of reset.
module entropy_regs #(
  parameter int LANES = 3,
  parameter int SYMBOL_BITS = 8,
  parameter int FRAME_BYTES = 8,
  parameter int CONFIG_BITS = 11,
  parameter logic [CONFIG_BITS-1:0] CONFIG_DEFAULT = '0,
  localparam int COUNTER_BITS = 32 + LANES * 48
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    hold,

  input  logic                    reg_valid,
  output logic                    reg_ready,
  input  logic                    reg_write,
  input  logic [7:0]              reg_addr,
  // The widest register field is 8 bits, and the upper bits of a write are dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    reg_rvalid,
  output logic [31:0]             reg_rdata,

  output logic [CONFIG_BITS-1:0]  config_staged,
  output logic                    commit_request,
  input  logic                    commit_acknowledge,

  output logic                    counter_request,
  input  logic                    counter_acknowledge,
  input  logic [COUNTER_BITS-1:0] counter_snapshot
);
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_RATE = 8'h03;
  localparam logic [7:0] ADDRESS_INIT_PROB = 8'h04;
  localparam logic [7:0] ADDRESS_BYTES = 8'h05;
  localparam logic [7:0] ADDRESS_SYMBOLS = 8'h10;
  localparam logic [7:0] ADDRESS_STREAMS = 8'h20;

  logic accept, writing;
  logic commit_acknowledge_synced, counter_acknowledge_synced;
  logic commit_busy, commit_pending, commit_written;
  logic [COUNTER_BITS-1:0] counter_copy;

  entropy_sync #(.BITS(2)) u_acknowledge_sync (
    .clock(clock), .reset_n(reset_n), .clear(hold),
    .source({commit_acknowledge, counter_acknowledge}),
    .synced({commit_acknowledge_synced, counter_acknowledge_synced})
  );

  // Bus
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) reg_ready <= 1'b0;
    else reg_ready <= 1'b1;

  assign accept = reg_valid && reg_ready;
  assign writing = accept && reg_write;

  // Staged settings: RATE in bits 2:0, INIT_PROB in 10:3
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) config_staged <= CONFIG_DEFAULT;
    else if (writing && reg_addr == ADDRESS_RATE) config_staged[2:0] <= reg_wdata[2:0];
    else if (writing && reg_addr == ADDRESS_INIT_PROB) config_staged[10:3] <= reg_wdata[7:0];

  // Commit handshake
  // A commit written while hold is up, or cut short by a core reset before its acknowledge is seen
  // here, is kept and raised afterwards; one whose acknowledge was seen is over, and a core reset
  // undoes it.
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

  // Counter hand-over
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      counter_request <= 1'b0;
      counter_copy <= '0;
    end else if (hold) begin
      counter_request <= 1'b0;
    end else if (counter_request && counter_acknowledge_synced) begin
      counter_request <= 1'b0;
      counter_copy <= counter_snapshot;
    end else if (!counter_request && !counter_acknowledge_synced) begin
      counter_request <= 1'b1;
    end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (reg_addr == ADDRESS_ID) read_value = {16'd0, 8'(FRAME_BYTES), 4'(SYMBOL_BITS), 4'(LANES)};
    if (reg_addr == ADDRESS_STATUS) read_value = {31'd0, commit_busy};
    if (reg_addr == ADDRESS_RATE) read_value = 32'(config_staged[2:0]);
    if (reg_addr == ADDRESS_INIT_PROB) read_value = 32'(config_staged[10:3]);
    if (reg_addr == ADDRESS_BYTES) read_value = counter_copy[31:0];
    for (int lane = 0; lane < LANES; lane++) begin
      if (reg_addr == ADDRESS_SYMBOLS + 8'(lane)) read_value = counter_copy[32 + 32*lane +: 32];
      if (reg_addr == ADDRESS_STREAMS + 8'(lane)) read_value = 32'(counter_copy[32 + 32*LANES + 16*lane +: 16]);
    end
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) reg_rvalid <= 1'b0;
    else reg_rvalid <= accept && !reg_write;

  always_ff @(posedge clock)
    if (accept && !reg_write) reg_rdata <= read_value;
endmodule
