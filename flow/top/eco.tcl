# Fix-up of the routed top after detailed routing: every step of
# flavour_eco.tcl, with the typical views of the SRAM and the tiles
source [file join [file dirname [info script]] eco_settings.tcl]
set ::env(ECO_STEPS) "clock_slew port_skew slew setup hold"
# Paths from a tile's output through one gate, and flip-flop to flip-flop
# paths whose hold buffers are already R, need the gate or the launching
# flip-flop slowed (run 021)
set ::env(ECO_SLOW_FLOPS) 1
set ::env(ECO_SETUP_GUARD) 15
# Port registers moved for skew keep every other port register within 42 ps
# of the mean in this stage's own reading (whose mean sat about 9 ps above
# sign-off's in run 020), against sign-off's 55.5 ps
set ::env(ECO_PORT_SKEW_GUARD) 42
# Paths launched by a tile keep 5 ps of hold: flat timing reads a tile's
# output up to 1.5 ps worse than its views do (run 024)
set ::env(ECO_BLOCK_MASTERS) vsr_tile
set ::env(ECO_BLOCK_HOLD_MARGIN) 5
source [file join [file dirname [info script]] ../common/flavour_eco.tcl]

# The tile's abstract has obstructions over its whole outline on every
# implant layer that its cells use; since the tile's own fix-up (run 021) that
# includes the R flavour's RVTN and RVTP. The routed top holds the abstract
# that it was placed with: obstructions on layers that it lacks are added from
# the views' LEF, so that the top's database and the tile's LEF agree. No
# routing layer is concerned.
proc add_missing_obstructions {master lef} {
  set text [read [set handle [open $lef]]]
  close $handle
  if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\nEND} $text -> obs]} {
    error "eco: no OBS section in $lef"
  }
  set present {}
  foreach box [$master getObstructions] {
    lappend present [[$box getTechLayer] getName]
  }
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer ""
  set added 0
  foreach line [split $obs "\n"] {
    if {[regexp {LAYER\s+(\S+)\s*;} $line -> layer]} continue
    if {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      if {$layer in $present} continue
      set tech_layer [$tech findLayer $layer]
      if {$tech_layer eq "NULL"} {
        error "eco: layer $layer of $lef is not in the technology"
      }
      odb::dbBox_create $master $tech_layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
      incr added
      puts "eco: vsr_tile obstruction added on $layer"
    }
  }
  return $added
}
set tile_master [[ord::get_db] findMaster vsr_tile]
if {[add_missing_obstructions $tile_master $::env(TOP_TILE_VIEWS)/vsr_tile.lef] > 0} {
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
}
