# Fix-up of the routed tile after detailed routing: the slew and hold steps
# of flavour_eco.tcl. Flat timing across the hierarchy read hold inside a
# tile up to 13 ps worse than the tile alone (run 020 on run 018's tile): the
# tile's clock input fans out to two branches, so the top's wire to the pin
# is not common to them there and gets the net derate twice. Hold paths
# inside the tile therefore keep ECO_HOLD_MARGIN ps at every corner.
set ::env(ECO_STEPS) "slew hold"
foreach {name value} {ECO_HOLD_MARGIN 15 ECO_PORT_HOLD_MARGIN 15 ECO_SLEW_MARGIN 10} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file join [file dirname [info script]] ../common/flavour_eco.tcl]
