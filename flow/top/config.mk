# vsr top flow settings

TOP_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(TOP_DIR)/../common)

export DESIGN_NAME = vsr
export DESIGN_NICKNAME = vsr
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(TOP_DIR)/vsr.sdc
export SDC_SOURCE = $(TOP_DIR)/vsr.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Hardened tiles and SRAMs
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TOP_TILE_VIEWS)/vsr_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TOP_TILE_VIEWS)/vsr_tile_slow.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Libraries: LVT first, SLVT for repair, SS for synthesis
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
# R cells are timed at both corners but never
# used by synthesis or repair (DONT_USE_CELLS): the fix-up after routing
# (flavour_eco.tcl) may slow a gate or a launching flip-flop to its R flavour.
TOP_RVT = $(foreach group,AO_RVT_%_nldm_211120 INVBUF_RVT_%_nldm_220122 OA_RVT_%_nldm_211120 SIMPLE_RVT_%_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_%_nldm_220123.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(subst %,SS,$(TOP_RVT)) \
	$(SRAM_LIB) $(TOP_TILE_VIEWS)/vsr_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst %,FF,$(TOP_RVT)) \
	$(SRAM_LIB) $(TOP_TILE_VIEWS)/vsr_tile_fast.lib

# Synthesis, with the tiles and SRAMs as black boxes
# The top is flattened before mapping, as the tile is: kept module boundaries
# cost an inverter after most QN-only flip-flops.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 100000000
export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(COMMON_DIR)/canonicalize.tcl
export SYNTH_ARGS = -noabc
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4
export POST_SYNTH_TCL = $(COMMON_DIR)/post_synth.tcl

# Scan chains 48 to 59 run on clk and 60 on reg_clk. The tiles own chains 0 to 47.
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = clk {48 49 50 51 52 53 54 55 56 57 58 59} reg_clk {60}
export SCAN_MAX_FLOPS = 1000
# Chains follow clock gate groups, so that few shift paths cross between branches of the tree
export SCAN_ORDER_BY_GATE = 1

# Floorplan
# DIE_AREA, CORE_AREA and the macro halo come from floorplan.py.
-include $(WORK_HOME)/floorplan.mk
export TOP_CHANNEL = 10
export TOP_ROW_CHANNEL = 12
export TOP_CHANNEL_LIMIT = 12
export TOP_EDGE = 8
export TOP_MARGIN = 1.08
export TOP_MACRO_HALO = 1.08
export TOP_HOLD_BUFFERS = 5
export TOP_HOLD_BUFFER_AREA = 0.0729
# The gap at a pair's pins holds their hold buffers at 35%: at 60% (run 015)
# M5 overflowed there in layer assignment, beside every SRAM's pin edge.
export TOP_PIN_GAP_UTILIZATION = 0.35
# South pins every third M5 track: every second (run 015) left M5 short at the edge.
export TOP_SOUTH_PIN_TRACKS = 3
export TOP_BOX_HEIGHT_ESTIMATE = 300
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/post_floorplan.tcl
export POST_FLOORPLAN_COMMON = $(COMMON_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/pre_final_report.tcl

# Placement
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/pre_global_place_skip_io.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/post_global_place_skip_io.tcl
export POST_GLOBAL_PLACE_SKIP_IO_COMMON = $(COMMON_DIR)/post_global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/supply_connect.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.55
export HOLD_SLACK_MARGIN = 10

# Routing layers
# Top signals reach M7, and M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree, routing and finishing
include $(TOP_DIR)/route.mk
