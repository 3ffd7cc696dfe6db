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

# Leaf buffers next to their registers
# The tree builder places its buffers as if the tiles were not there, and
# legalization then pushes a buffer that lands on a tile into the nearest
# channel: in run 019, 35 leaf buffers stood 20 to 115 um from the centre of
# their registers, and their nets gave the worst clock slews at sign-off (up to
# 168 ps at TT against 60). Each such leaf moves to the centre of its
# registers; a leaf whose registers spread over more than 120 um is split in
# two by position, a new buffer driving the far half. The spread is judged
# first: in run 023 a leaf that stood at the centre of ten registers spread
# over 241 um was never split, and read 123 ps of clock slew at TT. A clock
# gate counts as a sink like a register (run 023: a leaf 161 um from a gate
# that it fed, 110 ps at the gate's clock pin).
proc leaf_sinks {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|CLKBUF|HB)} [$master getName]] || [$master isBlock]} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}
proc sink_box {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set n [llength $xs]
  return [list [expr {[tcl::mathop::+ {*}$xs] / $n}] [expr {[tcl::mathop::+ {*}$ys] / $n}] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
set dbu [$block getDbUnitsPerMicron]
set moved_leaves 0
set split_leaves 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} continue
  set sinks [leaf_sinks $inst]
  if {[llength $sinks] == 0} continue
  lassign [sink_box $sinks] cx cy x0 x1 y0 y1
  lassign [$inst getLocation] bx by
  set spread [expr {($x1 - $x0) + ($y1 - $y0) > 120 * $dbu && [llength $sinks] >= 2}]
  if {!$spread && abs($cx - $bx) + abs($cy - $by) <= 20 * $dbu} continue
  if {$spread} {
    # Split along the longer side, at the median
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set keyed [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
    set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set half [expr {[llength $ordered] / 2}]
    set near [lrange $ordered 0 [expr {$half - 1}]]
    set far [lrange $ordered $half end]
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
    set net [odb::dbNet_create $block [[[$inst findITerm Y] getNet] getName]_split]
    $net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [sink_box $near] cx cy
    place_clock_buffer $inst $cx $cy
    lassign [sink_box $far] fx fy
    place_clock_buffer $twin $fx $fy
    incr split_leaves
  } else {
    place_clock_buffer $inst $cx $cy
    incr moved_leaves
  }
}
if {$moved_leaves + $split_leaves} {
  global_connect
  detailed_placement
}
puts "post_cts: $moved_leaves leaf buffers moved to their registers, $split_leaves split in two"

# Clock gates that drive an SRAM's clock pin
# An ICGx1 gave 230 ps of slew at the SRAM's clock pin at SS (run 019), against
# sign-off's 60 ps clock slew limit at TT.
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sram_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  foreach sink [[$output getNet] getITerms] {
    if {[[[$sink getInst] getMaster] getName] eq "fakeregfile_128x64"} {
      $inst swapMaster $sram_gate_master
      incr sram_gates
      break
    }
  }
}
if {$sram_gates} {
  detailed_placement
}
puts "post_cts: $sram_gates SRAM clock gates sized to [$sram_gate_master getName]"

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
proc tree_taps {} {
  set block [ord::get_db_block]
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
    # A tile's own driver and chain feed only the tile
    if {[string match clk_tile_* [[$driver getInst] getName]]} continue
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    lassign [[$driver getInst] getLocation] x y
    lappend ::post_cts_taps [list $net $arrival $x $y]
  }
}
tree_taps

# Port registers towards the mean, then the tiles to the new mean
source [file join [file dirname [info script]] port_clocks.tcl]
set mean $::port_clocks_mean
set target [expr {$mean - $insertion}]
puts "post_cts: register latency mean [format %.1f $mean] ps, tile pin target [format %.1f $target] ps"

