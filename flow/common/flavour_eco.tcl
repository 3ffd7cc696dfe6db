# Fix-up of a routed level by cell flavour alone, on extracted parasitics
#
# ASAP7 draws each cell in three threshold flavours, R, L and SL, on one
# footprint with the same pins and the same metal; only the threshold implant
# differs. A swap between flavours moves no cell and no wire, so this stage
# needs no placement and no detailed routing. A fix-up that inserts buffers
# (the earlier form of this stage) cost a detailed route whose first pass
# covered the whole die, about an hour a pass on the top (run 020).
#
# It reads ECO_INPUT and the parasitics that eco_extract.tcl wrote (ECO_SPEF),
# at SS, TT and FF, and takes the steps that ECO_STEPS names, in this order,
# each checked in the flow's timing:
#  1. clock slew: the driver of each clock pin over ECO_CLOCK_SLEW ps at TT
#     goes one flavour faster (R to L, L to SL);
#  2. port skew: a port register whose clock arrives more than ECO_PORT_SKEW
#     ps after the port registers' mean at SS has the cells of its clock path
#     made faster, from the leaf up, and one more than ECO_PORT_SKEW before
#     it slower;
#  3. slew: the driver of each pin over the slew limit less ECO_SLEW_MARGIN
#     percent at SS goes one flavour faster;
#  4. hold: on each path under ECO_HOLD_MARGIN ps of hold slack at any corner
#     (ECO_PORT_HOLD_MARGIN from a port), the cell of the data path with the
#     most setup slack (at least ECO_SETUP_GUARD ps) goes one flavour slower,
#     in rounds; then, with ECO_SLOW_FLOPS, the launching flip-flop of each
#     path still under ECO_FLOP_HOLD_MARGIN ps (setup slack at least
#     ECO_FLOP_SETUP_GUARD ps). A round that takes setup below
#     ECO_SETUP_FLOOR ps, and below where it began, is undone.
#  Between 3 and 4, with "setup" in ECO_STEPS: the data cells of each path
#     under ECO_SETUP_TARGET ps of setup slack go one flavour faster where
#     their hold slack allows (step 3a below).
# Slower flavours are used only where the flow's Liberty files hold them at
# every corner (the level's SLOW_LIB_FILES and FAST_LIB_FILES, and here TT).
# Each swap is listed in reports/5_4_eco_swaps.txt; the result is
# results/5_4_eco.odb.

# Three corners: clock slew is judged at TT. ECO_TYPICAL_LIBS adds the
# macros' typical views.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set ::env(CORNERS) "slow typical fast"
set rvt_tt {}
foreach lib $::env(SLOW_LIB_FILES) {
  if {[regexp {asap7sc7p5t_[A-Z]+_RVT_SS_} [file tail $lib]]} {
    lappend rvt_tt [file join [file dirname $lib] [string map {_SS_ _TT_} [file tail $lib]]]
  }
}
set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $rvt_tt \
  [expr {[info exists ::env(ECO_TYPICAL_LIBS)] ? $::env(ECO_TYPICAL_LIBS) : ""}]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set db [ord::get_db]
set block [ord::get_db_block]
# The R flavour's layout, for the slower buffers and inverters
if {[$db findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}

set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]

proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set clock_slew_target [eco_setting ECO_CLOCK_SLEW 55]
set port_skew_target [eco_setting ECO_PORT_SKEW 42]
set slew_margin [eco_setting ECO_SLEW_MARGIN 5]
set hold_margin [eco_setting ECO_HOLD_MARGIN 3]
set setup_guard [eco_setting ECO_SETUP_GUARD 25]
set slew_limit 320.0
set steps [eco_setting ECO_STEPS "clock_slew port_skew slew hold"]
set rounds [eco_setting ECO_HOLD_ROUNDS 12]
set ::slow_flops 0
set ::flop_phase [eco_setting ECO_SLOW_FLOPS 0]
set flop_hold_margin [eco_setting ECO_FLOP_HOLD_MARGIN 1]
set flop_setup_guard [eco_setting ECO_FLOP_SETUP_GUARD 40]
set ::setup_floor [eco_setting ECO_SETUP_FLOOR 0]

set swaps_file [open [eco_setting ECO_SWAPS $::env(REPORTS_DIR)/5_4_eco_swaps.txt] w]
puts $swaps_file "# step instance from to"
set ::swap_count [dict create]

