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
  localparam int SLOTS = LANES + 1;
  localparam int RING = 4096;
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

  // Ports stay shut while the logic behind them is in reset
  wire core_side_clear = !rst_core_n || !rst_out_n;

  always @(posedge clk_core) if (armed) begin
    if (core_side_clear && sym_ready !== '0) fail($sformatf("sym_ready %b during a FIFO-side reset", sym_ready));
    if (core_side_clear && out_valid !== 0) fail("out_valid high during a FIFO-side reset");
    if (rst_core_n && $isunknown(sym_ready)) fail("sym_ready unknown");
  end
  always @(posedge out_clk) if (armed) begin
    if (core_side_clear && out_valid !== 0) fail("out_valid high during a FIFO-side reset");
    if ($isunknown(out_valid)) fail("out_valid unknown");
  end
  always @(posedge clk_reg) if (armed) begin
    if (!rst_reg_n && (reg_ready !== 0 || reg_rvalid !== 0)) fail("register port active during the register reset");
    if ($isunknown(reg_ready) || $isunknown(reg_rvalid)) fail("register handshake unknown");
  end
  always @(negedge rst_core_n) #0.001 if (armed && (sym_ready !== '0 || out_valid !== 0))
    fail("sym_ready or out_valid stays high after the core reset asserts");
  always @(negedge rst_out_n) #0.001 if (armed && (sym_ready !== '0 || out_valid !== 0))
    fail("sym_ready or out_valid stays high after the output reset asserts");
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

  // Reference model: one coder and its context models per slot, the lanes and one scratch slot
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

  // Bytes each lane's coder has sent and the output has not yet shown
  int ring_byte [LANES][RING];
  bit ring_end [LANES][RING];
  int ring_head [LANES], ring_tail [LANES];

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
    if (slot < LANES) begin
      if (ring_tail[slot] - ring_head[slot] == RING) fail("bench: expected bytes overflow");
      ring_byte[slot][ring_tail[slot] % RING] = value;
      ring_end[slot][ring_tail[slot] % RING] = 0;
      ring_tail[slot]++;
    end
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
    if (slot < LANES) ring_end[slot][(ring_tail[slot] - 1) % RING] = 1;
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
  int stream_init [LANES];
  int bytes_out = 0;
  int output_resets = 0;

  // A symbol taken on a lane
  function automatic void model_symbol(int lane, int symbol, bit last);
    if (!coder_open[lane]) begin
      coder_start(lane, active_rate, active_init);
      stream_init[lane] = active_init;
    end
    coder_rate[lane] = active_rate;
    code_symbol(lane, symbol);
    symbols_taken[lane]++;
    if (last) begin
      coder_flush(lane, stream_init[lane]);
      streams_ended[lane]++;
    end
  endfunction

  // A FIFO-side reset abandons every open stream and every byte not yet out
  int parse_left = 0, parse_lane = 0;
  bit parse_last = 0;

  int abandoned_streams = 0, dropped_bytes = 0;

  function automatic void model_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      abandoned_streams += coder_open[lane];
      dropped_bytes += ring_tail[lane] - ring_head[lane];
      coder_open[lane] = 0;
      ring_head[lane] = ring_tail[lane];
    end
    parse_left = 0;
  endfunction

  always @(negedge rst_core_n or negedge rst_out_n) if (armed) begin
    model_clear();
    if (!rst_core_n) begin
      active_rate = RESET_RATE;
      active_init = RESET_INIT_PROB;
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
  int symbols_seen [LANES];

  always @(posedge clk_core) if (armed)
    for (int lane = 0; lane < LANES; lane++)
      if (sym_valid[lane] && sym_ready[lane] === 1) begin
        model_symbol(lane, int'(sym_data[lane*SYMBOL_BITS +: SYMBOL_BITS]), sym_last[lane]);
        symbols_seen[lane]++;
      end

  // Output bytes, parsed into frames and checked against each lane's expected bytes
  int  received = 0, frames = 0;

  function automatic void receive_byte(int value);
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
    if (ring_head[parse_lane] == ring_tail[parse_lane])
      fail($sformatf("lane %0d sends byte %h that its coder never sent", parse_lane, value));
    if (ring_byte[parse_lane][ring_head[parse_lane] % RING] != value)
      fail($sformatf("lane %0d byte %0d is %h, expected %h", parse_lane, ring_head[parse_lane], value,
                     ring_byte[parse_lane][ring_head[parse_lane] % RING]));
    if (ring_end[parse_lane][ring_head[parse_lane] % RING]) begin
      if (parse_left != 1) fail($sformatf("lane %0d frame runs on past the end of its stream", parse_lane));
      if (!parse_last) fail($sformatf("lane %0d frame ends its stream without the last flag", parse_lane));
      streams_out[parse_lane]++;
    end else if (parse_left == 1 && parse_last)
      fail($sformatf("lane %0d frame has the last flag before the end of its stream", parse_lane));
    ring_head[parse_lane]++;
    parse_left--;
  endfunction

  always @(posedge out_clk) if (armed && out_valid === 1 && out_ready) begin
    if ($isunknown(out_data)) fail("out_data unknown while out_valid");
    receive_byte(int'(out_data));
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

  task automatic core_at_edge();
    @(posedge clk_core);
    #0.01;
  endtask

  // Random symbols with runs of one symbol, which drive the models to their extremes
  function automatic void make_stream(int lane);
    int length = 0;
    int wanted = $urandom_range(99) < 15 ? 1 : $urandom_range(2, 80);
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
      if (ring_head[lane] != ring_tail[lane] || coder_open[lane]) return 1;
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

  // Commits only between streams, as the settings must be
  task automatic commit();
    logic [31:0] status;
    int polls = 0;
    reg_write32(ADDRESS_CONTROL, 1);
    do begin
      reg_read32(ADDRESS_STATUS, status);
      if (++polls > 200) fail("commit stays busy");
    end while (status !== 0);
    active_rate = staged_rate;
    active_init = staged_init;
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
    staged_rate = RESET_RATE;
    staged_init = RESET_INIT_PROB;
  endtask

  function automatic int bytes_in_flight();
    int total = 0;
    for (int lane = 0; lane < LANES; lane++) total += ring_tail[lane] - ring_head[lane];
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
    begin
      int polls = 0;
      do begin
        reg_read32(ADDRESS_STATUS, data);
        if (++polls > 200) fail("commit stays busy");
      end while (data !== 0);
    end
    repeat (8) reg_expect(ADDRESS_STATUS, 0, "STATUS after the ignored commit");
    active_rate = staged_rate;
    active_init = staged_init;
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
      ring_head[lane] = 0;
      ring_tail[lane] = 0;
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
    else fail({"no test named ", test});
    $display("%0d bytes in %0d frames, %0d streams decoded, %0d carries, %0d held bytes (at most %0d in a row), %0d carries over held bytes",
             received, frames, streams_decoded, total_carries, total_held, longest_held, total_carries_over_held);
    $display("%0d open streams abandoned and %0d expected bytes dropped by resets", abandoned_streams, dropped_bytes);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(400_000.0 * core_period);
    fail("watchdog");
  end
endmodule
