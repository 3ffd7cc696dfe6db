# vsr_tile clock tree, routing and finishing settings

# Clock tree: BUFx12 drivers, wire estimate on M5 (the platform's default is 51 ohm/um, M5 has 19)
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
# Timing repair after the tree, with the SDC sourced again so that port budgets
# count from the mean clock arrival
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
# Flat timing across the hierarchy reads hold inside a tile 4 to 6 ps worse than alone
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 10

# Routing and finishing
export SKIP_REPORT_METRICS = 1
