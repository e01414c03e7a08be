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

  // Ports stay shut while their domain is in reset. An edge counts if the reset pin was low at it and
  // still is 1 ps later, so that a pin falling in the edge's own time step is no race.
  always @(posedge clk_pix) begin
    automatic bit in_reset = !rst_pix_n;
    #0.001 if (in_reset && !rst_pix_n && pix_ready) fail("pix_ready high during pixel reset");
  end
  always @(posedge clk_reg) begin
    automatic bit in_reset = !rst_reg_n;
    #0.001 if (in_reset && !rst_reg_n && (reg_ready || reg_rvalid)) fail("register port active during register reset");
  end
  always @(posedge out_clock) begin
    automatic bit in_reset = !rst_out_n;
    #0.001 if (in_reset && !rst_out_n && out_valid) fail("out_valid high during output reset");
  end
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

  // The commit sweeps gather the output and decide afterwards which settings made it
  bit    collecting = 0;
  logic [PIXEL_BITS+1:0] collected [$];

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
      if (collecting) collected.push_back(out_beat);
      else if (resyncing) place(out_beat); else if (stale.size() != 0 && !out_beat[PIXEL_BITS+1] && out_beat === stale[0]) begin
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
    if (!collecting) begin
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

  // Commits cut short by a reset
  // Candidate settings: 0 the reset values, 1 A (in use before the commit), 2 B (committed), 3 C (the next commit)
  localparam int CANDIDATES = 4;
  localparam int RESET_VALUES = 0, SETTINGS_A = 1, SETTINGS_B = 2, SETTINGS_C = 3;
  string candidate_name [CANDIDATES] = '{"the reset values", "A", "B", "C"};
  int candidate_coef [CANDIDATES][HALF*HALF];
  int candidate_matrix [CANDIDATES][CHANNELS*CHANNELS];
  int candidate_knot [CANDIDATES][KNOTS];
  int candidate_shift [CANDIDATES];
  int outcomes [CANDIDATES];

  function automatic void keep_candidate(int index);
    candidate_coef[index] = staged_coef;
    candidate_matrix[index] = staged_matrix;
    candidate_knot[index] = staged_knot;
    candidate_shift[index] = staged_shift;
  endfunction

  function automatic void use_candidate(int index);
    active_coef = candidate_coef[index];
    active_matrix = candidate_matrix[index];
    active_knot = candidate_knot[index];
    active_shift = candidate_shift[index];
  endfunction

  // Smooth random settings whose filter differs from every earlier candidate's, so that each
  // candidate gives its own output. The reduced configuration has only 16 sets of smooth coefficients.
  task automatic write_distinct_settings(int index);
    bit clash;
    do begin
      int weight = 0;
      for (int tap = 0; tap < HALF * HALF; tap++) begin
        int copies = (tap / HALF == HALF - 1 ? 1 : 2) * (tap % HALF == HALF - 1 ? 1 : 2);
        staged_coef[tap] = $urandom_range((1 << (COEF_BITS - 1)) - 1);
        weight += copies * staged_coef[tap];
      end
      staged_shift = weight > 1 ? $clog2(weight) : 0;
      clash = weight == 0;
      for (int other = 0; other < index; other++) begin
        bit same = staged_shift == candidate_shift[other];
        for (int tap = 0; tap < HALF * HALF; tap++) if (staged_coef[tap] != candidate_coef[other][tap]) same = 0;
        if (same) clash = 1;
      end
    end while (clash);
    for (int entry = 0; entry < CHANNELS * CHANNELS; entry++)
      if (entry % (CHANNELS + 1) == 0) staged_matrix[entry] = $urandom_range(1 << (COLOUR_BITS - 2), (1 << (COLOUR_BITS - 1)) - 1);
      else staged_matrix[entry] = signed_of($urandom, COLOUR_BITS - 3);
    foreach (staged_knot[knot]) staged_knot[knot] = $urandom_range(255);
    keep_candidate(index);

    for (int tap = 0; tap < HALF * HALF; tap++)
      reg_write32(ADDRESS_COEF + 8'(tap), 32'(staged_coef[tap]) & ((1 << COEF_BITS) - 1));
    reg_write32(ADDRESS_SHIFT, staged_shift);
    for (int entry = 0; entry < CHANNELS * CHANNELS; entry++)
      reg_write32(ADDRESS_MATRIX + 8'(entry), 32'(staged_matrix[entry]) & ((1 << COLOUR_BITS) - 1));
    foreach (staged_knot[knot]) reg_write32(ADDRESS_KNOT + 8'(knot), staged_knot[knot]);
  endtask

  // Writes CONTROL = 1 and returns the clk_reg edge that took it
  task automatic write_commit(output real taken);
    reg_valid = 1;
    reg_write = 1;
    reg_addr = ADDRESS_CONTROL;
    reg_wdata = 1;
    do reg_at_edge(); while (!reg_fire);
    taken = $realtime - 0.01;
    reg_valid = 0;
  endtask

  // Polls STATUS until bit 0 reads 0. The first read is offered at once, also during a register reset.
  task automatic wait_commit_done(output bit done, output real finished);
    logic [31:0] status;
    real started = $realtime;
    done = 0;
    finished = 0;
    do begin
      reg_access(0, ADDRESS_STATUS, 'x, status);
      if (!status[0]) begin
        done = 1;
        finished = $realtime;
        return;
      end
    end while ($realtime - started < 80 * (pix_period + reg_period));
  endtask

  // Both resets, then the reset values in use and staged
  task automatic restart(real period);
    pix_valid = 0;
    reg_valid = 0;
    rst_pix_n = 0;
    rst_reg_n = 0;
    pix_period = period;
    repeat (3) @(posedge clk_pix);
    repeat (3) @(posedge clk_reg);
    collected.delete();
    frames_seen = 0;
    staged_defaults();
    activate();
    keep_candidate(RESET_VALUES);
    #($urandom_range(1000) / 1000.0 * reg_period) rst_reg_n = 1;
    #($urandom_range(1000) / 1000.0 * pix_period) rst_pix_n = 1;
    watchdog_start = $realtime;
    repeat (3) reg_at_edge();
  endtask

  // Sends a frame and finds the candidates whose model output matches every pixel of it. The frame
  // passes if one of them is allowed (a bit mask of candidates); its statistics are then checked too.
  task automatic classify_frame(int width, int lines, int allowed, string what, output string failure);
    int total = width * lines, waited = 0;
    int agree [CANDIDATES];
    string counts = "";
    int matched = 0;
    failure = "";
    if (collected.size() != 0) begin
      failure = $sformatf("%0d pixels came out before %s was sent", collected.size(), what);
      return;
    end
    send_frame(width, lines);
    while (collected.size() < total && waited < 400) begin
      pixel_at_edge();
      waited++;
    end
    if (collected.size() != total) begin
      failure = $sformatf("%s of %0d pixels gave %0d", what, total, collected.size());
      return;
    end

    // Candidate C is only set for the frame that expects it
    for (int index = 0; index < CANDIDATES; index++) begin
      agree[index] = 0;
      if (index == SETTINGS_C && !allowed[SETTINGS_C]) continue;
      use_candidate(index);
      for (int pixel = 0; pixel < total; pixel++) begin
        int x = pixel % width, y = pixel / width;
        if (collected[pixel] === {pixel == 0, x == width - 1, model_pixel(x, y)}) agree[index]++;
      end
      if (agree[index] == total) matched |= 1 << index;
      if (counts != "") counts = {counts, ", "};
      counts = {counts, $sformatf("%s %0d", candidate_name[index], agree[index])};
    end

    if ((matched & allowed) == 0) begin
      string expected_names = "";
      for (int index = 0; index < CANDIDATES; index++)
        if (allowed[index]) begin
          if (expected_names != "") expected_names = {expected_names, " or "};
          expected_names = {expected_names, candidate_name[index]};
        end
      if (matched != 0) begin
        for (int index = 0; index < CANDIDATES; index++)
          if (matched[index]) begin
            failure = $sformatf("%s was processed with %s, expected %s", what, candidate_name[index], expected_names);
            break;
          end
      end else
        failure = $sformatf("%s matches no single set of settings, expected %s (pixels of %0d that match: %s)",
                            what, expected_names, total, counts);
      collected.delete();
      return;
    end

    for (int index = 0; index < CANDIDATES; index++)
      if (matched[index] && allowed[index]) begin
        outcomes[index]++;
        break;
      end
    for (int pixel = 0; pixel < total; pixel++)
      model_stats(pixel % width, pixel / width, collected[pixel][PIXEL_BITS+1], collected[pixel][PIXEL_BITS],
                  collected[pixel][PIXEL_BITS-1:0]);
    collected.delete();
    check_stats();
  endtask

  // One case: A in use, B committed, and a reset of the register or the pixel side at the given time
  // after the edge that took the commit. Once STATUS reads 0, either a frame shows the settings in use
  // before C is committed, or C is committed at once. The frame after the commit of C must use C.
  task automatic commit_under_reset(bit pixel_side, bit commit_at_once, real offset, real length, output string failure);
    real taken, finished;
    bit done;
    int width = $urandom_range(TAPS + 3, 16);
    failure = "";
    restart(pix_period);

    write_distinct_settings(SETTINGS_A);
    write_commit(taken);
    wait_commit_done(done, finished);
    if (!done) begin
      failure = "the commit of A stays busy";
      return;
    end

    write_distinct_settings(SETTINGS_B);
    write_commit(taken);
    #(taken + offset - $realtime);
    if (pixel_side) begin
      rst_pix_n = 0;
      frames_seen = 0;
      #(length) rst_pix_n = 1;
    end else begin
      rst_reg_n = 0;
      staged_defaults();
      fork
        begin
          automatic real hold = length;
          #(hold) rst_reg_n = 1;
        end
      join_none
      // The first read is offered 10 ps later, so that a reset falling on a clk_reg edge cannot meet it there
      #0.01;
    end
    wait_commit_done(done, finished);
    if (!done) begin
      failure = "STATUS still reads 1 long after the reset";
      return;
    end
    if (!commit_at_once) begin
      classify_frame(width, TAPS + 1, pixel_side ? (1 << SETTINGS_B | 1 << RESET_VALUES) : (1 << SETTINGS_A | 1 << SETTINGS_B),
                     "the frame after the reset", failure);
      if (failure != "") return;
    end

    // C differs from B in the shift after a pixel reset, and is the reset values with a shift after a register reset
    staged_shift = pixel_side ? staged_shift + $urandom_range(1, 2) : $urandom_range(1, 3);
    keep_candidate(SETTINGS_C);
    reg_write32(ADDRESS_SHIFT, staged_shift);
    write_commit(taken);
    wait_commit_done(done, finished);
    if (!done) begin
      failure = "the commit of C stays busy";
      return;
    end
    classify_frame(width, TAPS + 1, 1 << SETTINGS_C, "the frame after the commit of C", failure);
  endtask

  // Sweeps the reset over the whole handshake, at every clk_pix period of +pix_periods (a comma
  // separated list in ns), with +offsets points in time and four reset lengths at each
  task automatic run_commit_reset(bit pixel_side);
    string text = "";
    real periods [$];
    int offsets = 12;
    int cases = 0, failures [2] = '{0, 0};
    string first_failure = "";
    string side = "register";

    if (pixel_side) side = "pixel";
    void'($value$plusargs("offsets=%d", offsets));
    if ($value$plusargs("pix_periods=%s", text)) begin
      int from = 0;
      for (int index = 0; index <= text.len(); index++)
        if (index == text.len() || text[index] == ",") begin
          periods.push_back(text.substr(from, index - 1).atoreal());
          from = index + 1;
        end
    end else periods.push_back(pix_period);
    collecting = 1;

    foreach (periods[period_index]) begin
      real taken, finished, span, lengths [4];
      bit done;
      int period_cases [2] = '{0, 0}, period_failures [2] = '{0, 0};
      outcomes = '{default: 0};

      // Handshake length of a plain commit, from the edge that takes it to STATUS reading 0
      restart(periods[period_index]);
      write_commit(taken);
      wait_commit_done(done, finished);
      if (!done) fail("a commit of the reset values stays busy");
      span = finished - taken;
      lengths = '{reg_period, 2 * reg_period, 3 * reg_period, span > 10 * reg_period ? span : 10 * reg_period};

      for (int point = 0; point < offsets; point++)
        foreach (lengths[length_index])
          for (int at_once = 0; at_once < 2; at_once++) begin
            real offset = 1.0 + (point + $urandom_range(999) / 1000.0) * span / offsets;
            string failure, order = "frame before C";
            if (at_once) order = "C committed at once";
            commit_under_reset(pixel_side, at_once, offset, lengths[length_index], failure);
            period_cases[at_once]++;
            if (failure != "") begin
              string text_case = $sformatf("clk_pix %0.3f ns, %s reset %0.1f ns after the commit for %0.1f ns, %s: %s",
                                           pix_period, side, offset, lengths[length_index],
                                           order, failure);
              $display("case failed at %0t ps: %s", $time, text_case);
              period_failures[at_once]++;
              if (first_failure == "") first_failure = text_case;
            end
          end
      $display("SWEEP %s reset, clk_pix %0.3f ns, handshake %0.1f ns: %0d of %0d cases with a frame before C failed, %0d of %0d with C committed at once; frames that passed used A %0d, B %0d, the reset values %0d, C %0d times",
               side, pix_period, span, period_failures[0], period_cases[0], period_failures[1], period_cases[1],
               outcomes[SETTINGS_A], outcomes[SETTINGS_B], outcomes[RESET_VALUES], outcomes[SETTINGS_C]);
      cases += period_cases[0] + period_cases[1];
      failures[0] += period_failures[0];
      failures[1] += period_failures[1];
    end

    if (failures[0] + failures[1] != 0)
      fail($sformatf("%0d of %0d commits cut short by a %s reset went wrong (%0d with a frame before C, %0d with C committed at once); first: %s",
                     failures[0] + failures[1], cases, side, failures[0], failures[1], first_failure));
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
      "commit_reset": run_commit_reset(0);
      "commit_reset_pix": run_commit_reset(1);
      default: fail({"no test named ", test});
    endcase
    $display("%0d pixels out, %0d dropped by resets", received, dropped + stale.size());
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

  // Watchdog, restarted by the sweeps at every case
  real watchdog_start = 0;

  initial begin
    #1;
    while ($realtime - watchdog_start < 200_000.0 * pix_period) #1000;
    fail("watchdog");
  end
endmodule