# Each tile's clock pin gets its own driver, tapped from a free net near the
# pin whose arrival, with the driver and the wire to it, comes just ahead of
# the target; a chain of buffers after the driver makes up the rest.
# The estimate counts 20 ps for the driver and 0.25 ps a micron of distance.
# In run 014 the taps were chosen by arrival alone, up to 370 um away, and
# moved again in every pass: each tap's load shifted the others, and the pins
# landed from 41 ps early to 110 ps late. Here a tap is chosen once, within
# 120 um, and only the chains change between passes; a tap is chosen again
# only where the pin still lands late with no chain.
# A tap may lie up to 120 um from the pin and lead the target by 15 to 120 ps,
# so that a chain holds no more than about six buffers (run 015 tapped the
# clock port's net for tile 6, with 22).
set ::tap_reach 120.0
set ::tap_lead 15.0
set ::tap_depth 120.0
proc choose_tap {px py want} {
  set dbu $::post_cts_dbu
  set early {}
  set early_estimate -1e9
  set any {}
  set any_cost 1e9
  foreach tap $::post_cts_taps {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    set estimate [expr {$arrival + 20.0 + 0.25 * $distance}]
    set cost [expr {abs($estimate - $want) + 0.1 * $distance}]
    if {$cost < $any_cost} {
      set any_cost $cost
      set any [list $net $estimate $distance $x $y]
    }
    if {$distance <= $::tap_reach && $estimate <= $want - $::tap_lead && $estimate >= $want - $::tap_depth
        && $estimate > $early_estimate} {
      set early_estimate $estimate
      set early [list $net $estimate $distance $x $y]
    }
  }
  if {$early ne {}} {
    return $early
  }
  return $any
}

# The tile's clock pin sits on the last net of its chain
proc tile_pin_arrival {index} {
  set pin [get_pins -of_objects [get_nets [dict get $::tile_last_net $index]] -filter "direction == input"]
  return [get_property $pin arrival_max_rise]
}

set drivers {}
set ::tile_last_net [dict create]
set ::tile_pads [dict create]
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
  lappend drivers [list $index $driver $px $py $iterm]
  dict set ::tile_last_net $index clk_tile_$index
  dict set ::tile_pads $index {}
}

proc connect_tap {driver net} {
  set input [$driver findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

# Rebuild a tile's chain with a number of buffers
proc set_chain {index driver pin count} {
  set block [ord::get_db_block]
  foreach pad [dict get $::tile_pads $index] {
    set output [[$pad findITerm Y] getNet]
    odb::dbInst_destroy $pad
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  $pin disconnect
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set net [[$driver findITerm Y] getNet]
  # The chain stands at the tile's pin, so that the last wire is short: in
  # run 022 the chains stood at drivers placed halfway to far taps, and the
  # tiles' clock pins read up to 251 ps of slew at TT.
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 + 2 * [$master getHeight]}]
  set pads {}
  for {set stage 1} {$stage <= $count} {incr stage} {
    set pad [odb::dbInst_create $block $master clk_tile_pad_${index}_$stage]
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block clk_tile_${index}_pad_$stage]
    $net setSigType CLOCK
    [$pad findITerm Y] connect $net
    place_clock_buffer $pad $x [expr {$y + $stage * [$master getHeight]}]
    lappend pads $pad
  }
  $pin connect $net
  dict set ::tile_pads $index $pads
  dict set ::tile_last_net $index [$net getName]
}

