# Channel partition

export DESIGN_NAME = ponagg_channel
export DESIGN_NICKNAME = ponagg_channel
include $(dir $(lastword $(MAKEFILE_LIST)))../lib/common.mk
BLOCK_DIR = $(PONAGG_ROOT)/flow/ponagg_channel

CHANNEL_VERILOG ?= $(wildcard $(PONAGG_ROOT)/rtl/common/*.sv) $(wildcard $(PONAGG_ROOT)/rtl/channel/*.sv)
export VERILOG_FILES = $(CHANNEL_VERILOG)
export SDC_FILE = $(PONAGG_ROOT)/constraints/ponagg_channel/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Keep every register of the RTL, so that each has a flop to compare with
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIB)/keep_registers.tcl

# Kit memories
SRAMS = RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(call sram_lefs,$(SRAMS))
export ADDITIONAL_SLOW_LIBS = $(call sram_libs,$(SRAMS),slow_1p08V_125C)
export ADDITIONAL_FAST_LIBS = $(call sram_libs,$(SRAMS),fast_1p32V_m55C)
export ADDITIONAL_TYP_LIBS = $(call sram_libs,$(SRAMS),typ_1p20V_25C)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach macro,$(SRAMS),$(SRAM_VIEWS)/gds/$(macro).gds)

# Outline, with a row and six sites of margin for the pins
include $(PONAGG_ROOT)/flow/lib/outline.mk
export DIE_AREA = 0 0 $(PARTITION_WIDTH) $(PARTITION_HEIGHT)
export CORE_AREA = 2.88 3.78 $(call calc,$(PARTITION_WIDTH) - 2.88) $(call calc,$(PARTITION_HEIGHT) - 3.78)

# Signals up to Metal5, supply pins on TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# Floorplan scripts
export FOOTPRINT_TCL = $(BLOCK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_LIB)/blockages.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# Keep-outs in microns, and the shares of bands A and B in the height left by the strips
export MACRO_KEEP_OUT = 4.0
export MACRO_PLACE_HALO = $(MACRO_KEEP_OUT) $(MACRO_KEEP_OUT)
export SRAM_KEEP_OUT = 4.0
export SRAM_PIN_KEEP_OUT = 12.0
export BAND_A_SHARE = 0.36
export BAND_B_SHARE = 0.16

# Targets that check_floorplan holds the placed partition to
export TARGET_UTILIZATION = 0.52
export UTILIZATION_TOLERANCE = 0.03
export MAX_UTILIZATION = 0.70
export GRID_LAYERS = Metal1 Metal5 TopMetal1

# Four chains on the core clock, scan_in[0] to scan_in[3]
export SCAN_CHAINS = core_clk {0 1 2 3}

# Spare clusters of SPARE_CELLS, about 1% of the partition's cells
export SPARE_CLUSTERS = 24
