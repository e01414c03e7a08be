# Development block: the flow's own gcd example, routed like R0
export DESIGN_NAME = gcd
export DESIGN_NICKNAME = gcd
export PLATFORM    = ihp-sg13g2

export VERILOG_FILES = $(FLOW_HOME)/designs/src/gcd/gcd.v
export SDC_FILE      = $(FLOW_HOME)/designs/ihp-sg13g2/gcd/constraint.sdc

export CORNERS = slow fast
export PLACE_DENSITY = 0.70
export CORE_UTILIZATION = 40
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.03

# routed as R0: no antenna repair, fillers without decaps
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export SKIP_ANTENNA_REPAIR_PRE_GRT = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
