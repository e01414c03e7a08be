// Two-flop level synchronizer
module entropy_sync #(
  parameter int BITS = 1,
  parameter logic [BITS-1:0] RESET_VALUE = '0
) (
  input  logic            clock,
  input  logic            reset_n,
  input  logic [BITS-1:0] source,
  output logic [BITS-1:0] synced
);
  logic [BITS-1:0] sync_meta;
  logic [BITS-1:0] sync_hold;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      sync_meta <= RESET_VALUE;
      sync_hold <= RESET_VALUE;
    end else begin
      sync_meta <= source;
      sync_hold <= sync_meta;
    end

  assign synced = sync_hold;
endmodule
