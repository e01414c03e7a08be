// Self-checking testbench of imgpipe, with its reference model
`timescale 1ns/1ps

module imgpipe_tb;
`ifdef IMGPIPE_REDUCED
  localparam int WIDTH = 256, CHANNELS = 1, TAPS = 3, COEF_BITS = 2, COLOUR_BITS = 3, SEGMENTS = 2;
  localparam bit COLOUR_STAGE = 0, STATISTICS = 0;
`else
  localparam int WIDTH = 256, CHANNELS = 3, TAPS = 5, COEF_BITS = 7, COLOUR_BITS = 8, SEGMENTS = 16;
  localparam bit COLOUR_STAGE = 1, STATISTICS = 1;
`endif
  // The drop revision's minimum leaves out the first TAPS-1 lines and columns of a frame
`ifdef IMGPIPE_DROP
  localparam bit BORDER_MINIMUM = 1;
`else
  localparam bit BORDER_MINIMUM = 0;
`endif
  localparam int HALF = (TAPS + 1) / 2;
  localparam int KNOTS = SEGMENTS + 1;
  localparam int PIXEL_BITS = CHANNELS * 8;
  localparam int STEP_BITS = 8 - $clog2(SEGMENTS);
  localparam int MAX_LINES = 16;

  localparam logic [7:0] ADDRESS_ID = 8'h00, ADDRESS_CONTROL = 8'h01, ADDRESS_STATUS = 8'h02,
                         ADDRESS_SHIFT = 8'h03, ADDRESS_FRAME = 8'h04, ADDRESS_SUM = 8'h08,
                         ADDRESS_RANGE = 8'h0c, ADDRESS_MATRIX = 8'h20, ADDRESS_COEF = 8'h40,
                         ADDRESS_KNOT = 8'h80;

  // Design ports
  logic                  clk_pix = 0, rst_pix_n = 0, pix_valid = 0, pix_ready, pix_sof = 0, pix_eol = 0;
  logic [PIXEL_BITS-1:0] pix_data = '0;
  logic                  clk_reg = 0, rst_reg_n = 0, reg_valid = 0, reg_ready, reg_write = 0;
  logic [7:0]            reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
  logic                  reg_rvalid;
  logic [31:0]           reg_rdata;
  logic                  clk_out = 0, rst_out_n = 0, out_clk_sel = 0, out_valid, out_ready = 0, out_sof, out_eol;
  logic [PIXEL_BITS-1:0] out_data;

`ifdef IMGPIPE_REDUCED
  imgpipe_reduced dut (.*);
