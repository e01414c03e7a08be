// Entropy coder test block.
// Each lane codes its symbols bin by bin with adaptive context models and a range coder, and a
// packer writes the lanes' bytes as frames into an asynchronous FIFO. The output domain runs on a
// kit mux that takes clk_out or clk_core divided by two, and drives its clock out beside the data.
// Settings and counters sit on the register bus (clk_reg).
module entropy #(
  parameter int LANES = 4,
  parameter int SYMBOL_BITS = 6,
  parameter int FRAME_BYTES = 8,
  parameter int QUEUE_DEPTH = 16,
  parameter int FIFO_DEPTH = 16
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
  localparam int CONFIG_BITS = 11;
  localparam logic [CONFIG_BITS-1:0] CONFIG_DEFAULT = {8'd255, 3'd4};
  localparam int COUNTER_BITS = 32 + LANES * 48;

  // Reset synchronizers
  logic core_reset_n, reg_reset_n;

  entropy_reset_sync u_core_reset (.clock(clk_core), .async_reset_n(rst_core_n), .reset_n(core_reset_n));
  entropy_reset_sync u_reg_reset (.clock(clk_reg), .async_reset_n(rst_reg_n), .reset_n(reg_reset_n));

  // Output clock
  // The divider and the mux are kit cells, so that the constraints can name their pins. The
  // divider has no asynchronous reset: it is cleared through D, so its output never carries a
  // pulse shorter than one core period.
  logic divided_clock, divider_next, out_clock;

  assign divider_next = core_reset_n && !divided_clock;

  sg13g2_dfrbpq_1 u_divider (.CLK(clk_core), .RESET_B(1'b1), .D(divider_next), .Q(divided_clock));
  sg13g2_mux2_1 u_out_clock_mux (.A0(clk_out), .A1(divided_clock), .S(out_clk_sel), .X(out_clock));
  sg13g2_buf_4 u_out_clock_buffer (.A(out_clock), .X(out_clk));

  // FIFO clear, from either reset pin
  // On the core side an output reset starts the clear on a core clock edge, so the lanes, the packer
  // and the write side never change between edges under the counters, which keep counting through
  // it. A core reset clears the counters too, so it still starts the clear at once. The write side's
  // alive flag drops at once for either pin, so that the read side never leaves its own clear while
  // the write side still runs on from before.
  logic clear_n, out_reset_core_n, core_clear_meta, core_clear_n, out_clear_n;

  assign clear_n = rst_core_n && rst_out_n;

  entropy_reset_sync u_out_reset_core (.clock(clk_core), .async_reset_n(rst_out_n), .reset_n(out_reset_core_n));

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      core_clear_meta <= 1'b0;
      core_clear_n <= 1'b0;
    end else begin
      core_clear_meta <= out_reset_core_n;
      core_clear_n <= core_clear_meta;
    end

  entropy_reset_sync u_out_clear (.clock(out_clock), .async_reset_n(clear_n), .reset_n(out_clear_n));

  // Reset links of the register and core sides
  logic reg_busy, reg_hold, core_busy, core_hold;

  entropy_reset_link u_reg_link (
    .clock(clk_reg), .reset_n(reg_reset_n), .other_reset_pin_n(rst_core_n), .other_busy(core_busy),
    .busy(reg_busy), .hold(reg_hold)
  );

  entropy_reset_link u_core_link (
    .clock(clk_core), .reset_n(core_reset_n), .other_reset_pin_n(rst_reg_n), .other_busy(reg_busy),
    .busy(core_busy), .hold(core_hold)
  );

  // Register bank
  logic [CONFIG_BITS-1:0]  config_staged, config_active;
  logic                    commit_request, commit_acknowledge;
  logic                    counter_request, counter_acknowledge;
  logic [COUNTER_BITS-1:0] counters, counter_snapshot;

  entropy_regs #(
    .LANES(LANES), .SYMBOL_BITS(SYMBOL_BITS), .FRAME_BYTES(FRAME_BYTES),
    .CONFIG_BITS(CONFIG_BITS), .CONFIG_DEFAULT(CONFIG_DEFAULT)
  ) u_regs (
    .clock(clk_reg), .reset_n(reg_reset_n), .hold(reg_hold),
    .reg_valid(reg_valid), .reg_ready(reg_ready), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_rvalid(reg_rvalid), .reg_rdata(reg_rdata),
    .config_staged(config_staged), .commit_request(commit_request), .commit_acknowledge(commit_acknowledge),
    .counter_request(counter_request), .counter_acknowledge(counter_acknowledge),
    .counter_snapshot(counter_snapshot)
  );

  // Settings in use on the core clock
  logic commit_request_synced, counter_request_synced;

  entropy_sync #(.BITS(2)) u_request_sync (
    .clock(clk_core), .reset_n(core_reset_n), .clear(core_hold),
    .source({commit_request, counter_request}), .synced({commit_request_synced, counter_request_synced})
  );

  // The staged settings are taken when the request is first seen and put in use three clocks later, only if
  // the request is still up and no reset of the register side has been seen meanwhile. A register reset
  // withdraws the request at the moment it clears the staged settings, so a copy that such a reset cut
  // across is never used.
  logic [CONFIG_BITS-1:0] config_taken;
  logic [1:0]             commit_wait;

  always_ff @(posedge clk_core or negedge core_reset_n)
    if (!core_reset_n) begin
      commit_acknowledge <= 1'b0;
      commit_wait <= '0;
      config_active <= CONFIG_DEFAULT;
    end else if (core_hold || !commit_request_synced) begin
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

  always_ff @(posedge clk_core)
    if (!core_hold && commit_request_synced && !commit_acknowledge && commit_wait == '0) config_taken <= config_staged;

  // Lanes
  logic             fifo_open;
  logic [LANES-1:0] push, push_last, room, accepted, stream_end;
  logic [8*LANES-1:0] push_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    entropy_lane #(.SYMBOL_BITS(SYMBOL_BITS)) u_lane (
      .clock(clk_core), .reset_n(core_clear_n), .open(fifo_open),
      .rate(config_active[2:0]), .init_prob(config_active[10:3]),
      .sym_valid(sym_valid[lane]), .sym_ready(sym_ready[lane]), .sym_last(sym_last[lane]),
      .sym_data(sym_data[lane*SYMBOL_BITS +: SYMBOL_BITS]),
      .byte_valid(push[lane]), .byte_data(push_data[8*lane +: 8]), .byte_last(push_last[lane]),
      .byte_room(room[lane]), .stream_end(stream_end[lane])
    );

    assign accepted[lane] = sym_valid[lane] && sym_ready[lane];
  end

  // Packer and FIFO
  logic       fifo_full, fifo_write;
  logic [7:0] fifo_data;

  entropy_packer #(.LANES(LANES), .FRAME_BYTES(FRAME_BYTES), .QUEUE_DEPTH(QUEUE_DEPTH)) u_packer (
    .clock(clk_core), .reset_n(core_clear_n),
    .push(push), .push_data(push_data), .push_last(push_last), .room(room),
    .fifo_full(fifo_full), .fifo_write(fifo_write), .fifo_data(fifo_data)
  );

  entropy_fifo #(.BITS(8), .DEPTH(FIFO_DEPTH)) u_fifo (
    .write_clock(clk_core), .write_reset_n(core_clear_n), .write_alive_reset_n(core_clear_n && out_reset_core_n),
    .write_enable(fifo_write), .write_data(fifo_data), .write_full(fifo_full), .write_open(fifo_open),
    .read_clock(out_clock), .read_reset_n(out_clear_n),
    .read_valid(out_valid), .read_ready(out_ready), .read_data(out_data)
  );

  // Counters: BYTES in bits 31:0, then SYMBOLS and STREAMS of each lane
  always_ff @(posedge clk_core or negedge core_reset_n)
    if (!core_reset_n) counters <= '0;
    else begin
      counters[31:0] <= counters[31:0] + 32'(fifo_write);
      for (int lane = 0; lane < LANES; lane++) begin
        counters[32 + 32*lane +: 32] <= counters[32 + 32*lane +: 32] + 32'(accepted[lane]);
        counters[32 + 32*LANES + 16*lane +: 16] <= counters[32 + 32*LANES + 16*lane +: 16] + 16'(stream_end[lane]);
      end
    end

  // Counter hand-over
  // The snapshot is loaded one clock before the acknowledge rises, so a core reset that cuts a load
  // short also keeps the acknowledge down.
  logic counter_load, counter_loaded;

  always_ff @(posedge clk_core or negedge core_reset_n)
    if (!core_reset_n) begin
      counter_load <= 1'b0;
      counter_loaded <= 1'b0;
      counter_acknowledge <= 1'b0;
    end else begin
      counter_load <= !core_hold && counter_request_synced && !counter_acknowledge && !counter_load && !counter_loaded;
      counter_loaded <= counter_load && !core_hold;
      if (core_hold || !counter_request_synced) counter_acknowledge <= 1'b0;
      else if (counter_loaded) counter_acknowledge <= 1'b1;
    end

  // The snapshot has no reset, so a core reset cannot change it under the register side's copy.
  always_ff @(posedge clk_core)
    if (counter_load) counter_snapshot <= counters;
endmodule
