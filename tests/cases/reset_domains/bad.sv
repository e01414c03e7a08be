// A clear from a second reset port clears registers whose outputs feed registers it does not clear
module bad (
  input  logic       clk_a,
  input  logic       rst_a_n,
  input  logic       rst_b_n,
  input  logic       in_valid,
  input  logic [3:0] in_data,
  output logic [7:0] total,
  output logic [3:0] last,
  output logic       both
);
  logic a_reset_meta, a_reset_n;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n) begin
      a_reset_meta <= 1'b0;
      a_reset_n <= 1'b0;
    end else begin
      a_reset_meta <= 1'b1;
      a_reset_n <= a_reset_meta;
    end

  // Clear from either port, released on clk_a
  logic clear_n, clear_meta, a_clear_n;

  assign clear_n = rst_a_n && rst_b_n;

  always_ff @(posedge clk_a or negedge clear_n)
    if (!clear_n) begin
      clear_meta <= 1'b0;
      a_clear_n <= 1'b0;
    end else begin
      clear_meta <= 1'b1;
      a_clear_n <= clear_meta;
    end

  logic valid;

  always_ff @(posedge clk_a or negedge a_clear_n)
    if (!a_clear_n) valid <= 1'b0;
    else valid <= in_valid;

  // Into a differently reset register, one without reset, and one that takes more than the flop
  always_ff @(posedge clk_a or negedge a_reset_n)
    if (!a_reset_n) total <= '0;
    else total <= total + 8'(valid);

  always_ff @(posedge clk_a)
    if (valid) last <= in_data;

  always_ff @(posedge clk_a or negedge a_reset_n)
    if (!a_reset_n) both <= 1'b0;
    else both <= valid && in_valid;
endmodule
