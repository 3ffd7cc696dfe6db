# Flat timing of the top and its tiles

proc fail {message} {
  puts "flat_sta: FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set"
}

proc readable {path} {
  if {![file readable $path]} {
    fail "missing file $path"
  }
  return $path
}

proc has_loads {driver} {
  set found 0
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin ne $driver && [$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

proc constant {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

proc stopped_register {pin} {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set stopped 0
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q" && [constant [$edge from_pin]]} {
      set stopped 1
    }
  }
  $edges finish
  return $stopped
}

# True of a constant pin, of a check against a stopped clock, and of a pin that only
# constants and stopped registers drive
proc idle {pin} {
  if {[constant $pin]} {
    return 1
  }
  set checks 0
  set running 0
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      incr checks
      if {![constant [$edge from_pin]]} {
        set running 1
      }
    }
  }
  $edges finish
  if {$checks && !$running} {
    return 1
  }
  set starts [get_fanin -to $pin -flat -startpoints_only]
  foreach start $starts {
    if {![constant $start] && ![stopped_register $start]} {
      return 0
    }
  }
  return [expr {[llength $starts] > 0}]
}

# Read the session's settings
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top [setting FLAT_TOP vsr]
set tile_master [setting FLAT_TILE_MASTER vsr_tile]
set tile_count [setting FLAT_TILE_COUNT 8]
set parasitics [setting FLAT_PARASITICS extracted]
set clock_tree [setting FLAT_CLOCK_TREE 1]
set path_count [setting FLAT_PATHS 5]
set clock_gate_cells [setting FLAT_CLOCK_GATE_CELLS ICG*]
set clock_gate_test_pin [setting FLAT_CLOCK_GATE_TEST_PIN SE]
set clock_gate_enable_pin [setting FLAT_CLOCK_GATE_ENABLE_PIN ENA]
if {$parasitics ni {extracted estimate}} {
  fail "FLAT_PARASITICS is $parasitics, not extracted or estimate"
}
set liberty_files [setting FLAT_LIBERTY]
set sdc [readable [setting FLAT_SDC]]
set top_netlist [readable [setting FLAT_TOP_NETLIST]]
set top_spef [readable [setting FLAT_TOP_SPEF]]
set tile_netlist [readable [setting FLAT_TILE_NETLIST]]
set tile_spef [readable [setting FLAT_TILE_SPEF]]
foreach path $liberty_files {
  readable $path
}
set label flat_${mode}_${corner}
puts "flat_sta: mode $mode, corner $corner, $parasitics parasitics"
if {$parasitics eq "estimate"} {
  puts "flat_sta: estimate: parasitics come from placement, not extraction, so these slacks are estimates"
}
if {!$clock_tree} {
  puts "flat_sta: estimate: clocks are ideal, with no tree built"
}

# Load the corner's Liberty
# The first file sets the session's units, and the ASAP7 cells are in ps and fF.
suppress_msg 1212
foreach path $liberty_files {
  read_liberty $path
}
puts "flat_sta: read [llength $liberty_files] Liberty files"

# Link both levels
# A missing module must stop the link, rather than stand as an empty black box.
read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes $top} result] || !$result} {
  fail "$top does not link: $result"
}
set unlinked 0
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
    incr unlinked
    if {$unlinked <= 10} {
      puts "flat_sta: no Liberty cell for [get_full_name $instance] ([get_property $instance ref_name])"
    }
  }
}
if {$unlinked} {
  fail "$unlinked instances have no Liberty cell"
}
set tiles [get_cells -filter "ref_name == $tile_master" *]
if {[llength $tiles] != $tile_count} {
  fail "[llength $tiles] instances of $tile_master, expected $tile_count"
}
puts "flat_sta: linked $top with [llength $tiles] copies of $tile_master"

# Read parasitics, each tile copy under its own instance
if {[catch {read_spef $top_spef} result]} {
  fail "$top_spef: $result"
}
foreach tile $tiles {
  if {[catch {read_spef -path [get_full_name $tile] $tile_spef} result]} {
    fail "$tile_spef: $result"
  }
}
puts "flat_sta: read $top_spef and $tile_spef"

# Check that every loaded net is annotated
# Drivers of nets without loads (unused tie cells and ports) have no wire to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq "" && [get_ports -quiet $name] ne ""} {
    set driver [sta::get_port_pin [get_ports $name]]
  }
  if {$driver eq ""} {
    fail "unannotated driver $name not found"
  }
  if {[has_loads $driver]} {
    incr unannotated
    if {$unannotated <= 10} {
      puts "flat_sta: net of $name has no parasitics"
    }
  }
}
if {$unannotated} {
  fail "$unannotated loaded nets have no parasitics"
}
puts "flat_sta: every loaded net is annotated"

# Constrain the chosen mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $clock_tree
if {[catch {source $sdc} result]} {
  fail "$sdc: $result"
}
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
puts "flat_sta: constraints of mode $mode from $sdc"

# Open every clock gate whose test enable is held at 1
# With its test pin at 1, OpenSTA keeps only the falling arc of an ICG, and it still stops the
# clock of a gate whose enable is tied low (the tree inputs of tile 0). Their registers would go
# untimed in shift mode while the slack looks clean, so both pins are set to X, which keeps both arcs.
suppress_msg 1521
set released {}
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ $clock_gate_cells" *]
foreach gate $clock_gates {
  set test [get_pins -quiet -of_objects $gate -filter "lib_pin_name == $clock_gate_test_pin"]
  if {$test eq "" || [sta::pin_sim_logic_value $test] ne "1"} {
    continue
  }
  dict set released [get_full_name $test] $test
  set enable [get_pins -quiet -of_objects $gate -filter "lib_pin_name == $clock_gate_enable_pin"]
  if {$enable ne "" && [constant $enable]} {
    dict set released [get_full_name $enable] $enable
  }
}
if {[dict size $released]} {
  set_logic_dc [dict values $released]
}
puts "flat_sta: [llength $clock_gates] clock gates, [dict size $released] of their enable pins released to X"

# Check that every endpoint is timed
# Constant pins, checks against a clock that constants stop (the tree inputs of tile 0, for
# one), and endpoints that only a set_max_delay times are left out.
# Asked before any arrival, the timer leaves out the gating checks that it infers.
sta::worst_slack -max
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set unchecked [sta::redirect_string_end]
set untimed 0
foreach line [split $unchecked "\n"] {
  if {![regexp {^  (\S+)$} $line -> name] || [dict exists $released $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin ne "" && ([idle $pin] || [llength [find_timing_paths -to $pin -path_delay max]])} {
    continue
  }
  incr untimed
  if {$untimed <= 10} {
    puts "flat_sta: $name is not timed"
  }
}
if {$untimed} {
  fail "$untimed endpoints or register clock pins are not timed"
}
puts "flat_sta: every endpoint is timed"

# Report the worst paths
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1

# Report slack in ps
set failed 0
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::time_ui_sta [sta::worst_slack -$side]] * 1e12}]
  set total [expr {[sta::time_ui_sta [sta::total_negative_slack -$side]] * 1e12}]
  puts [format "FIGURE %s_%s_wns_ps %.1f" $label $check $worst]
  puts [format "FIGURE %s_%s_tns_ps %.1f" $label $check $total]
  if {$worst < 0} {
    puts [format "flat_sta: FAIL %s slack %.1f ps in mode %s at %s" $check $worst $mode $corner]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "flat_sta: PASS mode $mode at $corner"
