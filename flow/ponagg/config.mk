# PONAGG top

export DESIGN_NAME = ponagg
export DESIGN_NICKNAME = ponagg
include $(dir $(lastword $(MAKEFILE_LIST)))../lib/common.mk
export BLOCK_DIR = $(PONAGG_ROOT)/flow/ponagg

TOP_VERILOG ?= $(wildcard $(PONAGG_ROOT)/rtl/common/*.sv) $(wildcard $(PONAGG_ROOT)/rtl/top/*.sv) \
  $(wildcard $(PONAGG_ROOT)/rtl/channel/*.sv)
export VERILOG_FILES = $(TOP_VERILOG)
export SDC_FILE = $(PONAGG_ROOT)/constraints/ponagg/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# The channel partition is hardened: a black box here, timed by its own views
export SYNTH_BLACKBOXES = ponagg_channel
export SYNTH_CANONICALIZE_TCL = $(BLOCK_DIR)/synth.tcl

# Setup repair after placement sizes and swaps but adds no buffers
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(BLOCK_DIR)/place_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(BLOCK_DIR)/place_margin.tcl
CHANNEL_VIEWS ?= $(PONAGG_ROOT)/build/flow/ponagg_channel/views/$(FLOW_VARIANT)

# Kit memories and the partition's views
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(call sram_lefs,$(SRAMS)) $(CHANNEL_VIEWS)/ponagg_channel.lef
export ADDITIONAL_SLOW_LIBS = $(call sram_libs,$(SRAMS),slow_1p08V_125C) $(CHANNEL_VIEWS)/ponagg_channel_slow.lib
export ADDITIONAL_FAST_LIBS = $(call sram_libs,$(SRAMS),fast_1p32V_m55C) $(CHANNEL_VIEWS)/ponagg_channel_fast.lib
export ADDITIONAL_TYP_LIBS = $(call sram_libs,$(SRAMS),typ_1p20V_25C) $(CHANNEL_VIEWS)/ponagg_channel_typ.lib
CHANNEL_GDS ?= $(CHANNEL_VIEWS)/ponagg_channel.gds
export ADDITIONAL_GDS = $(foreach macro,$(SRAMS),$(SRAM_VIEWS)/gds/$(macro).gds) $(CHANNEL_GDS)

# Synthesis reads the partition's memories too, since the front end elaborates
# the black box's body before it drops it
CHANNEL_SRAMS = RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LIBS = $(call sram_libs,$(SRAMS) $(CHANNEL_SRAMS),slow_1p08V_125C)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# Outline of four partitions 20 um apart over a strip of 8 rows, with a top strip
# of 130 rows north of them and a 360 um gap at its centre for the AXI pins. The
# south strip holds the channel ports' buffers and hold delays. At 4 rows, with
# the final abstract's obstructions reaching the partitions' south edge, global
# route left 74 overflows there on Metal2, Metal3 and Metal5.
include $(PONAGG_ROOT)/flow/lib/outline.mk
export PARTITION_STRIP = 30.24
export PARTITION_GAP = 20.16
TOP_STRIP = 491.40
TOP_WIDTH = $(call calc,4 * $(PARTITION_WIDTH) + 3 * $(PARTITION_GAP) + 2 * 9.60)
TOP_HEIGHT = $(call calc,$(PARTITION_HEIGHT) + $(PARTITION_STRIP) + $(TOP_STRIP) + 2 * 3.78)
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 0.96 3.78 $(call calc,$(TOP_WIDTH) - 0.96) $(call calc,$(TOP_HEIGHT) - 3.78)
export CENTRE_GAP = 360.0

# Signals up to TopMetal1, supply pins on TopMetal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# Floorplan scripts
export FOOTPRINT_TCL = $(BLOCK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_LIB)/blockages.tcl
export POST_TAPCELL_TCL = $(BLOCK_DIR)/anchors.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# Keep-outs in microns
export MACRO_KEEP_OUT = 4.0
export MACRO_PLACE_HALO = $(MACRO_KEEP_OUT) $(MACRO_KEEP_OUT)
export SRAM_KEEP_OUT = 4.0
export SRAM_PIN_KEEP_OUT = 12.0

# Targets that check_floorplan holds the placed top to
export MAX_UTILIZATION = 0.70
export ASPECT_RATIO = 2.0
export ASPECT_TOLERANCE = 0.15
export MAX_PARTITION_GAP = 25.0
export GRID_LAYERS = Metal1 Metal5 TopMetal1 TopMetal2

# Four chains on the core clock and one on the APB clock
export SCAN_CHAINS = core_clk {16 17 18 19} apb_clk {20}

# Spare clusters of SPARE_CELLS along the strip, about 1% of the top's cells
export SPARE_CLUSTERS = 32

# Timing-driven global placement reweights the critical nets six times, not
# the placer's two (at overflows 0.63 and 0.19 here). With two, a change of at
# most 50 ps in the partition's Liberty arcs took the placed top from +0.078 to
# -4.94 ns: the merger's lane-select chains, whose gates read partition outputs
# 3 mm apart, were left strung between them (a gate at x = 2,078 um between
# neighbours at 3,110 to 3,487 um) and the placement stage missed its margin
# at -1.639 ns. With six, the same views gave +0.338 ns after detailed
# placement (run "top placement with six reweights")
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow {79 64 49 29 21 15}

# Place the top strip at 0.66. With the reorder engine's backlog, the movable
# area grew from 704,000 to 814,000 um2, and at 0.60 global placement left 527
# cells over the partitions, among them the whole read multiplexer of the
# channel 2 descriptor FIFO at 590 to 800 um below the strip, whose path then
# missed the placement margin by 0.9 ns once the detailed placer had moved it.
export PLACE_DENSITY = 0.66

# Let the detailed placer move cells up to 800 um vertically. Global placement
# leaves some flops and the repair buffers of long nets over the partitions,
# which have no rows, and the nearest strip can lie 780 um away. At the default
# of 100 rows (378 um), detailed placement failed on 63 such cells once the
# reorder engine's backlog had filled the top strip; at 800 um the same
# database legalized with a largest move of 779.9 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 800}

# Diodes at the partitions' edges before global routing
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl

# Leave any last overflow in the channel-port strip to the detailed router.
# With the rows cut around the memories, global route ended with 6 overflows in
# three gcells of that strip, where the port buffers' wires meet the pins.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Clock tree and routing. The top's own branch is delayed to start where the
# partitions' registers do, from their clock pin, as the partition's clock tree
# report gives it (ns, lowest and highest register at each corner).
export CHANNEL_CLOCK_ARRIVAL = slow {2.15 2.45} fast {0.86 1.00}
# Clone a clock gate for each group of its registers that lies this far (um)
# from the rest along x or y, ahead of the tree (split_gates.tcl)
export CLOCK_GATE_GAP = 150.0
