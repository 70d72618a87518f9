# Flow stages for the channel partition and the top

FLOW_BUILD := build/flow
NUM_CORES ?= 8
TCONT_COUNT ?= 8
FLOW_VARIANT ?= $(if $(filter 8,$(TCONT_COUNT)),base,tcont$(TCONT_COUNT))
PYTHON_EXE ?= python3

# Leave the stage reports out of CI, which judges the databases by its own checks
export SKIP_REPORT_METRICS ?= $(if $(CI),1,0)

# Keep each ORFS call serial under make -j, since its do- steps have no
# dependencies between them
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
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
no_unmatched = { if grep -H -E '\[WARNING STA-[0-9]+\] .*(not found|not allowed)' $(1); then \
  echo "flow: FAIL constraints name objects that do not exist"; false; \
  else echo "flow: every constraint matches"; fi; }

.PHONY: FORCE flow-tech channel-synth channel-floorplan channel-place channel-check channel-cts channel-grt \
  channel-route channel-final channel-eco channel-paths channel-views channel-size channel-clean \
  top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-check top-paths top-clean \
  check-floorplan top-check-floorplan

# Stage stamps. A stage runs again only when the contents of its inputs or its
# settings change, never for a file's date, so a new checkout keeps the stages
# of a build folder. The results of the stage before are inputs, and so are
# the scripts of the earlier stages, since many of them are read again later.
STAMP = $(PYTHON_EXE) scripts/content_stamp.py

# Settings given on the command line count too, except those that change no result
RUN_SETTINGS := JOBS MUTANT_JOBS NUM_CORES SIGNOFF_SIDE_JOBS CI CI_THREADS CI_KEEP_GOING SIGNOFF PYTHON_EXE STAGE_TIMES TABLES_OUT \
  SKIP_REPORT_METRICS FOUR_STATE_% SCAN_% TOPMETAL2_GDS
FLOW_SETTINGS = $(strip TCONT_COUNT=$(TCONT_COUNT) FLOW_VARIANT=$(FLOW_VARIANT) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
  $(foreach name,$(filter-out $(RUN_SETTINGS),$(sort $(.VARIABLES))), \
    $(if $(filter command line,$(origin $(name))),$(name)=$($(name)))))

# Run the commands of a stage or check, joined by &&, and add its wall time and
# result to the times file. Under make -n only print them, since the line runs
# even then when it holds a make call.
STAGE_TIMES ?= build/stage_times.csv
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
timed = $(if $(DRY_RUN),@: $(info $(2)),$(timed_run))
timed_run = @echo "$(1): started"; started=$$(date +%s); \
  if $(2); then status=pass; else status=fail; fi; \
  seconds=$$(($$(date +%s) - started)); mkdir -p $(dir $(STAGE_TIMES)); \
  [ -s $(STAGE_TIMES) ] || echo "stage,seconds,status" > $(STAGE_TIMES); \
  echo "$(1),$$seconds,$$status" >> $(STAGE_TIMES); \
  echo "$(1): $$status in $$seconds s"; [ $$status = pass ]

# A check in CI records its failure and lets the other checks go on, and ci
# fails at the end
check = $(call timed,$(1),$(2))$(if $(CI_KEEP_GOING), || true)

# Technology set-up from the installed platform
flow-tech: $(FLOW_TECH_FILES)

$(FLOW_BUILD)/tech.stamp: FORCE
	@$(STAMP) $@ --settings 'FLOW_HOME=$(FLOW_HOME)' flow/lib/setup_tech.tcl flow/lib/cell_lists.tcl

$(FLOW_TECH_FILES) &: $(FLOW_BUILD)/tech.stamp
	tclsh flow/lib/setup_tech.tcl $(FLOW_HOME)/platforms/ihp-sg13g2 $(FLOW_BUILD)/tech

