# Top clock tree preparation
source $::env(COMMON_DIR)/pre_cts.tcl

# Detach the tiles' clock pins
# The tree builder puts the tiles and the clock gates on one macro tree and
# delays the registers to match it (1.3 ns of skew on the tile views). The
# tiles are fed after the tree instead, balanced to its mean latency.
global tile_clock_pins
set tile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "vsr_tile"} {
    set iterm [$inst findITerm clk]
    lappend tile_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $tile_clock_pins] tile clock pins detached"
