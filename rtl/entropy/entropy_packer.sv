// Byte packer: serves the lanes' queues round robin and writes frames into the FIFO.
// A lane is served once its queue holds FRAME_BYTES bytes or the last byte of a stream. The
// header is written in the cycle the lane is chosen, with the length read from the queue's
// last-byte marks, and the payload follows one byte a cycle while the FIFO has room.
module entropy_packer #(
  parameter int LANES = 3,
  parameter int FRAME_BYTES = 8,
  parameter int QUEUE_DEPTH = 16
) (
  input  logic             clock,
  input  logic             reset_n,

  input  logic [LANES-1:0] push,
  input  logic [8*LANES-1:0] push_data,
  input  logic [LANES-1:0] push_last,
  output logic [LANES-1:0] room,

  input  logic             fifo_full,
  output logic             fifo_write,
  output logic [7:0]       fifo_data
);
  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;
  localparam int LENGTH_BITS = $clog2(FRAME_BYTES + 1);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH) + 1;

  logic [LANES-1:0]       pop, holds_last, eligible;
  logic [7:0]             head [LANES];
  logic [COUNT_BITS-1:0]  count [LANES];
  logic [FRAME_BYTES-1:0] window_last [LANES];

  // Lane queues
  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    entropy_queue #(.DEPTH(QUEUE_DEPTH), .WINDOW(FRAME_BYTES)) u_queue (
      .clock(clock), .reset_n(reset_n),
      .push(push[lane]), .push_data(push_data[8*lane +: 8]), .push_last(push_last[lane]), .room(room[lane]),
      .pop(pop[lane]), .head(head[lane]), .count(count[lane]),
      .holds_last(holds_last[lane]), .window_last(window_last[lane])
    );

    assign eligible[lane] = holds_last[lane] || count[lane] >= COUNT_BITS'(FRAME_BYTES);
  end

  // Round robin choice, starting after the lane served last
  logic                 busy;
  logic [LANE_BITS-1:0] current, chosen, chosen_after;
  logic                 found, found_after;

  always_comb begin
    found = 1'b0;
    found_after = 1'b0;
    chosen = '0;
    chosen_after = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (eligible[lane]) begin
        found = 1'b1;
        chosen = LANE_BITS'(lane);
      end
      if (eligible[lane] && LANE_BITS'(lane) > current) begin
        found_after = 1'b1;
        chosen_after = LANE_BITS'(lane);
      end
    end
    if (found_after) chosen = chosen_after;
  end

  // Frame length: up to the first last-byte mark, at most FRAME_BYTES
  logic [LENGTH_BITS-1:0] length, remaining;
  logic                   closes;

  always_comb begin
    length = LENGTH_BITS'(FRAME_BYTES);
    closes = 1'b0;
    for (int index = FRAME_BYTES - 1; index >= 0; index--)
      if (window_last[chosen][index]) begin
        length = LENGTH_BITS'(index + 1);
        closes = 1'b1;
      end
  end

  // Header and payload
  logic header;

  assign header = !busy && found && !fifo_full;
  assign fifo_write = header || (busy && !fifo_full);

  always_comb begin
    pop = '0;
    if (busy && !fifo_full) pop[current] = 1'b1;
  end

  always_comb
    if (busy) fifo_data = head[current];
    else fifo_data = {closes, 3'(chosen), 4'(length - 1'b1)};

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      busy <= 1'b0;
      current <= LANE_BITS'(LANES - 1);
      remaining <= '0;
    end else if (header) begin
      busy <= 1'b1;
      current <= chosen;
      remaining <= length;
    end else if (busy && !fifo_full) begin
      remaining <= remaining - 1'b1;
      if (remaining == LENGTH_BITS'(1)) busy <= 1'b0;
    end
endmodule
