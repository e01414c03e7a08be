// Two-flop level synchronizer with an optional hold at zero
module imgpipe_sync #(
  parameter int BITS = 1
) (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            clear,
  input  logic [BITS-1:0] source,
  output logic [BITS-1:0] synced
);
  logic [BITS-1:0] sync_meta;
  logic [BITS-1:0] sync_hold;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      sync_meta <= '0;
      sync_hold <= '0;
    end else if (clear) begin
      sync_meta <= '0;
      sync_hold <= '0;
    end else begin
      sync_meta <= source;
      sync_hold <= sync_meta;
    end

  assign synced = sync_hold;
endmodule

// Reset synchronizer: asynchronous assert, release after two clocks
module imgpipe_reset_sync (
  input  logic clock,
  input  logic async_reset_n,
  output logic reset_n
);
  logic reset_meta;
  logic reset_hold;

  always_ff @(posedge clock or negedge async_reset_n)
    if (!async_reset_n) begin
      reset_meta <= 1'b0;
      reset_hold <= 1'b0;
    end else begin
      reset_meta <= 1'b1;
      reset_hold <= reset_meta;
    end

  assign reset_n = reset_hold;
endmodule

// Reset link between two clock domains that share handshakes.
// A reset of the other domain reaches this side only through synchronizers, so it never clears
// a register of this domain between clock edges. While the other side's reset is seen, and until
// the other side reports that it has dealt with a reset of this side, hold keeps this side's
// handshakes idle and clears their synchronizers, so no request or acknowledge from before a reset
// can be taken for a new one. busy tells the other side that this side is still dealing with its
// reset. It is set asynchronously, so it is up before the other side can leave its reset.
module imgpipe_reset_link (
  input  logic clock,
  input  logic reset_n,
  input  logic other_reset_pin_n,
  input  logic other_busy,
  output logic busy,
  output logic hold
);
  logic other_reset_n;
  logic seen_meta, seen;
  logic other_busy_meta, other_busy_synced;
  logic busy_set_n;

  imgpipe_reset_sync u_other_reset (.clock(clock), .async_reset_n(other_reset_pin_n), .reset_n(other_reset_n));

  // Other side's reset, seen on this clock
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      seen_meta <= 1'b1;
      seen <= 1'b1;
    end else begin
      seen_meta <= !other_reset_n;
      seen <= seen_meta;
    end

  // Busy until the hold has cleared this side's handshakes
  assign busy_set_n = reset_n && other_reset_n;

  always_ff @(posedge clock or negedge busy_set_n)
    if (!busy_set_n) busy <= 1'b1;
    else busy <= seen_meta || seen;

  // Other side still busy with this side's reset
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      other_busy_meta <= 1'b1;
      other_busy_synced <= 1'b1;
    end else begin
      other_busy_meta <= other_busy;
      other_busy_synced <= other_busy_meta;
    end

  assign hold = seen || other_busy_synced;
endmodule
