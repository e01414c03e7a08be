# Floorplan
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/ihp/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/ihp/fastroute.tcl
export PDN_TCL = $(FLOW_DIR)/ihp/pdn.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ihp/macro_place.tcl
export MACRO_PLACE_HALO = 10 20

export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.1
