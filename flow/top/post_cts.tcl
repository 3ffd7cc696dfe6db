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

# Feed each tile from the clock root through its own driver
set root [[$block findBTerm clk] getNet]
set root_buffer [$block findInst clkbuf_0_clk]
if {$root_buffer eq "NULL"} {
  error "post_cts: no root buffer clkbuf_0_clk"
}
lassign [$root_buffer getLocation] root_x root_y
set feed [odb::dbNet_create $block clk_tiles]
$feed setSigType CLOCK
set head [odb::dbInst_create $block $buffer_master clk_tiles_head]
[$head findITerm A] connect [[$root_buffer findITerm A] getNet]
[$head findITerm Y] connect $feed
place_clock_buffer $head [expr {$root_x + 2 * $buffer_width}] $root_y

set drivers {}
foreach entry $tile_clock_pins {
  lassign $entry name original
  set tile [$block findInst $name]
  set iterm [$tile findITerm clk]
  set net [odb::dbNet_create $block clk_tile_[llength $drivers]]
  $net setSigType CLOCK
  set driver [odb::dbInst_create $block $buffer_master clk_tile_driver_[llength $drivers]]
  [$driver findITerm A] connect $feed
  [$driver findITerm Y] connect $net
  $iterm connect $net
  set box [$iterm getBBox]
  place_clock_buffer $driver [$box xMin] [expr {[$box yMin] + 2000}]
  lappend drivers [list [llength $drivers] $driver]
}
global_connect
detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Time the new tree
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

# Delay each tile's clock to the target with buffers ahead of its driver
set step_list {}
proc tile_pin_arrival {index} {
  set pin [get_pins -of_objects [get_nets clk_tile_$index] -filter "direction == input"]
  return [get_property $pin arrival_max_rise]
}
foreach entry $drivers {
  lassign $entry index driver
  set arrival [tile_pin_arrival $index]
  set count [expr {max(0, int(round(($target - $arrival) / 17.0)))}]
  set input [[$driver findITerm A] getNet]
  lassign [$driver getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set delay [odb::dbInst_create $block $buffer_master clk_tile_delay_${index}_$step]
    set net [odb::dbNet_create $block clk_tile_delayed_${index}_$step]
    $net setSigType CLOCK
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $net
    place_clock_buffer $delay [expr {$x - ($step + 1) * $buffer_width}] $y
    set input $net
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $input
  lappend step_list "tile $index [format %.0f $arrival]+$count"
}
puts "post_cts: tile delay buffers: $step_list"
global_connect
detailed_placement
estimate_parasitics -placement
foreach entry $drivers {
  lassign $entry index driver
  puts "post_cts: clock pin of tile driver $index at [format %.1f [tile_pin_arrival $index]] ps"
}

# Repair timing with the SDC sourced again
source $::env(COMMON_DIR)/post_cts.tcl
