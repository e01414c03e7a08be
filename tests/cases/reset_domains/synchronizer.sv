// A flag cleared by a second reset port, and that port itself, taken into clk_a through two flops
module synchronizer (
  input  logic clk_a,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic in_flag,
  output logic flag_synced,
  output logic release_synced
);
  logic flag, flag_meta, release_meta;

  always_ff @(posedge clk_a or negedge rst_b_n)
    if (!rst_b_n) flag <= 1'b0;
    else flag <= in_flag;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n) begin
      flag_meta <= 1'b1;
      flag_synced <= 1'b1;
      release_meta <= 1'b0;
      release_synced <= 1'b0;
    end else begin
      flag_meta <= !flag;
      flag_synced <= flag_meta;
      release_meta <= rst_b_n;
      release_synced <= release_meta;
    end
endmodule
