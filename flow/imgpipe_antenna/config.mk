# imgpipe reduced, spread out so that R0 has long nets and antenna violations for CI
export DESIGN_NAME = imgpipe_reduced
export DESIGN_NICKNAME = imgpipe_antenna
export SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES = $(sort $(wildcard $(FLOW_DIR)/../rtl/imgpipe/*.sv))
export SDC_FILE = $(FLOW_DIR)/../constraints/imgpipe_reduced_pixout.sdc

export PIX_PERIOD_NS = 6.2
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk "BEGIN { print $(PIX_PERIOD_NS) * 1000 }")

# Half the reduced block's utilization on a tall core, with every pin on the
# two long edges: ports then reach their input buffers over a few hundred
# microns, and R0 breaks antenna rules on them and on a few long nets inside.
export CORE_UTILIZATION = 30
export CORE_ASPECT_RATIO = 1.25
export PLACE_DENSITY = 0.40
export SRAM_ROWS = 2
export PLACE_PINS_ARGS = -exclude top:* -exclude bottom:*

include $(FLOW_DIR)/ihp/kit.mk