# Taps first, then the chains, pass by pass
set correction [dict create]
set chain [dict create]
set stage_delay [dict create]
foreach entry $drivers {
  dict set correction [lindex $entry 0] 0.0
  dict set chain [lindex $entry 0] 0
  dict set stage_delay [lindex $entry 0] 18.0
  dict set least [lindex $entry 0] 0
}
set choose [lmap entry $drivers {lindex $entry 0}]
set last_arrival [dict create]
# Two rounds: the second, after the port registers' second pass, moves only the
# chains, to the mean that pass leaves (run 019 ended the tiles' pins 19 ps
# ahead of it, which came back as hold misses into the top's registers).
for {set round 1} {$round <= 2} {incr round} {
if {$round == 2} {
  # Port registers again, with the tiles' chains on the tree: their load moves
  # the arrivals under their taps (run 018: 34 port registers outside the
  # window before the chains, 85 after). Leaves that feed a tile's driver stay.
  tree_taps
  set ::port_clocks_second_pass 1
  source [file join [file dirname [info script]] port_clocks.tcl]
  set mean $::port_clocks_mean
  set target [expr {$mean - $insertion}]
  puts "post_cts: register latency mean [format %.1f $mean] ps after the second port pass,\
    tile pin target [format %.1f $target] ps"
  set choose {}
}
for {set pass 1} {$pass <= 5} {incr pass} {
  set report {}
  foreach entry $drivers {
    lassign $entry index driver px py pin
    if {$index in $choose} {
      lassign [choose_tap $px $py [expr {$target + [dict get $correction $index]}]] net estimate distance tx ty
      connect_tap $driver $net
      # A far tap's wire is split: the driver stands halfway (run 019 tapped
      # 340 um away for tile 0 and read 326 ps of slew at the driver's input).
      if {$distance > 100.0} {
        place_clock_buffer $driver [expr {($tx + $px) / 2}] [expr {($ty + $py) / 2}]
        # and a chain of at least one buffer at the pin drives the last wire
        dict set least $index 1
      } else {
        dict set least $index 0
        place_clock_buffer $driver $px [expr {$py + 2 * [$buffer_master getHeight]}]
      }
      lappend report "tile $index tap [$net getName] ([format %.0f $distance] um, estimate [format %.0f $estimate])"
    }
    dict set chain $index [expr {max([dict get $least $index], [dict get $chain $index])}]
    set_chain $index $driver $pin [dict get $chain $index]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set worst 0.0
  set choose {}
  foreach entry $drivers {
    lassign $entry index driver px py pin
    set arrival [tile_pin_arrival $index]
    set count [dict get $chain $index]
    lappend report "tile $index at [format %.1f $arrival] with $count buffers"
    set worst [expr {max($worst, abs($arrival - $target))}]
    # A stage's delay, from the last change of the chain
    if {[dict exists $last_arrival $index]} {
      lassign [dict get $last_arrival $index] previous_arrival previous_count
      if {$count != $previous_count} {
        set measured [expr {($arrival - $previous_arrival) / ($count - $previous_count)}]
        # A BUFx12f stage took 17 to 25 ps in run 015; placement moves
        # between passes can make the measure smaller than that.
        dict set stage_delay $index [expr {min(40.0, max(12.0, $measured))}]
      }
    }
    dict set last_arrival $index [list $arrival $count]
    set error [expr {$target - $arrival}]
    set floor [dict get $least $index]
    if {$error < -0.5 * [dict get $stage_delay $index] && $count <= $floor} {
      # Late with the shortest chain: an earlier tap
      dict set correction $index [expr {[dict get $correction $index] + $error}]
      lappend choose $index
      dict unset last_arrival $index
    } else {
      dict set chain $index [expr {max($floor, $count + round($error / [dict get $stage_delay $index]))}]
    }
  }
  puts "post_cts: tile clock round $round pass $pass: $report"
  if {$worst <= 10.0 && [llength $choose] == 0} {
    break
  }
}
}

foreach entry $drivers {
  lassign $entry index driver px py pin
  puts "post_cts: clock pin of tile $index at [format %.1f [tile_pin_arrival $index]] ps\
    from [[[$driver findITerm A] getNet] getName] through [llength [dict get $::tile_pads $index]] buffers"
}

# The tree before repair, for repair experiments and later ECOs
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb

# Hold repair needs more buffers than the resizer's default cap of 20% of the
# instances: in run 015 it stopped at 11,113 (RSZ-0060) with 1,028 element
# input registers, 679 result entries and 461 SRAM inputs among the 2,568
# endpoints that missed hold before repair.
if {[info commands ::repair_timing_helper_flow] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_flow
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_flow -max_buffer_percent 40 {*}$args
  }
}

# Repair timing with the SDC sourced again
source $::env(COMMON_DIR)/post_cts.tcl
