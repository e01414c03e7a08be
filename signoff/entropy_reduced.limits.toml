# entropy, reduced for CI: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 4300

[timing]
max_delay_ns = 8.67

[[timing.clock]]
name = "clk_core"
period_ns = 8.67
[[timing.clock]]
name = "clk_reg"
period_ns = 10.0
[[timing.clock]]
name = "clk_out"
period_ns = 9.0
[[timing.clock]]
name = "clk_div"
period_ns = 17.34
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 10
