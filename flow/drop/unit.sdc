# The changed unit runs on clk_pix
create_clock -name clk_pix -period $::env(PIX_PERIOD_NS) [get_ports clock]
