# Settings that both fix-ups of the routed top share
set ::env(ECO_TYPICAL_LIBS) "$::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $::env(TOP_TILE_VIEWS)/vsr_tile_typical.lib"
