# Whole sign-off of every level

# The top's levels check reads the tile's own run under build/signoff, so both
# whole runs keep signoff's default output folders.
SIGNOFF_WHOLE_CORES ?= 8

.PHONY: signoff signoff-tile signoff-vsr
signoff-tile: $(TILE_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/vsr_tile.toml -j $(SIGNOFF_WHOLE_CORES)

signoff-vsr: $(TOP_RESULTS)/6_final.gds signoff-tile
	$(SIGNOFF) run signoff/vsr.toml -j $(SIGNOFF_WHOLE_CORES)

# Run with make -k, so that the scripts run after a failed level
signoff: signoff-tile signoff-vsr
