// Self-checking testbench of entropy, with its reference coder and decoder
`timescale 1ns/1ps

module entropy_tb;
`ifdef ENTROPY_REDUCED
  localparam int LANES = 1, SYMBOL_BITS = 3, FRAME_BYTES = 4, QUEUE_DEPTH = 8, FIFO_DEPTH = 8;
`else
  localparam int LANES = 4, SYMBOL_BITS = 6, FRAME_BYTES = 8, QUEUE_DEPTH = 16, FIFO_DEPTH = 16;
`endif
  localparam int NODES = 1 << SYMBOL_BITS;
  localparam int SCRATCH = LANES;
  localparam int SLOTS = 2 * LANES + 1;
  localparam int QUEUED = 32;
  localparam int QUESTIONS = 1024;
  localparam int STREAM_MAX = 2048;
  localparam int PLAN_MAX = 1024;
  localparam longint CARRY_POINT = 1 << 24;

  localparam logic [7:0] ADDRESS_ID = 8'h00, ADDRESS_CONTROL = 8'h01, ADDRESS_STATUS = 8'h02,
                         ADDRESS_RATE = 8'h03, ADDRESS_INIT_PROB = 8'h04, ADDRESS_BYTES = 8'h05,
                         ADDRESS_SYMBOLS = 8'h10, ADDRESS_STREAMS = 8'h20;
  localparam logic [31:0] ID_VALUE = {16'd0, 8'(FRAME_BYTES), 4'(SYMBOL_BITS), 4'(LANES)};
  localparam int RESET_RATE = 4, RESET_INIT_PROB = 255;

  // Design ports
  logic                          clk_core = 0, rst_core_n = 1;
  logic [LANES-1:0]              sym_valid = '0, sym_last = '0;
  logic [LANES*SYMBOL_BITS-1:0]  sym_data = '0;
  logic [LANES-1:0]              sym_ready;
  logic                          clk_reg = 0, rst_reg_n = 1, reg_valid = 0, reg_ready, reg_write = 0;
  logic [7:0]                    reg_addr = '0;
  logic [31:0]                   reg_wdata = '0;
  logic                          reg_rvalid;
  logic [31:0]                   reg_rdata;
  logic                          clk_out = 0, rst_out_n = 1, out_clk_sel = 0, out_valid, out_ready = 0, out_clk;
  logic [7:0]                    out_data;

`ifdef ENTROPY_REDUCED
  entropy_reduced dut (.*);
`else
  entropy dut (.*);
