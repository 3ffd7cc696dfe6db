# Fix-up of the routed top by new cells and new wires, for what the fix-up by
# cell flavour (flavour_eco.tcl) cannot mend: it reads that stage's result
# (ECO_INPUT) with the routed top's parasitics (ECO_SPEF) at SS, TT and FF,
# and takes these steps, each listed in reports/5_5_route_eco.txt:
#  1. port skew: a port register more than ROUTE_ECO_PORT_SKEW ps after the
#     port registers' mean at SS loses a link of its clock path: the buffer
#     nearest the leaf that drives one clock buffer alone, whose removal is
#     estimated to take no port register below it more than
#     ROUTE_ECO_PORT_SKEW_GUARD ps before the mean;
#  2. clock slew: the flip-flops' and macros' clock pins over
#     ROUTE_ECO_CLOCK_SLEW ps at TT, in clusters of one leaf (pins within
#     ROUTE_ECO_CLUSTER um of each other), move with the leaf's pins within
#     ROUTE_ECO_CLUSTER um of them to a buffer of the same parent net nearer
#     to them: an existing one at least ROUTE_ECO_NEARER um nearer, or else
#     a copy of the leaf's buffer placed at their centre;
#  3. slew and capacitance: a load pin over ROUTE_ECO_SLEW ps at SS, or a
#     driver over its capacitance limit less ROUTE_ECO_CAP_MARGIN percent,
#     gets a buffer (ROUTE_ECO_BUFFER) halfway along its wire, driving the
#     loads beyond that point;
#  4. setup: a clock gate whose enable misses ROUTE_ECO_SETUP_TARGET ps of
#     setup slack at SS goes one flavour faster (the fix-up by flavour moves
#     data cells only), and one that misses ROUTE_ECO_SKEW_TARGET ps takes
#     its clock through a delay buffer where its registers' paths allow;
#  5. hold at the tiles' outputs: a tile output under ROUTE_ECO_BLOCK_HOLD ps
#     gets a delay buffer at its pin, ahead of all its loads;
#  6. hold after the edits: each endpoint under ROUTE_ECO_HOLD ps gets one,
#     and each endpoint of a path from an input port under
#     ROUTE_ECO_PORT_HOLD ps (6b).
# New cells are legalized with every other cell locked, global route routes
# the changed nets again incrementally, and detailed route routes the whole
# top again from the guides (see below). Fillers go back last; the fix-up by
# flavour then runs again on the result's parasitics (top.mk).
# With ROUTE_ECO_DRY = 1 the stage stops before routing and writes nothing.
set ::eco_library_only 1
set ::env(ECO_SWAPS) $::env(REPORTS_DIR)/5_5_route_eco_swaps.txt
source [file join [file dirname [info script]] eco_settings.tcl]
source [file join [file dirname [info script]] ../common/flavour_eco.tcl]

set port_skew_route [eco_setting ROUTE_ECO_PORT_SKEW 48]
set port_skew_route_guard [eco_setting ROUTE_ECO_PORT_SKEW_GUARD 40]
set clock_slew_route [eco_setting ROUTE_ECO_CLOCK_SLEW 56]
set cluster_um [eco_setting ROUTE_ECO_CLUSTER 25]
set nearer_um [eco_setting ROUTE_ECO_NEARER 30]
# 280 ps leaves 40 ps for the whole top's new detailed route: in run 027
# scan_out[44] was not listed at 300 ps, and read 323.9 ps at sign-off after it.
set slew_route [eco_setting ROUTE_ECO_SLEW 280]
set cap_margin [eco_setting ROUTE_ECO_CAP_MARGIN 3]
set buffer_master [eco_setting ROUTE_ECO_BUFFER BUFx6f_ASAP7_75t_SL]
set setup_route [eco_setting ROUTE_ECO_SETUP_TARGET 3]
set dry [eco_setting ROUTE_ECO_DRY 0]
set ::late_derate [eco_setting ECO_LATE_DERATE 1.05]

