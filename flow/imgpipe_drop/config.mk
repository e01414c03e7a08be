# imgpipe drop revision: the frozen block with the statistics unit of rtl/imgpipe_drop
include $(dir $(lastword $(MAKEFILE_LIST)))../imgpipe/config.mk

DROP_FILES := $(wildcard $(FLOW_DIR)/../rtl/imgpipe_drop/*.sv)
export VERILOG_FILES = $(sort $(filter-out $(foreach file,$(DROP_FILES),%/$(notdir $(file))), \
	$(wildcard $(FLOW_DIR)/../rtl/imgpipe/*.sv)) $(DROP_FILES))

# Changed unit, its instance and parameters in the block
export DROP_UNIT = imgpipe_stats
export DROP_INSTANCE = u_stats
export DROP_UNIT_PARAMS = CHANNELS 3 TAPS 5
# Registers whose next state changed, and the block's nets on the unit's inputs
export DROP_REGISTERS = minimum* column* line_end[64]-[71] line_end[112]-[119] line_end[160]-[167]
export DROP_PORTS = clock=clk_pix reset_n=pix_reset_n in_valid=result_valid in_sof=result_sof \
	in_eol=result_eol in_data=result_data