# Flavour of a master name, and its twin in another flavour with a layout and
# a Liberty cell at every corner, or NULL
proc flavour {name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> f]} {
    return $f
  }
  return ""
}
proc twin {master to} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base from]} {
    return NULL
  }
  set other ${base}_ASAP7_75t_$to
  set twin [$::db findMaster $other]
  if {$twin eq "NULL"} {
    return NULL
  }
  if {[llength [get_lib_cells -quiet */$other]] < [llength $::env(CORNERS)]} {
    return NULL
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  return $twin
}
proc faster {f} {
  return [dict get {R L L SL SL {}} $f]
}
proc slower {f} {
  return [dict get {SL L L R R {}} $f]
}
proc swap {step inst to} {
  set master [$inst getMaster]
  set twin [twin $master $to]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  puts $::swaps_file "$step [$inst getName] [$master getName] [$twin getName]"
  dict incr ::swap_count $step
  return 1
}
proc swap_faster {step inst} {
  set to [faster [flavour [[$inst getMaster] getName]]]
  if {$to eq ""} {
    return 0
  }
  return [swap $step $inst $to]
}
proc swap_slower {step inst} {
  set to [slower [flavour [[$inst getMaster] getName]]]
  if {$to eq ""} {
    return 0
  }
  return [swap $step $inst $to]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
# The database's pin for a timing pin name: the database keeps the escapes of
# bracketed instance names, which the timing reports leave out
proc find_iterm {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return NULL
  }
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
}
proc driver_inst {pin_name} {
  set iterm [find_iterm $pin_name]
  if {$iterm eq "NULL"} {
    return NULL
  }
  if {[$iterm isOutputSignal]} {
    return [$iterm getInst]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}
# The worst slew, over the corners, at a cell's output and its loads
proc net_slew {iterm} {
  set worst [get_property [sta_pin $iterm] slew_max]
  if {[$iterm getNet] ne "NULL"} {
    foreach other [[$iterm getNet] getITerms] {
      set worst [expr {max($worst, [get_property [sta_pin $other] slew_max])}]
    }
  }
  return $worst
}

# Drivers of nets whose slew, over the corners, passes a limit at a standard
# cell's pin. Hardened tiles and SRAMs are left out: their views carry no
# slew limit on their pins.
proc slew_over {limit} {
  set drivers [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      if {[get_property [sta_pin $iterm] slew_max] > $limit} {
        dict set drivers [$inst getName] $inst
        break
      }
    }
  }
  return $drivers
}

# Pins over a slew limit at one corner, from the checker's report
proc slew_violators {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc eco_report {when} {
  puts "eco: $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "eco: $when: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints failing"
}
proc setup_wns {} {
  return [sta::format_time [sta::worst_slack_cmd max] 3]
}
# Procedures that the steps below and the routed fix-up (route_eco.tcl) share
proc clock_slews {corner} {
  set pins [get_pins -quiet [all_registers -clock_pins]]
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    lappend pins {*}[get_pins -quiet -of_objects $gate -filter "direction == input && name == CLK"]
  }
  set slews [dict create]
  foreach pin $pins {
    sta::redirect_string_begin
    report_slews -scenes $corner $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
      error "eco: no slew read at [get_full_name $pin]: $text"
    }
    dict set slews [get_full_name $pin] [expr {max($rise, $fall)}]
  }
  return $slews
}

proc clock_slew_over {corner target} {
  set over [dict create]
  dict for {pin slew} [clock_slews $corner] {
    if {$slew > $target} {
      dict set over $pin $slew
    }
  }
  return $over
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc port_registers {} {
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk reg_clk scan_en} || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] ne "INPUT"} continue
    lappend queue [$bterm getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match "ICG*" [$master getName]]} continue
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[is_flop $inst]} {
        dict set found [$inst getName] $inst
      } else {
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
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    lappend queue [$bterm getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[is_flop $inst]} {
      dict set found [$inst getName] $inst
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $found
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_arrivals {registers} {
  set arrivals [dict create]
  dict for {name inst} $registers {
    set iterm [clock_pin $inst]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    # The core clock's registers only
    set clocks [lmap clock [get_property [sta_pin $iterm] clocks] { get_name $clock }]
    if {$clocks ne "clk"} continue
    dict set arrivals $name [get_property [sta_pin $iterm] arrival_max_rise]
  }
  return $arrivals
}

proc clock_path {inst} {
  set path {}
  set iterm [clock_pin $inst]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock]} break
    lappend path $cell
    # A buffer's or inverter's input, or a clock gate's clock
    set iterm NULL
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
        break
      }
    }
  }
  return $path
}

