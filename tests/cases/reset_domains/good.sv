// Two clock domains, one behind a kit clock mux, each register cleared by its own reset or by none
module good (
  input  logic       clk_a,
  input  logic       rst_a_n,
  input  logic       clk_b,
  input  logic       rst_b_n,
  input  logic       clk_sel,
  input  logic       in_valid,
  input  logic [3:0] in_data,
  output logic [7:0] total,
  output logic [3:0] copy,
  output logic [1:0] half,
  output logic       out_clk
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

  // clk_a divided by two, or clk_b, into the mux domain
  logic divided, divider_next, mux_clock;

  assign divider_next = a_reset_n && !divided;

  sg13g2_dfrbpq_1 u_divider (.CLK(clk_a), .RESET_B(1'b1), .D(divider_next), .Q(divided));
  sg13g2_mux2_1 u_clock_mux (.A0(clk_b), .A1(divided), .S(clk_sel), .X(mux_clock));
  sg13g2_buf_4 u_clock_buffer (.A(mux_clock), .X(out_clk));

  // Own reset into a register without reset
  logic       valid;
  logic [3:0] data;

  always_ff @(posedge clk_a or negedge a_reset_n)
    if (!a_reset_n) begin
      valid <= 1'b0;
      total <= '0;
    end else begin
      valid <= in_valid;
      total <= total + 8'(valid);
    end

  always_ff @(posedge clk_a)
    if (valid) data <= in_data;

  // On the divider's output, so in clk_a's domain
  always_ff @(posedge divided or negedge a_reset_n)
    if (!a_reset_n) half <= '0;
    else half <= half + 2'(valid);

  // Mux domain
  logic b_reset_meta, b_reset_n;

  always_ff @(posedge mux_clock or negedge rst_b_n)
    if (!rst_b_n) begin
      b_reset_meta <= 1'b0;
      b_reset_n <= 1'b0;
    end else begin
      b_reset_meta <= 1'b1;
      b_reset_n <= b_reset_meta;
    end

  always_ff @(posedge mux_clock or negedge b_reset_n)
    if (!b_reset_n) copy <= '0;
    else copy <= data;
endmodule
