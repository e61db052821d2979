# corners
# Repair from the clock tree on sees the slow corner for setup and the fast one for hold.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 17
# hold at the fast corner that the routed block is repaired to, on its extracted wires
export ROUTE_HOLD_MARGIN = 12

# clock tree
export CLOCK_TREE_SDC = $(DESIGN_DIR)/../constraints/flow.sdc
CTS_LIMIT_ARGS ?=
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets $(CTS_LIMIT_ARGS)
export PRE_CTS_TCL = $(DESIGN_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl

# global route
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route_global_report.tcl

# detailed route and fill
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/route_detail.tcl
export POST_FILLCELL_TCL = $(DESIGN_DIR)/fill.tcl

# final report and GDS
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final.tcl
export GDS_ALLOW_EMPTY = fake.*
