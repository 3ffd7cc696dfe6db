# Fix-up of the routed top after detailed routing: every step of
# flavour_eco.tcl, with the typical views of the SRAM and the tiles
set ::env(ECO_TYPICAL_LIBS) "$::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $::env(TOP_TILE_VIEWS)/vsr_tile_typical.lib"
set ::env(ECO_STEPS) "clock_slew port_skew slew hold"
# Paths from a tile's output through one gate, and flip-flop to flip-flop
# paths whose hold buffers are already R, need the gate or the launching
# flip-flop slowed (run 021)
set ::env(ECO_SLOW_FLOPS) 1
set ::env(ECO_SETUP_GUARD) 15
source [file join [file dirname [info script]] ../common/flavour_eco.tcl]
