# Coverage sign-off runs

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
SIGNOFF_OUT ?= build/signoff-runs

# Line and branch coverage of the bench at both levels
.PHONY: test-coverage test-coverage-vsr test-coverage-tile
test-coverage: test-coverage-vsr test-coverage-tile
test-coverage-vsr:
	$(SIGNOFF) run signoff/vsr.toml --only coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/vsr-coverage
test-coverage-tile:
	$(SIGNOFF) run signoff/vsr_tile.toml --only coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/vsr_tile-coverage

.PHONY: ci
ci: test-coverage
