# Top clock tree completion
global tile_clock_pins
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set buffer_width [$buffer_master getWidth]

# Read the tiles' insertion delay from their view
# The view gives the clock pin's min and max tree path; the tile's registers
# sit at their mean.
set handle [open $::env(TOP_TILE_VIEWS)/vsr_tile_slow.lib]
set liberty [read $handle]
close $handle
set paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $liberty]
if {[llength $paths] != 4} {
  error "post_cts: no clock tree paths in the tile view"
}
set insertion [expr {([lindex $paths 1] + [lindex $paths 3]) / 2.0}]
puts "post_cts: tile insertion delay [format %.1f $insertion] ps"

# Place a buffer at a point, clear of the macros
proc place_clock_buffer {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Time the register tree
set ::clock_tree_built 1
source $::env(SDC_SOURCE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set latencies {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  if {[[[$pin instance] cell] name] ne "vsr_tile"} {
    lappend latencies [lindex [dict values $corners] 0]
  }
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] * 1e12}]
set target [expr {$mean - $insertion}]
puts "post_cts: register latency mean [format %.1f $mean] ps, tile pin target [format %.1f $target] ps"

# Nets of the free-running tree: from the clock port through buffers and
# inverters, up to the clock gates, registers and macros
proc is_tree_buffer {inst} {
  return [regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]
}
set root [[$block findBTerm clk] getNet]
set free_nets {}
set queue [list $root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_tree_buffer $inst]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend free_nets [$output getNet]
        lappend queue [$output getNet]
      }
    }
  }
}
puts "post_cts: [llength $free_nets] nets in the free-running tree"

# Arrival and place of each free net's driver
set ::post_cts_dbu [$block getDbUnitsPerMicron]
set ::post_cts_taps {}
foreach net $free_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  lassign [[$driver getInst] getLocation] x y
  lappend ::post_cts_taps [list $net $arrival $x $y]
}

# Port registers towards the mean, then the tiles to the new mean
source [file join [file dirname [info script]] port_clocks.tcl]
set mean $::port_clocks_mean
set target [expr {$mean - $insertion}]
puts "post_cts: register latency mean [format %.1f $mean] ps, tile pin target [format %.1f $target] ps"

# Each tile's clock pin gets its own driver, tapped from the free net whose
# arrival, with the driver and the wire to the pin, comes nearest the target.
# The estimate counts 20 ps for the driver and 0.25 ps a micron of distance;
# each later pass corrects it by the error that the tile's last tap showed.
proc tile_pin_arrival {index} {
  set pin [get_pins -of_objects [get_nets clk_tile_$index] -filter "direction == input"]
  return [get_property $pin arrival_max_rise]
}
proc choose_tap {px py want} {
  set dbu $::post_cts_dbu
  set best {}
  set best_cost 1e9
  foreach tap $::post_cts_taps {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    set estimate [expr {$arrival + 20.0 + 0.25 * $distance}]
    set cost [expr {abs($estimate - $want) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $estimate $distance]
    }
  }
  return $best
}

set drivers {}
foreach entry $tile_clock_pins {
  lassign $entry name original
  set tile [$block findInst $name]
  set iterm [$tile findITerm clk]
  set index [llength $drivers]
  set net [odb::dbNet_create $block clk_tile_$index]
  $net setSigType CLOCK
  set driver [odb::dbInst_create $block $buffer_master clk_tile_driver_$index]
  [$driver findITerm Y] connect $net
  $iterm connect $net
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  place_clock_buffer $driver $px [expr {$py + 2 * [$buffer_master getHeight]}]
  lappend drivers [list $index $driver $px $py]
}

proc connect_tap {driver net} {
  set input [$driver findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

set correction [dict create]
set best [dict create]
foreach entry $drivers {
  dict set correction [lindex $entry 0] 0.0
}
for {set pass 1} {$pass <= 4} {incr pass} {
  set report {}
  foreach entry $drivers {
    lassign $entry index driver px py
    lassign [choose_tap $px $py [expr {$target - [dict get $correction $index]}]] net estimate distance
    connect_tap $driver $net
    dict set estimates $index [expr {$estimate + [dict get $correction $index]}]
    dict set chosen $index $net
    lappend report "tile $index [$net getName] ([format %.0f $distance] um)"
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set worst 0.0
  foreach entry $drivers {
    lassign $entry index driver px py
    set arrival [tile_pin_arrival $index]
    set miss [expr {abs($arrival - $target)}]
    if {![dict exists $best $index] || $miss < [lindex [dict get $best $index] 1]} {
      dict set best $index [list [dict get $chosen $index] $miss]
    }
    # Half the error, so that a tap far away does not swing the next choice
    set error [expr {$arrival - [dict get $estimates $index]}]
    dict set correction $index [expr {[dict get $correction $index] + 0.5 * $error}]
    set worst [expr {max($worst, $miss)}]
    lappend report "tile $index at [format %.1f $arrival]"
  }
  puts "post_cts: tile tap pass $pass: $report"
  if {$worst <= 10.0} {
    break
  }
}

# Keep each tile's best tap
foreach entry $drivers {
  lassign $entry index driver px py
  connect_tap $driver [lindex [dict get $best $index] 0]
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach entry $drivers {
  lassign $entry index driver px py
  puts "post_cts: clock pin of tile $index at [format %.1f [tile_pin_arrival $index]] ps\
    from [[[$driver findITerm A] getNet] getName]"
}

# Repair timing with the SDC sourced again
source $::env(COMMON_DIR)/post_cts.tcl
