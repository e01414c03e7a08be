# imgpipe, reduced for CI: one line-buffer SRAM, no colour stage or statistics
export DESIGN_NAME = imgpipe_reduced
export DESIGN_NICKNAME = imgpipe_reduced
export SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES = $(sort $(wildcard $(FLOW_DIR)/../rtl/imgpipe/*.sv))
# The flow repairs in mode pixout, where the FIFO's paths into the output
# domain are single-cycle on clk_pix and need hold repair; in func they are
# asynchronous, and clk_out drives the same tree behind the clock mux.
export SDC_FILE = $(FLOW_DIR)/../constraints/imgpipe_reduced_pixout.sdc

export PIX_PERIOD_NS = 6.2
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk "BEGIN { print $(PIX_PERIOD_NS) * 1000 }")

export CORE_UTILIZATION = 57
export CORE_ASPECT_RATIO = 0.6
export PLACE_DENSITY = 0.68
export SRAM_ROWS = 2

include $(FLOW_DIR)/ihp/kit.mk