proc clock_sinks {cell} {
  set sinks {}
  set queue [list $cell]
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_flop $inst]} {
          lappend sinks [$inst getName]
        } elseif {[[$iterm getMTerm] getName] in {A CLK}} {
          lappend queue $inst
        }
      }
    }
  }
  return $sinks
}

proc port_skew_outliers {arrivals mean target} {
  set outliers {}
  dict for {name arrival} $arrivals {
    set deviation [expr {$arrival - $mean}]
    if {abs($deviation) > $target} {
      lappend outliers $name $deviation
    }
  }
  return $outliers
}

proc port_skew_latencies {registers derate} {
  set arrivals [dict create]
  dict for {name arrival} [clock_arrivals $registers] {
    dict set arrivals $name [expr {$arrival / $derate}]
  }
  return $arrivals
}

proc is_port_pin {pin} {
  return [$pin is_top_level_port]
}

proc data_output_pins {pins} {
  set cells {}
  set data 0
  foreach pin $pins {
    if {!$data} {
      if {[is_port_pin $pin] && ![sta::is_clock_src $pin] && [sta::pin_direction $pin] eq "input"} {
        set data 1
      } elseif {[sta::pin_direction $pin] eq "output" && ![is_port_pin $pin]} {
        set launch [sta::sta_to_db_inst [$pin instance]]
        if {[is_flop $launch]} {
          set data 1
          lappend cells [get_full_name $pin]
        } elseif {[[$launch getMaster] isBlock]} {
          set data 1
        }
      }
      continue
    }
    if {[sta::pin_direction $pin] ne "output" || [is_port_pin $pin]} continue
    lappend cells [get_full_name $pin]
  }
  return $cells
}

proc hold_wns {} {
  return [sta::format_time [sta::worst_slack_cmd min] 3]
}

# A script that sources this one for its procedures and loaded design stops here
if {[info exists ::eco_library_only]} {
  return
}

eco_report "before the fix-up"
set setup_before [setup_wns]

# 1. Clock slew at TT, read pin by pin: a max transition set on the clock
# path and the checker's report at one scene listed none of the clock pins
# over it (run 021; a probe on the tile found 16 pins over 20 ps that the
# report left out), so each register's and clock gate's clock pin is read
# with report_slews at TT.
if {"clock_slew" in $steps} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set over [clock_slew_over typical $clock_slew_target]
    set drivers [dict create]
    dict for {pin slew} $over {
      set inst [driver_inst $pin]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      dict set drivers [$inst getName] $inst
    }
    set swapped 0
    dict for {name inst} $drivers {
      incr swapped [swap_faster clock_slew $inst]
    }
    puts "eco: clock slew pass $pass: [dict size $over] clock pins over ${clock_slew_target} ps at TT,\
      [dict size $drivers] drivers, $swapped swapped"
    if {$swapped == 0} break
  }
  set over [clock_slew_over typical $clock_slew_target]
  set worst [lrange [lsort -stride 2 -index 1 -real -decreasing $over] 0 9]
  puts "eco: clock slew: [dict size $over] clock pins over ${clock_slew_target} ps at TT: $worst"
}