# Scripts of the clock tree and later, which leave the placement as it is
LATER_SCRIPTS := flow/lib/clock.tcl flow/lib/clock_report.tcl flow/lib/global_route.tcl \
  flow/lib/global_route_margin.tcl flow/lib/route.mk flow/lib/checks.tcl flow/lib/paths.tcl flow/lib/views.tcl \
  flow/lib/def.tcl flow/lib/eco.tcl \
  flow/ponagg_channel/clock.tcl flow/ponagg/clock.tcl flow/ponagg/reset_tree.tcl flow/ponagg/test_mode_repeaters.tcl \
  flow/ponagg/split_gates.tcl flow/ponagg/global_route.tcl flow/ponagg/antennas.tcl flow/ponagg/eco_edits.tcl \
  flow/lib/memory_antennas.tcl flow/lib/memory_loads.tcl

# The metal-only ECO stage's scripts, which no stage of the base flow reads
METAL_ECO_SCRIPTS := flow/lib/metal_eco.tcl

# Channel partition inputs by stage
CHANNEL_STAGES := $(CHANNEL_WORK)/stages/$(FLOW_VARIANT)
CHANNEL_VERILOG ?= $(wildcard rtl/common/*.sv rtl/channel/*.sv)
CHANNEL_SYNTH_INPUTS := $(CHANNEL_VERILOG) constraints/ponagg_channel/flow.sdc flow/ponagg_channel/config.mk \
  flow/lib/common.mk flow/lib/keep_registers.tcl $(FLOW_BUILD)/tech/cell_lists.mk
CHANNEL_SCRIPTS := $(filter-out $(LATER_SCRIPTS) $(METAL_ECO_SCRIPTS),$(wildcard flow/lib/*.tcl flow/lib/*.mk flow/ponagg_channel/*)) \
  constraints/ponagg_channel/func.sdc constraints/ponagg_channel/flow.sdc $(FLOW_TECH_FILES)
CHANNEL_CLOCK_SCRIPTS := $(CHANNEL_SCRIPTS) flow/lib/clock.tcl flow/lib/clock_report.tcl flow/lib/global_route.tcl \
  flow/lib/global_route_margin.tcl flow/lib/route.mk flow/ponagg_channel/clock.tcl
CHANNEL_ECO_SCRIPTS := $(CHANNEL_CLOCK_SCRIPTS) flow/lib/eco.tcl flow/lib/memory_antennas.tcl signoff/ponagg_channel.limits.toml

# Synthesis of the partition
channel-synth: $(CHANNEL_STAGES)/synth.done

$(CHANNEL_STAGES)/synth.stamp: FORCE | $(FLOW_TECH_FILES)
	@$(STAMP) $@ --settings '$(FLOW_SETTINGS)' $(CHANNEL_SYNTH_INPUTS)

$(CHANNEL_STAGES)/synth.done: $(CHANNEL_STAGES)/synth.stamp
	$(call timed,channel-synth,$(CHANNEL_ORFS) do-yosys-canonicalize do-yosys)
	touch $@

# Floorplan and placement of the partition
channel-floorplan: $(CHANNEL_STAGES)/floorplan.done

$(CHANNEL_STAGES)/floorplan.stamp: $(CHANNEL_STAGES)/synth.done FORCE
	@$(STAMP) $@ --settings '$(FLOW_SETTINGS)' $(CHANNEL_SCRIPTS) \
	  $(CHANNEL_RESULTS)/1_2_yosys.v $(CHANNEL_RESULTS)/1_2_yosys.sdc

$(CHANNEL_STAGES)/floorplan.done: $(CHANNEL_STAGES)/floorplan.stamp
	$(call timed,channel-floorplan,$(CHANNEL_ORFS) do-1_synth do-floorplan)
	touch $@

channel-place: $(CHANNEL_STAGES)/place.done
	$(MAKE) --no-print-directory channel-check

$(CHANNEL_STAGES)/place.stamp: $(CHANNEL_STAGES)/floorplan.done FORCE
	@$(STAMP) $@ --settings '$(FLOW_SETTINGS)' $(CHANNEL_SCRIPTS) \
	  $(CHANNEL_RESULTS)/2_floorplan.odb $(CHANNEL_RESULTS)/2_floorplan.sdc

$(CHANNEL_STAGES)/place.done: $(CHANNEL_STAGES)/place.stamp
	$(call timed,channel-place,$(CHANNEL_ORFS) do-place do-3_6_place_repair_timing)
	touch $@

channel-check: $(CHANNEL_STAGES)/place.done
	$(call check,channel-check,$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/checks.tcl RUN_LOG_NAME_STEM=checks \
	  CHECK_ODB=$(CURDIR)/$(CHANNEL_PLACED_ODB) && \
	  $(call no_unmatched,$(CHANNEL_LOGS)/2_1_floorplan.log $(CHANNEL_LOGS)/checks.log))

# Clock tree and global route of the partition, from the repaired placement
channel-cts: $(CHANNEL_STAGES)/cts.done

$(CHANNEL_STAGES)/cts.stamp: $(CHANNEL_STAGES)/place.done FORCE
	@$(STAMP) $@ --settings '$(FLOW_SETTINGS)' $(CHANNEL_CLOCK_SCRIPTS) \
	  $(CHANNEL_PLACED_ODB) $(CHANNEL_RESULTS)/3_place.sdc

$(CHANNEL_STAGES)/cts.done: $(CHANNEL_STAGES)/cts.stamp
	$(call timed,channel-cts,cp -p $(CHANNEL_PLACED_ODB) $(CHANNEL_RESULTS)/3_place.odb && $(CHANNEL_ORFS) do-cts)
	touch $@

channel-grt: $(CHANNEL_STAGES)/grt.done

$(CHANNEL_STAGES)/grt.stamp: $(CHANNEL_STAGES)/cts.done FORCE
	@$(STAMP) $@ --settings '$(FLOW_SETTINGS)' $(CHANNEL_CLOCK_SCRIPTS) \
	  $(CHANNEL_RESULTS)/4_cts.odb $(CHANNEL_RESULTS)/4_cts.sdc

$(CHANNEL_STAGES)/grt.done: $(CHANNEL_STAGES)/grt.stamp
	$(call timed,channel-grt,$(CHANNEL_ORFS) do-5_1_grt)
	touch $@

# Detailed route, fill and the final database, GDS and parasitics
channel-route: $(CHANNEL_STAGES)/route.done

$(CHANNEL_STAGES)/route.stamp: $(CHANNEL_STAGES)/grt.done FORCE
	@$(STAMP) $@ --settings '$(FLOW_SETTINGS)' $(CHANNEL_CLOCK_SCRIPTS) \
	  $(CHANNEL_RESULTS)/5_1_grt.odb $(CHANNEL_RESULTS)/5_1_grt.sdc

$(CHANNEL_STAGES)/route.done: $(CHANNEL_STAGES)/route.stamp
	$(call timed,channel-route,$(CHANNEL_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

channel-final: $(CHANNEL_STAGES)/final.done

$(CHANNEL_STAGES)/final.stamp: $(CHANNEL_STAGES)/route.done FORCE
	@$(STAMP) $@ --settings '$(FLOW_SETTINGS)' $(CHANNEL_CLOCK_SCRIPTS) \
	  $(CHANNEL_RESULTS)/5_route.odb $(CHANNEL_RESULTS)/5_route.sdc

$(CHANNEL_STAGES)/final.done: $(CHANNEL_STAGES)/final.stamp
	$(call timed,channel-final,$(CHANNEL_ORFS) do-finish do-gds)
	touch $@

# Worst setup paths of the placed partition, by module
channel-paths:
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/paths.tcl RUN_LOG_NAME_STEM=paths \
	  CHECK_ODB=$(CURDIR)/$(CHANNEL_PLACED_ODB)

# Timing ECO on a routed level, in rounds, each against sign-off's own
# extraction of the database before it: slew and capacitance, setup with a
# margin, hold, and buffers on the scan ports. A round writes the fill stage of
# its variant, from which the flow's final report and GDS are made. Later
# rounds mend what the earlier rounds' new wires cost. ECO_MAX_FANOUT is the
# kit's Liberty fanout limit (default_max_fanout), which sign-off holds
# without antenna diodes.
SIGNOFF ?= signoff
ECO_MAX_FANOUT := 8

# $(1) level, $(2) its flow command, $(3) variant read, $(4) variant written,
# $(5) more settings
eco_round = mkdir -p build/signoff $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(4) && \
  sed 's|/$(1)/[a-z0-9]*/6_final|/$(1)/$(3)/6_final|' signoff/$(1).toml > build/signoff/$(1).$(3).toml && \
  $(SIGNOFF) run build/signoff/$(1).$(3).toml --only parasitics --out build/signoff/$(1).$(3) -j $(NUM_CORES) && \
  $(2) FLOW_VARIANT=$(4) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=eco \
    ECO_SOURCE=$(CURDIR)/$(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(3)/6_final.odb ECO_SETUP_MARGIN=0.15 ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) $(foreach setting,$(5),'$(setting)') \
    'ECO_SPEF=slow $(CURDIR)/build/signoff/$(1).$(3)/parasitics/slow_1p08V_125C.spef fast $(CURDIR)/build/signoff/$(1).$(3)/parasitics/fast_1p32V_m40C.spef' && \
  cp $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(4)/6_1_fill.sdc $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(4)/6_final.sdc && \
  $(2) FLOW_VARIANT=$(4) do-6_report && \
  $(2) FLOW_VARIANT=$(4) do-gds

# Stamp of a round: $(1) round's stamp, $(2) database read, $(3) scripts, $(4) settings
eco_stamp = @$(STAMP) $(1) --settings '$(FLOW_SETTINGS) $(subst $(CURDIR)/,,$(4))' $(3) \
  $(2)/6_final.odb $(2)/6_final.gds

# The memory diodes of each level's first round (flow/lib/memory_antennas.tcl):
# a diode beside each memory input whose net spans more than MEMORY_DIODE_SPAN
# (um, half perimeter of its pins). A setting of the round, not of config.mk,
# which synthesis reads
MEMORY_DIODES := ECO_EDIT_TCL=$(CURDIR)/flow/lib/memory_antennas.tcl MEMORY_DIODE_SPAN=200.0

# Partition: two rounds, the first with its scan ports buffered and a diode
# beside each memory input on a net over 200 um, the second with the slow nets
# of failing paths buffered. A scan input that hold repair left without a delay
# cell met the first flop with no buffer between (sign-off's port_buffers, on
# make signoff's second pass), and the stricter antenna deck marked the fragment
# buffer's address inputs at 266.40 on the same pass
CHANNEL_VARIANTS := $(CHANNEL_WORK)/results/ihp-sg13g2/ponagg_channel
CHANNEL_ECO_RESULTS := $(CHANNEL_VARIANTS)/eco2
CHANNEL_FINAL_ODB := $(CHANNEL_ECO_RESULTS)/6_final.odb
CHANNEL_ECO1 := ECO_BUFFER_PORTS=scan_[io]* $(MEMORY_DIODES)
CHANNEL_ECO2 := ECO_SLOW_SLEW=0.6

channel-eco: $(CHANNEL_STAGES)/eco2.done

$(CHANNEL_STAGES)/eco.stamp: $(CHANNEL_STAGES)/final.done FORCE
	$(call eco_stamp,$@,$(CHANNEL_RESULTS),$(CHANNEL_ECO_SCRIPTS),$(CHANNEL_ECO1))

$(CHANNEL_STAGES)/eco.done: $(CHANNEL_STAGES)/eco.stamp
	$(call timed,channel-eco1,$(call eco_round,ponagg_channel,$(CHANNEL_ORFS),$(FLOW_VARIANT),eco,$(CHANNEL_ECO1)))
	touch $@

$(CHANNEL_STAGES)/eco2.stamp: $(CHANNEL_STAGES)/eco.done FORCE
	$(call eco_stamp,$@,$(CHANNEL_VARIANTS)/eco,$(CHANNEL_ECO_SCRIPTS),$(CHANNEL_ECO2))

$(CHANNEL_STAGES)/eco2.done: $(CHANNEL_STAGES)/eco2.stamp
	$(call timed,channel-eco2,$(call eco_round,ponagg_channel,$(CHANNEL_ORFS),eco,eco2,$(CHANNEL_ECO2)))
	touch $@

# Views of the partition for the top: LEF, Liberty at each corner from
# sign-off's extraction of that corner, each written in a session of its own,
# and the GDS
CHANNEL_VIEW_SPEF := build/signoff/ponagg_channel.eco2/parasitics
CHANNEL_VIEW_FILES := $(CHANNEL_VIEWS)/ponagg_channel.lef $(CHANNEL_VIEWS)/ponagg_channel.gds \
  $(foreach corner,fast typ slow,$(CHANNEL_VIEWS)/ponagg_channel_$(corner).lib)

channel-views: $(CHANNEL_STAGES)/views.done

$(CHANNEL_STAGES)/views.stamp: $(CHANNEL_STAGES)/eco2.done FORCE
	@$(STAMP) $@ --settings '$(FLOW_SETTINGS)' $(CHANNEL_ECO_SCRIPTS) flow/lib/views.tcl \
	  $(CHANNEL_FINAL_ODB) $(CHANNEL_ECO_RESULTS)/6_final.gds

CHANNEL_VIEW_SESSIONS = $(foreach corner,fast:fast_1p32V_m40C typ:typ_1p20V_25C slow:slow_1p08V_125C, \
  $(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_$(firstword $(subst :, ,$(corner))) \
    CORNERS=$(firstword $(subst :, ,$(corner))) SDC_FILE=$(CURDIR)/constraints/ponagg_channel/func.sdc \
    VIEW_SOURCE=$(CURDIR)/$(CHANNEL_FINAL_ODB) VIEW_SPEF=$(CURDIR)/$(CHANNEL_VIEW_SPEF)/$(lastword $(subst :, ,$(corner))).spef \
    VIEW_DIR=$(CURDIR)/$(CHANNEL_VIEWS) &&)

$(CHANNEL_STAGES)/views.done: $(CHANNEL_STAGES)/views.stamp
	$(call timed,channel-views,mkdir -p $(CHANNEL_VIEWS) build/signoff && \
	  sed 's|/ponagg_channel/[a-z0-9]*/6_final|/ponagg_channel/eco2/6_final|' signoff/ponagg_channel.toml \
	    > build/signoff/ponagg_channel.eco2.toml && \
	  $(SIGNOFF) run build/signoff/ponagg_channel.eco2.toml --only parasitics --out build/signoff/ponagg_channel.eco2 \
	    -j $(NUM_CORES) && \
	  $(CHANNEL_VIEW_SESSIONS) cp $(CHANNEL_ECO_RESULTS)/6_final.gds $(CHANNEL_VIEWS)/ponagg_channel.gds)
	touch $@

# Height of the outline that puts the synthesized cells at the target utilization
channel-size: channel-floorplan
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/outline.tcl RUN_LOG_NAME_STEM=outline

channel-clean:
	rm -rf $(CHANNEL_WORK)/*/ihp-sg13g2/ponagg_channel/$(FLOW_VARIANT) $(CHANNEL_VIEWS) $(CHANNEL_STAGES)

# Top inputs by stage. The top reads the partition's views from its last ECO
# round from the floorplan on, and its GDS only for its own.
TOP_STAGES := $(TOP_WORK)/stages/$(FLOW_VARIANT)
TOP_VERILOG ?= $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/channel/*.sv)
TOP_SYNTH_INPUTS := $(TOP_VERILOG) constraints/ponagg/flow.sdc flow/ponagg/config.mk flow/lib/common.mk \
  flow/ponagg/synth.tcl $(FLOW_BUILD)/tech/cell_lists.mk
TOP_SCRIPTS := $(filter-out $(LATER_SCRIPTS) $(METAL_ECO_SCRIPTS),$(wildcard flow/lib/*.tcl flow/lib/*.mk flow/ponagg/*)) \
  constraints/ponagg/func.sdc constraints/ponagg/flow.sdc $(FLOW_TECH_FILES) \
  $(filter-out %.gds,$(CHANNEL_VIEW_FILES))
TOP_CLOCK_SCRIPTS := $(TOP_SCRIPTS) flow/lib/clock.tcl flow/lib/clock_report.tcl flow/lib/global_route.tcl \
  flow/lib/global_route_margin.tcl flow/lib/route.mk flow/ponagg/clock.tcl flow/ponagg/reset_tree.tcl \
  flow/ponagg/test_mode_repeaters.tcl flow/ponagg/split_gates.tcl flow/ponagg/global_route.tcl flow/ponagg/antennas.tcl
TOP_ECO_SCRIPTS := $(TOP_CLOCK_SCRIPTS) $(CHANNEL_VIEWS)/ponagg_channel.gds flow/lib/eco.tcl flow/ponagg/eco_edits.tcl \
  flow/lib/memory_antennas.tcl signoff/ponagg.limits.toml

# Synthesis of the top, with the partition a black box
top-synth: $(TOP_STAGES)/synth.done

$(TOP_STAGES)/synth.stamp: FORCE | $(FLOW_TECH_FILES)
	@$(STAMP) $@ --settings '$(FLOW_SETTINGS)' $(TOP_SYNTH_INPUTS)

$(TOP_STAGES)/synth.done: $(TOP_STAGES)/synth.stamp
	$(call timed,top-synth,$(TOP_ORFS) do-yosys-canonicalize do-yosys)
	touch $@

# Floorplan and placement of the top
top-floorplan: $(TOP_STAGES)/floorplan.done

$(TOP_STAGES)/floorplan.stamp: $(TOP_STAGES)/synth.done $(CHANNEL_STAGES)/views.done FORCE
	@$(STAMP) $@ --settings '$(FLOW_SETTINGS)' $(TOP_SCRIPTS) \
	  $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_STAGES)/floorplan.done: $(TOP_STAGES)/floorplan.stamp
	$(call timed,top-floorplan,$(TOP_ORFS) do-1_synth do-floorplan)
	touch $@

top-place: $(TOP_STAGES)/place.done
	$(MAKE) --no-print-directory top-check

$(TOP_STAGES)/place.stamp: $(TOP_STAGES)/floorplan.done FORCE
	@$(STAMP) $@ --settings '$(FLOW_SETTINGS)' $(TOP_SCRIPTS) \
	  $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc

$(TOP_STAGES)/place.done: $(TOP_STAGES)/place.stamp
	$(call timed,top-place,$(TOP_ORFS) do-place do-3_6_place_repair_timing)
	touch $@

top-check: $(TOP_STAGES)/place.done
	$(call check,top-check,$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/checks.tcl RUN_LOG_NAME_STEM=checks \
	  CHECK_ODB=$(CURDIR)/$(TOP_PLACED_ODB) && \
	  $(call no_unmatched,$(TOP_LOGS)/2_1_floorplan.log $(TOP_LOGS)/checks.log))

# Clock tree, routing and the final database of the top
top-cts: $(TOP_STAGES)/cts.done

$(TOP_STAGES)/cts.stamp: $(TOP_STAGES)/place.done FORCE
	@$(STAMP) $@ --settings '$(FLOW_SETTINGS)' $(TOP_CLOCK_SCRIPTS) \
	  $(TOP_PLACED_ODB) $(TOP_RESULTS)/3_place.sdc

$(TOP_STAGES)/cts.done: $(TOP_STAGES)/cts.stamp
	$(call timed,top-cts,cp -p $(TOP_PLACED_ODB) $(TOP_RESULTS)/3_place.odb && $(TOP_ORFS) do-cts)
	touch $@

top-grt: $(TOP_STAGES)/grt.done

$(TOP_STAGES)/grt.stamp: $(TOP_STAGES)/cts.done FORCE
	@$(STAMP) $@ --settings '$(FLOW_SETTINGS)' $(TOP_CLOCK_SCRIPTS) \
	  $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc

$(TOP_STAGES)/grt.done: $(TOP_STAGES)/grt.stamp
	$(call timed,top-grt,$(TOP_ORFS) do-5_1_grt)
	touch $@

top-route: $(TOP_STAGES)/route.done

$(TOP_STAGES)/route.stamp: $(TOP_STAGES)/grt.done FORCE
	@$(STAMP) $@ --settings '$(FLOW_SETTINGS)' $(TOP_CLOCK_SCRIPTS) \
	  $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc

$(TOP_STAGES)/route.done: $(TOP_STAGES)/route.stamp
	$(call timed,top-route,$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

top-final: $(TOP_STAGES)/final.done

$(TOP_STAGES)/final.stamp: $(TOP_STAGES)/route.done FORCE
	@$(STAMP) $@ --settings '$(FLOW_SETTINGS)' $(TOP_CLOCK_SCRIPTS) $(CHANNEL_VIEWS)/ponagg_channel.gds \
	  $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc

$(TOP_STAGES)/final.done: $(TOP_STAGES)/final.stamp
	$(call timed,top-final,$(TOP_ORFS) do-finish do-gds)
	touch $@

# Top: four rounds, each with the slow nets of failing paths buffered, the
# first with its scan ports buffered and a diode beside each memory input on a
# long net. The third buffers what the second's new wires put over a limit
# (a memory address pin at 0.627 ns against 0.595 ns in the recorded build),
# and the fourth what the third's put over one: its new routes of neighbouring
# nets took a memory output net of 390 um to 64.17 fF against its 64 fF limit
# in the build with spare cells, which the repair's violator list leaves out
# (flow/lib/memory_loads.tcl).
TOP_VARIANTS := $(TOP_WORK)/results/ihp-sg13g2/ponagg
TOP_ECO_RESULTS := $(TOP_VARIANTS)/eco4
TOP_FINAL_ODB := $(TOP_ECO_RESULTS)/6_final.odb
TOP_SLOW_NETS := ECO_SLOW_SLEW=0.6
TOP_EDITS := ECO_EDIT_TCL=$(CURDIR)/flow/ponagg/eco_edits.tcl
TOP_ECO1 := ECO_BUFFER_PORTS=scan_[io]* $(TOP_SLOW_NETS) $(TOP_EDITS) \
  TOP_ECO_EDIT=$(CURDIR)/flow/lib/memory_antennas.tcl MEMORY_DIODE_SPAN=200.0
TOP_ECO2 := $(TOP_SLOW_NETS) $(TOP_EDITS)
TOP_ECO3 := $(TOP_SLOW_NETS) $(TOP_EDITS)
TOP_ECO4 := $(TOP_SLOW_NETS) $(TOP_EDITS) TOP_ECO_EDIT=$(CURDIR)/flow/lib/memory_loads.tcl MEMORY_LOAD_MARGIN=0.03

top-eco: $(TOP_STAGES)/eco4.done

$(TOP_STAGES)/eco.stamp: $(TOP_STAGES)/final.done FORCE
	$(call eco_stamp,$@,$(TOP_RESULTS),$(TOP_ECO_SCRIPTS),$(TOP_ECO1))

$(TOP_STAGES)/eco.done: $(TOP_STAGES)/eco.stamp
	$(call timed,top-eco1,$(call eco_round,ponagg,$(TOP_ORFS),$(FLOW_VARIANT),eco,$(TOP_ECO1)))
	touch $@

$(TOP_STAGES)/eco2.stamp: $(TOP_STAGES)/eco.done FORCE
	$(call eco_stamp,$@,$(TOP_VARIANTS)/eco,$(TOP_ECO_SCRIPTS),$(TOP_ECO2))

$(TOP_STAGES)/eco2.done: $(TOP_STAGES)/eco2.stamp
	$(call timed,top-eco2,$(call eco_round,ponagg,$(TOP_ORFS),eco,eco2,$(TOP_ECO2)))
	touch $@

$(TOP_STAGES)/eco3.stamp: $(TOP_STAGES)/eco2.done FORCE
	$(call eco_stamp,$@,$(TOP_VARIANTS)/eco2,$(TOP_ECO_SCRIPTS),$(TOP_ECO3))

$(TOP_STAGES)/eco3.done: $(TOP_STAGES)/eco3.stamp
	$(call timed,top-eco3,$(call eco_round,ponagg,$(TOP_ORFS),eco2,eco3,$(TOP_ECO3)))
	touch $@

$(TOP_STAGES)/eco4.stamp: $(TOP_STAGES)/eco3.done FORCE
	$(call eco_stamp,$@,$(TOP_VARIANTS)/eco3,$(TOP_ECO_SCRIPTS) flow/lib/memory_loads.tcl,$(TOP_ECO4))

$(TOP_STAGES)/eco4.done: $(TOP_STAGES)/eco4.stamp
	$(call timed,top-eco4,$(call eco_round,ponagg,$(TOP_ORFS),eco3,eco4,$(TOP_ECO4)))
	touch $@

# Metal-only ECO of a level's final database on its free spares
# (flow/lib/metal_eco.tcl), from the change list METAL_ECO_CHANGE, into the
# variant METAL_ECO_VARIANT of a work folder of its own. The stage then checks
# that every instance keeps its master, place and orientation, and that every
# layer below Metal1 of the GDS is unchanged. The top's GDS takes the
# partition's from METAL_ECO_CHANNEL_GDS, the released one unless given.
METAL_ECO_WORK ?= build/metal_eco
METAL_ECO_VARIANT ?= metal_eco
METAL_ECO_CHANNEL_GDS ?= $(CHANNEL_VIEWS)/ponagg_channel.gds

# $(1) level, $(2) its base database, $(3) more settings of the flow command
metal_eco_results = $(METAL_ECO_WORK)/$(1)/results/ihp-sg13g2/$(1)/$(METAL_ECO_VARIANT)
metal_eco_orfs = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(METAL_ECO_WORK)/$(1) \
  FLOW_VARIANT=$(METAL_ECO_VARIANT) $(3)
metal_eco_stage = test -s "$(METAL_ECO_CHANGE)" || { echo "metal-eco: give METAL_ECO_CHANGE, a change list"; false; }; \
  mkdir -p $(call metal_eco_results,$(1)) && \
  cp $(dir $(2))6_final.sdc $(call metal_eco_results,$(1))/6_1_fill.sdc && \
  cp $(dir $(2))6_final.sdc $(call metal_eco_results,$(1))/6_final.sdc && \
  $(call metal_eco_orfs,$(1),$(2),$(3)) run RUN_SCRIPT=$(CURDIR)/flow/lib/metal_eco.tcl RUN_LOG_NAME_STEM=metal_eco \
    ECO_SOURCE=$(CURDIR)/$(2) ECO_CHANGE=$(abspath $(METAL_ECO_CHANGE)) ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) && \
  $(call metal_eco_orfs,$(1),$(2),$(3)) do-6_report && \
  $(call metal_eco_orfs,$(1),$(2),$(3)) do-gds && \
  BASE_ODB=$(2) CHANGED_ODB=$(call metal_eco_results,$(1))/6_final.odb \
    openroad -no_splash -exit scripts/metal_eco_check.tcl && \
  $(PYTHON_EXE) scripts/base_layers_xor.py $(dir $(2))6_final.gds $(call metal_eco_results,$(1))/6_final.gds $(1)

.PHONY: channel-metal-eco top-metal-eco metal-eco-cases
channel-metal-eco:
	$(call timed,channel-metal-eco,$(call metal_eco_stage,ponagg_channel,$(CHANNEL_FINAL_ODB)))

top-metal-eco:
	$(call timed,top-metal-eco,$(call metal_eco_stage,ponagg,$(TOP_FINAL_ODB),CHANNEL_VIEWS=$(CURDIR)/$(CHANNEL_VIEWS) \
	  CHANNEL_GDS=$(abspath $(METAL_ECO_CHANNEL_GDS))))

# The checks' own cases
metal-eco-cases:
	$(call check,metal-eco-cases,bash tests/cases/metal_eco_cases.sh build/metal_eco/cases)

top-paths:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/paths.tcl RUN_LOG_NAME_STEM=paths \
	  CHECK_ODB=$(CURDIR)/$(TOP_PLACED_ODB)

top-clean:
	rm -rf $(TOP_WORK)/*/ihp-sg13g2/ponagg/$(FLOW_VARIANT) $(TOP_STAGES)

# Floorplan and scan targets on the placed levels
check-floorplan: $(CHANNEL_STAGES)/place.done
	$(call check,check-floorplan,$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(CURDIR)/$(CHANNEL_PLACED_ODB) \
	  SIZING_ODB=$(CURDIR)/$(CHANNEL_RESULTS)/2_1_floorplan.odb LIMITS=$(CURDIR)/signoff/ponagg_channel.limits.toml)

top-check-floorplan: $(TOP_STAGES)/place.done
	$(call check,top-check-floorplan,$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(CURDIR)/$(TOP_PLACED_ODB) LIMITS=$(CURDIR)/signoff/ponagg.limits.toml)

# Layout pictures of the placed levels for the documents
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
