# entropy, full size: dense logic, no macro
export DESIGN_NAME = entropy
export DESIGN_NICKNAME = entropy

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES = $(sort $(wildcard $(FLOW_DIR)/../rtl/entropy/*.sv))
# The flow repairs in mode div, where the output domain runs on the divided
# core clock; the FIFO's crossings are asynchronous in both modes.
export SDC_FILE = $(FLOW_DIR)/../constraints/entropy_div.sdc

# Core clock at its limit on the slow corner
export CORE_PERIOD_NS = 9.45
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk "BEGIN { print $(CORE_PERIOD_NS) * 1000 }")

# Each coding lane is mapped as a module of its own and flattened afterwards,
# so the four lanes get the same gates and keep them when other logic changes.
# Mapped with the whole block, ABC gave the lanes coder paths up to 0.4 ns
# apart, and lane 0's moved by 0.37 ns when unrelated logic was added.
export SYNTH_KEEP_MODULES = $(foreach lane,0 1 2 3,entropy_lane$$entropy.g_lane[$(lane)].u_lane)
export SYNTH_SCRIPT = $(FLOW_DIR)/entropy/synth.tcl

# The core that 65% utilization gave with the lanes mapped with the whole
# block. That netlist held 8,476 of ABC's buffers, which placement takes out,
# so the lanes' own mapping at 65% would give a core 12% smaller.
export DIE_AREA = 0 0 927.745 927.745
export CORE_AREA = 17.5 17.5 910.245 910.245
export PLACE_DENSITY = 0.70

include $(FLOW_DIR)/ihp/kit.mk

# The forwarded clock's port buffer is kept off the output domain's clock net
# while the tree is built.
export PRE_CTS_TCL = $(FLOW_DIR)/entropy/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/entropy/post_cts.tcl
