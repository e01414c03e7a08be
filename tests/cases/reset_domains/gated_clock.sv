// A clock gated by logic, so the register's domain cannot be found
module gated_clock (
  input  logic clk_a,
  input  logic rst_a_n,
  input  logic enable,
  input  logic in_data,
  output logic result
);
  logic gated;

  assign gated = clk_a & enable;

  always_ff @(posedge gated or negedge rst_a_n)
    if (!rst_a_n) result <= 1'b0;
    else result <= in_data;
endmodule
