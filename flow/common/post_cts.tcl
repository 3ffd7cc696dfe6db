# Timing repair after the clock tree
# The port budgets count from the mean clock arrival at the registers, which the
# tree has just fixed, so the SDC is sourced again with the tree marked as built.
# ORFS has unset SDC_FILE by now; SDC_SOURCE names the same file.
set ::clock_tree_built 1
source $::env(SDC_SOURCE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "post_cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper

# Legalize the new and resized cells, and tie their supply pins
detailed_placement
global_connect
estimate_parasitics -placement
puts "post_cts: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew
