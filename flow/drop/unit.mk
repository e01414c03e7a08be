# The drop's changed unit alone, synthesized as its block's synthesis maps it
include $(DROP_CONFIG)

export DESIGN_NAME = $(DROP_UNIT)
export DESIGN_NICKNAME = drop_unit
export VERILOG_TOP_PARAMS = $(DROP_UNIT_PARAMS)
export SDC_FILE = $(FLOW_DIR)/drop/unit.sdc
