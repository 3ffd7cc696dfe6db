# Port shapes along their layer
# The floorplan drew the west ports on M4 as tall boxes across several
# horizontal tracks, which leaves the router no access point (DRT-0074).
# Each box on a horizontal layer is redrawn as a wire stub along its track.
set block [ord::get_db_block]
set reshaped 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getDirection] ne "HORIZONTAL"} continue
      set width [$layer getWidth]
      if {[$box getDY] <= $width} continue
      set x0 [$box xMin]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [[$block findTrackGrid $layer] getGridY]
      set offset [lindex $tracks 0]
      set pitch [expr {[lindex $tracks 1] - $offset}]
      set y [expr {$offset + round(double($y - $offset) / $pitch) * $pitch}]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $x0 [expr {$y - $width / 2}] [expr {$x0 + 10 * $width}] [expr {$y + $width / 2}]
      incr reshaped
    }
  }
}
puts "pre_global_route: $reshaped port shapes redrawn along their tracks"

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
