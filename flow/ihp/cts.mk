# Clock tree
# Liberty allows a fanout of 8 on clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Timing repair moves into the hook, after the SDC is read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/ihp/post_cts.tcl
export BLOCK_SDC = $(SDC_FILE)