set dbu [[$db getTech] getDbUnitsPerMicron]
set log [open $::env(REPORTS_DIR)/5_5_route_eco.txt w]
proc note {text} {
  puts "route eco: $text"
  puts $::log $text
}
# Nets whose pins change, and cells that are new or moved
set ::touched_nets [dict create]
set ::new_cells [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc iterm_xy {iterm} {
  if {[$iterm getBBox] ne "" } {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [centre [$iterm getInst]]
}
proc distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}
proc um {xy} {
  return [format "(%.1f %.1f)" [expr {[lindex $xy 0] / double($::dbu)}] [expr {[lindex $xy 1] / double($::dbu)}]]
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}
# A new cell of master at a location (dbu), legalized later
set ::eco_index 0
proc new_cell {master_name xy prefix} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "route eco: no master $master_name"
  }
  while {[$::block findInst ${prefix}_$::eco_index] ne "NULL"} {
    incr ::eco_index
  }
  set inst [odb::dbInst_create $::block $master ${prefix}_$::eco_index]
  incr ::eco_index
  $inst setLocation [expr {[lindex $xy 0] - [$master getWidth] / 2}] [expr {[lindex $xy 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict set ::new_cells [$inst getName] $inst
  return $inst
}
proc new_net {prefix} {
  while {[$::block findNet ${prefix}_$::eco_index] ne "NULL"} {
    incr ::eco_index
  }
  set net [odb::dbNet_create $::block ${prefix}_$::eco_index]
  incr ::eco_index
  return $net
}

eco_report "before the routed fix-up"
# Global route follows the edits from here, to route again what they change
if {!$dry} {
  remove_fillers
  global_route -start_incremental
}

# 1. Port skew: remove a link of a late register's clock path
set registers [port_registers]
proc port_deviations {registers} {
  set arrivals [port_skew_latencies $registers $::late_derate]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set deviations [dict create]
  dict for {name arrival} $arrivals {
    dict set deviations $name [expr {$arrival - $mean}]
  }
  return $deviations
}
set deviations [port_deviations $registers]
set removed [dict create]
# A register below a removed link waits for the next run's reading
set moved [dict create]
dict for {name deviation} $deviations {
  if {$deviation <= $port_skew_route || [dict exists $moved $name]} continue
  foreach cell [clock_path [dict get $registers $name]] {
    if {![string match BUF* [[$cell getMaster] getName]]} continue
    set output [output_iterm $cell]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] > 0} continue
    set next [[lindex $loads 0] getInst]
    if {![string match BUF* [[$next getMaster] getName]]} continue
    # The link's delay at SS, read from its output's and its input's arrival
    set input [clock_input $cell]
    set delay [expr {([get_property [sta_pin $output] arrival_max_rise] - \
      [get_property [sta_pin $input] arrival_max_rise]) / $late_derate}]
    set allowed 1
    set below 0
    foreach sink [clock_sinks $cell] {
      if {![dict exists $deviations $sink]} continue
      incr below
      if {[dict get $deviations $sink] - $delay < -$port_skew_route_guard} {
        set allowed 0
        break
      }
    }
    if {!$allowed} continue
    foreach sink [clock_sinks $cell] {
      dict set moved $sink 1
    }
    set cell_name [$cell getName]
    # The link goes: its load joins its input's net
    set in_net [$input getNet]
    set out_net [$output getNet]
    set load [lindex $loads 0]
    $load disconnect
    $load connect $in_net
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out_net
    touch $in_net
    dict set removed $cell_name 1
    note "port skew: $cell_name removed for $name ([format %+.1f $deviation] ps), a link of\
      [format %.1f $delay] ps above $below port registers"
    break
  }
}
if {[dict size $removed]} {
  set deviations [port_deviations $registers]
  set worst [lrange [lsort -stride 2 -index 1 -real -decreasing $deviations] 0 1]
  set best [lrange [lsort -stride 2 -index 1 -real -increasing $deviations] 0 1]
  note "port skew: latest $worst, earliest $best (wires of changed nets not yet counted)"
}