# 2. Port skew at SS: registers on the core clock's port paths, found through
# the netlist, forward from the input ports and backward from the output
# ports, through combinational cells, to the first flip-flops. The clock
# ports and the scan enable (held at 0 in the functional mode) are left out.
# The clock path's cells from the register up to the clock port
# The registers and clock pins that a clock cell drives, through buffers,
# inverters and clock gates
# Arrivals at SS are read with the late derate taken out, as latencies. A
# register beyond ECO_PORT_SKEW ps of the mean on either side has one cell of
# its clock path moved a flavour a pass, from the leaf up: faster for a late
# register, slower for an early one (run 021 left two early registers beyond
# sign-off's window). A cell is moved only if no port register below it would
# then stand more than ECO_PORT_SKEW_GUARD ps from the mean on the other side,
# after a shift of ECO_PORT_SKEW_STEP ps, and it drives at most
# ECO_PORT_SKEW_SINKS clock pins.
set port_skew_step [eco_setting ECO_PORT_SKEW_STEP 12]
set port_skew_sinks [eco_setting ECO_PORT_SKEW_SINKS 400]
set port_skew_guard [eco_setting ECO_PORT_SKEW_GUARD 60]
set late_derate [eco_setting ECO_LATE_DERATE 1.05]
if {"port_skew" in $steps} {
  set registers [port_registers]
  set ::port_skew_done [dict create]
  for {set pass 1} {$pass <= 8} {incr pass} {
    set arrivals [port_skew_latencies $registers $late_derate]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set outliers [port_skew_outliers $arrivals $mean $port_skew_target]
    set late 0
    foreach {name deviation} $outliers {
      if {$deviation > 0} {
        incr late
      }
    }
    puts "eco: port skew pass $pass: [dict size $arrivals] port registers, mean [format %.1f $mean] ps,\
      $late late and [expr {[llength $outliers] / 2 - $late}] early beyond ${port_skew_target} ps"
    if {[llength $outliers] == 0} break
    set swapped 0
    # A register below a cell moved in this pass waits for the next reading
    set moved [dict create]
    foreach {name deviation} $outliers {
      if {[dict exists $moved $name]} continue
      set sign [expr {$deviation > 0 ? 1 : -1}]
      # One cell a pass for each register, the nearest to the leaf that may change
      foreach cell [clock_path [dict get $registers $name]] {
        if {[dict exists $::port_skew_done [$cell getName]]} continue
        set from [flavour [[$cell getMaster] getName]]
        set to [expr {$sign > 0 ? [faster $from] : [slower $from]}]
        if {$to eq "" || [twin [$cell getMaster] $to] eq "NULL"} continue
        set sinks [clock_sinks $cell]
        if {[llength $sinks] > $port_skew_sinks} break
        set allowed 1
        foreach sink $sinks {
          if {![dict exists $arrivals $sink]} continue
          # The sink's deviation after the move, on the side opposite the register's
          set other [expr {-$sign * ([dict get $arrivals $sink] - $mean) + $port_skew_step}]
          if {$other > $port_skew_guard} {
            set allowed 0
            break
          }
        }
        if {!$allowed} continue
        dict set ::port_skew_done [$cell getName] 1
        foreach sink $sinks {
          dict set moved $sink 1
        }
        swap port_skew $cell $to
        incr swapped
        puts "eco: port skew: [$cell getName] ([llength $sinks] clock pins) to $to for $name\
          ([format %+.1f $deviation] ps)"
        break
      }
    }
    if {$swapped == 0} break
  }
  set arrivals [port_skew_latencies $registers $late_derate]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set outliers {}
  foreach {name deviation} [port_skew_outliers $arrivals $mean $port_skew_target] {
    lappend outliers "$name [format %+.1f $deviation]"
  }
  puts "eco: port skew: [llength $outliers] port registers beyond ${port_skew_target} ps: [lrange $outliers 0 9]"
}

# 3. Slew at SS
set slew_target [expr {$slew_limit * (100.0 - $slew_margin) / 100.0}]
if {"slew" in $steps} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set drivers [slew_over $slew_target]
    set swapped 0
    dict for {name inst} $drivers {
      incr swapped [swap_faster slew $inst]
    }
    puts "eco: slew pass $pass: [dict size $drivers] drivers over [format %.0f $slew_target] ps, $swapped swapped"
    if {$swapped == 0} break
  }
}

# 3a. Setup, in rounds: on each path under ECO_SETUP_TARGET ps of setup slack
# at SS, every cell of the data part (the launching flip-flop's output
# included) goes one flavour faster if the hold slack through its output, at
# any corner, is at least ECO_SETUP_HOLD_GUARD ps. A round that takes hold
# below 0 and below its own start is undone. Clock tree cells are never
# touched here.
set setup_target [eco_setting ECO_SETUP_TARGET 5]
set setup_hold_guard [eco_setting ECO_SETUP_HOLD_GUARD 8]
if {"setup" in $steps} {
  for {set round 1} {$round <= 6} {incr round} {
    set hold_before [hold_wns]
    # The paths' cells first, as names: a slack query may renew the paths
    set candidates {}
    foreach end [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 100000 -endpoint_path_count 1] {
      set pins [[$end path] pins]
      if {[get_full_name [lindex $pins 0]] eq [get_full_name [$end pin]]} {
        set pins [lreverse $pins]
      }
      lappend candidates [data_output_pins $pins]
    }
    set count [llength $candidates]
    set chosen [dict create]
    foreach cells $candidates {
      foreach pin_name $cells {
        set iterm [find_iterm $pin_name]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [dict exists $chosen [$inst getName]]} continue
        set to [faster [flavour [[$inst getMaster] getName]]]
        if {$to eq "" || [twin [$inst getMaster] $to] eq "NULL"} continue
        if {[get_property [sta_pin $iterm] slack_min] < $setup_hold_guard} continue
        dict set chosen [$inst getName] $inst
      }
    }
    set undo {}
    dict for {name inst} $chosen {
      set master [$inst getMaster]
      if {[swap_faster setup $inst]} {
        lappend undo $inst $master
      }
    }
    puts "eco: setup round $round: $count endpoints under ${setup_target} ps, [expr {[llength $undo] / 2}] cells made faster"
    if {[llength $undo] == 0} break
    set hold_after [hold_wns]
    if {$hold_after < 0 && $hold_after < $hold_before} {
      foreach {inst master} $undo {
        $inst swapMaster $master
        puts $::swaps_file "setup_undo [$inst getName] $master"
        dict incr ::swap_count setup -1
      }
      puts "eco: setup round $round undone: hold would be $hold_after ps"
      break
    }
    puts "eco: setup round $round: setup [setup_wns] ps, hold $hold_after ps"
  }
}
eco_report "after the steps before hold"

