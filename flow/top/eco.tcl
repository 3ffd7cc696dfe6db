# Fix-up of the routed top: slew, then hold, on extracted parasitics
# The routed top of run 019 ended with hold misses at all three corners (worst
# -30.0 ps at SS, 293 endpoints at FF) and 38 pins over the slew limit at SS,
# which the repairs at the clock tree and global route, on estimated wires,
# had not seen. This stage reads the parasitics that eco_extract.tcl wrote,
# repairs slew and hold, legalizes only the new and changed cells, and routes
# again only the nets whose pins changed or moved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Port budgets count from the routed tree's mean arrival, as at sign-off
set_propagated_clock [all_clocks]
# One extraction corner serves both timing corners; each reads it, so that the
# fast corner's hold sees it too.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_in.spef
}
set ::clock_tree_built 1
source $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]

proc eco_report {when} {
  puts "eco: $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "eco: $when: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints failing"
  report_check_types -max_slew -max_capacitance -violators
}
eco_report "before the fix-up"

# The placement before, to find new, moved and resized cells after
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10

# Only new and changed cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again
set touched [dict create]
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    incr changed_cells
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $new_cells new cells, $changed_cells moved or resized, [dict size $touched] nets routed again"
global_route -end_incremental

set_propagated_clock [all_clocks]
set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend arguments -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend arguments -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$arguments
if {![design_is_routed]} {
  error "eco: the design has unrouted nets after the fix-up"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