# 2. Clock slew at TT, at flip-flops' and macros' clock pins. A clock gate's
# clock pin is left: moving one moved its registers' clock by 30 ps and more
# in a trial on run 024, which the tree had balanced around its slow input.
set over [clock_slew_over typical $clock_slew_route]
set leaves [dict create]
dict for {pin slew} $over {
  set iterm [find_iterm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    note "clock slew: clock gate pin $pin ([format %.1f $slew] ps) left"
    continue
  }
  dict lappend leaves [[$iterm getNet] getName] $iterm
}
dict for {net_name far} $leaves {
  set net [$block findNet $net_name]
  set driver_iterm [$net getFirstOutput]
  if {$driver_iterm eq "NULL"} continue
  set driver [$driver_iterm getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    note "clock slew: $net_name is driven by [[$driver getMaster] getName], left"
    continue
  }
  set parent [[clock_input $driver] getNet]
  # The pins over the target in clusters: a pin within ROUTE_ECO_CLUSTER um of
  # one in a cluster joins it. In run 027 one leaf's slow pins lay north and
  # south of tile 5, the copy's place at their common centre fell inside the
  # tile, and legalizing it 33 um south left the northern pins at 94 ps.
  set clusters {}
  foreach f $far {
    set joined {}
    set rest {}
    foreach cluster $clusters {
      set near 0
      foreach g $cluster {
        if {[distance [iterm_xy $f] [iterm_xy $g]] <= $cluster_um} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$cluster
      } else {
        lappend rest $cluster
      }
    }
    set clusters [linsert $rest end [linsert $joined end $f]]
  }
  set taken {}
  foreach cluster $clusters {
    # The cluster's pins and the leaf's pins near them
    set group {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || $iterm in $taken} continue
      foreach f $cluster {
        if {[distance [iterm_xy $iterm] [iterm_xy $f]] <= $cluster_um} {
          lappend group $iterm
          lappend taken $iterm
          break
        }
      }
    }
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [iterm_xy $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set xy [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    set own [distance [centre $driver] $xy]
    # A buffer of the same parent net nearer to them
    set best NULL
    set best_distance [expr {$own - $nearer_um}]
    foreach iterm [$parent getITerms] {
      if {![$iterm isInputSignal]} continue
      set other [$iterm getInst]
      if {$other eq $driver || [$other getMaster] ne [$driver getMaster]} continue
      set d [distance [centre $other] $xy]
      if {$d < $best_distance} {
        set best $other
        set best_distance $d
      }
    }
    if {$best eq "NULL"} {
      set best [new_cell [[$driver getMaster] getName] $xy clkbuf_eco]
      [$best findITerm A] connect $parent
      set target [new_net clknet_eco]
      [$best findITerm Y] connect $target
      touch $parent
      set how "a new copy at [um $xy]"
    } else {
      set target [[output_iterm $best] getNet]
      set how "[$best getName], [format %.1f $best_distance] um from them"
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $target
    }
    touch $net
    touch $target
    note "clock slew: [llength $group] pins of $net_name ([format %.1f $own] um from [$driver getName],\
      worst [format %.1f [tcl::mathfunc::max {*}[lmap f $cluster { dict get $over [get_full_name [sta_pin $f]] }]]] ps)\
      moved to $how"
  }
}

# 3. Slew and capacitance at SS on signal nets. Drivers near their
# capacitance limit, from the checker's worst pins at SS and FF
proc cap_near {margin} {
  set drivers {}
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -max_count 100 -scenes $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> pin limit cap]} {
        if {$cap > $limit * (100.0 - $margin) / 100.0} {
          lappend drivers $pin
        }
      }
    }
  }
  return [lsort -unique $drivers]
}
set targets [dict create]
foreach pin [cap_near $cap_margin] {
  set iterm [find_iterm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  dict set targets [$net getName] $net
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set over 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [get_property [sta_pin $iterm] slew_max] > $slew_route} {
      set over 1
      break
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [get_property [get_ports [$bterm getName]] slew_max] > $slew_route} {
      set over 1
    }
  }
  if {$over} {
    dict set targets [$net getName] $net
  }
}
dict for {name net} $targets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    # Driven from an input port
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    if {$driver eq "NULL"} {
      note "slew: $name has no driver, left"
      continue
    }
    set box [$driver getBBox]
    set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set driver_name "port [$driver getName]"
  } else {
    set from [iterm_xy $driver]
    set driver_name "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
  }
  # The loads, cell pins and output ports, with their distance from the driver
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm [iterm_xy $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend loads [list $bterm [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set far_distance 0
  foreach load $loads {
    set far_distance [expr {max($far_distance, [distance $from [lindex $load 1]])}]
  }
  # The loads beyond half the farthest distance, and the point halfway to their centre
  set beyond {}
  set sx 0
  set sy 0
  foreach load $loads {
    if {[distance $from [lindex $load 1]] >= $far_distance / 2.0} {
      lappend beyond [lindex $load 0]
      set sx [expr {$sx + [lindex $load 1 0]}]
      set sy [expr {$sy + [lindex $load 1 1]}]
    }
  }
  set to [list [expr {$sx / [llength $beyond]}] [expr {$sy / [llength $beyond]}]]
  set xy [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
  set buffer [new_cell $buffer_master $xy rebuffer_eco]
  set new [new_net net_eco]
  foreach load $beyond {
    if {[string match *dbBTerm* $load] && [string match *dbITerm* $driver]} {
      # An output port keeps its net's name: the driver moves to a new net
      set keep [new_net net_eco]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $iterm ni $beyond} {
          $iterm disconnect
          $iterm connect $keep
        }
      }
      $driver disconnect
      $driver connect $keep
      [$buffer findITerm A] connect $keep
      odb::dbNet_destroy $new
      set new $net
      touch $keep
      break
    }
  }
  if {$new ne $net} {
    foreach load $beyond {
      $load disconnect
      $load connect $new
    }
    [$buffer findITerm A] connect $net
  }
  [$buffer findITerm Y] connect $new
  touch $net
  touch $new
  note "slew: $name, [llength $beyond] of [llength $loads] loads [format %.1f $far_distance] um away,\
    driven by $driver_name: [$buffer getName] at [um $xy]"
}

# 4. Setup at clock gates' enables
foreach end [find_timing_paths -path_delay max -slack_max [expr {$setup_route * 1.0}] -group_path_count 100 -endpoint_path_count 1] {
  set pin [$end pin]
  if {[get_name [$pin port]] ne "ENA"} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[swap_faster route_setup $inst]} {
    note "setup: clock gate [$inst getName] to [[$inst getMaster] getName] ([sta::format_time [$end slack] 1] ps)"
  }
}

