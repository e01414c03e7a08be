# imgpipe, mode pixout: the output domain runs on clk_pix
source /opt/signoff/sdc.tcl

set pix_period 8.0
if {[info exists ::env(PIX_PERIOD_NS)]} { set pix_period $::env(PIX_PERIOD_NS) }
set reg_period 10.0
if {[info exists ::env(REG_PERIOD_NS)]} { set reg_period $::env(REG_PERIOD_NS) }

# Clocks
# clk_out reaches no register in this mode, so it is not defined.
create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode select
# The output clock mux passes clk_pix in this mode; out_clk_sel is a static pin.
set_case_analysis 1 [get_ports out_clk_sel]

# Derates and electrical limits
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Pixel input interface (clk_pix)
set port_share 0.3
set pix_side [at_mean_arrival clk_pix]
set pix_inputs [get_ports {pix_valid pix_sof pix_eol pix_data*}]
set_input_delay {*}$pix_side -max [expr {$port_share * $pix_period}] $pix_inputs
set_input_delay {*}$pix_side -min 0.0 $pix_inputs
set_output_delay {*}$pix_side -max [expr {$port_share * $pix_period}] [get_ports pix_ready]
set_output_delay {*}$pix_side -min 0.0 [get_ports pix_ready]

# Register bus (clk_reg)
set reg_side [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_valid reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ready reg_rvalid reg_rdata*}]
set_input_delay {*}$reg_side -max [expr {$port_share * $reg_period}] $reg_inputs
set_input_delay {*}$reg_side -min 0.0 $reg_inputs
set_output_delay {*}$reg_side -max [expr {$port_share * $reg_period}] $reg_outputs
set_output_delay {*}$reg_side -min 0.0 $reg_outputs

# Pixel output interface (clk_pix through the mux)
set out_period $pix_period
set out_side [at_mean_arrival clk_pix]
set out_outputs [get_ports {out_valid out_sof out_eol out_data*}]
set_input_delay {*}$out_side -max [expr {$port_share * $out_period}] [get_ports out_ready]
set_input_delay {*}$out_side -min 0.0 [get_ports out_ready]
set_output_delay {*}$out_side -max [expr {$port_share * $out_period}] $out_outputs
set_output_delay {*}$out_side -min 0.0 $out_outputs

# Reset inputs
# Each reset port reaches only the asynchronous pins of two-flop reset synchronizers: its own domain's, and for rst_pix_n and rst_reg_n also the one in the other side's reset link.
set_max_delay -ignore_clock_latency [expr {min($pix_period, $reg_period)}] -from [get_ports {rst_pix_n rst_reg_n rst_out_n}]
# No hold check: the release is resynchronized, and assertion is asynchronous by design.
set_false_path -hold -from [get_ports {rst_pix_n rst_reg_n rst_out_n}]

# FIFO
# Both FIFO sides run on clk_pix in this mode, so its paths are timed as ordinary single-cycle paths.

# Crossings clk_reg to clk_pix
set pix_reg_bound [expr {min($pix_period, $reg_period)}]
# Commit request, statistics acknowledge and the register side's reset busy flag into their first synchronizer stages.
set_max_delay -ignore_clock_latency $pix_reg_bound -from [get_clocks clk_reg] -to [get_cells {*u_commit_sync.sync_meta* *u_stats.u_acknowledge_sync.sync_meta* *u_pix_link.other_busy_meta*}]
# No hold check on an asynchronous crossing: the synchronizer absorbs any arrival.
set_false_path -hold -from [get_clocks clk_reg] -to [get_cells {*u_commit_sync.sync_meta* *u_stats.u_acknowledge_sync.sync_meta* *u_pix_link.other_busy_meta*}]
# Staged settings into the pixel side's copy: held unchanged from the commit request until its acknowledge returns. A copy that a register reset cut across is never used, since its use waits three clocks for the request and for the reset link.
set_max_delay -ignore_clock_latency $pix_reg_bound -from [get_clocks clk_reg] -to [get_cells *config_taken*]
# No hold check: the settings are quiet while they are copied.
set_false_path -hold -from [get_clocks clk_reg] -to [get_cells *config_taken*]

# Crossings clk_pix to clk_reg
# Commit acknowledge, statistics request and the pixel side's reset busy flag into their first synchronizer stages.
set_max_delay -ignore_clock_latency $pix_reg_bound -from [get_clocks clk_pix] -to [get_cells {*u_regs.u_handshake_sync.sync_meta* *u_reg_link.other_busy_meta*}]
# No hold check on an asynchronous crossing: the synchronizer absorbs any arrival.
set_false_path -hold -from [get_clocks clk_pix] -to [get_cells {*u_regs.u_handshake_sync.sync_meta* *u_reg_link.other_busy_meta*}]
# Statistics snapshot into the register copy: held unchanged while the request is open.
set_max_delay -ignore_clock_latency $pix_reg_bound -from [get_clocks clk_pix] -to [get_cells *u_regs.stats*]
# No hold check: the snapshot is quiet while it is copied.
set_false_path -hold -from [get_clocks clk_pix] -to [get_cells *u_regs.stats*]
