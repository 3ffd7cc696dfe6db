# Port registers towards the mean clock arrival
# Port budgets count from the mean arrival at the registers, and sign-off holds
# the registers on port paths within 5% of the period of it. The tree builder
# balances gated branches coarsely, so a clock gate whose registers sit on the
# element bus can land 100 ps after the mean, which the locked minimum input
# delay of 0 turns into hold padding on every bit. Each clock gate whose port
# registers arrive on average more than PORT_CLOCK_TOLERANCE ps from the mean
# takes its clock from another net of the free-running tree, one whose arrival
# moves them towards the mean. Sourced from post_cts.tcl, with the SDC read and
# parasitics estimated; it needs ::post_cts_taps (free tree nets with their
# arrival and place) and ::post_cts_dbu.

set tolerance 20.0
if {[info exists ::env(PORT_CLOCK_TOLERANCE)]} {
  set tolerance $::env(PORT_CLOCK_TOLERANCE)
}

# Register latency in ps, by instance name
proc register_latencies {} {
  set found [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [$pin instance]
    if {[[$inst cell] name] eq "vsr_tile"} continue
    dict set found [[sta::sta_to_db_inst $inst] getName] [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  return $found
}

# Registers on the core clock's port paths, found through the netlist:
# forward from the input ports and backward from the output ports, through
# combinational cells, to the first flip-flops
proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc port_register_names {} {
  set block [ord::get_db_block]
  set names {}
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {![string match {elem_*} [$bterm getName]] && ![string match {cmd_*} [$bterm getName]] \
        && [$bterm getName] ne "res_ready"} continue
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    lappend queue [$bterm getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked]} continue
      set inst [$iterm getInst]
      if {[string match "ICG*" [[$inst getMaster] getName]]} continue
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[is_flop $inst]} {
        lappend names [$inst getName]
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {![string match {res_*} [$bterm getName]] && [$bterm getName] ni {elem_ready cmd_ready}} continue
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    lappend queue [$bterm getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[is_flop $inst]} {
      lappend names [$inst getName]
    } elseif {![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![$input isClocked]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $names]
}

# The clock gate above a register: walk up its clock net through buffers
proc gate_above {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      set net [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 20 && $net ne "" && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match "ICG*" $master]} {
      return [$cell getName]
    }
    if {![regexp {^(BUF|CLKBUF|HB)} $master]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc port_spread {latencies names mean} {
  set worst 0.0
  set outside 0
  foreach name $names {
    if {![dict exists $latencies $name]} continue
    set offset [expr {[dict get $latencies $name] - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) > 55.5} {
      incr outside
    }
  }
  return [list $worst $outside]
}

set latencies [register_latencies]
set values [dict values $latencies]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set names [port_register_names]
lassign [port_spread $latencies $names $mean] worst outside
puts "port_clocks: [llength $names] port registers, mean latency [format %.1f $mean] ps,\
  worst offset [format %.1f $worst] ps, $outside outside 55.5 ps"

# Port registers by clock gate
set groups [dict create]
foreach name $names {
  if {![dict exists $latencies $name]} continue
  set gate [gate_above $name]
  if {$gate eq ""} continue
  dict lappend groups $gate [dict get $latencies $name]
}

# Move each gate whose port registers sit off the mean
# The second pass (after the tiles' chains) moves gates only when a port
# register lies outside the window: in run 019 it moved 29 gates with none
# outside, which raised the mean by 3 ps and the worst offset by 2.5 ps.
set block [ord::get_db_block]
set moved {}
set skip_gates [expr {[info exists ::port_clocks_second_pass] && $outside == 0}]
dict for {gate offsets} $groups {
  if {$skip_gates} break
  set gate_mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  set shift [expr {$gate_mean - $mean}]
  if {abs($shift) <= $tolerance} continue
  set inst [$block findInst $gate]
  set clock_pin [$inst findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set input_arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
  lassign [$inst getLocation] gx gy
  set want [expr {$input_arrival - $shift}]
  set best ""
  set best_cost 1e9
  foreach tap $::post_cts_taps {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - $gx) + abs($y - $gy)) / double($::post_cts_dbu)}]
    set cost [expr {abs($arrival + 0.25 * $distance - $want) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best eq "" || $best eq [$clock_pin getNet]} continue
  $clock_pin disconnect
  $clock_pin connect $best
  lappend moved "$gate [format %+.0f $shift]"
}
puts "port_clocks: [llength $moved] clock gates moved: $moved"

proc port_clocks_measure {names} {
  set latencies [register_latencies]
  set values [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lassign [port_spread $latencies $names $mean] worst outside
  return [list $latencies $mean $worst $outside]
}

if {[llength $moved]} {
  detailed_placement
  estimate_parasitics -placement
  lassign [port_clocks_measure $names] latencies mean worst outside
  puts "port_clocks: after the gate moves, mean latency [format %.1f $mean] ps,\
    worst offset [format %.1f $worst] ps, $outside outside 55.5 ps"
}

# Port registers on the free-running tree, by the leaf buffer that clocks them
# A register without a clock gate takes another arrival only with its leaf:
# the leaf buffer takes its input from another net of the free-running tree,
# as a clock gate does above, shifted so as to centre its port registers'
# offsets. Only a leaf whose port registers reach beyond PORT_LEAF_WINDOW ps
# moves (run 018: 105 port registers, mostly the result stage's head-lane
# selects near the south edge, sat 40 to 98 ps late after the gate moves).
set leaf_window 35.0
if {[info exists ::env(PORT_LEAF_WINDOW)]} {
  set leaf_window $::env(PORT_LEAF_WINDOW)
}
set free_net_names [dict create]
foreach tap $::post_cts_taps {
  dict set free_net_names [[lindex $tap 0] getName] 1
}
set leaves [dict create]
foreach name $names {
  if {![dict exists $latencies $name]} continue
  set inst [$block findInst $name]
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "" || $net eq "NULL" || ![dict exists $free_net_names [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} continue
  dict lappend leaves [[$driver getInst] getName] [expr {[dict get $latencies $name] - $mean}]
}
set leaf_moves {}
dict for {leaf offsets} $leaves {
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  if {max(abs($low), abs($high)) <= $leaf_window} continue
  set shift [expr {($low + $high) / 2.0}]
  set inst [$block findInst $leaf]
  set input ""
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input $iterm
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output_net [$iterm getNet]
    }
  }
  if {$input eq "" || $output_net eq ""} continue
  # A leaf drives no buffer of the tree, so no net of the tree lies below it
  set leaf_only 1
  foreach sink [$output_net getITerms] {
    if {[$sink isInputSignal] && [is_tree_buffer [$sink getInst]]} {
      set leaf_only 0
    }
  }
  if {!$leaf_only} continue
  set input_driver [[$input getNet] getFirstOutput]
  if {$input_driver eq "NULL"} continue
  set input_arrival [get_property [get_pins "[[$input_driver getInst] getName]/[[$input_driver getMTerm] getName]"] arrival_max_rise]
  lassign [$inst getLocation] lx ly
  set want [expr {$input_arrival - $shift}]
  set best ""
  set best_cost 1e9
  foreach tap $::post_cts_taps {
    lassign $tap net arrival x y
    if {$net eq $output_net} continue
    set distance [expr {(abs($x - $lx) + abs($y - $ly)) / double($::post_cts_dbu)}]
    set cost [expr {abs($arrival + 0.25 * $distance - $want) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best eq "" || $best eq [$input getNet]} continue
  $input disconnect
  $input connect $best
  lappend leaf_moves "$leaf [format %+.0f $shift]"
}
puts "port_clocks: [llength $leaf_moves] leaf buffers moved: $leaf_moves"

if {[llength $leaf_moves]} {
  estimate_parasitics -placement
  lassign [port_clocks_measure $names] latencies mean worst outside
  puts "port_clocks: after the leaf moves, mean latency [format %.1f $mean] ps,\
    worst offset [format %.1f $worst] ps, $outside outside 55.5 ps"
}
set ::port_clocks_mean $mean
