# Figures of a stage for the run table
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FIGURES_ODB)
read_sdc $::env(SDC_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Timing over both corners
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Cells, Vt and area, without taps, fill and decap
set cells 0
set slvt 0
set flops 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [expr {$area / $dbu / $dbu}]

puts [format "figures: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup $tns $hold]
puts [format "figures: %d cells, %d flip-flops, %.1f%% SLVT, cell area %.1f um2" \
  $cells $flops [expr {100.0 * $slvt / $cells}] $area]
puts [format "figures,%s,%.1f,%.1f,%.1f,%.1f,%d" \
  [file rootname $::env(FIGURES_ODB)] $setup $tns $hold $area $cells]
