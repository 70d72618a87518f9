# Flow stages for the channel partition and the top

# Date unchanged sources back to their last commit, so that a new checkout
# does not start every stage of a kept build folder again
RESTORED_DATES := $(shell python3 scripts/restore_mtime.py 2>&1 || echo "restore_mtime: skipped")
$(if $(RESTORED_DATES),$(info $(RESTORED_DATES)))

FLOW_BUILD := build/flow
NUM_CORES ?= 8
TCONT_COUNT ?= 8
FLOW_VARIANT ?= $(if $(filter 8,$(TCONT_COUNT)),base,tcont$(TCONT_COUNT))

# Leave the stage reports out of CI, which judges the databases by its own checks
export SKIP_REPORT_METRICS ?= $(if $(CI),1,0)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(NUM_CORES) TCONT_COUNT=$(TCONT_COUNT) FLOW_VARIANT=$(FLOW_VARIANT) \
  FLOW_TECH=$(CURDIR)/$(FLOW_BUILD)/tech

CHANNEL_WORK := $(FLOW_BUILD)/ponagg_channel
CHANNEL_RESULTS := $(CHANNEL_WORK)/results/ihp-sg13g2/ponagg_channel/$(FLOW_VARIANT)
CHANNEL_LOGS := $(CHANNEL_WORK)/logs/ihp-sg13g2/ponagg_channel/$(FLOW_VARIANT)
CHANNEL_VIEWS := $(CHANNEL_WORK)/views/$(FLOW_VARIANT)
CHANNEL_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ponagg_channel/config.mk WORK_HOME=$(CURDIR)/$(CHANNEL_WORK)
CHANNEL_PLACED_ODB := $(CHANNEL_RESULTS)/3_6_place_repair_timing.odb

TOP_WORK := $(FLOW_BUILD)/ponagg
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/ponagg/$(FLOW_VARIANT)
TOP_LOGS := $(TOP_WORK)/logs/ihp-sg13g2/ponagg/$(FLOW_VARIANT)
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ponagg/config.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  CHANNEL_VIEWS=$(CURDIR)/$(CHANNEL_VIEWS)
TOP_SYNTH_V := $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB := $(TOP_RESULTS)/3_6_place_repair_timing.odb

FLOW_TECH_FILES := $(FLOW_BUILD)/tech/cell_lists.mk $(FLOW_BUILD)/tech/make_tracks.tcl

# Fail on any constraint that names nothing or the wrong kind of port, as the
# timer reported it in the logs
define no_unmatched
	@if grep -H -E '\[WARNING STA-[0-9]+\] .*(not found|not allowed)' $(1); then \
	  echo "flow: FAIL constraints name objects that do not exist"; exit 1; \
	else echo "flow: every constraint matches"; fi
endef

.PHONY: flow-tech channel-synth channel-floorplan channel-place channel-check channel-cts channel-grt \
  channel-route channel-final channel-eco channel-paths channel-views channel-size channel-clean \
  top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-check top-paths top-clean \
  check-floorplan top-check-floorplan

# Technology set-up from the installed platform
flow-tech: $(FLOW_TECH_FILES)

$(FLOW_TECH_FILES) &: flow/lib/setup_tech.tcl flow/lib/cell_lists.tcl
	tclsh flow/lib/setup_tech.tcl $(FLOW_HOME)/platforms/ihp-sg13g2 $(FLOW_BUILD)/tech

# Start the floorplan again when a script or constraint after synthesis changes.
# Scripts of the later stages and the checks leave the placement as it is.
LATER_SCRIPTS := flow/lib/clock.tcl flow/lib/clock_report.tcl flow/lib/global_route.tcl flow/lib/route.mk \
  flow/lib/checks.tcl flow/lib/paths.tcl flow/lib/views.tcl flow/lib/def.tcl flow/lib/eco.tcl \
  flow/ponagg_channel/clock.tcl flow/ponagg/clock.tcl flow/ponagg/reset_tree.tcl