# 4b. Setup at clock gates' enables, by the gate's clock: a clock gate whose
# enable misses ROUTE_ECO_SKEW_TARGET ps at SS takes its clock through a
# delay buffer (ROUTE_ECO_SKEW_BUFFER) ahead of its clock pin, and its
# registers with it, where none of them is a port register (port skew) and
# every path launched from them keeps ROUTE_ECO_SKEW_GUARD ps of setup
# slack at SS. Step 6 mends hold on the paths into them. In run 028 the
# enable of _51030_, the feeder's command registers, reads the order_pop
# logic behind elem_valid (six gates) and missed setup after global route,
# while the registers' own paths had over 600 ps to spare.
set skew_target [eco_setting ROUTE_ECO_SKEW_TARGET 0]
set skew_guard [eco_setting ROUTE_ECO_SKEW_GUARD 60]
set skew_buffer [eco_setting ROUTE_ECO_SKEW_BUFFER BUFx2_ASAP7_75t_L]
foreach end [find_timing_paths -path_delay max -slack_max [expr {$skew_target * 1.0}] -group_path_count 100 -endpoint_path_count 1] {
  set pin [$end pin]
  if {[get_name [$pin port]] ne "ENA"} continue
  set gate [sta::sta_to_db_inst [$pin instance]]
  set gate_name [$gate getName]
  set slack [sta::format_time [$end slack] 1]
  set sinks [clock_sinks $gate]
  set ports {}
  foreach sink $sinks {
    if {[dict exists $registers $sink]} {
      lappend ports $sink
    }
  }
  if {[llength $ports]} {
    note "setup: clock gate $gate_name ($slack ps) clocks port registers ([lindex $ports 0]), left"
    continue
  }
  set launch INF
  foreach sink $sinks {
    set inst [$::block findInst $sink]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    foreach path [find_timing_paths -path_delay max -from [sta_pin [$inst findITerm CLK]] -group_path_count 1] {
      set launch [expr {min($launch, [sta::format_time [$path slack] 3])}]
    }
  }
  if {$launch < $skew_guard} {
    note "setup: clock gate $gate_name ($slack ps) left, its registers' paths have\
      [format %.1f $launch] ps"
    continue
  }
  set clock [$gate findITerm CLK]
  set net [$clock getNet]
  set buffer [new_cell $skew_buffer [iterm_xy $clock] clkdelay_eco]
  set new [new_net clknet_eco]
  $new setSigType CLOCK
  $clock disconnect
  $clock connect $new
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new
  touch $net
  touch $new
  note "setup: [$buffer getName] ahead of clock gate $gate_name's clock ($slack ps;\
    [llength $sinks] registers, whose paths have [format %.1f $launch] ps)"
}