# 4. Hold, in rounds: one cell a failing path a round. Paths from a port
# keep ECO_PORT_HOLD_MARGIN ps: flat timing across the hierarchy counts port
# budgets from a mean arrival that includes the tiles' registers.
set port_hold_margin [eco_setting ECO_PORT_HOLD_MARGIN 15]
# A slower flavour at SS can double a weak cell's output slew
set ::hold_slew_guard [eco_setting ECO_HOLD_SLEW_GUARD 140]
# Cells that a slew check gave back their flavour are not slowed again
set ::frozen [dict create]
set ::slowed [dict create]
# One call: rounds at the given margins; flops 1 lets launching flip-flops be
# slowed too. A round that takes setup below ECO_SETUP_FLOOR ps, and below
# where the round began, is undone, and the call ends there.
# Paths launched by a hardened block that ECO_BLOCK_MASTERS names keep
# ECO_BLOCK_HOLD_MARGIN ps: flat timing at the top read hold at a tile's
# output 1.5 ps worse than the tile's views did (run 024: -0.3 ps flat).
set ::block_hold_margin [eco_setting ECO_BLOCK_HOLD_MARGIN 0]
set ::block_hold_masters [eco_setting ECO_BLOCK_MASTERS ""]
proc starts_at_block {pins} {
  foreach pin $pins {
    if {[is_port_pin $pin] && ![sta::is_clock_src $pin] && [sta::pin_direction $pin] eq "input"} {
      return 0
    }
    if {[sta::pin_direction $pin] ne "output" || [is_port_pin $pin]} continue
    # Past the launch clock's tree: the first flip-flop's, tile's or SRAM's output
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[is_flop $inst]} {
      return 0
    }
    if {[[$inst getMaster] isBlock]} {
      return [expr {[[$inst getMaster] getName] in $::block_hold_masters}]
    }
  }
  return 0
}
proc hold_rounds {hold_margin port_hold_margin flops setup_guard} {
  global rounds block
  set search_margin [expr {max($hold_margin, $port_hold_margin, $::block_hold_margin)}]
  set ::slow_flops $flops
  for {set round 1} {$round <= $rounds} {incr round} {
    set wns_before [setup_wns]
    # The paths' cells first, as names: a slack query may renew the paths
    set candidates {}
    foreach end [find_timing_paths -path_delay min -slack_max $search_margin -group_path_count 100000 -endpoint_path_count 1] {
      set path [$end path]
      set pins [$path pins]
      # From the start of the path to its end
      if {[get_full_name [lindex $pins 0]] eq [get_full_name [$end pin]]} {
        set pins [lreverse $pins]
      }
      set slack [$end slack]
      set margin [expr {[is_port_pin [lindex $pins 0]] ? $port_hold_margin : $hold_margin}]
      if {[starts_at_block $pins]} {
        set margin [expr {max($margin, $::block_hold_margin)}]
      }
      if {[sta::format_time $slack 3] >= $margin} continue
      # The data part only: the path's pins begin with the launch clock's
      # tree, whose cells sit in the capture clock of other paths. The data
      # part starts at the launching register's or macro's output, or at the
      # input port.
      set cells {}
      set data 0
      foreach pin $pins {
        if {!$data} {
          if {[is_port_pin $pin] && ![sta::is_clock_src $pin] && [sta::pin_direction $pin] eq "input"} {
            set data 1
          } elseif {[sta::pin_direction $pin] eq "output" && ![is_port_pin $pin]} {
            # The launching flip-flop (which may be slowed too, ECO_SLOW_FLOPS),
            # or a tile's or an SRAM's output
            set launch [sta::sta_to_db_inst [$pin instance]]
            if {[is_flop $launch]} {
              set data 1
              if {$::slow_flops} {
                lappend cells [get_full_name $pin]
              }
            } elseif {[[$launch getMaster] isBlock]} {
              set data 1
            }
          }
          continue
        }
        if {[sta::pin_direction $pin] ne "output" || [is_port_pin $pin]} continue
        lappend cells [get_full_name $pin]
      }
      lappend candidates $cells
      if {$round == 1 && [llength $candidates] == 1} {
        puts "eco: hold: first path from [get_full_name [lindex $pins 0]] to [get_full_name [$end pin]],\
          data cells [lrange $cells 0 5]"
      }
    }
    if {[llength $candidates] == 0} break
    set chosen [dict create]
    set stuck 0
    foreach cells $candidates {
      set best NULL
      set best_slack $setup_guard
      foreach pin_name $cells {
        set iterm [find_iterm $pin_name]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {(!$::slow_flops && [is_flop $inst]) || [dict exists $::frozen [$inst getName]]} continue
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set to [slower [flavour [$master getName]]]
        if {$to eq "" || [twin $master $to] eq "NULL"} continue
        set slack [get_property [sta_pin $iterm] slack_max]
        if {$slack > $best_slack && [net_slew $iterm] < $::hold_slew_guard} {
          set best $inst
          set best_slack $slack
        }
      }
      if {$best eq "NULL"} {
        incr stuck
        continue
      }
      dict set chosen [$best getName] $best
    }
    set swapped 0
    set undo {}
    dict for {name inst} $chosen {
      set master [$inst getMaster]
      if {[swap_slower hold $inst]} {
        incr swapped
        dict incr ::slowed $name
        lappend undo $inst $master
      }
    }
    puts "eco: hold round $round: [llength $candidates] endpoints under their margin, $swapped cells slowed,\
      $stuck with no cell to slow"
    if {$swapped == 0} break
    set wns [setup_wns]
    if {$wns < $::setup_floor && $wns < $wns_before} {
      foreach {inst master} $undo {
        $inst swapMaster $master
        puts $::swaps_file "hold_undo [$inst getName] $master"
        dict incr ::slowed [$inst getName] -1
      }
      puts "eco: hold round $round undone: setup would be $wns ps"
      break
    }
  }
}
# A cell slowed for hold whose net then breaks the slew limit (less the
# margin) at SS gets one flavour back and is frozen; hold is repaired again.
if {"hold" in $steps} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    hold_rounds $hold_margin $port_hold_margin 0 $setup_guard
    if {$::flop_phase} {
      # Last, the launching flip-flops of the endpoints still failing
      hold_rounds $flop_hold_margin $flop_hold_margin 1 $flop_setup_guard
    }
    set reverted 0
    dict for {name inst} [slew_over $slew_target] {
      if {![dict exists $::slowed [$inst getName]]} continue
      if {[dict exists $::frozen [$inst getName]]} continue
      dict set ::frozen [$inst getName] 1
      while {[dict get $::slowed [$inst getName]] > 0} {
        swap_faster hold_slew $inst
        dict incr ::slowed [$inst getName] -1
      }
      incr reverted
    }
    puts "eco: hold and slew pass $pass: $reverted slowed cells given back their flavour for slew"
    if {$reverted == 0} break
  }
}
eco_report "after the fix-up"
report_check_types -max_slew -violators -scenes slow -max_count 40
set remaining [slew_violators slow]
puts "eco: [llength $remaining] pins over their slew limit at SS"
puts "eco: [dict size [slew_over $slew_limit]] nets over $slew_limit ps at a standard cell's pin"
set remaining [slew_violators typical]
puts "eco: [llength $remaining] pins over their slew limit at TT"
report_check_types -max_slew -violators -scenes typical -max_count 20
set over [clock_slew_over typical 60]
puts "eco: [dict size $over] clock pins over 60 ps at TT:\
  [lrange [lsort -stride 2 -index 1 -real -decreasing $over] 0 19]"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
dict for {step count} $::swap_count {
  puts "eco: $step: $count cells swapped"
}
close $swaps_file

set setup_after [setup_wns]
if {$setup_after < 0 && $setup_after < $setup_before} {
  puts "eco: setup went from $setup_before to $setup_after ps"
}
write_db [eco_setting ECO_OUTPUT $::env(RESULTS_DIR)/5_4_eco.odb]
