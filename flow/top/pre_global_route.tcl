# West ports along their tracks
# The floorplan drew the west ports on M4 as tall boxes across several
# horizontal tracks, which leaves the router no access point (DRT-0074), and
# pin placement pushed the overlapping boxes up past the die (GRT-0209).
# Each west port is redrawn at its planned position as a stub along its track.
source $::env(WORK_HOME)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reshaped 0
foreach entry $floorplan(pins) {
  lassign $entry name side position
  if {$side ne "west"} continue
  set bterm [$block findBTerm $name]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set width [$layer getWidth]
  set tracks [[$block findTrackGrid $layer] getGridY]
  set offset [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $offset}]
  set y [expr {round($position * $dbu)}]
  set y [expr {$offset + round(double($y - $offset) / $pitch) * $pitch}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbBox_destroy $box
    }
    odb::dbBox_create $bpin $layer 0 [expr {$y - $width / 2}] [expr {10 * $width}] [expr {$y + $width / 2}]
  }
  incr reshaped
}
puts "pre_global_route: $reshaped west ports redrawn along their tracks"

# Rename nets that share a name with an instance
# The tile clock delay chain named its nets after their buffers, which a
# Verilog reader rejects in the written netlist.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "pre_global_route: $renamed nets renamed apart from instances"

# Capacity of the upper layers
# The platform reserves 25% of every layer for the detailed router. M6 and M7
# carry the top's long wires, with few pins, and the last overflow of run 013
# (about 700, all horizontal, in the band under tile 3) needs horizontal room
# there, so they keep 15% back.
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
puts "pre_global_route: M6 and M7 adjusted by 0.15"

# Overflow left in one spot stops the flow unless allowed
# Runs 013 and 014 kept overflow in the band around the SRAM pair under tile
# 3, through every extra iteration; the flag store, which global placement had
# split across that pair, is now kept together in the hub. With
# TOP_GRT_ALLOW_CONGESTION = 1 global route may end with overflow, and the
# detailed router is left to clear it; that breaks the rule of starting
# detailed routing only without overflow, and is for experiments only.
# In runs 011 and 013 the overflow stopped falling after five to ten extra
# iterations, so ten are run.
set args [string map {"-congestion_iterations 30" "-congestion_iterations 10"} $::env(GLOBAL_ROUTE_ARGS)]
if {[env_var_equals TOP_GRT_ALLOW_CONGESTION 1] && [lsearch -exact $args -allow_congestion] < 0} {
  append args " -allow_congestion"
}
set ::env(GLOBAL_ROUTE_ARGS) $args
if {[string first -allow_congestion $args] >= 0} {
  set ::env(SKIP_INCREMENTAL_REPAIR) 1
  set ::env(SKIP_ANTENNA_REPAIR) 1
  if {[info commands ::global_route_strict] eq ""} {
    rename ::global_route ::global_route_strict
    proc ::global_route {args} {
      # With the repair skipped and no power recovery, nothing changes between
      # the flow's remaining incremental calls, and an incremental re-route
      # under congestion leaves no routes for the parasitics (EST-0005).
      if {([lsearch -exact $args -start_incremental] >= 0 || [lsearch -exact $args -end_incremental] >= 0)
          && $::env(SKIP_INCREMENTAL_REPAIR) && $::env(RECOVER_POWER) == 0} {
        puts "pre_global_route: global_route $args skipped, nothing to re-route"
        return
      }
      if {[lsearch -exact $args -allow_congestion] < 0} {
        lappend args -allow_congestion
      }
      uplevel 1 [list ::global_route_strict {*}$args]
    }
  }
}
puts "pre_global_route: global_route $::env(GLOBAL_ROUTE_ARGS)"

# No buffer removal in the repair after global route: in the first run with a
# slew limit on the tiles' pins, repair_timing removed the buffers of the
# tiles' hold net (one driver, six tiles, 500 um) and left 1,243 ps of slew at
# slice[0].column/hold, which no later step would mend. The repair after the
# tree keeps its removals: global route's repair_design runs after it.
set ::env(SKIP_BUFFER_REMOVAL) 1
puts "pre_global_route: repair_timing without buffer removal"

# Slew margin for global route's repair_design: a quarter of each limit.
# In run 023 the pins that missed 320 ps after routing (up to 424 ps at SS)
# were single wires of 150 to 176 um from a BUFx3 that read under the limit
# on global route's parasitics, so routed wires came out up to a third
# slower than the estimate.
set ::env(SLEW_MARGIN) 25
puts "pre_global_route: repair_design with a slew margin of $::env(SLEW_MARGIN)%"
