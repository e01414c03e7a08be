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
