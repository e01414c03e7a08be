# Global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/ihp/pre_global_route.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# R0 is routed without the flow's antenna repair; the stock start keeps both
# repairs at their defaults.
ifeq ($(FLOW_VARIANT),r0)
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
endif
