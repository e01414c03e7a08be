# entropy, reduced for CI: one lane, few contexts
export DESIGN_NAME = entropy_reduced
export DESIGN_NICKNAME = entropy_reduced

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES = $(sort $(wildcard $(FLOW_DIR)/../rtl/entropy/*.sv))
export SDC_FILE = $(FLOW_DIR)/../constraints/entropy_div.sdc

export CORE_PERIOD_NS = 8.67
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk "BEGIN { print $(CORE_PERIOD_NS) * 1000 }")

export CORE_UTILIZATION = 65
export CORE_ASPECT_RATIO = 1.0
export PLACE_DENSITY = 0.70

include $(FLOW_DIR)/ihp/kit.mk

# The forwarded clock's port buffer is kept off the output domain's clock net
# while the tree is built (see flow/entropy/pre_cts.tcl).
export PRE_CTS_TCL = $(FLOW_DIR)/entropy/pre_cts.tcl
# The reduced block keeps the post-tree steps it was frozen with, without the
# full block's repair margin and buffer chain removal.
export POST_CTS_TCL = $(FLOW_DIR)/entropy_reduced/post_cts.tcl
