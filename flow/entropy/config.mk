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

export CORE_UTILIZATION = 65
export CORE_ASPECT_RATIO = 1.0
export PLACE_DENSITY = 0.70

include $(FLOW_DIR)/ihp/kit.mk

# The forwarded clock's port buffer is kept off the output domain's clock net
# while the tree is built.
export PRE_CTS_TCL = $(FLOW_DIR)/entropy/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/entropy/post_cts.tcl
