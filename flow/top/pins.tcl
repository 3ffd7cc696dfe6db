# Top pins
source $::env(WORK_HOME)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place every port on the side and at the position that floorplan.py chose
set layers {south M5 west M4}
set count 0
foreach entry $floorplan(pins) {
  lassign $entry name side position
  set layer [dict get $layers $side]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  if {$side eq "south"} {
    set location [list $position 0]
    set size [list $width [expr {10 * $width}]]
  } else {
    set location [list 0 $position]
    set size [list [expr {10 * $width}] $width]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  incr count
}
puts "pins: $count ports placed"

# Stop on a port that the floorplan left out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 901 "pins: port [$bterm getName] has no position"
  }
}