`endif

  // Run settings
  string test = "workload";
  string mode = "func";
  int    seed = 1;
  int    stall_percent = 25;
  real   core_period = 10.0;
  int    errors = 0;
  bit    armed = 0;
  bit    trial = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %s (at %0t ps)", text, $time);
    $fatal(1, "entropy_tb stops at its first mismatch");
  endfunction

  // Clocks: clk_core steady, the others drift by up to 3% around their stated periods
  real reg_nominal = 10.0, out_nominal = 9.0;
  real reg_period = 10.0, out_period = 9.0;
  real reg_step = 0.013, out_step = -0.011;
  bit  clocks_on = 0;

  initial begin
    wait (clocks_on);
    forever #(core_period / 2) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_on);
    forever begin
      #(reg_period / 2) clk_reg = 1;
      #(reg_period / 2) clk_reg = 0;
      reg_period += reg_step;
      if (reg_period > 1.03 * reg_nominal || reg_period < 0.97 * reg_nominal) reg_step = -reg_step;
    end
  end

  initial begin
    wait (clocks_on);
    forever begin
      #(out_period / 2) clk_out = 1;
      #(out_period / 2) clk_out = 0;
      out_period += out_step;
      if (out_period > 1.03 * out_nominal || out_period < 0.97 * out_nominal) out_step = -out_step;
    end
  end

  // Ports stay shut while the logic behind them is in reset. An output reset reaches the lanes through a
  // two-flop synchronizer on clk_core, so they take symbols up to the second core edge after rst_out_n falls.
  wire core_side_clear = !rst_core_n || !rst_out_n;
  int  out_low_edges = 0;

  always @(posedge clk_core) if (armed) begin
    if (core_side_clear && out_valid !== 0) fail("out_valid high during a FIFO-side reset");
    if (rst_core_n && $isunknown(sym_ready)) fail("sym_ready unknown");
  end
  always @(posedge out_clk) if (armed) begin
    if (core_side_clear && out_valid !== 0) fail("out_valid high during a FIFO-side reset");
    if ($isunknown(out_valid)) fail("out_valid unknown");
  end
  // A reset that falls at the very edge is left to the check at its fall
  realtime reg_reset_fell = -1.0;

  always @(negedge rst_reg_n) reg_reset_fell = $realtime;

  always @(posedge clk_reg) if (armed && !rst_reg_n) begin
    realtime edge_at = $realtime;
    #0.001 if (!rst_reg_n && reg_reset_fell < edge_at && (reg_ready !== 0 || reg_rvalid !== 0))
      fail("register port active during the register reset");
  end

  always @(posedge clk_reg) if (armed) begin
    if ($isunknown(reg_ready) || $isunknown(reg_rvalid)) fail("register handshake unknown");
  end
  always @(negedge rst_core_n) #0.001 if (armed && (sym_ready !== '0 || out_valid !== 0))
    fail("sym_ready or out_valid stays high after the core reset asserts");
  always @(negedge rst_out_n) #0.001 if (armed && out_valid !== 0)
    fail("out_valid stays high after the output reset asserts");
  always @(negedge rst_reg_n) #0.001 if (armed && (reg_ready !== 0 || reg_rvalid !== 0))
    fail("reg_ready or reg_rvalid stays high after the register reset asserts");

  // Output clock: a copy of clk_out in mode func, clk_core divided by two in mode div
  bit  divided = 0;
  bit  core_edge_in_reset = 0;
  bit  core_reset_seen = 0;
  real out_clk_last = -1.0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      #0.001 if (armed && divided && core_edge_in_reset && out_clk !== 0) fail("out_clk not low during the core reset");
      core_edge_in_reset = 1;
      core_reset_seen = 1;
    end else core_edge_in_reset = 0;
  end

  always @(clk_out) #0.001 if (armed && !divided && out_clk !== clk_out) fail("out_clk does not follow clk_out");

  real high_or_low;

  always @(out_clk) if (armed && divided) begin
    high_or_low = $realtime - out_clk_last;
    if (out_clk === 1 && !rst_core_n && core_edge_in_reset) fail("out_clk rises during the core reset");
    if (out_clk_last >= 0 && high_or_low < core_period - 0.01)
      fail($sformatf("out_clk phase of %.3f ns, shorter than a core period", high_or_low));
    if (out_clk_last >= 0 && !core_reset_seen && high_or_low > core_period + 0.01)
      fail($sformatf("out_clk phase of %.3f ns, not a core period", high_or_low));
    out_clk_last = $realtime;
    core_reset_seen = !rst_core_n;
  end

  // Reference model: settings
  int staged_rate = RESET_RATE, staged_init = RESET_INIT_PROB;
  int active_rate = RESET_RATE, active_init = RESET_INIT_PROB;

  // The commit in flight, from the CONTROL write that the design takes until a STATUS read returns 0
  bit      commit_pending = 0, status_refusing = 1, commit_core_reset = 0, commit_late = 0, commit_held_back = 0;
  realtime reg_reset_fell_at = -1.0;
  int      commit_rate, commit_init, commit_window = 0;
  realtime commit_written_at;
  int      commits_taken = 0, commits_ignored = 0, open_at_commit = 0;

  // A commit that a register reset cut short in the middle of its handshake may or may not be in use.
  // The next streams tell, and every one of them must show the same settings.
  bit settings_unsure = 0;
  int unsure_rate, unsure_init, unsure_question;

  // Questions that the output answers: -1 open, 0 old settings, 1 new settings
  int answer [QUESTIONS];
  int questions = 0;
  int shown_old = 0, shown_new = 0, shown_either = 0;

  function automatic int new_question();
    if (questions == QUESTIONS) fail("bench: too many streams with two codings");
    answer[questions] = -1;
    return questions++;
  endfunction

  function automatic bit same_settings(int rate_a, int init_a, int rate_b, int init_b);
    return (rate_a == 0 ? 1 : rate_a) == (rate_b == 0 ? 1 : rate_b) &&
           (init_a == 0 ? 1 : init_a) == (init_b == 0 ? 1 : init_b);
  endfunction

  // Reference model: one coder and its context models per slot. Slot l codes lane l's stream with its
  // first choice of settings, slot LANES is scratch, and slot LANES + 1 + l codes the second choice.
  longint coder_low [SLOTS];
  longint coder_range [SLOTS];
  int     coder_cache [SLOTS], coder_pending [SLOTS], coder_rate [SLOTS];
  bit     coder_open [SLOTS];
  int     context_p [SLOTS][NODES];
  bit     context_mps [SLOTS][NODES];
  int     stream_bytes [SLOTS][STREAM_MAX];
  int     stream_byte_count [SLOTS];
  int     stream_symbols [SLOTS][STREAM_MAX];
  int     stream_symbol_count [SLOTS];
  int     carries [SLOTS], held_bytes [SLOTS], carries_over_held [SLOTS];
  int     total_carries = 0, total_held = 0, total_carries_over_held = 0, streams_decoded = 0, longest_held = 0;

  function automatic int second_slot(int lane);
    return SCRATCH + 1 + lane;
  endfunction

  // Bytes that each lane's coder has sent and the output has not yet shown, stream by stream. A stream
  // that a commit leaves open has a second coding with the commit's settings, and the output must follow
  // one of the two from its first byte to its last.
  int      expect_byte [LANES][QUEUED][2][STREAM_MAX];
  int      expect_length [LANES][QUEUED][2];
  bit      expect_alive [LANES][QUEUED][2];
  int      expect_rate [LANES][QUEUED][2], expect_init [LANES][QUEUED][2];
  int      expect_choices [LANES][QUEUED], expect_question [LANES][QUEUED], expect_window [LANES][QUEUED];
  bit      expect_closed [LANES][QUEUED], expect_told [LANES][QUEUED];
  string   expect_why [LANES][QUEUED][2];
  realtime expect_start [LANES][QUEUED];
  int      expect_head [LANES], expect_tail [LANES], expect_position [LANES];
  int      seen_byte [LANES][STREAM_MAX];
  bit      lane_first [LANES];
  int      behind [$];
  int      lane_symbols [LANES][STREAM_MAX];
  int      lane_symbol_count [LANES];
  int      window_new [LANES];

  function automatic void expect_push(int lane, int choice, int value);
    int entry = (expect_tail[lane] - 1) % QUEUED;
    int index = expect_length[lane][entry][choice];
    if (index == STREAM_MAX) fail("bench: stream longer than its buffer");
    expect_byte[lane][entry][choice][index] = value;
    expect_length[lane][entry][choice]++;
  endfunction

  // A stream with two codings has shown which one it follows
  function automatic void narrowed(int lane, int entry);
    int choice = expect_alive[lane][entry][1];
    int question = expect_question[lane][entry];
    if (expect_choices[lane][entry] < 2 || expect_told[lane][entry]) return;
    if (expect_alive[lane][entry][0] == expect_alive[lane][entry][1]) return;
    expect_told[lane][entry] = 1;
    if (choice) shown_new++;
    else shown_old++;
    $display("lane %0d stream started at %0t ps is coded with the %s settings (RATE %0d, INIT_PROB %0d)", lane,
             expect_start[lane][entry], choice ? "new" : "old", expect_rate[lane][entry][choice],
             expect_init[lane][entry][choice]);
    if (answer[question] >= 0 && answer[question] != choice)
      fail($sformatf("lane %0d shows the %s settings where another stream showed the %s", lane,
                     choice ? "new" : "old", choice ? "old" : "new"));
    answer[question] = choice;
    if (!choice && expect_window[lane][entry] >= 0 && window_new[lane] == expect_window[lane][entry])
      fail($sformatf("lane %0d goes back to the old settings after a stream with the new", lane));
    if (choice) window_new[lane] = expect_window[lane][entry];
  endfunction

  // The model rules out one coding of a stream, which the output must not have followed
  function automatic void force_choice(int lane, int entry, int keep, string reason);
    if (expect_choices[lane][entry] < 2) return;
    if (!expect_alive[lane][entry][keep])
      fail($sformatf("lane %0d stream started at %0t ps showed the %s settings, though %s", lane,
                     expect_start[lane][entry], keep ? "old" : "new", reason));
    expect_alive[lane][entry][!keep] = 0;
    expect_why[lane][entry][!keep] = reason;
    narrowed(lane, entry);
  endfunction

  function automatic void coder_start(int slot, int rate, int init);
    coder_low[slot] = 0;
    coder_range[slot] = 'hFFFFFF;
    coder_cache[slot] = 0;
    coder_pending[slot] = 0;
    coder_rate[slot] = rate;
    coder_open[slot] = 1;
    for (int node = 1; node < NODES; node++) begin
      context_p[slot][node] = init == 0 ? 1 : init;
      context_mps[slot][node] = 0;
    end
    stream_byte_count[slot] = 0;
    stream_symbol_count[slot] = 0;
    carries[slot] = 0;
    held_bytes[slot] = 0;
    carries_over_held[slot] = 0;
  endfunction

  function automatic void coder_send(int slot, int value);
    if (stream_byte_count[slot] == STREAM_MAX) fail("bench: stream longer than its buffer");
    stream_bytes[slot][stream_byte_count[slot]] = value;
    stream_byte_count[slot]++;
    if (slot != SCRATCH) expect_push(slot < LANES ? slot : slot - SCRATCH - 1, slot > SCRATCH, value);
  endfunction

  function automatic void shift_low(int slot);
    int top = int'((coder_low[slot] >> 16) & 'hFF);
    int carry = int'((coder_low[slot] >> 24) & 1);
    if (carry == 1 || top != 'hFF) begin
      if (carry == 1) begin
        carries[slot]++;
        if (coder_pending[slot] > 0) carries_over_held[slot]++;
      end
      coder_send(slot, (coder_cache[slot] + carry) & 'hFF);
      repeat (coder_pending[slot]) coder_send(slot, ('hFF + carry) & 'hFF);
      coder_pending[slot] = 0;
      coder_cache[slot] = top;
    end else begin
      coder_pending[slot]++;
      held_bytes[slot]++;
      if (slot < LANES && coder_pending[slot] > longest_held) longest_held = coder_pending[slot];
    end
    coder_low[slot] = (coder_low[slot] & 'hFFFF) << 8;
  endfunction

  function automatic void code_bin(int slot, int node, int bin);
    int     shift = coder_rate[slot] == 0 ? 1 : coder_rate[slot];
    int     p = context_p[slot][node];
    int     mps = context_mps[slot][node];
    longint lps = (coder_range[slot] >> 8) * p;

    if (bin == mps) coder_range[slot] = coder_range[slot] - lps;
    else begin
      coder_low[slot] = coder_low[slot] + (coder_range[slot] - lps);
      coder_range[slot] = lps;
    end
    while (coder_range[slot] < 'h10000) begin
      shift_low(slot);
      coder_range[slot] = coder_range[slot] << 8;
    end

    if (bin == mps) p = p - (p >> shift);
    else begin
      int q = p + ((512 - p) >> shift);
      if (q > 255) begin
        context_mps[slot][node] = !context_mps[slot][node];
        p = 511 - q;
      end else p = q;
    end
    context_p[slot][node] = p;
  endfunction

  function automatic void code_symbol(int slot, int symbol);
    int node = 1;
    if (stream_symbol_count[slot] == STREAM_MAX) fail("bench: stream has too many symbols");
    stream_symbols[slot][stream_symbol_count[slot]] = symbol;
    stream_symbol_count[slot]++;
    for (int bit_index = SYMBOL_BITS - 1; bit_index >= 0; bit_index--) begin
      int bin = (symbol >> bit_index) & 1;
      code_bin(slot, node, bin);
      node = 2 * node + bin;
    end
  endfunction

  // Decoder, written apart from the coder from the same rules, run on every stream that the model ends
  int decoder_p [NODES];
  bit decoder_mps [NODES];
  int decoder_init;

  function automatic void decode_check(int slot);
    longint code = 0, range = 'hFFFFFF;
    int     position = 4;
    int     shift = coder_rate[slot] == 0 ? 1 : coder_rate[slot];
    if (stream_byte_count[slot] < 4) fail($sformatf("model: a stream of %0d bytes", stream_byte_count[slot]));
    if (stream_bytes[slot][0] > 1) fail($sformatf("model: first byte %h is no cache byte", stream_bytes[slot][0]));
    for (int index = 0; index < 4; index++) code = (code << 8) | stream_bytes[slot][index];
    for (int node = 1; node < NODES; node++) begin
      decoder_p[node] = decoder_init == 0 ? 1 : decoder_init;
      decoder_mps[node] = 0;
    end
    for (int index = 0; index < stream_symbol_count[slot]; index++) begin
      int node = 1;
      for (int level = 0; level < SYMBOL_BITS; level++) begin
        int     p = decoder_p[node];
        int     bin;
        longint bound = range - (range >> 8) * p;
        if (code < bound) begin
          bin = decoder_mps[node];
          range = bound;
          if (p - (p >> shift) < 1) fail("decoder: probability leaves its range");
          decoder_p[node] = p - (p >> shift);
        end else begin
          int q = p + ((512 - p) >> shift);
          bin = !decoder_mps[node];
          code = code - bound;
          range = range - bound;
          if (q >= 256) begin
            decoder_mps[node] = bin;
            decoder_p[node] = 511 - q;
          end else decoder_p[node] = q;
        end
        while (range < 'h10000) begin
          range = range << 8;
          code = (code << 8) | (position < stream_byte_count[slot] ? stream_bytes[slot][position] : 0);
          position++;
        end
        node = 2 * node + bin;
      end
      if (node - NODES != stream_symbols[slot][index])
        fail($sformatf("decoder: symbol %0d of a stream on slot %0d decodes to %h, the coder took %h",
                       index, slot, node - NODES, stream_symbols[slot][index]));
    end
    if (position != stream_byte_count[slot])
      fail($sformatf("decoder: used %0d of the stream's %0d bytes", position, stream_byte_count[slot]));
    streams_decoded++;
  endfunction

  function automatic void coder_flush(int slot, int init);
    repeat (4) shift_low(slot);
    coder_open[slot] = 0;
    decoder_init = init;
    decode_check(slot);
    if (slot < LANES) begin
      total_carries += carries[slot];
      total_held += held_bytes[slot];
      total_carries_over_held += carries_over_held[slot];
    end
  endfunction

  // Counts since the last core reset
  int symbols_taken [LANES], streams_ended [LANES], streams_out [LANES];
  int symbols_seen [LANES];
  int bytes_out = 0;
  int output_resets = 0;

  function automatic void unsure_answered();
    if (answer[unsure_question] == 1) begin
      active_rate = unsure_rate;
      active_init = unsure_init;
    end
    settings_unsure = 0;
  endfunction

  // The lane's latest stream gets a second coding, from its first symbol on
  function automatic void second_choice(int lane, int rate, int init, int question, int window);
    int entry = (expect_tail[lane] - 1) % QUEUED;
    int slot = second_slot(lane);
    if (same_settings(rate, init, expect_rate[lane][entry][0], expect_init[lane][entry][0])) return;
    if (expect_choices[lane][entry] == 2) fail("bench: a stream with a third choice of settings");
    expect_choices[lane][entry] = 2;
    expect_alive[lane][entry][1] = 1;
    expect_rate[lane][entry][1] = rate;
    expect_init[lane][entry][1] = init;
    expect_question[lane][entry] = question;
    expect_window[lane][entry] = window;
    coder_start(slot, rate, init);
  endfunction

  // Brings each coding of the lane's latest stream up to the symbols taken, and flushes it once the stream
  // has ended. The coders run only from here, and the lanes that need it are taken from a queue, since the
  // simulator copies a function into every call and unrolls loops of known length, which made the bench
  // several times slower to build.
  function automatic void catch_up(int lane);
    int entry = (expect_tail[lane] - 1) % QUEUED;
    for (int choice = 0; choice < expect_choices[lane][entry]; choice++) begin
      int slot = choice == 0 ? lane : second_slot(lane);
      while (coder_open[slot] && stream_symbol_count[slot] < lane_symbol_count[lane])
        code_symbol(slot, lane_symbols[lane][stream_symbol_count[slot]]);
      if (coder_open[slot] && expect_closed[lane][entry]) coder_flush(slot, expect_init[lane][entry][choice]);
    end

    // A coding added after some of the stream came out must agree with what came out
    if (expect_choices[lane][entry] == 2 && expect_alive[lane][entry][1] && expect_tail[lane] - 1 == expect_head[lane])
      for (int index = 0; index < expect_position[lane] && expect_alive[lane][entry][1]; index++)
        if (index >= expect_length[lane][entry][1] || expect_byte[lane][entry][1][index] != seen_byte[lane][index]) begin
          expect_alive[lane][entry][1] = 0;
          expect_why[lane][entry][1] = $sformatf("lane %0d byte %0d of its stream came out as %h, not in this coding",
                                                 lane, index, seen_byte[lane][index]);
          narrowed(lane, entry);
        end
  endfunction

  // A stream is coded with the settings active when its first symbol enters the coder. While a commit
  // is in flight, that can be before or after the core side puts the commit in use.
  function automatic void stream_begin(int lane);
    int entry = expect_tail[lane] % QUEUED;
    if (settings_unsure && answer[unsure_question] >= 0) unsure_answered();
    if (expect_tail[lane] - expect_head[lane] == QUEUED) fail("bench: too many streams on their way out");
    expect_tail[lane]++;
    expect_length[lane][entry][0] = 0;
    expect_length[lane][entry][1] = 0;
    expect_alive[lane][entry][0] = 1;
    expect_alive[lane][entry][1] = 0;
    expect_rate[lane][entry][0] = active_rate;
    expect_init[lane][entry][0] = active_init;
    expect_choices[lane][entry] = 1;
    expect_question[lane][entry] = -1;
    expect_window[lane][entry] = -1;
    expect_closed[lane][entry] = 0;
    expect_told[lane][entry] = 0;
    expect_start[lane][entry] = $realtime;
    lane_symbol_count[lane] = 0;
    coder_start(lane, active_rate, active_init);
    if (commit_pending) second_choice(lane, commit_rate, commit_init, new_question(), commit_window);
    else if (settings_unsure) second_choice(lane, unsure_rate, unsure_init, unsure_question, -1);
  endfunction

  // A symbol taken on a lane
  function automatic void model_taken(int lane);
    int entry;
    int symbol = int'(sym_data[lane*SYMBOL_BITS +: SYMBOL_BITS]);
    bit last = sym_last[lane];
    symbols_seen[lane]++;
    if (!coder_open[lane]) stream_begin(lane);
    entry = (expect_tail[lane] - 1) % QUEUED;
    lane_first[lane] = lane_symbol_count[lane] == 0;
    if (lane_symbol_count[lane] == STREAM_MAX) fail("bench: stream has too many symbols");
    lane_symbols[lane][lane_symbol_count[lane]] = symbol;
    lane_symbol_count[lane]++;
    symbols_taken[lane]++;
    if (last) begin
      expect_closed[lane][entry] = 1;
      streams_ended[lane]++;
    end
    catch_up(lane);
  endfunction

  // A CONTROL write with bit 0 set, taken by the register port. We assume that a lane holds at most one
  // symbol ahead of its coder, so only a stream whose first symbol is the lane's latest can still take the
  // new settings.
  function automatic void commit_written();
    if (commit_pending || status_refusing) begin
      commits_ignored++;
      $display("commit at %0t ps is ignored while STATUS is busy", $time);
      return;
    end
    if (settings_unsure && answer[unsure_question] >= 0) unsure_answered();
    if (settings_unsure && lanes_idle()) begin
      settings_unsure = 0;
      $display("commit at %0t ps replaces settings in doubt before any stream has used them", $time);
    end
    if (settings_unsure) fail("bench: a commit before the streams showed which settings are active");
    commit_pending = 1;
    commit_core_reset = 0;
    commit_late = 0;
    // A commit written soon after a register reset waits for the reset link, so its request rises late
    commit_held_back = reg_reset_fell_at >= 0 && $realtime - reg_reset_fell_at < 12 * (core_period + reg_period);
    commit_rate = staged_rate;
    commit_init = staged_init;
    commit_written_at = $realtime;
    commit_window++;
    commits_taken++;
    open_at_commit = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_first[lane] && expect_tail[lane] != expect_head[lane]) begin
        second_choice(lane, commit_rate, commit_init, new_question(), commit_window);
        behind.push_back(lane);
      end else if (coder_open[lane]) open_at_commit++;
    while (behind.size() > 0) catch_up(behind.pop_front());
  endfunction

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++)
      if (coder_open[lane] || expect_tail[lane] != expect_head[lane]) return 0;
    return 1;
  endfunction

  function automatic void settings_in_doubt(string when);
    settings_unsure = 1;
    unsure_rate = commit_rate;
    unsure_init = commit_init;
    unsure_question = new_question();
    $display("%s: the next streams may show RATE %0d and INIT_PROB %0d or stay with RATE %0d and INIT_PROB %0d",
             when, commit_rate, commit_init, active_rate, active_init);
  endfunction

  // A STATUS read that returns 0 ends the commit. Its settings are in use from then on, so a stream whose
  // first symbol came after the read was taken must show them.
  function automatic void status_seen(bit busy, realtime taken_at);
    if (busy) return;
    status_refusing = 0;
    if (!commit_pending) return;
    commit_pending = 0;
    if (commit_late) begin
      settings_in_doubt("a core reset came late in the commit");
      return;
    end
    active_rate = commit_rate;
    active_init = commit_init;
    for (int lane = 0; lane < LANES; lane++)
      for (int stream = expect_head[lane]; stream < expect_tail[lane]; stream++)
        if (expect_window[lane][stream % QUEUED] == commit_window && expect_start[lane][stream % QUEUED] > taken_at)
          force_choice(lane, stream % QUEUED, 1, "its first symbol was taken after STATUS fell");
  endfunction

  // A register reset withdraws the commit request. The core side uses a commit three core edges after it
  // first sees the request through its two-flop synchronizer, and only if the request is still there.
  // A request withdrawn within three core periods is therefore never used, and one held for more than
  // four always is.
  function automatic void commit_cut();
    realtime held = $realtime - commit_written_at;
    commit_pending = 0;
    if (commit_core_reset || commit_late) settings_in_doubt("a register reset cut a commit that a core reset had met");
    else if (commit_held_back) settings_in_doubt("a register reset cut a commit that waited for the reset link");
    else if (held < 3 * core_period - 0.05) begin
      $display("register reset %.2f ns after the commit was written, before the core side can use it", held);
      for (int lane = 0; lane < LANES; lane++)
        for (int stream = expect_head[lane]; stream < expect_tail[lane]; stream++)
          if (expect_window[lane][stream % QUEUED] == commit_window)
            force_choice(lane, stream % QUEUED, 0, "the commit was withdrawn before the core side could use it");
    end else if (held > 4 * core_period + 0.05) begin
      $display("register reset %.2f ns after the commit was written, when the core side has it in use", held);
      active_rate = commit_rate;
      active_init = commit_init;
    end else settings_in_doubt($sformatf("register reset %.2f ns after the commit was written", held));
  endfunction

  // A FIFO-side reset abandons every open stream and every byte not yet out
  int parse_left = 0, parse_lane = 0;
  bit parse_last = 0;

  int abandoned_streams = 0, dropped_bytes = 0;

  function automatic int bytes_waiting(int lane);
    int total = -expect_position[lane];
    for (int stream = expect_head[lane]; stream < expect_tail[lane]; stream++)
      total += expect_length[lane][stream % QUEUED][expect_alive[lane][stream % QUEUED][0] ? 0 : 1];
    return total;
  endfunction

  function automatic void model_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      abandoned_streams += coder_open[lane];
      dropped_bytes += bytes_waiting(lane);
      coder_open[lane] = 0;
      coder_open[second_slot(lane)] = 0;
      expect_head[lane] = expect_tail[lane];
      expect_position[lane] = 0;
      lane_first[lane] = 0;
    end
    parse_left = 0;
  endfunction

  // A core reset that meets a commit before the core side can have acknowledged it leaves the request up,
  // and the commit completes after the release.
  always @(negedge rst_core_n or negedge rst_out_n) if (armed) begin
    model_clear();
    if (!rst_core_n) begin
      active_rate = RESET_RATE;
      active_init = RESET_INIT_PROB;
      settings_unsure = 0;
      if (commit_pending && $realtime - commit_written_at < 5 * core_period - 0.05) commit_core_reset = 1;
      else if (commit_pending) commit_late = 1;
      foreach (symbols_taken[lane]) begin
        symbols_taken[lane] = 0;
        streams_ended[lane] = 0;
        streams_out[lane] = 0;
      end
      bytes_out = 0;
      output_resets = 0;
    end else output_resets++;
  end

  // Symbols, taken on the edge as the design takes them
  int taken_lanes [$];

  always @(posedge clk_core) begin
    out_low_edges = rst_out_n ? 0 : out_low_edges + 1;
    if (armed) monitor_core_edge();
  end

  task automatic monitor_core_edge();
    if ((!rst_core_n || out_low_edges > 2) && sym_ready !== '0)
      fail($sformatf("sym_ready %b during a FIFO-side reset", sym_ready));
    for (int lane = 0; lane < LANES; lane++) if (sym_valid[lane] && sym_ready[lane] === 1) taken_lanes.push_back(lane);
    while (taken_lanes.size() > 0)
      if (trial) trial_taken(taken_lanes.pop_front());
      else model_taken(taken_lanes.pop_front());
    // The lanes' clear after an output reset lands just after the second core edge
    if (!trial && rst_core_n && out_low_edges == 2) model_clear();
  endtask

  // Register port: commits, STATUS reads and register resets
  bit      status_read_pending = 0;
  realtime status_read_at;
  int      reg_edges = 0, accepted_edge = 0;

  always @(posedge clk_reg) begin
    reg_edges++;
    if (rst_reg_n && reg_valid && reg_ready === 1) accepted_edge = reg_edges;
    if (armed && !trial && status_read_pending && reg_rvalid === 1) status_seen(reg_rdata[0], status_read_at);
    status_read_pending = armed && rst_reg_n && reg_valid && reg_ready === 1 && !reg_write && reg_addr == ADDRESS_STATUS;
    status_read_at = $realtime;
    if (armed && !trial && rst_reg_n && reg_valid && reg_ready === 1 && reg_write && reg_addr == ADDRESS_CONTROL &&
        reg_wdata[0])
      commit_written();
  end

  // After a register reset STATUS reads 0 and a commit is taken at once
  always @(negedge rst_reg_n) if (armed) begin
    staged_rate = RESET_RATE;
    staged_init = RESET_INIT_PROB;
    status_refusing = 0;
    reg_reset_fell_at = $realtime;
    status_read_pending = 0;
    if (commit_pending) commit_cut();
  end

  // Output bytes, parsed into frames and checked against each lane's expected bytes
  int  received = 0, frames = 0;

  function automatic void receive_byte(int value);
    int lane, entry, position;
    bit ends;
    received++;
    bytes_out++;
    if (parse_left == 0) begin
      parse_last = value[7];
      parse_lane = (value >> 4) & 7;
      parse_left = (value & 15) + 1;
      frames++;
      if (parse_lane >= LANES) fail($sformatf("frame header %h names lane %0d", value, parse_lane));
      if (parse_left > FRAME_BYTES) fail($sformatf("frame header %h gives %0d bytes", value, parse_left));
      return;
    end
    lane = parse_lane;
    if (expect_head[lane] == expect_tail[lane])
      fail($sformatf("lane %0d sends byte %h that its coder never sent", lane, value));
    entry = expect_head[lane] % QUEUED;
    position = expect_position[lane];
    ends = parse_left == 1 && parse_last;

    // Each coding that the stream may follow
    for (int choice = 0; choice < 2; choice++) if (expect_alive[lane][entry][choice]) begin
      int    length = expect_length[lane][entry][choice];
      bit    last = expect_closed[lane][entry] && position == length - 1;
      string why = "";
      if (position >= length) why = $sformatf("lane %0d sends byte %h that its coder never sent", lane, value);
      else if (expect_byte[lane][entry][choice][position] != value)
        why = $sformatf("lane %0d byte %0d of its stream is %h, expected %h", lane, position, value,
                        expect_byte[lane][entry][choice][position]);
      else if (last && parse_left != 1) why = $sformatf("lane %0d frame runs on past the end of its stream", lane);
      else if (last && !parse_last) why = $sformatf("lane %0d frame ends its stream without the last flag", lane);
      else if (!last && ends) why = $sformatf("lane %0d frame has the last flag before the end of its stream", lane);
      if (why != "") begin
        expect_alive[lane][entry][choice] = 0;
        expect_why[lane][entry][choice] = why;
      end
    end
    if (!expect_alive[lane][entry][0] && !expect_alive[lane][entry][1])
      fail(expect_choices[lane][entry] == 1 ? expect_why[lane][entry][0] :
           $sformatf("lane %0d stream started at %0t ps follows neither the old settings (%s) nor the new (%s)", lane,
                     expect_start[lane][entry], expect_why[lane][entry][0], expect_why[lane][entry][1]));
    narrowed(lane, entry);

    seen_byte[lane][position] = value;
    expect_position[lane]++;
    if (ends) begin
      if (expect_choices[lane][entry] == 2 && !expect_told[lane][entry]) begin
        shown_either++;
        $display("lane %0d stream started at %0t ps has the same bytes with either settings", lane,
                 expect_start[lane][entry]);
      end
      streams_out[lane]++;
      expect_head[lane]++;
      expect_position[lane] = 0;
    end
    parse_left--;
  endfunction

  always @(posedge out_clk) if (armed && out_valid === 1 && out_ready) begin
    if ($isunknown(out_data)) fail("out_data unknown while out_valid");
    if (trial) trial_receive(int'(out_data));
    else receive_byte(int'(out_data));
  end

  // Output stalls
  bit out_eager = 0;
  always @(posedge out_clk) #0.01 out_ready <= out_eager || ($urandom_range(99) >= stall_percent);

  // Symbol sources, one per lane, each running the streams asked of it
  int   stream_requests [LANES];
  bit   lane_eager [LANES];
  int   plan [LANES][PLAN_MAX];
  int   plan_length [LANES];
  int   plan_special [LANES];
  int   special [2][PLAN_MAX];
  int   special_length [2];
  int   longest_run = 60;
  int   shortest_stream = 1;
  bit   planned [LANES];

  task automatic core_at_edge();
    @(posedge clk_core);
    #0.01;
  endtask

  // Random symbols with runs of one symbol, which drive the models to their extremes
  function automatic void make_stream(int lane);
    int length = 0;
    int wanted = $urandom_range(99) < 15 ? 1 : $urandom_range(2, 80);
    if (shortest_stream > 1) wanted = $urandom_range(shortest_stream, 80);
    if (planned[lane]) begin
      planned[lane] = 0;
      return;
    end
    if (plan_special[lane] > 0) begin
      int which = 2 - plan_special[lane];
      plan_special[lane]--;
      for (int index = 0; index < special_length[which]; index++) plan[lane][index] = special[which][index];
      plan_length[lane] = special_length[which];
      return;
    end
    while (length < wanted) begin
      int symbol = $urandom_range(NODES - 1);
      int run = $urandom_range(99) < 20 ? $urandom_range(4, longest_run) : 1;
      for (int index = 0; index < run && length < PLAN_MAX; index++) begin
        plan[lane][length] = symbol;
        length++;
      end
    end
    plan_length[lane] = length;
  endfunction

  task automatic send_stream(int lane);
    make_stream(lane);
    for (int index = 0; index < plan_length[lane]; index++) begin
      int seen_before;
      int waited = 0;
      while (!lane_eager[lane] && $urandom_range(99) < stall_percent) core_at_edge();
      sym_valid[lane] = 1;
      sym_data[lane*SYMBOL_BITS +: SYMBOL_BITS] = SYMBOL_BITS'(plan[lane][index]);
      sym_last[lane] = index == plan_length[lane] - 1;
      seen_before = symbols_seen[lane];
      do begin
        core_at_edge();
        if (++waited > 20000) fail($sformatf("lane %0d takes no symbol", lane));
      end while (symbols_seen[lane] == seen_before);
      sym_valid[lane] = 0;
      sym_last[lane] = 0;
    end
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : sender
    initial begin
      lane_eager[lane] = 0;
      plan_special[lane] = 0;
      planned[lane] = 0;
      stream_requests[lane] = 0;
      forever begin
        core_at_edge();
        if (stream_requests[lane] > 0) begin
          send_stream(lane);
          stream_requests[lane]--;
        end
      end
    end
  end

  function automatic bit sources_busy();
    for (int lane = 0; lane < LANES; lane++) if (stream_requests[lane] > 0) return 1;
    return 0;
  endfunction

  function automatic bit model_waiting();
    if (parse_left != 0) return 1;
    for (int lane = 0; lane < LANES; lane++)
      if (expect_head[lane] != expect_tail[lane] || coder_open[lane]) return 1;
    return 0;
  endfunction

  task automatic drain();
    int waited = 0;
    while (sources_busy() || model_waiting()) begin
      core_at_edge();
      if (++waited > 100000) fail("expected bytes never came out");
    end
  endtask

  task automatic streams(int count);
    for (int lane = 0; lane < LANES; lane++) stream_requests[lane] += count;
    drain();
  endtask

  // A stream with a long run of held 0xFF bytes. Its bins keep the coder's interval around the carry
  // point, so that every shift holds a byte, and at the end it either crosses the point, which turns the
  // held bytes into 0x00, or stays below it, which sends them as 0xFF.
  task automatic find_held_stream(int which, int rate, int init, int held, bit carry);
    for (int attempt = 0; attempt < 20; attempt++) begin
      bit done = 0;
      coder_start(SCRATCH, rate, init);
      special_length[which] = 0;
      while (!done && special_length[which] < PLAN_MAX) begin
        int node = 1;
        for (int level = 0; level < SYMBOL_BITS; level++) begin
          longint lps = (coder_range[SCRATCH] >> 8) * context_p[SCRATCH][node];
          longint split = coder_low[SCRATCH] + coder_range[SCRATCH] - lps;
          bit     around = coder_low[SCRATCH] < CARRY_POINT && coder_low[SCRATCH] + coder_range[SCRATCH] > CARRY_POINT;
          int     mps = context_mps[SCRATCH][node];
          int     bin;
          if (done || !around) bin = $urandom_range(1);
          else if (coder_pending[SCRATCH] >= held && (carry ? split > CARRY_POINT : split <= CARRY_POINT)) begin
            bin = carry ? !mps : mps;
            done = 1;
          end else bin = split > CARRY_POINT ? mps : !mps;
          code_bin(SCRATCH, node, bin);
          node = 2 * node + bin;
        end
        special[which][special_length[which]] = node - NODES;
        stream_symbols[SCRATCH][stream_symbol_count[SCRATCH]] = node - NODES;
        stream_symbol_count[SCRATCH]++;
        special_length[which]++;
      end
      if (done) begin
        coder_flush(SCRATCH, init);
        if (carry) $display("a stream of %0d symbols holds %0d bytes and then carries", special_length[which], held);
        else $display("a stream of %0d symbols holds %0d bytes and sends them as 0xFF", special_length[which], held);
        return;
      end
    end
    fail("bench: no stream holds enough bytes");
  endtask

  // Register bus
  logic reg_taken = 0, read_taken = 0, rvalid_seen = 0, reg_reset_since_edge = 0;
  logic [31:0] rdata_seen = '0;

  always @(negedge rst_reg_n) reg_reset_since_edge = 1;

  always @(posedge clk_reg) begin
    if (armed && reg_rvalid !== (read_taken && !reg_reset_since_edge))
      fail($sformatf("reg_rvalid is %b, a read was%s taken one clock before", reg_rvalid, read_taken ? "" : " not"));
    rvalid_seen <= reg_rvalid;
    rdata_seen <= reg_rdata;
    reg_taken <= reg_valid && reg_ready === 1;
    read_taken <= reg_valid && reg_ready === 1 && !reg_write;
    reg_reset_since_edge = !rst_reg_n;
  end

  realtime reg_step_time = -1.0;

  task automatic reg_at_edge();
    @(posedge clk_reg);
    #0.01;
    reg_step_time = $realtime;
  endtask

  // A caller that comes from another clock first steps to clk_reg, since the drifting clk_reg can have
  // an edge at the very time of a clk_core edge.
  task automatic reg_align();
    if ($realtime != reg_step_time) reg_at_edge();
  endtask

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] value, output logic [31:0] data);
    int waited = 0;
    reg_align();
    reg_valid = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
    do begin
      reg_at_edge();
      if (++waited > 1000) fail($sformatf("register access to %h never taken", address));
    end while (!reg_taken);
    reg_valid = 0;
    data = 'x;
    if (!write) begin
      reg_at_edge();
      data = rdata_seen;
    end
  endtask

  task automatic reg_write32(logic [7:0] address, logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1, address, value, ignored);
  endtask

  task automatic reg_read32(logic [7:0] address, output logic [31:0] data);
    reg_access(0, address, 'x, data);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read32(address, data);
    if (data !== value) fail($sformatf("%s at %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic write_settings(int rate, int init);
    staged_rate = rate & 7;
    staged_init = init & 255;
    reg_write32(ADDRESS_RATE, rate);
    reg_write32(ADDRESS_INIT_PROB, init);
  endtask

  task automatic random_settings();
    int rate = $urandom_range(99) < 20 ? 0 : $urandom_range(1, 7);
    int init = $urandom_range(99) < 20 ? $urandom_range(0, 3) : $urandom_range(1, 255);
    write_settings(rate, init);
  endtask

  task automatic status_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read32(ADDRESS_STATUS, status);
      if (++polls > 200) fail("commit stays busy");
    end while (status !== 0);
  endtask

  // A commit written while STATUS is busy is ignored, so one that may meet it waits for STATUS to read 0
  task automatic commit();
    if (status_refusing || commit_pending) status_idle();
    reg_write32(ADDRESS_CONTROL, 1);
    status_idle();
  endtask

  // Counters, read once the lanes have been idle for longer than the 64 clk_reg cycles that a copy takes
  task automatic check_counters();
    logic [31:0] data;
    repeat (80) reg_at_edge();
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(ADDRESS_SYMBOLS + 8'(lane), symbols_taken[lane], $sformatf("SYMBOLS of lane %0d", lane));
      reg_read32(ADDRESS_STREAMS + 8'(lane), data);
      if (output_resets == 0 ? data !== 16'(streams_ended[lane])
                             : data > streams_ended[lane] || data < streams_out[lane])
        fail($sformatf("STREAMS of lane %0d reads %0d, %0d streams ended and %0d came out", lane, data,
                       streams_ended[lane], streams_out[lane]));
    end
    reg_read32(ADDRESS_BYTES, data);
    if (output_resets == 0 ? data !== bytes_out
                           : data < bytes_out || data > bytes_out + output_resets * (FIFO_DEPTH + 2))
      fail($sformatf("BYTES reads %0d, %0d bytes came out after %0d output resets", data, bytes_out, output_resets));
  endtask

  // SYMBOLS during traffic: a copy is never ahead of the lanes, never goes back, and is refreshed
  bit watch_counters = 0, watcher_busy = 0;
  int watched_reads = 0, watched_changes = 0;

  initial begin
    logic [31:0] value;
    logic [31:0] previous [LANES];
    int lane = 0;
    foreach (previous[index]) previous[index] = 0;
    forever begin
      wait (watch_counters);
      watcher_busy = 1;
      reg_read32(ADDRESS_SYMBOLS + 8'(lane), value);
      if (value > symbols_taken[lane] || value < previous[lane])
        fail($sformatf("SYMBOLS of lane %0d reads %0d during traffic, after %0d and with %0d taken", lane, value,
                       previous[lane], symbols_taken[lane]));
      if (value != previous[lane]) watched_changes++;
      previous[lane] = value;
      watched_reads++;
      lane = (lane + 1) % LANES;
      watcher_busy = 0;
    end
  end

  task automatic streams_watched(int count);
    watched_reads = 0;
    watched_changes = 0;
    watch_counters = 1;
    for (int lane = 0; lane < LANES; lane++) stream_requests[lane] += count;
    drain();
    watch_counters = 0;
    wait (!watcher_busy);
    if (watched_reads >= 100 && watched_changes == 0) fail("SYMBOLS never changes during traffic");
    $display("SYMBOLS read %0d times during traffic, %0d new values", watched_reads, watched_changes);
  endtask

  // Resets, each at a random phase of its own clock and held for 3 to 20 cycles. The next access is
  // offered throughout, so that it is there in the first cycle after the release.
  task automatic core_reset_pulse();
    int first_taken [LANES];
    for (int lane = 0; lane < LANES; lane++) lane_eager[lane] = 1;
    out_eager = 1;
    @(posedge clk_core);
    #($urandom_range(100, 900) / 1000.0 * core_period) rst_core_n = 0;
    $display("core reset at %0t ps, %0d bytes out so far", $time, received);
    repeat ($urandom_range(3, 20)) @(posedge clk_core);
    #($urandom_range(100, 900) / 1000.0 * core_period) rst_core_n = 1;
    @(posedge clk_core);
    for (int lane = 0; lane < LANES; lane++) begin
      if (stream_requests[lane] > 0 && sym_valid[lane] !== 1) fail("bench: no symbol offered after the core reset");
      first_taken[lane] = symbols_seen[lane];
    end
    repeat (40) @(posedge clk_core);
    for (int lane = 0; lane < LANES; lane++) begin
      if (stream_requests[lane] > 0 && symbols_seen[lane] == first_taken[lane])
        fail($sformatf("lane %0d takes no symbol within 40 cycles of the core reset", lane));
      lane_eager[lane] = 0;
    end
    out_eager = 0;
  endtask

  task automatic output_reset_pulse();
    out_eager = 1;
    @(posedge clk_core);
    #($urandom_range(100, 900) / 1000.0 * core_period) rst_out_n = 0;
    $display("output reset at %0t ps, %0d bytes out so far", $time, received);
    repeat ($urandom_range(3, 20)) @(posedge out_clk);
    #($urandom_range(100, 900) / 1000.0 * (divided ? 2 * core_period : out_period)) rst_out_n = 1;
    repeat (40) @(posedge clk_core);
    out_eager = 0;
  endtask

  // A STATUS read is offered, and the reset falls within a cycle of its being taken
  task automatic register_reset_pulse();
    reg_align();
    reg_valid = 1;
    reg_write = 0;
    reg_addr = ADDRESS_STATUS;
    @(posedge clk_reg);
    #($urandom_range(100, 900) / 1000.0 * reg_period) rst_reg_n = 0;
    $display("register reset at %0t ps", $time);
    reg_addr = ADDRESS_ID;
    repeat ($urandom_range(3, 20)) @(posedge clk_reg);
    #($urandom_range(100, 900) / 1000.0 * reg_period) rst_reg_n = 1;
    reg_expect(ADDRESS_ID, ID_VALUE, "first read after the register reset");
  endtask

  function automatic int bytes_in_flight();
    int total = 0;
    for (int lane = 0; lane < LANES; lane++) total += bytes_waiting(lane);
    return total;
  endfunction

  function automatic bit any_stream_open();
    for (int lane = 0; lane < LANES; lane++) if (coder_open[lane]) return 1;
    return 0;
  endfunction

  // Traffic that a reset meets halfway: open streams, and bytes queued behind a mostly stalled output
  task automatic traffic_then(string which);
    int waited = 0;
    int usual_stall = stall_percent;
    for (int lane = 0; lane < LANES; lane++) stream_requests[lane] += 6;
    stall_percent = 90;
    repeat ($urandom_range(80, 400)) @(posedge clk_core);
    while (!any_stream_open() || bytes_in_flight() < FRAME_BYTES) begin
      @(posedge clk_core);
      if (++waited > 5000) fail("bench: the reset would meet no traffic");
    end
    if (which == "core") core_reset_pulse();
    else if (which == "output") output_reset_pulse();
    else begin
      logic [31:0] data;
      repeat ($urandom_range(2, 9)) reg_read32(ADDRESS_STATUS, data);
      register_reset_pulse();
    end
    stall_percent = usual_stall;
    drain();
  endtask

  // Tests
  task automatic start();
    #0.5;
    rst_core_n = 0;
    rst_reg_n = 0;
    rst_out_n = 0;
    armed = 1;
    clocks_on = 1;
    #(3.3 * core_period) rst_out_n = 1;
    #(1.7 * core_period) rst_reg_n = 1;
    #(2.1 * core_period) rst_core_n = 1;
    reg_expect(ADDRESS_ID, ID_VALUE, "ID");
  endtask

  task automatic run_workload();
    real started;
    find_held_stream(0, RESET_RATE, RESET_INIT_PROB, 24, 1);
    find_held_stream(1, RESET_RATE, RESET_INIT_PROB, 24, 0);
    for (int lane = 0; lane < LANES; lane++) plan_special[lane] = 2;
    streams(4);
    check_counters();
    longest_run = 200;
    streams(2);
    longest_run = 60;
    random_settings();
    commit();
    started = $realtime;
    streams(4);
    $display("FIGURE cycles %0d", int'(($realtime - started) / core_period));
    random_settings();
    commit();
    streams_watched(3);
    check_counters();
    if (total_carries_over_held == 0 || longest_held < 24) fail("bench: the held bytes were not made");
  endtask

  function automatic logic [7:0] unmapped_address(int index);
    case (index)
      0: return 8'h06;
      1: return 8'h0f;
      2: return 8'h10 + 8'(LANES);
      3: return 8'h1f;
      4: return 8'h20 + 8'(LANES);
      5: return 8'h30;
      6: return 8'h80;
      default: return 8'hff;
    endcase
  endfunction

  function automatic logic [7:0] read_only_address(int index);
    case (index)
      0: return ADDRESS_ID;
      1: return ADDRESS_STATUS;
      2: return ADDRESS_BYTES;
      3: return ADDRESS_SYMBOLS;
      default: return ADDRESS_STREAMS;
    endcase
  endfunction

  task automatic run_registers();
    logic [31:0] data;
    reg_expect(ADDRESS_STATUS, 0, "idle STATUS");
    reg_expect(ADDRESS_CONTROL, 0, "CONTROL");
    reg_expect(ADDRESS_RATE, RESET_RATE, "reset RATE");
    reg_expect(ADDRESS_INIT_PROB, RESET_INIT_PROB, "reset INIT_PROB");
    reg_expect(ADDRESS_BYTES, 0, "reset BYTES");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(ADDRESS_SYMBOLS + 8'(lane), 0, "reset SYMBOLS");
      reg_expect(ADDRESS_STREAMS + 8'(lane), 0, "reset STREAMS");
    end

    // Unused bits, unmapped addresses and read-only registers
    write_settings('hFFFF_FFF9, 'hFFFF_FF3C);
    reg_expect(ADDRESS_RATE, 1, "RATE with unused bits written");
    reg_expect(ADDRESS_INIT_PROB, 'h3C, "INIT_PROB with unused bits written");
    for (int index = 0; index < 8; index++) begin
      reg_write32(unmapped_address(index), 'hFFFF_FFFF);
      reg_expect(unmapped_address(index), 0, "unmapped register");
    end
    for (int index = 0; index < 5; index++) reg_write32(read_only_address(index), 'h5A5A_A5A5);
    reg_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDRESS_STATUS, 0, "STATUS after a write");
    reg_expect(ADDRESS_BYTES, 0, "BYTES after a write");
    reg_expect(ADDRESS_SYMBOLS, 0, "SYMBOLS after a write");
    reg_expect(ADDRESS_STREAMS, 0, "STREAMS after a write");
    reg_expect(ADDRESS_RATE, 1, "RATE after writes elsewhere");
    reg_expect(ADDRESS_INIT_PROB, 'h3C, "INIT_PROB after writes elsewhere");

    // Staged settings do nothing until committed, and a CONTROL write without bit 0 commits nothing
    streams(2);
    reg_write32(ADDRESS_CONTROL, 'hFFFF_FFFE);
    reg_expect(ADDRESS_STATUS, 0, "STATUS after CONTROL without bit 0");
    streams(1);

    // STATUS during a commit, and a commit while busy is ignored
    write_settings(0, 0);
    reg_write32(ADDRESS_CONTROL, 1);
    reg_write32(ADDRESS_CONTROL, 1);
    reg_read32(ADDRESS_STATUS, data);
    if (data !== 1) fail($sformatf("STATUS reads %h right after two commits", data));
    status_idle();
    repeat (8) reg_expect(ADDRESS_STATUS, 0, "STATUS after the ignored commit");
    if (commits_ignored != 1) fail($sformatf("bench: %0d commits ignored, expected 1", commits_ignored));
    reg_expect(ADDRESS_CONTROL, 0, "CONTROL after a commit");

    // A RATE and an INIT_PROB of 0 act as 1, then every rate with random probabilities
    streams(2);
    for (int rate = 1; rate < 8; rate++) begin
      write_settings(rate, $urandom_range(99) < 30 ? $urandom_range(1, 4) : $urandom_range(255));
      reg_expect(ADDRESS_RATE, staged_rate, "RATE");
      reg_expect(ADDRESS_INIT_PROB, staged_init, "INIT_PROB");
      commit();
      streams(1);
    end
    check_counters();
  endtask

  task automatic run_reset(string which);
    random_settings();
    commit();
    streams(1);
    traffic_then(which);
    if (which == "register") begin
      reg_expect(ADDRESS_RATE, RESET_RATE, "RATE after the register reset");
      reg_expect(ADDRESS_INIT_PROB, RESET_INIT_PROB, "INIT_PROB after the register reset");
    end else begin
      reg_expect(ADDRESS_RATE, staged_rate, "RATE after the reset");
      reg_expect(ADDRESS_INIT_PROB, staged_init, "INIT_PROB after the reset");
    end
    streams(2);
    check_counters();

    // Active settings survive every reset but the core's, and a commit now activates what was staged
    commit();
    streams(2);

    // The same reset once more, with the lanes idle
    if (which == "core") core_reset_pulse();
    else if (which == "output") output_reset_pulse();
    else register_reset_pulse();
    streams(2);
    random_settings();
    commit();
    streams(2);
    check_counters();
  endtask

  // Settings that differ from the active ones and from the reset values in both fields, so that a stream
  // coded with a mix of any two of them is told apart
  task automatic distinct_settings();
    int rate, init;
    do begin
      rate = $urandom_range(99) < 20 ? 0 : $urandom_range(1, 7);
      init = $urandom_range(99) < 20 ? $urandom_range(0, 3) : $urandom_range(1, 255);
    end while (same_settings(rate, 1, active_rate, 1) || same_settings(rate, 1, RESET_RATE, 1) ||
               same_settings(1, init, 1, active_init) || same_settings(1, init, 1, RESET_INIT_PROB));
    write_settings(rate, init);
  endtask

  // Every lane in a stream that has entered its coder and has at least 8 symbols to go, which takes
  // longer than a commit's handshake
  task automatic wait_streams_open();
    int  waited = 0;
    bit  ready;
    do begin
      core_at_edge();
      if (++waited > 20000) fail("bench: the lanes never had streams open together");
      ready = 1;
      for (int lane = 0; lane < LANES; lane++)
        if (!coder_open[lane] || stream_symbol_count[lane] < 2 || plan_length[lane] - stream_symbol_count[lane] < 8)
          ready = 0;
    end while (!ready);
  endtask

  task automatic run_commit_open();
    int rounds = (12 + LANES - 1) / LANES;
    int open_streams = 0, told;
    distinct_settings();
    commit();

    // Commits in the middle of a stream on every lane
    shortest_stream = 30;
    for (int round = 0; round < 4; round++) begin
      distinct_settings();
      for (int lane = 0; lane < LANES; lane++) stream_requests[lane] += 3;
      wait_streams_open();
      reg_write32(ADDRESS_CONTROL, 1);
      if (open_at_commit != LANES)
        fail($sformatf("bench: %0d of %0d lanes had a stream open at the commit", open_at_commit, LANES));
      open_streams += open_at_commit;
      status_idle();
      drain();
    end
    $display("%0d streams open at a commit kept the old settings to their end", open_streams);

    // Commits whose handshake meets the first symbol of a stream. Lane l of round r is asked for its
    // stream r x LANES + l core cycles after the CONTROL write is taken.
    shortest_stream = 10;
    told = shown_old + shown_new;
    for (int round = 0; round < rounds; round++) begin
      distinct_settings();
      fork
        begin
          reg_write32(ADDRESS_CONTROL, 1);
          status_idle();
        end
        begin
          wait (commit_pending);
          repeat (round * LANES) @(posedge clk_core);
          for (int lane = 0; lane < LANES; lane++) begin
            lane_eager[lane] = 1;
            stream_requests[lane]++;
            @(posedge clk_core);
          end
        end
      join
      drain();
      for (int lane = 0; lane < LANES; lane++) lane_eager[lane] = 0;
    end
    if (shown_old + shown_new == told) fail("bench: no stream that met a commit told the two settings apart");
    streams(2);
    check_counters();
  endtask

  // STATUS after a register reset. The reset clears the commit in progress, so STATUS reads 0 from the
  // first cycle after the release, unless a commit was written in that cycle. Such a commit is taken and
  // waits for the reset link, so STATUS then reads 1 until it has been put in use.
  int reset_released_edge = 0, status_busy_seen = 0;

  function automatic void status_after_release(logic [31:0] status, bit committed);
    int edge_number = accepted_edge - reset_released_edge;
    if (!committed && status !== 0)
      fail($sformatf("STATUS reads %h on a read taken %0d clk_reg edges after the register reset's pin rose, %s",
                     status, edge_number, "with no commit written since"));
    if (committed && status === 1) status_busy_seen++;
  endfunction

  // A register reset at a point of a commit's handshake: 0 in the cycle in which the CONTROL write is
  // taken, 1 three cycles later, before the core side can have acknowledged, 2 once it must have
  // acknowledged and while STATUS still reads 1, and -1 with no commit. From before the release a STATUS
  // read or a commit is offered, so that the port takes it in the first cycle after the release.
  task automatic register_reset_commit(int point, bit write_first);
    logic [31:0] data;
    int hold = $rtoi(4 * core_period / reg_period) + 2;
    if (point >= 0) begin
      distinct_settings();
      reg_write32(ADDRESS_CONTROL, 1);
      if (!commit_pending) fail("bench: the commit was not taken");
    end
    if (point == 1) repeat (3) reg_at_edge();
    if (point == 2) begin
      do reg_read32(ADDRESS_STATUS, data);
      while (data === 1 && $realtime - commit_written_at < 6 * core_period);
      if (data !== 1)
        fail($sformatf("STATUS reads %h %.2f ns after the commit, before the handshake can have returned", data,
                       $realtime - commit_written_at));
    end

    #($urandom_range(100, 900) / 1000.0 * reg_period - 0.01) rst_reg_n = 0;
    reg_valid = 1;
    reg_write = write_first;
    reg_addr = write_first ? ADDRESS_CONTROL : ADDRESS_STATUS;
    reg_wdata = 1;
    $display("register reset at %0t ps, %s", $time, point < 0 ? "no commit in flight" :
             $sformatf("%.2f ns after the commit", $realtime - commit_written_at));
    repeat (hold + $urandom_range(0, 6)) @(posedge clk_reg);
    #($urandom_range(100, 900) / 1000.0 * reg_period) rst_reg_n = 1;
    reset_released_edge = reg_edges;

    if (write_first) reg_write32(ADDRESS_CONTROL, 1);
    else begin
      reg_read32(ADDRESS_STATUS, data);
      status_after_release(data, 0);
    end
    repeat (4) begin
      reg_read32(ADDRESS_STATUS, data);
      status_after_release(data, write_first);
    end
    if (write_first) status_idle();
    reg_expect(ADDRESS_RATE, RESET_RATE, "RATE after the register reset");
    reg_expect(ADDRESS_INIT_PROB, RESET_INIT_PROB, "INIT_PROB after the register reset");

    // The next streams show the active settings, and a commit now takes effect
    streams(2);
    for (int tries = 0; settings_unsure && answer[unsure_question] < 0; tries++) begin
      if (tries == 4) fail("bench: the streams never told the two settings apart");
      streams(1);
    end
    if (settings_unsure) unsure_answered();
    $display("the active settings are RATE %0d and INIT_PROB %0d", active_rate, active_init);
    distinct_settings();
    commit();
    streams(1);
  endtask

  // A core reset while a commit's request is up, before the core side can have acknowledged it
  task automatic core_reset_commit();
    logic [31:0] data;
    distinct_settings();
    reg_write32(ADDRESS_CONTROL, 1);
    if (!commit_pending) fail("bench: the commit was not taken");
    repeat ($urandom_range(0, 1)) reg_at_edge();
    @(posedge clk_core);
    #($urandom_range(100, 900) / 1000.0 * core_period) rst_core_n = 0;
    $display("core reset at %0t ps, %.2f ns after the commit", $time, $realtime - commit_written_at);
    reg_read32(ADDRESS_STATUS, data);
    if (!commit_core_reset) fail("bench: the core reset came too late in the commit");
    if (data !== 1) fail($sformatf("STATUS reads %h during a core reset with the commit's request up", data));
    repeat ($urandom_range(3, 20)) @(posedge clk_core);
    #($urandom_range(100, 900) / 1000.0 * core_period) rst_core_n = 1;
    status_idle();
    reg_expect(ADDRESS_RATE, staged_rate, "RATE after the core reset");
    reg_expect(ADDRESS_INIT_PROB, staged_init, "INIT_PROB after the core reset");
    streams(2);
  endtask

  task automatic run_reset_commit();
    shortest_stream = 10;
    distinct_settings();
    commit();
    streams(1);
    for (int round = 0; round < 2; round++)
      for (int point = 0; point < 3; point++) register_reset_commit(point, (point + round) % 2 == 1);
    register_reset_commit(-1, 1);
    if (status_busy_seen == 0) fail("bench: no read after a commit in the first cycle after a register reset found STATUS busy");
    core_reset_commit();
    check_counters();
  endtask

  // Commits that a reset cuts short. The bench model stands aside here: every stream is planned ahead and
  // coded with each candidate setting, and its bytes tell which one the lane used. The candidates are A,
  // active before the commit, B, committed when the reset strikes, C, committed once STATUS reads 0 after
  // it, and the reset values R, each whole or as RATE of one with INIT_PROB of another.
  localparam int SETS = 4, CANDIDATES = SETS * SETS, CODING_MAX = 256;
  localparam int SET_A = 0, SET_B = 1, SET_C = 2, SET_R = 3;
  localparam int LENGTHS = 4, PERIODS = 6;

  int    set_rate [SETS], set_init [SETS];
  int    trial_symbols [LANES][STREAM_MAX];
  int    trial_symbol_count [LANES], trial_byte_count [LANES];
  int    trial_bytes [LANES][CODING_MAX];
  bit    trial_done [LANES];
  int    trial_coding [LANES][CANDIDATES][CODING_MAX];
  int    trial_coding_length [LANES][CANDIDATES];
  int    trial_cases [2][PERIODS][2][LENGTHS], trial_misses [2][PERIODS][2][LENGTHS];
  real   trial_periods [PERIODS];
  string trial_first = "";

  function automatic void trial_taken(int lane);
    symbols_seen[lane]++;
    symbols_taken[lane]++;
    if (trial_symbol_count[lane] == STREAM_MAX) fail("bench: stream has too many symbols");
    trial_symbols[lane][trial_symbol_count[lane]] = int'(sym_data[lane*SYMBOL_BITS +: SYMBOL_BITS]);
    trial_symbol_count[lane]++;
    if (sym_last[lane]) streams_ended[lane]++;
  endfunction

  function automatic void trial_receive(int value);
    int lane = parse_lane;
    received++;
    bytes_out++;
    if (parse_left == 0) begin
      parse_last = value[7];
      parse_lane = (value >> 4) & 7;
      parse_left = (value & 15) + 1;
      frames++;
      if (parse_lane >= LANES) fail($sformatf("frame header %h names lane %0d", value, parse_lane));
      if (parse_left > FRAME_BYTES) fail($sformatf("frame header %h gives %0d bytes", value, parse_left));
      return;
    end
    if (trial_done[lane]) fail($sformatf("lane %0d sends byte %h after the last frame of its stream", lane, value));
    if (trial_byte_count[lane] == CODING_MAX) fail($sformatf("lane %0d sends a stream of more than %0d bytes", lane, CODING_MAX));
    trial_bytes[lane][trial_byte_count[lane]] = value;
    trial_byte_count[lane]++;
    if (parse_left == 1 && parse_last) begin
      trial_done[lane] = 1;
      streams_out[lane]++;
    end
    parse_left--;
  endfunction

  function automatic string set_name(int set);
    case (set)
      SET_A: return "A";
      SET_B: return "B";
      SET_C: return "C";
      default: return "R";
    endcase
  endfunction

  function automatic string set_text(int candidate);
    int rate_from = candidate / SETS, init_from = candidate % SETS;
    if (rate_from == init_from)
      return $sformatf("%s (RATE %0d, INIT_PROB %0d)", set_name(rate_from), set_rate[rate_from], set_init[rate_from]);
    return $sformatf("a mix, RATE %0d of %s with INIT_PROB %0d of %s", set_rate[rate_from], set_name(rate_from),
                     set_init[init_from], set_name(init_from));
  endfunction

  function automatic string side_name(int side);
    if (side == 0) return "register";
    return "core";
  endfunction

  function automatic bit [CANDIDATES-1:0] whole(int set);
    return CANDIDATES'(1) << (set * SETS + set);
  endfunction

  // New settings for one set, apart from the other three in both fields, so that all sixteen candidates differ
  function automatic void trial_pick(int which);
    bit clash;
    do begin
      set_rate[which] = $urandom_range(1, 7);
      set_init[which] = $urandom_range(1, 254);
      clash = 0;
      for (int other = 0; other < SETS; other++)
        if (other != which && (set_rate[other] == set_rate[which] || set_init[other] == set_init[which])) clash = 1;
    end while (clash);
  endfunction

  // Sets that have not been picked yet hold RATE 0
  function automatic bit candidate_known(int candidate);
    return set_rate[candidate / SETS] != 0 && set_rate[candidate % SETS] != 0;
  endfunction

  function automatic bit codings_alike(int lane, int first, int second);
    if (trial_coding_length[lane][first] != trial_coding_length[lane][second]) return 0;
    for (int index = 0; index < trial_coding_length[lane][first]; index++)
      if (trial_coding[lane][first][index] != trial_coding[lane][second][index]) return 0;
    return 1;
  endfunction

  // A stream for the lane, drawn again until its bytes differ for every two candidates
  function automatic void trial_plan(int lane);
    for (int attempt = 0; attempt < 100; attempt++) begin
      bit alike = 0;
      plan_length[lane] = (40 + SYMBOL_BITS - 1) / SYMBOL_BITS + $urandom_range(0, 3);
      for (int index = 0; index < plan_length[lane]; index++) plan[lane][index] = $urandom_range(NODES - 1);
      for (int candidate = 0; candidate < CANDIDATES && !alike; candidate++) if (candidate_known(candidate)) begin
        int init = set_init[candidate % SETS];
        coder_start(SCRATCH, set_rate[candidate / SETS], init);
        for (int index = 0; index < plan_length[lane]; index++) code_symbol(SCRATCH, plan[lane][index]);
        coder_flush(SCRATCH, init);
        if (stream_byte_count[SCRATCH] > CODING_MAX) fail("bench: a planned stream is longer than its buffer");
        trial_coding_length[lane][candidate] = stream_byte_count[SCRATCH];
        for (int index = 0; index < stream_byte_count[SCRATCH]; index++)
          trial_coding[lane][candidate][index] = stream_bytes[SCRATCH][index];
        for (int other = 0; other < candidate && !alike; other++)
          if (candidate_known(other)) alike = codings_alike(lane, other, candidate);
      end
      if (!alike) return;
    end
    fail("bench: no stream tells the candidate settings apart");
  endfunction

  function automatic int trial_shown(int lane);
    for (int candidate = 0; candidate < CANDIDATES; candidate++) if (candidate_known(candidate)) begin
      bit same = trial_byte_count[lane] == trial_coding_length[lane][candidate];
      for (int index = 0; same && index < trial_byte_count[lane]; index++)
        same = trial_bytes[lane][index] == trial_coding[lane][candidate][index];
      if (same) return candidate;
    end
    return -1;
  endfunction

  // One planned stream on every lane. Each lane must show one of the allowed settings, and all the same one.
  task automatic trial_streams(bit [CANDIDATES-1:0] allowed, string when, inout string problem);
    int waited = 0;
    int shown [LANES];
    bit finished;
    for (int lane = 0; lane < LANES; lane++) begin
      trial_plan(lane);
      trial_symbol_count[lane] = 0;
      trial_byte_count[lane] = 0;
      trial_done[lane] = 0;
      planned[lane] = 1;
      stream_requests[lane]++;
    end
    do begin
      core_at_edge();
      if (++waited > 20000) fail("a planned stream never came out");
      finished = !sources_busy();
      for (int lane = 0; lane < LANES; lane++) if (!trial_done[lane]) finished = 0;
    end while (!finished);

    for (int lane = 0; lane < LANES; lane++) begin
      if (trial_symbol_count[lane] != plan_length[lane]) fail("bench: a lane took other symbols than planned");
      for (int index = 0; index < plan_length[lane]; index++)
        if (trial_symbols[lane][index] != plan[lane][index]) fail("bench: a lane took other symbols than planned");
      shown[lane] = trial_shown(lane);
      if (problem != "") continue;
      if (shown[lane] < 0)
        problem = $sformatf("%s, lane %0d sends a stream of %0d bytes that none of the candidate settings gives", when,
                            lane, trial_byte_count[lane]);
      else if (!allowed[shown[lane]]) problem = $sformatf("%s, lane %0d codes with %s", when, lane, set_text(shown[lane]));
      else if (shown[lane] != shown[0])
        problem = $sformatf("%s, lane 0 codes with %s and lane %0d with %s", when, set_text(shown[0]), lane,
                            set_text(shown[lane]));
    end
  endtask

  task automatic trial_commit(int which);
    reg_write32(ADDRESS_RATE, set_rate[which]);
    reg_write32(ADDRESS_INIT_PROB, set_init[which]);
    reg_write32(ADDRESS_CONTROL, 1);
  endtask

  // STATUS polled until it reads 0, for longer than any handshake of the two clocks can take
  task automatic trial_status_idle(string when, inout string problem);
    logic [31:0] data;
    realtime     started = $realtime;
    if (problem != "") return;
    do begin
      reg_read32(ADDRESS_STATUS, data);
      if (data === 0) return;
      if (data !== 1) begin
        problem = $sformatf("STATUS reads %h %s", data, when);
        return;
      end
    end while ($realtime - started < 40 * core_period + 40 * reg_nominal);
    problem = $sformatf("STATUS still reads 1 %.0f ns %s", $realtime - started, when);
  endtask

  // Both resets, and A committed from the reset values and seen in use
  task automatic trial_restart();
    string problem = "";
    reg_valid = 0;
    rst_core_n = 0;
    rst_reg_n = 0;
    #(4 * core_period + 4 * reg_nominal) rst_reg_n = 1;
    #(2 * core_period) rst_core_n = 1;
    trial_status_idle("after both resets", problem);
    trial_pick(SET_A);
    trial_commit(SET_A);
    trial_status_idle("after a commit with no reset", problem);
    trial_streams(whole(SET_A), "after a commit with no reset", problem);
    if (problem != "") fail({"commit_reset: ", problem});
  endtask

  // A commit of B that a reset of the register side (side 0) or the core side (1) cuts short, the reset falling
  // delay ns after the clk_reg edge that takes the CONTROL write. With streams_first, one stream a lane shows
  // the settings in use once STATUS reads 0, and C is committed after it, else C is committed at once.
  task automatic trial_case(int side, int period_index, int length_index, real delay, bit streams_first);
    real         length;
    realtime     written_at;
    string       problem = "", where, after;
    logic [31:0] data;

    if (length_index < 3) length = (length_index + 1) * reg_nominal;
    else if (side == 1) length = 8 * core_period;
    else length = 6 * core_period > 20 * reg_nominal ? 6 * core_period : 20 * reg_nominal;
    trial_pick(SET_B);
    trial_pick(SET_C);
    trial_commit(SET_B);
    written_at = $realtime - 0.01;
    where = $sformatf("clk_core %.3f ns, %s reset of %.1f ns from %.1f ns after the CONTROL write of B, %s", core_period,
                      side_name(side), length, delay,
                      streams_first ? "streams before the commit of C" : "C committed as soon as STATUS read 0");
    if (written_at + delay > $realtime) #(written_at + delay - $realtime);

    if (side == 0) begin
      rst_reg_n = 0;
      reg_valid = 1;
      reg_write = 0;
      reg_addr = ADDRESS_STATUS;
      #(length) rst_reg_n = 1;
      reg_read32(ADDRESS_STATUS, data);
      if (data !== 0) problem = $sformatf("STATUS reads %h on the first read after the register reset, with no commit since", data);
    end else begin
      rst_core_n = 0;
      #(length) rst_core_n = 1;
    end
    trial_status_idle("after the release", problem);
    if (streams_first && problem == "")
      trial_streams(side == 0 ? whole(SET_A) | whole(SET_B) : whole(SET_B) | whole(SET_R), "once STATUS read 0", problem);
    if (problem == "") begin
      after = $sformatf("with %s committed after STATUS read 0", set_text(SET_C * SETS + SET_C));
      trial_commit(SET_C);
      trial_status_idle({"after the commit of C ", after}, problem);
      trial_streams(whole(SET_C), after, problem);
    end

    trial_cases[side][period_index][streams_first][length_index]++;
    if (problem == "") begin
      set_rate[SET_A] = set_rate[SET_C];
      set_init[SET_A] = set_init[SET_C];
    end else begin
      trial_misses[side][period_index][streams_first][length_index]++;
      $display("commit_reset wrong at %0t ps (%s): %s", $time, where, problem);
      if (trial_first == "") trial_first = $sformatf("%s: %s", where, problem);
      trial_restart();
    end
    set_rate[SET_B] = 0;
    set_init[SET_B] = 0;
    set_rate[SET_C] = 0;
    set_init[SET_C] = 0;
  endtask

  // Register resets, then core resets, of 1, 2 and 3 clk_reg cycles and a long one, at points spread over the
  // commit handshake, with clk_core from about clk_reg's period to 14 times slower
  task automatic run_commit_reset();
    string side_wanted = "both", summary = "";
    real   only_period = 0;
    int    points = 12, periods = PERIODS, cases = 0, misses = 0;
    void'($value$plusargs("side=%s", side_wanted));
    void'($value$plusargs("core_ns=%f", only_period));
    void'($value$plusargs("points=%d", points));
    if (divided) fail("commit_reset runs in mode func");
    if (side_wanted != "both" && side_wanted != "register" && side_wanted != "core") fail({"no side named ", side_wanted});
    trial_periods = '{core_period, 24.0, 40.0, 60.0, 100.0, 137.776};
    if (only_period > 0) begin
      trial_periods[0] = only_period;
      periods = 1;
    end
    foreach (set_rate[set]) begin
      set_rate[set] = 0;
      set_init[set] = 0;
    end
    set_rate[SET_R] = RESET_RATE;
    set_init[SET_R] = RESET_INIT_PROB;
    trial = 1;

    for (int side = 0; side < 2; side++) begin
      if (side_wanted == (side == 0 ? "core" : "register")) continue;
      for (int period_index = 0; period_index < periods; period_index++) begin
        real span;
        core_period = trial_periods[period_index];
        span = 12 * core_period + 8 * reg_nominal;
        trial_restart();
        for (int length_index = 0; length_index < LENGTHS; length_index++)
          for (int point = 0; point < points + points / 2; point++) begin
            bit streams_first = point >= points;
            int slot = streams_first ? point - points : point;
            int count = streams_first ? points / 2 : points;
            trial_case(side, period_index, length_index, (slot + $urandom_range(0, 999) / 1000.0) * span / count,
                       streams_first);
          end
      end
    end

    // Counts by clock, then by the reset's length, for C committed at once and for streams first
    for (int side = 0; side < 2; side++)
      for (int period_index = 0; period_index < periods; period_index++) begin
        int    period_cases = 0, period_misses = 0;
        string lengths [2];
        for (int streams_first = 0; streams_first < 2; streams_first++) begin
          lengths[streams_first] = "";
          for (int length_index = 0; length_index < LENGTHS; length_index++) begin
            period_cases += trial_cases[side][period_index][streams_first][length_index];
            period_misses += trial_misses[side][period_index][streams_first][length_index];
            if (length_index > 0) lengths[streams_first] = {lengths[streams_first], ", "};
            lengths[streams_first] = {lengths[streams_first], $sformatf("%0d/%0d",
                                      trial_misses[side][period_index][streams_first][length_index],
                                      trial_cases[side][period_index][streams_first][length_index])};
          end
        end
        if (period_cases == 0) continue;
        $display("commit_reset %s resets, clk_core %.3f ns: %0d of %0d wrong; by length (1, 2, 3 clk_reg cycles, long) %s with C at once, %s with streams first",
                 side_name(side), trial_periods[period_index], period_misses, period_cases, lengths[0],
                 lengths[1]);
        cases += period_cases;
        misses += period_misses;
        if (period_misses > 0) begin
          if (summary != "") summary = {summary, ", "};
          summary = {summary, $sformatf("%s %.3f ns %0d/%0d", side_name(side), trial_periods[period_index],
                                        period_misses, period_cases)};
        end
      end
    if (misses > 0)
      fail($sformatf("commit_reset: %0d of %0d commits cut short by a reset went wrong (%s); first at %s", misses, cases,
                     summary, trial_first));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("reg_ns=%f", reg_nominal));
    void'($value$plusargs("out_ns=%f", out_nominal));
    void'($urandom(seed));
    reg_period = reg_nominal;
    out_period = out_nominal;
    reg_step = reg_step * reg_nominal / 10.0 * (1 + seed % 3);
    out_step = out_step * out_nominal / 10.0;
    foreach (symbols_taken[lane]) begin
      symbols_taken[lane] = 0;
      streams_ended[lane] = 0;
      streams_out[lane] = 0;
      symbols_seen[lane] = 0;
      expect_head[lane] = 0;
      expect_tail[lane] = 0;
      expect_position[lane] = 0;
      lane_first[lane] = 0;
      window_new[lane] = -1;
    end
    foreach (coder_open[slot]) coder_open[slot] = 0;
    if (test == "div") mode = "div";
    if (mode != "func" && mode != "div") fail({"no mode named ", mode});
    divided = mode == "div";
    out_clk_sel = divided;
    start();
    if (test == "workload" || test == "div") run_workload();
    else if (test == "registers") run_registers();
    else if (test == "reset_core") run_reset("core");
    else if (test == "reset_reg") run_reset("register");
    else if (test == "reset_out") run_reset("output");
    else if (test == "commit_open") run_commit_open();
    else if (test == "reset_commit") run_reset_commit();
    else if (test == "commit_reset") run_commit_reset();
    else fail({"no test named ", test});
    $display("%0d bytes in %0d frames, %0d streams decoded, %0d carries, %0d held bytes (at most %0d in a row), %0d carries over held bytes",
             received, frames, streams_decoded, total_carries, total_held, longest_held, total_carries_over_held);
    $display("%0d open streams abandoned and %0d expected bytes dropped by resets", abandoned_streams, dropped_bytes);
    $display("%0d commits taken and %0d ignored", commits_taken, commits_ignored);
    $display("streams that a commit left open: %0d showed the old settings, %0d the new, %0d the same bytes with either",
             shown_old, shown_new, shown_either);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

  // Watchdog, in core cycles, since commit_reset changes the core period
  initial begin
    wait (clocks_on);
    repeat (400_000) @(posedge clk_core);
    fail("watchdog");
  end
endmodule