# 5. Hold at the tiles' outputs: flat timing across the hierarchy reads a
# tile output's hold about 10 ps worse than the top does with the tile's
# views (run 024: slice[4]'s out_data[49] at 9.5 ps at the top, -0.3 ps
# flat). Each tile output under ROUTE_ECO_BLOCK_HOLD ps at the top gets a
# delay buffer (ROUTE_ECO_HOLD_BUFFER) at its pin, driving all its loads.
# Run 025 delayed only the worst endpoint behind that pin, and flat timing
# then failed on the next one (-1.8 ps). A pin with less than
# ROUTE_ECO_HOLD_SETUP_GUARD ps of setup slack keeps the endpoint buffer.
set block_hold [eco_setting ROUTE_ECO_BLOCK_HOLD 13]
set hold_setup_guard [eco_setting ROUTE_ECO_HOLD_SETUP_GUARD 40]
set ::hold_buffer [eco_setting ROUTE_ECO_HOLD_BUFFER BUFx2_ASAP7_75t_R]
set ::delayed [dict create]
# A delay buffer ahead of an endpoint's pin
proc delay_endpoint {end_name why} {
  if {[dict exists $::delayed $end_name]} {
    return 0
  }
  set iterm [find_iterm $end_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    note "hold: $end_name ($why) is not a cell's pin, left"
    return 0
  }
  dict set ::delayed $end_name 1
  set net [$iterm getNet]
  set buffer [new_cell $::hold_buffer [iterm_xy $iterm] hold_eco]
  set new [new_net net_eco]
  $iterm disconnect
  $iterm connect $new
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new
  touch $net
  touch $new
  note "hold: [$buffer getName] ahead of $end_name ($why)"
  return 1
}
# A delay buffer after a driver's pin: the driver moves to a new net, so
# the loads and any port keep theirs
proc delay_driver {pin_name why} {
  set iterm [find_iterm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    note "hold: $pin_name ($why) is not a cell's pin, left"
    return 0
  }
  set net [$iterm getNet]
  set buffer [new_cell $::hold_buffer [iterm_xy $iterm] hold_eco]
  set new [new_net net_eco]
  $iterm disconnect
  $iterm connect $new
  [$buffer findITerm A] connect $new
  [$buffer findITerm Y] connect $net
  touch $net
  touch $new
  note "hold: [$buffer getName] after $pin_name ($why), driving [llength [$net getITerms]] pins"
  return 1
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == vsr_tile" *] -filter "direction == output"] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack >= $block_hold} continue
  set pin_name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  set why "[format %.1f $slack] ps of hold and [format %.1f $setup] ps of setup at the top"
  if {$setup >= $hold_setup_guard} {
    delay_driver $pin_name $why
    continue
  }
  foreach end [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1] {
    delay_endpoint [get_full_name [$end pin]] "$pin_name, $why"
  }
}

