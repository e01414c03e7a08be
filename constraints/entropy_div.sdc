# entropy, mode div: the output domain runs on clk_core divided by two
source /opt/signoff/sdc.tcl

set core_period 10.0
if {[info exists ::env(CORE_PERIOD_NS)]} { set core_period $::env(CORE_PERIOD_NS) }
set reg_period 10.0
if {[info exists ::env(REG_PERIOD_NS)]} { set reg_period $::env(REG_PERIOD_NS) }

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
# clk_out reaches no register in this mode, so it is not defined.
# The divided clock is created on the mux output, a gate after the divider register, because the tree builder crashes on a generated clock at a divider's own output.
create_generated_clock -name clk_div -source [get_ports clk_core] -divide_by 2 [get_pins *u_out_clock_mux/X]
set out_period [expr {2 * $core_period}]
# out_clk forwards the output domain's clock, so it is a clock of its own at the port and no data endpoint.
create_generated_clock -name out_clk_forwarded -source [get_pins *u_out_clock_mux/X] -master_clock clk_div -divide_by 1 [get_ports out_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode select
# The output clock mux passes the divided core clock in this mode; out_clk_sel is a static pin.
set_case_analysis 1 [get_ports out_clk_sel]

# Derates and electrical limits
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Symbol inputs (clk_core)
set port_share 0.3
set core_side [at_mean_arrival clk_core]
set core_inputs [get_ports {sym_valid* sym_last* sym_data*}]
set_input_delay {*}$core_side -max [expr {$port_share * $core_period}] $core_inputs
set_input_delay {*}$core_side -min 0.0 $core_inputs
set_output_delay {*}$core_side -max [expr {$port_share * $core_period}] [get_ports sym_ready*]
set_output_delay {*}$core_side -min 0.0 [get_ports sym_ready*]

# Register bus (clk_reg)
set reg_side [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_valid reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ready reg_rvalid reg_rdata*}]
set_input_delay {*}$reg_side -max [expr {$port_share * $reg_period}] $reg_inputs
set_input_delay {*}$reg_side -min 0.0 $reg_inputs
set_output_delay {*}$reg_side -max [expr {$port_share * $reg_period}] $reg_outputs
set_output_delay {*}$reg_side -min 0.0 $reg_outputs

# Byte output and ready (clk_div through the mux)
set out_side [at_mean_arrival clk_div]
set_input_delay {*}$out_side -max [expr {$port_share * $out_period}] [get_ports out_ready]
set_input_delay {*}$out_side -min 0.0 [get_ports out_ready]

# A receiver samples the byte port on the rising edge of out_clk, so the port is timed against the forwarded
# clock as it leaves the block. The receiver's window is assumed: setup for the port share of the period,
# hold for 0.1 ns after the edge.
set receiver_setup [expr {$port_share * $out_period}]
set receiver_hold 0.1
set out_outputs [get_ports {out_valid out_data*}]
set_output_delay -clock out_clk_forwarded -max $receiver_setup $out_outputs
set_output_delay -clock out_clk_forwarded -min [expr {-$receiver_hold}] $out_outputs

# Reset inputs
# Each reset port reaches only the asynchronous pins of reset synchronizers: its own domain's, the other side's reset link for rst_core_n and rst_reg_n, and the FIFO clear's for rst_core_n and rst_out_n. On the core side an output reset enters the clear through a synchronizer, so it clears no core register between edges, and only the write side's alive flag, which feeds the output side alone, drops at once.
set_max_delay -ignore_clock_latency [expr {min($core_period, $reg_period)}] -from [get_ports {rst_core_n rst_reg_n rst_out_n}]
# No hold check: the release is resynchronized, and assertion is asynchronous by design.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n rst_out_n}]

# Crossings clk_core to clk_div
# clk_div is derived from clk_core, but the FIFO treats its two sides as unrelated in both modes, so its crossings are bounded as in mode func.
set core_out_bound [expr {min($core_period, $out_period)}]
# Gray write pointer and the write side's alive flag into their first synchronizer stages, bounded to one period so that the pointer bits stay within one output clock of each other.
set_max_delay -ignore_clock_latency $core_out_bound -from [get_clocks clk_core] -to [get_cells {*u_fifo.u_write_pointer_sync.sync_meta* *u_fifo.u_write_alive_sync.sync_meta*}]
# No hold check on an asynchronous crossing: the synchronizer absorbs any arrival.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {*u_fifo.u_write_pointer_sync.sync_meta* *u_fifo.u_write_alive_sync.sync_meta*}]
# FIFO words into the output register: written at least two output clocks before the synchronized pointer lets them be read.
set_max_delay -ignore_clock_latency $core_out_bound -from [get_clocks clk_core] -to [get_cells *u_fifo.read_data*]
# No hold check: the word is held until the read pointer has passed it.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells *u_fifo.read_data*]

# Crossings clk_div to clk_core
# Gray read pointer and the read side's alive flag into their first synchronizer stages, bounded as the write pointer.
set_max_delay -ignore_clock_latency $core_out_bound -from [get_clocks clk_div] -to [get_cells {*u_fifo.u_read_pointer_sync.sync_meta* *u_fifo.u_read_alive_sync.sync_meta*}]
# No hold check on an asynchronous crossing: the synchronizer absorbs any arrival.
set_false_path -hold -from [get_clocks clk_div] -to [get_cells {*u_fifo.u_read_pointer_sync.sync_meta* *u_fifo.u_read_alive_sync.sync_meta*}]

# Crossings clk_reg to clk_core
set core_reg_bound [expr {min($core_period, $reg_period)}]
# Commit and counter requests and the register side's reset busy flag into their first synchronizer stages.
set_max_delay -ignore_clock_latency $core_reg_bound -from [get_clocks clk_reg] -to [get_cells {*u_request_sync.sync_meta* *u_core_link.other_busy_meta*}]
# No hold check on an asynchronous crossing: the synchronizer absorbs any arrival.
set_false_path -hold -from [get_clocks clk_reg] -to [get_cells {*u_request_sync.sync_meta* *u_core_link.other_busy_meta*}]
# Staged settings into the core's copy: held unchanged from the commit request until its acknowledge returns. A copy that a register reset cut across is never used, since its use waits three core clocks for the request and for the reset link.
set_max_delay -ignore_clock_latency $core_reg_bound -from [get_clocks clk_reg] -to [get_cells *config_taken*]
# No hold check: the settings are quiet while they are copied.
set_false_path -hold -from [get_clocks clk_reg] -to [get_cells *config_taken*]

# Crossings clk_core to clk_reg
# Commit and counter acknowledges and the core side's reset busy flag into their first synchronizer stages.
set_max_delay -ignore_clock_latency $core_reg_bound -from [get_clocks clk_core] -to [get_cells {*u_regs.u_acknowledge_sync.sync_meta* *u_reg_link.other_busy_meta*}]
# No hold check on an asynchronous crossing: the synchronizer absorbs any arrival.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {*u_regs.u_acknowledge_sync.sync_meta* *u_reg_link.other_busy_meta*}]
# Counter snapshot into the register copy: held unchanged while the acknowledge is high.
set_max_delay -ignore_clock_latency $core_reg_bound -from [get_clocks clk_core] -to [get_cells *u_regs.counter_copy*]
# No hold check: the snapshot is quiet while it is copied.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells *u_regs.counter_copy*]
