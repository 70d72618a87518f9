# ORFS settings shared by both levels

export PONAGG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_LIB = $(PONAGG_ROOT)/flow/lib
export FLOW_TECH ?= $(PONAGG_ROOT)/build/flow/tech
include $(FLOW_TECH)/cell_lists.mk

export PLATFORM = ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Kit macros named in the RTL wrappers
sram_lefs = $(foreach macro,$(1),$(SRAM_VIEWS)/lef/$(macro).lef)
sram_libs = $(foreach macro,$(1),$(SRAM_VIEWS)/lib/$(macro)_$(2).lib)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8696
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS = $(DONT_USE_EXTRA)
TCONT_COUNT ?= 8
export VERILOG_TOP_PARAMS = TCONT_COUNT $(TCONT_COUNT)

# Setup at the slow corner, hold at the fast one
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Wire parasitics before routing, fitted to extraction on this level
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/layer_rc.tcl

# Floorplan
export MAKE_TRACKS = $(FLOW_TECH)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_LIB)/routing.tcl
export TAPCELL_TCL = $(FLOW_LIB)/rows.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_swap.tcl
export SCAN_SWAP

# Pins are placed through FOOTPRINT_TCL so that the pin placer leaves them
# alone. Keep the platform from loading its pad views along with it.
export LOAD_ADDITIONAL_FILES = 0

# Placement, with the chains stitched once cells have a place
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_LIB)/spare_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/detail_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_LIB)/place_margin.tcl
export SYNC_FIRST_STAGE = *stage1*
export PLACE_DENSITY ?= 0.60

# Spare cells (flow/lib/spares.tcl): the kinds and counts of a cluster, each
# cluster's inputs held low by tie cells of SPARE_TIE_FANOUT inputs at most, the
# kit's Liberty fanout limit (default_max_fanout). A level sets SPARE_CLUSTERS.
export SPARE_CELLS = sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_2 2 \
  sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_a22oi_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_4 1
export SPARE_TIE_FANOUT = 8

# Setup margins by stage, which each stage repairs to
export STAGE_MARGINS = $(BLOCK_DIR)/margins.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_LIB)/place_repair.tcl

# Clock tree, within the kit's fanout limit of 8. A level with its own trunk
# builds it in clock.tcl beside its floorplan.
export CTS_BUF_LIST = $(CLOCK_CELLS)
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(wildcard $(BLOCK_DIR)/clock.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_LIB)/clock.tcl

# Setup and hold repair at both corners, memories included
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export HOLD_SLACK_MARGIN = 0.03

# Global routing, with room left on the lower layers
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/global_route_margin.tcl

# Fill without the kit's decap cells, which can break M1.b when added after routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

include $(FLOW_LIB)/route.mk