`else
  imgpipe dut (.*);
`endif

  // Run settings
  string test = "workload";
  int    seed = 1;
  int    stall_percent = 25;
  int    stall_percent_saved;
  real   pix_period = 8.0;
  int    errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %s (at %0t ps)", text, $time);
    $finish;
  endfunction

  // Clocks: clk_pix steady, the others drift by up to 3% around their stated periods
  real reg_period = 10.0, out_period = 9.0;
  real reg_step = 0.011, out_step = -0.013;

  initial forever #(pix_period / 2) clk_pix = ~clk_pix;

  // The output side of the design runs on whichever clock its mux selects
  wire out_clock = out_clk_sel ? clk_pix : clk_out;

  initial forever begin
    #(reg_period / 2) clk_reg = 1;
    #(reg_period / 2) clk_reg = 0;
    reg_period += reg_step;
    if (reg_period > 10.3 || reg_period < 9.7) reg_step = -reg_step;
  end

  initial forever begin
    #(out_period / 2) clk_out = 1;
    #(out_period / 2) clk_out = 0;
    out_period += out_step;
    if (out_period > 9.27 || out_period < 8.73) out_step = -out_step;
  end

  // Ports stay shut while their domain is in reset
  always @(posedge clk_pix) if (!rst_pix_n && pix_ready) fail("pix_ready high during pixel reset");
  always @(posedge clk_reg) if (!rst_reg_n && (reg_ready || reg_rvalid)) fail("register port active during register reset");
  always @(posedge out_clock) if (!rst_out_n && out_valid) fail("out_valid high during output reset");
  always @(negedge rst_pix_n) #0.001 if (pix_ready) fail("pix_ready stays high after pixel reset asserts");
  always @(negedge rst_reg_n) #0.001 if (reg_ready) fail("reg_ready stays high after register reset asserts");
  always @(negedge rst_out_n) #0.001 if (out_valid) fail("out_valid stays high after output reset asserts");

  // Transfers, sampled on the edge as the design samples them
  logic pix_fire = 0, reg_fire = 0, out_fire = 0;
  logic [PIXEL_BITS+1:0] out_beat;

  always @(posedge clk_pix) pix_fire <= pix_valid && pix_ready;
  always @(posedge clk_reg) reg_fire <= reg_valid && reg_ready;

  // Reference model: settings
  int staged_coef [HALF*HALF], active_coef [HALF*HALF];
  int staged_matrix [CHANNELS*CHANNELS], active_matrix [CHANNELS*CHANNELS];
  int staged_knot [KNOTS], active_knot [KNOTS];
  int staged_shift, active_shift;

  function automatic int signed_of(int value, int bits);
    value = value & ((1 << bits) - 1);
    return (value >= (1 << (bits - 1))) ? value - (1 << bits) : value;
  endfunction

  function automatic int clamp(int value);
    return value < 0 ? 0 : value > 255 ? 255 : value;
  endfunction

  function automatic void staged_defaults();
    foreach (staged_coef[index]) staged_coef[index] = 0;
    staged_coef[HALF*HALF-1] = 1;
    staged_shift = 0;
    foreach (staged_matrix[index]) staged_matrix[index] = (index % (CHANNELS + 1) == 0) ? 1 << (COLOUR_BITS - 2) : 0;
    foreach (staged_knot[index]) staged_knot[index] = clamp(index * 256 / SEGMENTS);
  endfunction

  function automatic void activate();
    active_coef = staged_coef;
    active_matrix = staged_matrix;
    active_knot = staged_knot;
    active_shift = staged_shift;
  endfunction

  // Reference model: one frame, and what the pipeline makes of each pixel
  int frame_pixel [MAX_LINES][WIDTH][CHANNELS];
  int frames_seen;
  int stats_lines;
  longint stats_sum [CHANNELS];
  int stats_min [CHANNELS], stats_max [CHANNELS];

  function automatic logic [PIXEL_BITS-1:0] model_pixel(int x, int y);
    int filtered [CHANNELS];
    logic [PIXEL_BITS-1:0] result;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int total = 0;
      for (int row = 0; row < TAPS; row++)
        for (int column = 0; column < TAPS; column++) begin
          int source_y = y - (TAPS - 1) + row, source_x = x - (TAPS - 1) + column;
          int a = row < TAPS - 1 - row ? row : TAPS - 1 - row;
          int b = column < TAPS - 1 - column ? column : TAPS - 1 - column;
          if (source_y >= 0 && source_x >= 0)
            total += active_coef[a*HALF+b] * frame_pixel[source_y][source_x][channel];
        end
      filtered[channel] = clamp(total >>> active_shift);
    end
    // Without the colour and gamma stage, filtered pixels are the output
    if (!COLOUR_STAGE) begin
      for (int channel = 0; channel < CHANNELS; channel++) result[channel*8 +: 8] = 8'(filtered[channel]);
      return result;
    end
    for (int row = 0; row < CHANNELS; row++) begin
      int sum = 0, corrected, low, high, value;
      for (int column = 0; column < CHANNELS; column++) sum += active_matrix[row*CHANNELS+column] * filtered[column];
      corrected = clamp(sum >>> (COLOUR_BITS - 2));
      low = active_knot[corrected >> STEP_BITS];
      high = active_knot[(corrected >> STEP_BITS) + 1];
      value = low + (((high - low) * (corrected & ((1 << STEP_BITS) - 1))) >>> STEP_BITS);
      result[row*8 +: 8] = 8'(value);
    end
    return result;
  endfunction

  function automatic void model_stats(int x, int y, logic sof, logic eol, logic [PIXEL_BITS-1:0] value);
    bit counted = !BORDER_MINIMUM || (x >= TAPS - 1 && y >= TAPS - 1);
    if (sof) begin
      frames_seen++;
      stats_lines = 0;
      foreach (stats_sum[channel]) begin stats_sum[channel] = 0; stats_min[channel] = 255; stats_max[channel] = 0; end
    end
    if (eol) stats_lines++;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int component = value[channel*8 +: 8];
      stats_sum[channel] += component;
      if (counted && component < stats_min[channel]) stats_min[channel] = component;
      if (component > stats_max[channel]) stats_max[channel] = component;
    end
  endfunction

  // Scoreboard
  logic [PIXEL_BITS+1:0] expected [$];   // {sof, eol, data}
  logic [PIXEL_BITS+1:0] stale [$];      // from before a pixel reset: a prefix of them may still come out
  logic [PIXEL_BITS+1:0] window [$];     // output after an output reset, gathered to find its place
  bit    resyncing = 0;
  int    received = 0;
  int    dropped = 0;
  int    quiet = 0;

  // After an output reset the output resumes somewhere in the expected stream. Every start that agrees
  // with all output so far stays a candidate until one is left, since saturated pixels repeat.
  int candidates [$];

  function automatic void settle(int start);
    dropped += start;
    repeat (start + window.size()) void'(expected.pop_front());
    window.delete();
    candidates.delete();
    resyncing = 0;
  endfunction

  function automatic void place(logic [PIXEL_BITS+1:0] beat);
    int kept [$];
    if (window.size() == 0) begin
      for (int start = 0; start < expected.size(); start++) if (expected[start] === beat) kept.push_back(start);
    end else begin
      foreach (candidates[index])
        if (candidates[index] + window.size() < expected.size() && expected[candidates[index] + window.size()] === beat)
          kept.push_back(candidates[index]);
    end
    window.push_back(beat);
    candidates = kept;
    if (candidates.size() == 0) fail("output after the output reset matches no run of expected pixels");
    else if (candidates.size() == 1) settle(candidates[0]);
  endfunction

  always @(posedge out_clock) begin
    out_fire <= out_valid && out_ready;
    out_beat <= {out_sof, out_eol, out_data};
  end

  always @(posedge out_clock) begin
    #0.002;
    if (out_fire) begin
      received++;
      quiet = 0;
      if (resyncing) place(out_beat); else if (stale.size() != 0 && !out_beat[PIXEL_BITS+1] && out_beat === stale[0]) begin
        void'(stale.pop_front());
      end else begin
        dropped += stale.size();
        stale.delete();
        if (expected.size() == 0) fail($sformatf("unexpected output %h", out_beat));
        else if (out_beat !== expected[0])
          fail($sformatf("output %0d is %h, expected %h", received, out_beat, expected[0]));
        else void'(expected.pop_front());
      end
    end
  end

  // Output stalls
  always @(posedge out_clock) #0.01 out_ready <= ($urandom_range(99) >= stall_percent);

  // Pixel source
  int frame_width;
  bit eager = 0;

  task automatic pixel_at_edge();
    @(posedge clk_pix);
    #0.01;
  endtask

  // Offers a pixel from the next cycle on and returns once it was taken
  task automatic send_pixel(int x, int y);
    logic [PIXEL_BITS-1:0] value;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      frame_pixel[y][x][channel] = $urandom_range(255);
      value[channel*8 +: 8] = 8'(frame_pixel[y][x][channel]);
    end
    while (!eager && $urandom_range(99) < stall_percent) pixel_at_edge();
    eager = 0;
    pix_valid = 1;
    pix_sof = (x == 0 && y == 0);
    pix_eol = (x == frame_width - 1);
    pix_data = value;
    do pixel_at_edge(); while (!pix_fire);
    pix_valid = 0;
    begin
      logic [PIXEL_BITS-1:0] result = model_pixel(x, y);
      expected.push_back({pix_sof, pix_eol, result});
      model_stats(x, y, pix_sof, pix_eol, result);
    end
  endtask

  task automatic send_frame(int width, int lines, int from = 0, int to = -1);
    frame_width = width;
    for (int index = from; index < (to < 0 ? width * lines : to); index++) send_pixel(index % width, index / width);
  endtask

  task automatic drain();
    int waited = 0;
    while (expected.size() != 0 || resyncing) begin
      pixel_at_edge();
      // Output that stays ambiguous to the end belongs to the start that ends with the stream
      quiet++;
      if (resyncing && quiet > 500 && expected.size() >= window.size()
          && expected.size() - window.size() inside {candidates}) settle(expected.size() - window.size());
      if (++waited > 20000) fail($sformatf("%0d expected pixels never came out", expected.size()));
    end
  endtask

  // Register bus
  task automatic reg_at_edge();
    @(posedge clk_reg);
    #0.01;
  endtask

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] value, output logic [31:0] data);
    reg_valid = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
    do reg_at_edge(); while (!reg_fire);
    reg_valid = 0;
    data = 'x;
    if (!write) begin
      if (!reg_rvalid) fail($sformatf("no read data one clock after the read of %h", address));
      data = reg_rdata;
    end
    reg_at_edge();
  endtask

  task automatic reg_write32(logic [7:0] address, logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1, address, value, ignored);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    reg_access(0, address, 'x, data);
    if (data !== value) fail($sformatf("%s at %h reads %h, expected %h", what, address, data, value));
  endtask

  // Random settings, written to the staged registers and the model's staged copy. Smooth settings keep
  // the filter's gain between one half and one, so that few pixels saturate.
  task automatic write_settings(bit smooth);
    int weight = 0;
    for (int index = 0; index < HALF * HALF; index++) begin
      int copies = (index / HALF == HALF - 1 ? 1 : 2) * (index % HALF == HALF - 1 ? 1 : 2);
      staged_coef[index] = smooth ? $urandom_range((1 << (COEF_BITS - 1)) - 1) : signed_of($urandom, COEF_BITS);
      weight += copies * staged_coef[index];
      reg_write32(ADDRESS_COEF + 8'(index), 32'(staged_coef[index]) & ((1 << COEF_BITS) - 1));
    end
    staged_shift = smooth ? (weight > 1 ? $clog2(weight) : 0) : $urandom_range(3, 5);
    reg_write32(ADDRESS_SHIFT, staged_shift);
    for (int index = 0; index < CHANNELS * CHANNELS; index++) begin
      if (index % (CHANNELS + 1) == 0) staged_matrix[index] = $urandom_range(1 << (COLOUR_BITS - 2), (1 << (COLOUR_BITS - 1)) - 1);
      else if (smooth) staged_matrix[index] = signed_of($urandom, COLOUR_BITS - 3);
      else staged_matrix[index] = signed_of($urandom, COLOUR_BITS);
      reg_write32(ADDRESS_MATRIX + 8'(index), 32'(staged_matrix[index]) & ((1 << COLOUR_BITS) - 1));
    end
    for (int index = 0; index < KNOTS; index++) begin
      staged_knot[index] = $urandom_range(255);
      reg_write32(ADDRESS_KNOT + 8'(index), staged_knot[index]);
    end
  endtask

  // Commit between frames, while the pipeline is empty
  task automatic commit();
    logic [31:0] status;
    int polls = 0;
    reg_write32(ADDRESS_CONTROL, 1);
    do begin
      reg_access(0, ADDRESS_STATUS, 'x, status);
      if (++polls > 200) fail("commit stays busy");
    end while (status[0]);
    activate();
  endtask

  // Statistics of the last frame, once its last line end has crossed
  task automatic check_stats();
    logic [31:0] data;
    int polls = 0;
    // Without the statistics unit, its registers read zero
    if (!STATISTICS) begin
      reg_expect(ADDRESS_FRAME, 0, "frame count without statistics");
      for (int channel = 0; channel < CHANNELS; channel++) begin
        reg_expect(ADDRESS_SUM + 8'(channel), 0, "sum without statistics");
        reg_expect(ADDRESS_RANGE + 8'(channel), 0, "range without statistics");
      end
      return;
    end
    do begin
      reg_access(0, ADDRESS_FRAME, 'x, data);
      if (++polls > 200) fail($sformatf("statistics show frame %0d with %0d lines, expected frame %0d with %0d",
                                        data[15:0], data[31:16], frames_seen, stats_lines));
    end while (data !== {16'(stats_lines), 16'(frames_seen)});
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_expect(ADDRESS_SUM + 8'(channel), 32'(stats_sum[channel]), "sum");
      reg_expect(ADDRESS_RANGE + 8'(channel), {16'd0, 8'(stats_max[channel]), 8'(stats_min[channel])}, "range");
    end
  endtask

  task automatic frame_and_check(int width, int lines);
    send_frame(width, lines);
    drain();
    check_stats();
  endtask

  function automatic int random_width();
    return $urandom_range(TAPS + 1, WIDTH > 96 ? 96 : WIDTH);
  endfunction

  // Resets
  // The active settings return to their reset values, and the next pixel is offered while still in reset
  task automatic pixel_reset_pulse();
    pix_valid = 1;
    pix_sof = 0;
    pix_eol = 0;
    pix_data = PIXEL_BITS'($urandom);
    #($urandom_range(1000) / 1000.0 * pix_period) rst_pix_n = 0;
    $display("pixel reset with %0d pixels in flight or queued", expected.size());
    stale = expected;
    expected.delete();
    frames_seen = 0;
    active_coef = '{default: 0};
    active_coef[HALF*HALF-1] = 1;
    active_shift = 0;
    foreach (active_matrix[index]) active_matrix[index] = (index % (CHANNELS + 1) == 0) ? 1 << (COLOUR_BITS - 2) : 0;
    foreach (active_knot[index]) active_knot[index] = clamp(index * 256 / SEGMENTS);
    eager = 1;
    fork
      begin
        repeat ($urandom_range(3, 20)) pixel_at_edge();
        #($urandom_range(1000) / 1000.0 * pix_period) rst_pix_n = 1;
      end
    join_none
  endtask

  // The output is ready from the last reset cycle on, so the first word after the release is taken at once
  task automatic output_reset_pulse();
    @(posedge out_clock);
    #($urandom_range(1000) / 1000.0 * out_period) rst_out_n = 0;
    $display("output reset with %0d pixels in flight or queued", expected.size());
    resyncing = 1;
    stale.delete();
    window.delete();
    repeat ($urandom_range(3, 20)) @(posedge out_clock);
    stall_percent_saved = stall_percent;
    stall_percent = 0;
    #($urandom_range(1000) / 1000.0 * out_period) rst_out_n = 1;
    repeat (10) @(posedge out_clock);
    stall_percent = stall_percent_saved;
  endtask

  // Tests
  task automatic start();
    logic [31:0] id;
    staged_defaults();
    activate();
    #(3.3 * pix_period) rst_out_n = 1;
    #(1.7 * pix_period) rst_reg_n = 1;
    #(2.1 * pix_period) rst_pix_n = 1;
    reg_access(0, ADDRESS_ID, 'x, id);
    if (id !== {16'(WIDTH), 4'd0, 4'(CHANNELS), 8'(TAPS)}) fail($sformatf("ID reads %h", id));
  endtask

  task automatic run_workload();
    real started;
    frame_and_check(random_width(), 4);
    write_settings(1);
    commit();
    started = $realtime;
    frame_and_check(WIDTH, 3);
    $display("FIGURE cycles %0d", int'(($realtime - started) / pix_period));
    write_settings(0);
    commit();
    frame_and_check(random_width(), $urandom_range(TAPS, 8));
    frame_and_check(random_width(), $urandom_range(2, 4));
  endtask

  task automatic run_registers();
    logic [31:0] data;
    reg_expect(ADDRESS_STATUS, 0, "idle status");
    for (int index = 0; index < HALF * HALF; index++)
      reg_expect(ADDRESS_COEF + 8'(index), index == HALF * HALF - 1 ? 1 : 0, "reset coefficient");
    for (int index = 0; index < KNOTS; index++)
      reg_expect(ADDRESS_KNOT + 8'(index), clamp(index * 256 / SEGMENTS), "reset knot");
    write_settings(0);
    reg_write32(8'hff, 32'hffff_ffff);
    reg_write32(ADDRESS_ID, 32'h1234_5678);
    reg_expect(8'hff, 0, "unmapped register");
    reg_expect(ADDRESS_ID, {16'(WIDTH), 4'd0, 4'(CHANNELS), 8'(TAPS)}, "ID after a write");
    reg_expect(ADDRESS_SHIFT, staged_shift, "shift");
    for (int index = 0; index < HALF * HALF; index++)
      reg_expect(ADDRESS_COEF + 8'(index), 32'(staged_coef[index]) & ((1 << COEF_BITS) - 1), "coefficient");
    for (int index = 0; index < CHANNELS * CHANNELS; index++)
      reg_expect(ADDRESS_MATRIX + 8'(index), 32'(staged_matrix[index]) & ((1 << COLOUR_BITS) - 1), "matrix");
    for (int index = 0; index < KNOTS; index++) reg_expect(ADDRESS_KNOT + 8'(index), staged_knot[index], "knot");
    frame_and_check(random_width(), 3);
    reg_write32(ADDRESS_CONTROL, 1);
    reg_access(0, ADDRESS_STATUS, 'x, data);
    if (!data[0]) fail("status not busy right after a commit");
    reg_write32(ADDRESS_CONTROL, 1);
    commit();
    frame_and_check(random_width(), 5);
  endtask

  task automatic run_pixel_reset();
    int width = random_width();
    write_settings(0);
    commit();
    fork
      send_frame(width, 6, 0, width * 4 + $urandom_range(width - 1));
      output_stalls_burst();
    join
    pixel_reset_pulse();
    frame_and_check(random_width(), 4);
    write_settings(1);
    commit();
    frame_and_check(random_width(), 5);
  endtask

  task automatic output_stalls_burst();
    int saved = stall_percent;
    stall_percent = 70;
    repeat (50) @(posedge out_clock);
    stall_percent = saved;
  endtask

  function automatic int wide_width();
    return $urandom_range(WIDTH > 48 ? 48 : WIDTH / 2, WIDTH > 96 ? 96 : WIDTH);
  endfunction

  task automatic run_register_reset();
    int width = wide_width();
    write_settings(0);
    commit();
    fork
      frame_and_check(width, 8);
      begin
        logic [31:0] data;
        repeat ($urandom_range(50, 150)) reg_at_edge();
        fork
          forever reg_access(0, ADDRESS_STATUS, 'x, data);
          begin
            repeat ($urandom_range(2, 9)) @(posedge clk_reg);
            #($urandom_range(1000) / 1000.0 * reg_period) rst_reg_n = 0;
          end
        join_any
        disable fork;
        reg_valid = 0;
        repeat ($urandom_range(3, 20)) @(posedge clk_reg);
        reg_valid = 1;
        reg_write = 0;
        reg_addr = ADDRESS_ID;
        #($urandom_range(1000) / 1000.0 * reg_period) rst_reg_n = 1;
        reg_expect(ADDRESS_ID, {16'(WIDTH), 4'd0, 4'(CHANNELS), 8'(TAPS)}, "first read after the register reset");
        staged_defaults();
        reg_expect(ADDRESS_COEF, 0, "coefficient after the register reset");
        reg_expect(ADDRESS_COEF + 8'(HALF * HALF - 1), 1, "centre coefficient after the register reset");
      end
    join
    write_settings(1);
    commit();
    frame_and_check(random_width(), 4);
  endtask

  task automatic run_output_reset();
    int width = wide_width();
    write_settings(1);
    commit();
    fork
      send_frame(width, 8);
      begin
        repeat ($urandom_range(width * 2, width * 5)) @(posedge out_clock);
        output_reset_pulse();
      end
    join
    drain();
    check_stats();
    frame_and_check(random_width(), 4);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("period_ns=%f", pix_period));
    void'($urandom(seed));
    reg_step = reg_step * (1 + seed % 3);
    out_clk_sel = (test == "pixout");
    start();
    case (test)
      "workload", "pixout": run_workload();
      "registers": run_registers();
      "reset_pix": run_pixel_reset();
      "reset_reg": run_register_reset();
      "reset_out": run_output_reset();
      default: fail({"no test named ", test});
    endcase
    $display("%0d pixels out, %0d dropped by resets", received, dropped + stale.size());
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(200_000.0 * pix_period);
    fail("watchdog");
  end
endmodule