# 6. Hold after the edits: a removed link (step 1) clocks its registers
# earlier, so paths that they launch lose hold. This reading counts the
# changed clock nets without their wires, so the loss is read in full: each
# endpoint under ROUTE_ECO_HOLD ps of hold at any corner, with at least
# ROUTE_ECO_HOLD_SETUP_GUARD ps of setup slack, gets a delay buffer. The fix-up
# by flavour then repairs hold on the routed result.
set hold_route [eco_setting ROUTE_ECO_HOLD 0]
set ends {}
foreach end [find_timing_paths -path_delay min -slack_max $hold_route -group_path_count 1000 -endpoint_path_count 1] {
  lappend ends [list [get_full_name [$end pin]] [sta::format_time [$end slack] 3]]
}
foreach item $ends {
  lassign $item end_name slack
  set setup [get_property [get_pins $end_name] slack_max]
  if {$setup < $hold_setup_guard} {
    note "hold: $end_name ([format %.1f $slack] ps) has [format %.1f $setup] ps of setup slack, left"
    continue
  }
  delay_endpoint $end_name "[format %.1f $slack] ps of hold after the edits"
}

# 6b. Hold from the input ports. Flat timing across the hierarchy counts the
# port budgets from the mean clock arrival of every register, the tiles'
# included; at FF in run 028 that mean lay 5.6 ps before the top's own, and
# cmd_valid into sequencer.command_pending read -3.1 ps flat against +2.5 ps
# at the top. Its data cells were already of the R flavour, so the fix-up by
# flavour had none to slow. Each endpoint of a path from an input port (the
# clocks and the scan enable left out) under ROUTE_ECO_PORT_HOLD ps of hold at
# any corner, with ROUTE_ECO_HOLD_SETUP_GUARD ps of setup slack, gets a delay
# buffer. This reading comes before the new wires: res_ready into
# result.head_lane[30] read over 12 ps here and 3.7 ps at sign-off (its data
# cells all R), hence 20 ps.
set port_hold_route [eco_setting ROUTE_ECO_PORT_HOLD 20]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] eq "scan_en"} continue
  lappend inputs $port
}
set ends {}
foreach end [find_timing_paths -from $inputs -path_delay min -slack_max $port_hold_route \
    -group_path_count 1000 -endpoint_path_count 1] {
  lappend ends [list [get_full_name [$end pin]] [sta::format_time [$end slack] 3]]
}
set port_delayed 0
foreach item $ends {
  lassign $item end_name slack
  set setup [get_property [get_pins $end_name] slack_max]
  if {$setup < $hold_setup_guard} {
    note "hold: $end_name ([format %.1f $slack] ps from a port) has [format %.1f $setup] ps of setup slack, left"
    continue
  }
  incr port_delayed [delay_endpoint $end_name "[format %.1f $slack] ps of hold from a port,\
    [format %.1f $setup] ps of setup"]
}
note "hold: [llength $ends] endpoints from input ports under $port_hold_route ps, $port_delayed delayed"

eco_report "after the routed fix-up's edits (wires of changed nets not yet counted)"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
note "[dict size $::new_cells] new cells, [dict size $::touched_nets] nets to route again"
if {$dry} {
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 3 -endpoint_path_count 1] {
    report_checks -path_delay min -to [$end pin] -format full_clock_expanded -digits 1
  }
  close $log
  close $swaps_file
  exit
}

# Legalize the new cells, every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $::new_cells [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name inst} $::new_cells {
  note "placed $name at [um [centre $inst]]"
}
global_connect
# Global route routes the changed nets again. Detailed route on the routed
# top stopped with DRT-1231 (a pin without access point, on a net that was
# not changed) seven minutes in, so every signal wire goes and detailed
# route routes the whole top again from the guides.
global_route -end_incremental
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
note "wires of $destroyed nets removed"
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(RESULTS_DIR)/5_5_route_eco_routed.odb
# Fillers in every flavour that the rows hold: the fix-up by flavour leaves R
# cells, whose implant the platform's L and SL fillers do not continue
# (DPL-0050, "No fillers found for RVTN", in the first try of this stage)
set fillers $::env(FILL_CELLS)
foreach cell $::env(FILL_CELLS) {
  if {[regsub {_ASAP7_75t_L$} $cell {_ASAP7_75t_R} twin] && [$db findMaster $twin] ne "NULL"} {
    lappend fillers $twin
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
close $log
close $swaps_file
write_db $::env(RESULTS_DIR)/5_5_route_eco.odb
