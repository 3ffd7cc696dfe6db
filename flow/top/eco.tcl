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
set changed {}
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
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# The cells that abut a new or changed cell get new pin access too: the router
# stopped on run 019's fix-up with a flip-flop's scan enable pin left without
# an access point (DRT-1231), on a net that no repair had touched. Their nets
# are routed again as well.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  foreach y [list [$box yMin] [expr {[$box yMin] - [$box getDY]}] [expr {[$box yMin] + [$box getDY]}]] {
    if {![dict exists $rows $y]} continue
    foreach entry [dict get $rows $y] {
      lassign $entry x0 x1 other
      if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} continue
      incr neighbours
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        # Clock nets keep their wires unless a repair touched them
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
}
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires [dict values $touched]
puts "eco: $new_cells new cells, $changed_cells moved or resized, $neighbours cells beside them,\
  [dict size $touched] nets routed again"
global_route -end_incremental

set_propagated_clock [all_clocks]
set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend arguments -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend arguments -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
# A pin left without an access point (DRT-1231) stops the router: its net
# loses its wires too, and the router runs again, up to three times.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$arguments} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt >= 3 || [llength $pins] == 0} {
    error "eco: detailed route failed: $message"
  }
  set nets {}
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  puts "eco: attempt $attempt stopped on [llength $nets] pins without access; their nets lose their wires"
  # Their guides from global route stay in the database
  destroy_wires $nets
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets after the fix-up"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
