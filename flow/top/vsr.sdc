# vsr constraints
source /opt/signoff/sdc.tcl

# Select the mode
# The flow runs func timing with scan_en left free, so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "vsr.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set clk_period 10000
  set reg_clk_period 10000
} else {
  set clk_period 1111
  set reg_clk_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en per mode
if {$mode eq "func"} {
  # Functional mode: the scan enable is tied low by the test controller.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode: the scan enable is held high for the whole shift.
  set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads
set driver_ports [all_inputs -no_clocks]
if {![info exists ::env(SDC_CLOCK_DRIVER)] || $::env(SDC_CLOCK_DRIVER)} {
  lappend driver_ports [get_ports {clk reg_clk}]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driver_ports
set_load 5 [all_outputs]

# Slew limit on every pin, the cells' own Liberty limit (320 ps). The tiles'
# views carry no limit on their input pins, so without this no repair saw a
# long top wire into a tile: in run 022 tile 0's scan input read 781 ps of
# slew at SS, and the tile's setup time at the pin grew with it.
set_max_transition 320 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets the wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port groups: the last scan chain runs on reg_clk, the others on clk
set resets [get_ports {rst_n reg_rst_n}]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set register_scan_input [get_ports "scan_in\[$last_chain\]"]
set register_scan_output [get_ports "scan_out\[$last_chain\]"]
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set element_inputs [get_ports {elem_valid elem_data* elem_flag*}]
set result_outputs [get_ports {res_valid res_data* res_tag* res_index* res_last}]
set command_inputs [get_ports {cmd_valid cmd_data*}]

# Port budgets against the mean clock arrival
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]
if {$mode eq "shift"} {
  set core_inputs [concat $element_inputs [get_ports res_ready] $command_inputs $core_scan_inputs]
  set core_outputs [concat [get_ports elem_ready] $result_outputs [get_ports cmd_ready] $core_scan_outputs]
  set_input_delay {*}$core_clock -max 2500 $core_inputs
  set_input_delay {*}$core_clock -min 0 $core_inputs
  set_output_delay {*}$core_clock -max 2500 $core_outputs
  set_output_delay {*}$core_clock -min 0 $core_outputs
  set register_inputs [concat $register_inputs $register_scan_input]
  set register_outputs [concat $register_outputs $register_scan_output]
  set_input_delay {*}$register_clock -max 2500 $register_inputs
  set_input_delay {*}$register_clock -min 0 $register_inputs
  set_output_delay {*}$register_clock -max 2500 $register_outputs
  set_output_delay {*}$register_clock -min 0 $register_outputs
} else {
  # Element bus
  set_input_delay {*}$core_clock -max 450 $element_inputs
  set_input_delay {*}$core_clock -min 0 $element_inputs
  set_output_delay {*}$core_clock -max 500 [get_ports elem_ready]
  set_output_delay {*}$core_clock -min 0 [get_ports elem_ready]

  # Result bus
  set_input_delay {*}$core_clock -max 450 [get_ports res_ready]
  set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
  set_output_delay {*}$core_clock -max 500 $result_outputs
  set_output_delay {*}$core_clock -min 0 $result_outputs

  # Command port
  set_input_delay {*}$core_clock -max 600 $command_inputs
  set_input_delay {*}$core_clock -min 0 $command_inputs
  set_output_delay {*}$core_clock -max 600 [get_ports cmd_ready]
  set_output_delay {*}$core_clock -min 0 [get_ports cmd_ready]

  # Register port
  set_input_delay {*}$register_clock -max 2500 $register_inputs
  set_input_delay {*}$register_clock -min 0 $register_inputs
  set_output_delay {*}$register_clock -max 2500 $register_outputs
  set_output_delay {*}$register_clock -min 0 $register_outputs

  # Scan ports are static here and get the shift budget's share of their clock's period.
  set_input_delay {*}$core_clock -max [expr {0.25 * $clk_period}] $core_scan_inputs
  set_input_delay {*}$core_clock -min 0 $core_scan_inputs
  set_output_delay {*}$core_clock -max [expr {0.25 * $clk_period}] $core_scan_outputs
  set_output_delay {*}$core_clock -min 0 $core_scan_outputs
  set_input_delay {*}$register_clock -max [expr {0.25 * $reg_clk_period}] $register_scan_input
  set_input_delay {*}$register_clock -min 0 $register_scan_input
  set_output_delay {*}$register_clock -max [expr {0.25 * $reg_clk_period}] $register_scan_output
  set_output_delay {*}$register_clock -min 0 $register_scan_output
}

# In the flow's mode scan_en is left free, so that shift paths get hold repair, but it
# switches only while the clocks run at the shift rate. Its own paths get nine core cycles
# and no hold check, in both clocks. The func and shift modes time it as it is.
if {$mode eq "flow"} {
  set_max_delay -ignore_clock_latency [expr {9 * $clk_period}] -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# Both resets are asynchronous and feed only reset synchronizers.
# Bound the wire to the first stage to one core period and drop its hold check.
set_max_delay -ignore_clock_latency $clk_period -from $resets
set_false_path -hold -from $resets

# clk and reg_clk are asynchronous. Every crossing goes through a two-flop synchronizer,
# or carries data held stable behind one, so it is bounded to one core period without a hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