CHANNEL_SCRIPTS := $(filter-out $(LATER_SCRIPTS),$(wildcard flow/lib/*.tcl flow/lib/*.mk flow/ponagg_channel/*)) \
  constraints/ponagg_channel/func.sdc constraints/ponagg_channel/flow.sdc
$(CHANNEL_WORK)/$(FLOW_VARIANT).stamp: $(CHANNEL_SCRIPTS) $(FLOW_TECH_FILES)
	mkdir -p $(CHANNEL_WORK)
	rm -f $(CHANNEL_RESULTS)/2_* $(CHANNEL_RESULTS)/3_*
	touch $@

# Channel partition
channel-synth: $(FLOW_TECH_FILES)
	$(CHANNEL_ORFS) synth

channel-floorplan: channel-synth $(CHANNEL_WORK)/$(FLOW_VARIANT).stamp
	$(CHANNEL_ORFS) floorplan

channel-place: channel-floorplan
	$(CHANNEL_ORFS) place place_repair_timing
	$(MAKE) --no-print-directory channel-check

channel-check:
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/checks.tcl RUN_LOG_NAME_STEM=checks \
	  CHECK_ODB=$(CURDIR)/$(CHANNEL_PLACED_ODB)
	$(call no_unmatched,$(CHANNEL_LOGS)/2_1_floorplan.log $(CHANNEL_LOGS)/checks.log)

# Clock tree and global route of the partition, from the repaired placement,
# started again when a script of those stages changes
CHANNEL_CLOCK_SCRIPTS := flow/lib/clock.tcl flow/lib/clock_report.tcl flow/lib/global_route.tcl \
  flow/ponagg_channel/clock.tcl
$(CHANNEL_WORK)/$(FLOW_VARIANT).clock.stamp: $(CHANNEL_CLOCK_SCRIPTS) $(CHANNEL_WORK)/$(FLOW_VARIANT).stamp
	rm -f $(CHANNEL_RESULTS)/4_* $(CHANNEL_RESULTS)/5_*
	touch $@

channel-cts: channel-place $(CHANNEL_WORK)/$(FLOW_VARIANT).clock.stamp
	cp -p $(CHANNEL_PLACED_ODB) $(CHANNEL_RESULTS)/3_place.odb
	$(CHANNEL_ORFS) cts

channel-grt: channel-cts
	$(CHANNEL_ORFS) grt

# Detailed route, fill and the final database, GDS and parasitics
channel-route: channel-grt
	$(CHANNEL_ORFS) route

channel-final: channel-route
	$(CHANNEL_ORFS) finish

# Worst setup paths of the placed partition, by module
channel-paths:
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/paths.tcl RUN_LOG_NAME_STEM=paths \
	  CHECK_ODB=$(CURDIR)/$(CHANNEL_PLACED_ODB)

# Timing ECO on a routed level, in rounds, each against sign-off's own
# extraction of the database before it: slew and capacitance, setup with a
# margin, hold, and buffers on the scan ports. A round writes the fill stage of
# its variant, from which the flow's final report and GDS are made. Later
# rounds mend what the earlier rounds' new wires cost.
SIGNOFF ?= signoff

# $(1) level, $(2) its flow command, $(3) variant read, $(4) variant written,
# $(5) more settings
define eco_round
	mkdir -p build/signoff $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(4)
	sed 's|/$(1)/[a-z0-9]*/6_final|/$(1)/$(3)/6_final|' signoff/$(1).toml > build/signoff/$(1).$(3).toml
	$(SIGNOFF) run build/signoff/$(1).$(3).toml --only parasitics --out build/signoff/$(1).$(3) -j $(NUM_CORES)
	$(2) FLOW_VARIANT=$(4) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SOURCE=$(CURDIR)/$(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(3)/6_final.odb ECO_SETUP_MARGIN=0.15 $(5) \
	  'ECO_SPEF=slow $(CURDIR)/build/signoff/$(1).$(3)/parasitics/slow_1p08V_125C.spef fast $(CURDIR)/build/signoff/$(1).$(3)/parasitics/fast_1p32V_m40C.spef'
	cp $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(4)/6_1_fill.sdc $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(4)/6_final.sdc
	$(2) FLOW_VARIANT=$(4) do-6_report
	$(2) FLOW_VARIANT=$(4) do-gds
endef

# Partition: three rounds
CHANNEL_ROUTED_ODB := $(CHANNEL_RESULTS)/6_final.odb
CHANNEL_VARIANTS := $(CHANNEL_WORK)/results/ihp-sg13g2/ponagg_channel
CHANNEL_ECO_RESULTS := $(CHANNEL_VARIANTS)/eco3
CHANNEL_FINAL_ODB := $(CHANNEL_ECO_RESULTS)/6_final.odb

channel-eco: channel-final
	$(MAKE) --no-print-directory $(CHANNEL_FINAL_ODB)

$(CHANNEL_VARIANTS)/eco/6_final.odb: $(CHANNEL_ROUTED_ODB) flow/lib/eco.tcl
	$(call eco_round,ponagg_channel,$(CHANNEL_ORFS),base,eco,'ECO_BUFFER_PORTS=scan_out*')

$(CHANNEL_VARIANTS)/eco2/6_final.odb: $(CHANNEL_VARIANTS)/eco/6_final.odb
	$(call eco_round,ponagg_channel,$(CHANNEL_ORFS),eco,eco2,)

$(CHANNEL_FINAL_ODB): $(CHANNEL_VARIANTS)/eco2/6_final.odb
	$(call eco_round,ponagg_channel,$(CHANNEL_ORFS),eco2,eco3,)

# Top: three rounds, the first with its scan ports buffered, the later two
# with the slow nets of failing paths buffered
TOP_VARIANTS := $(TOP_WORK)/results/ihp-sg13g2/ponagg
TOP_ECO_RESULTS := $(TOP_VARIANTS)/eco3
TOP_FINAL_ODB := $(TOP_ECO_RESULTS)/6_final.odb

top-eco: top-final
	$(MAKE) --no-print-directory $(TOP_FINAL_ODB)

$(TOP_VARIANTS)/eco/6_final.odb: $(TOP_VARIANTS)/base/6_final.odb flow/lib/eco.tcl
	$(call eco_round,ponagg,$(TOP_ORFS),base,eco,'ECO_BUFFER_PORTS=scan_[io]*')

$(TOP_VARIANTS)/eco2/6_final.odb: $(TOP_VARIANTS)/eco/6_final.odb
	$(call eco_round,ponagg,$(TOP_ORFS),eco,eco2,ECO_SLOW_SLEW=0.6)

$(TOP_FINAL_ODB): $(TOP_VARIANTS)/eco2/6_final.odb
	$(call eco_round,ponagg,$(TOP_ORFS),eco2,eco3,ECO_SLOW_SLEW=0.6)

# Views of the partition for the top: LEF, Liberty at each corner from
# sign-off's extraction of that corner, each written in a session of its own,
# and the GDS
CHANNEL_VIEW_SPEF := build/signoff/ponagg_channel.eco3/parasitics

channel-views: channel-eco
	$(MAKE) --no-print-directory $(CHANNEL_VIEWS)/ponagg_channel.lef

$(CHANNEL_VIEWS)/ponagg_channel.lef: $(CHANNEL_FINAL_ODB) flow/lib/views.tcl
	mkdir -p $(CHANNEL_VIEWS) build/signoff
	sed 's|/ponagg_channel/[a-z0-9]*/6_final|/ponagg_channel/eco3/6_final|' signoff/ponagg_channel.toml \
	  > build/signoff/ponagg_channel.eco3.toml
	$(SIGNOFF) run build/signoff/ponagg_channel.eco3.toml --only parasitics --out build/signoff/ponagg_channel.eco3 -j $(NUM_CORES)
	for corner in fast:fast_1p32V_m40C typ:typ_1p20V_25C slow:slow_1p08V_125C; do \
	  $(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_$${corner%%:*} \
	    CORNERS=$${corner%%:*} SDC_FILE=$(CURDIR)/constraints/ponagg_channel/func.sdc \
	    VIEW_SOURCE=$(CURDIR)/$(CHANNEL_FINAL_ODB) VIEW_SPEF=$(CURDIR)/$(CHANNEL_VIEW_SPEF)/$${corner#*:}.spef \
	    VIEW_DIR=$(CURDIR)/$(CHANNEL_VIEWS) || exit 1; \
	done
	cp $(CHANNEL_ECO_RESULTS)/6_final.gds $(CHANNEL_VIEWS)/ponagg_channel.gds

# Height of the outline that puts the synthesized cells at the target utilization
channel-size: channel-floorplan
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/outline.tcl RUN_LOG_NAME_STEM=outline

channel-clean:
	rm -rf $(CHANNEL_WORK)/*/ihp-sg13g2/ponagg_channel/$(FLOW_VARIANT) $(CHANNEL_VIEWS) $(CHANNEL_WORK)/$(FLOW_VARIANT).stamp

# Top, started again from the floorplan when its scripts or the partition's views change
TOP_SCRIPTS := $(filter-out $(LATER_SCRIPTS),$(wildcard flow/lib/*.tcl flow/lib/*.mk flow/ponagg/*)) \
  constraints/ponagg/func.sdc constraints/ponagg/flow.sdc
$(TOP_WORK)/$(FLOW_VARIANT).stamp: $(TOP_SCRIPTS) $(FLOW_TECH_FILES) $(CHANNEL_VIEWS)/ponagg_channel.lef
	mkdir -p $(TOP_WORK)
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	touch $@

top-synth: $(FLOW_TECH_FILES)
	$(TOP_ORFS) $(CURDIR)/$(TOP_SYNTH_V)

top-floorplan: top-synth channel-views $(TOP_WORK)/$(FLOW_VARIANT).stamp
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place place_repair_timing
	$(MAKE) --no-print-directory top-check

# Clock tree, routing and the final database of the top
top-cts: top-place
	cp -p $(TOP_PLACED_ODB) $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) cts

top-grt: top-cts
	$(TOP_ORFS) grt

top-route: top-grt
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish

top-check:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/checks.tcl RUN_LOG_NAME_STEM=checks \
	  CHECK_ODB=$(CURDIR)/$(TOP_PLACED_ODB)
	$(call no_unmatched,$(TOP_LOGS)/2_1_floorplan.log $(TOP_LOGS)/checks.log)

top-paths:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/paths.tcl RUN_LOG_NAME_STEM=paths \
	  CHECK_ODB=$(CURDIR)/$(TOP_PLACED_ODB)

top-clean:
	rm -rf $(TOP_WORK)/*/ihp-sg13g2/ponagg/$(FLOW_VARIANT) $(TOP_WORK)/$(FLOW_VARIANT).stamp

# Floorplan and scan targets on the placed partition
check-floorplan: channel-place
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(CURDIR)/$(CHANNEL_PLACED_ODB) SIZING_ODB=$(CURDIR)/$(CHANNEL_RESULTS)/2_1_floorplan.odb \
	  LIMITS=$(CURDIR)/signoff/ponagg_channel.limits.toml

top-check-floorplan: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(CURDIR)/$(TOP_PLACED_ODB) LIMITS=$(CURDIR)/signoff/ponagg.limits.toml

# Layout pictures of the placed levels for the documents
PYTHON_EXE ?= python3
PICTURES := $(FLOW_BUILD)/pictures
PICTURE_MACROS := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
PICTURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(PICTURE_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

.PHONY: layout-pictures
layout-pictures:
	mkdir -p $(PICTURES) doc/images
	DEF_SOURCE=$(CHANNEL_FINAL_ODB) DEF_FILE=$(PICTURES)/ponagg_channel.def openroad -no_splash -exit flow/lib/def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py --def $(PICTURES)/ponagg_channel.def \
	  $(addprefix --lef ,$(PICTURE_LEFS)) --out doc/images/ponagg_channel.png
	DEF_SOURCE=$(TOP_FINAL_ODB) DEF_FILE=$(PICTURES)/ponagg.def openroad -no_splash -exit flow/lib/def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py --def $(PICTURES)/ponagg.def \
	  --block ponagg_channel=$(PICTURES)/ponagg_channel.def \
	  $(addprefix --lef ,$(PICTURE_LEFS) $(CHANNEL_VIEWS)/ponagg_channel.lef) --out doc/images/ponagg.png
