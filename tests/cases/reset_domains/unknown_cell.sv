// A kit cell that the check has no pin table for
module unknown_cell (
  input  logic clk_a,
  input  logic rst_a_n,
  input  logic in_a,
  input  logic in_b,
  output logic result
);
  logic both_n;

  sg13g2_nand2_1 u_nand (.A(in_a), .B(in_b), .Y(both_n));

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n) result <= 1'b0;
    else result <= both_n;
endmodule
