// One coding lane: binarizer, context models in flip-flops and a range coder.
// A symbol is coded as SYMBOL_BITS bins, one per cycle, each with the model of its node in the
// binary tree. The model is read, the bin coded, the need to renormalize decided and the model
// written back in the same cycle. Shifts, flushes and the release of held 0xFF bytes take a cycle
// each and stall the coding; a byte goes to the lane's queue only when the queue has room.
module entropy_lane #(
  parameter int SYMBOL_BITS = 8
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   open,

  input  logic [2:0]             rate,
  input  logic [7:0]             init_prob,

  input  logic                   sym_valid,
  output logic                   sym_ready,
  input  logic                   sym_last,
  input  logic [SYMBOL_BITS-1:0] sym_data,

  output logic                   byte_valid,
  output logic [7:0]             byte_data,
  output logic                   byte_last,
  input  logic                   byte_room,
  output logic                   stream_end
);
  localparam int NODES = 2**SYMBOL_BITS - 1;

  // Input buffer
  logic                   buffer_valid, buffer_last;
  logic [SYMBOL_BITS-1:0] buffer_data;
  logic                   load;

  assign sym_ready = open && !buffer_valid;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) buffer_valid <= 1'b0;
    else if (sym_valid && sym_ready) buffer_valid <= 1'b1;
    else if (load) buffer_valid <= 1'b0;

  always_ff @(posedge clock)
    if (sym_valid && sym_ready) {buffer_last, buffer_data} <= {sym_last, sym_data};

  // Settings of the open stream
  // A stream keeps the settings that were active when its first symbol was loaded, so a commit made
  // while it is open applies from the lane's next stream.
  logic       stream_open;
  logic [2:0] stream_rate;
  logic [7:0] stream_init_prob;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) stream_open <= 1'b0;
    else if (stream_end) stream_open <= 1'b0;
    else if (load) stream_open <= 1'b1;

  always_ff @(posedge clock)
    if (load && !stream_open) {stream_rate, stream_init_prob} <= {rate, init_prob};

  // Coder state
  logic                   work_valid, work_last;
  logic [SYMBOL_BITS-1:0] work_data, node;
  logic [24:0]            low;
  logic [23:0]            range;
  logic [7:0]             cache;
  logic [15:0]            pending;
  logic                   renormalize, releasing, release_carry, flushing;
  logic [2:0]             flush_calls;

  // Context model of the current node
  // A model not written since its stream began reads as INIT_PROB with mps 0, so a new stream
  // clears only the known flags instead of loading every model.
  logic [NODES:1]                 known;
  logic [7:0]                     stored_prob [1:NODES];
  logic                           stored_mps [1:NODES];
  logic [2**SYMBOL_BITS-1:0][9:0] models;
  logic [9:0]                     model;
  logic [7:0]                     prob;
  logic                           mps;

  always_comb begin
    models[0] = '0;
    for (int index = 1; index <= NODES; index++)
      models[index] = {known[index], stored_mps[index], stored_prob[index]};
  end

  assign model = models[node];

  always_comb
    if (model[9]) {mps, prob} = model[8:0];
    else {mps, prob} = {1'b0, stream_init_prob == 8'd0 ? 8'd1 : stream_init_prob};

  // Bin coding
  logic [2:0]  shift;
  logic        bin;
  logic [23:0] lps, rest;
  logic [24:0] low_coded;
  logic [23:0] range_coded;
  logic [9:0]  grown;
  logic [7:0]  prob_next;
  logic        mps_next;

  assign shift = stream_rate == 3'd0 ? 3'd1 : stream_rate;
  assign bin = work_data[SYMBOL_BITS-1];
  assign lps = range[23:8] * prob;
  assign rest = range - lps;
  assign low_coded = bin == mps ? low : low + 25'(rest);
  assign range_coded = bin == mps ? rest : lps;

  assign grown = 10'(prob) + ((10'd512 - 10'(prob)) >> shift);

  always_comb
    if (bin == mps) {mps_next, prob_next} = {mps, prob - (prob >> shift)};
    else if (grown > 10'd255) {mps_next, prob_next} = {!mps, 8'(10'd511 - grown)};
    else {mps_next, prob_next} = {mps, grown[7:0]};

  // Step of this cycle
  logic       step_release, step_shift, step_flush, step_bin;
  logic       carry, sends, emitting, advance, bin_done;
  logic [7:0] top;

  assign step_release = releasing;
  assign step_shift = !releasing && renormalize;
  assign step_flush = !releasing && !renormalize && flushing && flush_calls != 3'd4;
  assign step_bin = !releasing && !renormalize && !flushing && work_valid;

  assign carry = low[24];
  assign top = low[23:16];
  assign sends = carry || top != 8'hff;
  assign bin_done = step_bin && node[SYMBOL_BITS-1];

  always_comb begin
    byte_data = 8'(cache + 8'(carry));
    byte_last = step_flush && flush_calls == 3'd3 && pending == '0;
    if (step_release) begin
      byte_data = release_carry ? 8'h00 : 8'hff;
      byte_last = flushing && flush_calls == 3'd4 && pending == 16'd1;
    end
  end

  assign emitting = step_release || ((step_shift || step_flush) && sends);
  assign advance = !emitting || byte_room;
  assign byte_valid = emitting && byte_room;
  assign stream_end = byte_valid && byte_last;
  assign load = buffer_valid && !flushing && (!work_valid || (bin_done && !work_last));

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      low <= '0;
      range <= 24'hffffff;
      cache <= '0;
      pending <= '0;
      renormalize <= 1'b0;
      releasing <= 1'b0;
      flushing <= 1'b0;
      flush_calls <= '0;
    end else if (stream_end) begin
      low <= '0;
      range <= 24'hffffff;
      cache <= '0;
      pending <= '0;
      releasing <= 1'b0;
      flushing <= 1'b0;
      flush_calls <= '0;
    end else if (advance) begin
      if (step_release) begin
        pending <= pending - 1'b1;
        if (pending == 16'd1) releasing <= 1'b0;
      end

      if (step_shift || step_flush) begin
        low <= {1'b0, low[15:0], 8'h00};
        if (sends) begin
          cache <= top;
          releasing <= pending != '0;
        end else begin
          pending <= pending + 1'b1;
        end
      end

      if (step_shift) begin
        range <= {range[15:0], 8'h00};
        renormalize <= range[15:8] == '0;
      end

      if (step_flush) flush_calls <= flush_calls + 1'b1;

      if (step_bin) begin
        low <= low_coded;
        range <= range_coded;
        renormalize <= range_coded[23:16] == '0;
        if (bin_done && work_last) flushing <= 1'b1;
      end
    end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) work_valid <= 1'b0;
    else if (load) work_valid <= 1'b1;
    else if (bin_done) work_valid <= 1'b0;

  always_ff @(posedge clock)
    if (advance && (step_shift || step_flush) && sends) release_carry <= carry;

  always_ff @(posedge clock)
    if (load) begin
      work_data <= buffer_data;
      work_last <= buffer_last;
      node <= SYMBOL_BITS'(1);
    end else if (step_bin) begin
      work_data <= work_data << 1;
      node <= (node << 1) | SYMBOL_BITS'(bin);
    end

  // Model storage
  for (genvar index = 1; index <= NODES; index++) begin : g_model
    always_ff @(posedge clock or negedge reset_n)
      if (!reset_n) known[index] <= 1'b0;
      else if (stream_end) known[index] <= 1'b0;
      else if (step_bin && node == SYMBOL_BITS'(index)) known[index] <= 1'b1;

    always_ff @(posedge clock)
      if (step_bin && node == SYMBOL_BITS'(index)) {stored_mps[index], stored_prob[index]} <= {mps_next, prob_next};
  end
endmodule
