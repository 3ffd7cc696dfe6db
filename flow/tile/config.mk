# vsr_tile flow settings

TILE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(TILE_DIR)/../common)

export DESIGN_NAME = vsr_tile
export DESIGN_NICKNAME = vsr_tile
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES = $(TILE_RTL)
export SDC_FILE = $(TILE_DIR)/vsr_tile.sdc
export SDC_SOURCE = $(TILE_DIR)/vsr_tile.sdc

# Libraries: LVT first, SLVT for repair, SS for synthesis
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = clk all
export SCAN_MAX_FLOPS = 1000

# Routing layers: the tile stops at M5, so that the top runs east and west over it on M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Settings of each stage
include $(TILE_DIR)/synth.mk
include $(TILE_DIR)/floorplan.mk
include $(TILE_DIR)/place.mk
include $(TILE_DIR)/route.mk
