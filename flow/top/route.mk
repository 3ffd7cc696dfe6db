# vsr top clock tree, routing and finishing settings

# Clock tree: BUFx12 drivers, wire estimate on M5
# The tiles' clock pins are fed after the tree, balanced against the insertion
# delay that their Liberty view gives.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export COMMON_DIR
export SETUP_SLACK_MARGIN = 10

# Routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/pre_global_route.tcl
export SKIP_REPORT_METRICS = 1
export ADDITIONAL_GDS = $(TOP_TILE_GDS)
export TOP_TILE_VIEWS TOP_TILE_GDS

# Global route may end with overflow only in an experiment (pre_global_route.tcl)
export TOP_GRT_ALLOW_CONGESTION ?= 0

# Fix-up after detailed routing (eco_extract.tcl, eco.tcl): slew margin in
# percent, hold margin in ps
export ECO_SLEW_MARGIN ?= 10
export ECO_HOLD_MARGIN ?= 8
