// Reset synchronizer: asynchronous assert, release after two clocks
module entropy_reset_sync (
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
