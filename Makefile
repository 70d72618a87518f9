# PONAGG build

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
JOBS ?= 8
comma := ,
MUTANT_JOBS ?= $(JOBS)
LEVELS := ponagg_channel ponagg

.PHONY: all ci ci-checks bench bench-tcont32 bench-misses mutants equivalence coverage early early-channel early-top model signoff signoff-channel \
  signoff-top handoff clean topmetal2 topmetal2-cases four-state four-state-final four-state-cases feed-points \
  scan-shift scan-shift-placed scan-shift-cases flat-timing clock-tree correlation stage-margins

all: ci

# Flow stages, per level
include flow/flow.mk

# Function checks on the sources
bench:
	$(call check,bench,$(SIGNOFF) run signoff/ponagg.toml --only lock$(comma)design$(comma)bench \
	  --out build/signoff/bench -j $(JOBS))

# The bench with the top elaborated at TCONT_COUNT = 32, through tb/run.sh, since sign-off's bench
# builds the design only as it stands, at 8
bench-tcont32:
	$(call check,bench-tcont32,tb/run.sh --tcont-count 32)

# The bench's cases that the design fails, each a listed miss, outside CI
bench-misses:
	$(call check,bench-misses,tb/run.sh +test=carried +carried=four)

mutants:
	$(call check,mutants,$(SIGNOFF) run signoff/ponagg.toml --only mutants --out build/signoff/mutants -j $(MUTANT_JOBS))

# Proofs that two variants which the bench cannot tell apart change no output, each beside a
# control variant that must give a counterexample
equivalence:
	$(call check,equivalence,$(PYTHON_EXE) tests/cases/equivalence/equivalence_proofs.py)

coverage:
	$(call check,coverage,$(SIGNOFF) run signoff/ponagg.toml --only coverage --out build/signoff/coverage -j $(JOBS))

# Constraint checks on the placed partition and the synthesized top
early: early-channel early-top

early-channel: $(CHANNEL_STAGES)/place.done
	$(call check,early-channel,$(SIGNOFF) run signoff/ponagg_channel.toml --early $(CHANNEL_PLACED_ODB) \
	  --out build/signoff/ponagg_channel.early -j $(JOBS))

early-top: top-synth
	$(call check,early-top,$(SIGNOFF) run signoff/ponagg.toml --early $(TOP_SYNTH_V) \
	  --out build/signoff/ponagg.early -j $(JOBS))

# TopMetal2 wide-line spacing (TM2.bR) on the top's final layout, and the
# check's own cases
TOPMETAL2_GDS ?= $(TOP_ECO_RESULTS)/6_final.gds
topmetal2: $(if $(filter $(TOP_ECO_RESULTS)/6_final.gds,$(TOPMETAL2_GDS)),top-eco)
	$(call check,topmetal2,$(PYTHON_EXE) scripts/topmetal2_spacing.py $(TOPMETAL2_GDS) ponagg)

topmetal2-cases:
	$(call check,topmetal2-cases,bash tests/cases/topmetal2_cases.sh build/topmetal2/cases)

# Four-state simulation: no control output unknown after reset, at both levels.
# Give the layout's netlists to run it on the final design.
FOUR_STATE_CHANNEL_V ?= $(CHANNEL_RESULTS)/1_2_yosys.v
FOUR_STATE_TOP_V ?= $(TOP_SYNTH_V)
FOUR_STATE_SYNTH := $(if $(filter $(CHANNEL_RESULTS)/1_2_yosys.v,$(FOUR_STATE_CHANNEL_V)),channel-synth) \
  $(if $(filter $(TOP_SYNTH_V),$(FOUR_STATE_TOP_V)),top-synth)
four-state: $(FOUR_STATE_SYNTH)
	$(call check,four-state,scripts/four_state.sh $(FOUR_STATE_CHANNEL_V) $(FOUR_STATE_TOP_V))

four-state-cases: $(FOUR_STATE_SYNTH)
	$(call check,four-state-cases,tests/cases/four_state_reset_tied.sh $(FOUR_STATE_CHANNEL_V) $(FOUR_STATE_TOP_V))

four-state-final: channel-eco top-eco
	$(call check,four-state-final,FOUR_STATE_WORK=build/four_state_final \
	  scripts/four_state.sh $(CHANNEL_ECO_RESULTS)/6_final.v $(TOP_ECO_RESULTS)/6_final.v)

# Scan shift through every chain, by default on the final databases. CI runs
# the partition's placed chains, and once with a chain broken on purpose.
SCAN_CHANNEL_ODB ?= $(CHANNEL_FINAL_ODB)
SCAN_CHANNEL_CHAINS ?= $(CHANNEL_WORK)/reports/ihp-sg13g2/ponagg_channel/$(FLOW_VARIANT)/scan_chains.txt
SCAN_TOP_ODB ?= $(TOP_FINAL_ODB)
SCAN_TOP_CHAINS ?= $(TOP_WORK)/reports/ihp-sg13g2/ponagg/$(FLOW_VARIANT)/scan_chains.txt
scan-shift: $(if $(filter $(CHANNEL_FINAL_ODB),$(SCAN_CHANNEL_ODB)),channel-eco) \
  $(if $(filter $(TOP_FINAL_ODB),$(SCAN_TOP_ODB)),top-eco)
	$(call check,scan-shift,scripts/scan_shift.sh --channel-odb $(SCAN_CHANNEL_ODB) \
	  --channel-chains $(SCAN_CHANNEL_CHAINS) --top-odb $(SCAN_TOP_ODB) --top-chains $(SCAN_TOP_CHAINS) \
	  --out build/scan_shift --jobs 3)

scan-shift-placed: $(CHANNEL_STAGES)/place.done
	$(call check,scan-shift-placed,scripts/scan_shift.sh --level ponagg_channel --channel-odb $(CHANNEL_PLACED_ODB) \
	  --channel-chains $(SCAN_CHANNEL_CHAINS) --out build/scan_shift_placed --jobs 1)

SCAN_BROKEN = { if scripts/scan_shift.sh --level ponagg_channel --channel-odb $(CHANNEL_PLACED_ODB) \
    --channel-chains $(SCAN_CHANNEL_CHAINS) --out build/scan_shift_broken --jobs 1 --break ponagg_channel:1; then \
  echo "scan-shift-cases: FAIL a broken chain passed"; false; \
  else echo "scan-shift-cases: the broken chain fails, as it must"; fi; }
scan-shift-cases: $(CHANNEL_STAGES)/place.done
	$(call check,scan-shift-cases,$(SCAN_BROKEN))

# Timing across the hierarchy on the routed levels: flat setup and hold, clock
# insertion and skew, layer RC fitted to extraction, and each stage's drift
flat-timing clock-tree correlation stage-margins:
	$(call check,$@,scripts/timing_checks.sh $@)

# Supply feed points from the top's power grid, compared with the [power] table
# at the end of each level's sign-off configuration
FEED_POINTS := $(FLOW_BUILD)/feed_points
FEED_COMPARE = status=0; for level in ponagg_channel ponagg; do \
    if diff -q <(sed -n '/^sources.VDD/,$$p' $(FEED_POINTS)/$$level.toml) \
        <(sed -n '/^sources.VDD/,$$p' signoff/$$level.toml) >/dev/null; then \
      echo "feed-points: signoff/$$level.toml matches the top's grid"; \
    else echo "feed-points: FAIL signoff/$$level.toml differs from $(FEED_POINTS)/$$level.toml"; status=1; fi; \
  done; [ $$status = 0 ]
feed-points: top-floorplan
	$(call check,feed-points,mkdir -p $(FEED_POINTS) && \
	  FEED_ODB=$(TOP_RESULTS)/2_floorplan.odb FEED_INSTANCE=u_channel0 FEED_OUT=$(FEED_POINTS)/ponagg_channel.toml \
	    openroad -no_splash -exit scripts/feed_points.tcl && \
	  FEED_ODB=$(TOP_RESULTS)/2_floorplan.odb FEED_INSTANCE= FEED_OUT=$(FEED_POINTS)/ponagg.toml \
	    openroad -no_splash -exit scripts/feed_points.tcl && \
	  { $(FEED_COMPARE); })

# Distance from every register to the nearest free spare of each kind, on
# both final layouts
SPARE_REPORTS := build/spares
spare-distance: channel-eco top-eco
	$(call check,spare-distance,mkdir -p $(SPARE_REPORTS) && \
	  $(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/spare_distance.tcl RUN_LOG_NAME_STEM=spare_distance \
	    SPARE_ODB=$(CURDIR)/$(CHANNEL_FINAL_ODB) SPARE_REPORT=$(CURDIR)/$(SPARE_REPORTS)/ponagg_channel.tsv && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/spare_distance.tcl RUN_LOG_NAME_STEM=spare_distance \
	    SPARE_ODB=$(CURDIR)/$(TOP_FINAL_ODB) SPARE_REPORT=$(CURDIR)/$(SPARE_REPORTS)/ponagg.tsv)

# Sign-off command on each routed level
signoff-channel: channel-eco
	$(call check,signoff-channel,$(SIGNOFF) run signoff/ponagg_channel.toml -j $(JOBS))

signoff-top: top-eco
	$(call check,signoff-top,$(SIGNOFF) run signoff/ponagg.toml -j $(JOBS))

# Hand-off views of each level from its final database and the extraction of
# its last sign-off run
HANDOFF := build/handoff
HANDOFF_LEVELS := ponagg_channel:$(CHANNEL_FINAL_ODB) ponagg:$(TOP_FINAL_ODB)
HANDOFF_RUNS = status=0; for entry in $(HANDOFF_LEVELS); do \
    HANDOFF_ODB=$(CURDIR)/$${entry\#*:} HANDOFF_BLOCK_VIEWS=$(CURDIR)/$(CHANNEL_VIEWS) \
      scripts/handoff.sh $${entry%%:*} $(HANDOFF)/$${entry%%:*} || status=1; \
  done; [ $$status = 0 ]
handoff: channel-eco top-eco
	$(call check,handoff,{ $(HANDOFF_RUNS); })

# Every level from the sources to GDS, then the sign-off command on each, the
# hand-off and the project's own scripts on the final layouts. Each step runs,
# unless the flow of a level that it reads failed, and the target fails at the
# end if any step failed or did not run. The partition's sign-off run reads
# the partition alone, so it runs beside the top's flow, on SIGNOFF_SIDE_JOBS
# threads, with its output in build/signoff_channel.log; the other steps wait
# for the top. Every stage and step that runs adds its wall time to
# build/signoff_times.csv. The correlation and stage-margin steps write their
# refitted tables under build/tables and compare them with the committed ones,
# which the build used and which stay as they are.
SIGNOFF_TIMES := build/signoff_times.csv
SIGNOFF_SIDE_JOBS ?= 4
SIGNOFF_SIDE_LOG := build/signoff_channel.log
SIGNOFF_STEPS := top:signoff-top top:handoff channel:channel-check channel:check-floorplan \
  top:top-check top:top-check-floorplan top:feed-points top:four-state-final top:scan-shift top:flat-timing \
  top:clock-tree top:correlation top:stage-margins top:topmetal2 top:spare-distance
signoff:
	@mkdir -p build && echo "stage,seconds,status" > $(SIGNOFF_TIMES)
	@export STAGE_TIMES=$(CURDIR)/$(SIGNOFF_TIMES) TABLES_OUT=$(CURDIR)/build/tables; built=""; failed=""; side=""; \
	if $(MAKE) --no-print-directory channel-views; then \
	  built="channel"; echo "signoff: signoff-channel runs beside the top's flow, output in $(SIGNOFF_SIDE_LOG)"; \
	  $(MAKE) --no-print-directory signoff-channel JOBS=$(SIGNOFF_SIDE_JOBS) > $(SIGNOFF_SIDE_LOG) 2>&1 & side=$$!; \
	  if $(MAKE) --no-print-directory top-eco; then built="$$built top"; else failed="$$failed top-eco"; fi; \
	else \
	  failed=" channel-views top-eco"; echo "signoff: top-eco not run"; \
	  echo "signoff-channel,0,not run" >> $$STAGE_TIMES; failed="$$failed signoff-channel"; \
	fi; \
	if [ -n "$$side" ]; then \
	  wait $$side || failed="$$failed signoff-channel"; \
	  tail -n 40 $(SIGNOFF_SIDE_LOG); \
	fi; \
	for entry in $(SIGNOFF_STEPS); do \
	  level=$${entry%%:*}; step=$${entry#*:}; \
	  if [[ " $$built " != *" $$level "* ]]; then \
	    echo "signoff: $$step not run, since the $$level flow failed"; \
	    echo "$$step,0,not run" >> $$STAGE_TIMES; failed="$$failed $$step"; \
	  elif ! $(MAKE) --no-print-directory $$step; then \
	    failed="$$failed $$step"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: every step passed, times in $(SIGNOFF_TIMES)"

# Metal-only ECO trial on the final layouts (tests/cases/metal_eco_trial): the
# RTL patch applied to a copy, that copy synthesized, the change list of each
# level applied to its free spares, and sign-off's logic, timing and frozen
# checks against the patched RTL. The top's trial takes the partition's GDS
# from the partition's trial. Outside make signoff and CI.
METAL_ECO_TRIAL := tests/cases/metal_eco_trial
TRIAL_WORK := build/metal_eco/trial
TRIAL_RTL = $$(echo $(TRIAL_WORK)/tree/rtl/common/*.sv $(TRIAL_WORK)/tree/rtl/$(1)/*.sv)

.PHONY: metal-eco-trial-rtl metal-eco-trial-channel metal-eco-trial-top
metal-eco-trial-rtl:
	rm -rf $(TRIAL_WORK)/tree && mkdir -p $(TRIAL_WORK)/tree && cp -r rtl $(TRIAL_WORK)/tree/
	patch -p1 -d $(TRIAL_WORK)/tree < $(METAL_ECO_TRIAL)/rtl.patch
	for level in ponagg_channel ponagg; do \
	  sed 's|"rtl/|"$(TRIAL_WORK)/tree/rtl/|' designs/$$level.json > $(TRIAL_WORK)/$$level.json; \
	done

metal-eco-trial-channel: metal-eco-trial-rtl channel-eco
	$(MAKE) --no-print-directory channel-synth FLOW_BUILD=$(TRIAL_WORK)/flow \
	  CHANNEL_VERILOG="$(call TRIAL_RTL,channel)"
	$(MAKE) --no-print-directory channel-metal-eco METAL_ECO_WORK=$(TRIAL_WORK)/layout \
	  METAL_ECO_CHANGE=$(METAL_ECO_TRIAL)/ponagg_channel.eco
	$(call timed,metal-eco-trial-channel-signoff,$(SIGNOFF) run $(METAL_ECO_TRIAL)/ponagg_channel.toml \
	  --only logic$(comma)timing$(comma)frozen --out $(TRIAL_WORK)/signoff/ponagg_channel -j $(JOBS))

metal-eco-trial-top: metal-eco-trial-rtl top-eco
	$(MAKE) --no-print-directory top-synth FLOW_BUILD=$(TRIAL_WORK)/flow \
	  TOP_VERILOG="$(call TRIAL_RTL,top) $$(echo $(TRIAL_WORK)/tree/rtl/channel/*.sv)"
	$(MAKE) --no-print-directory top-metal-eco METAL_ECO_WORK=$(TRIAL_WORK)/layout \
	  METAL_ECO_CHANGE=$(METAL_ECO_TRIAL)/ponagg.eco \
	  METAL_ECO_CHANNEL_GDS=$(TRIAL_WORK)/layout/ponagg_channel/results/ihp-sg13g2/ponagg_channel/metal_eco/6_final.gds
	$(call timed,metal-eco-trial-top-signoff,$(SIGNOFF) run $(METAL_ECO_TRIAL)/ponagg.toml \
	  --only logic$(comma)timing$(comma)frozen --out $(TRIAL_WORK)/signoff/ponagg -j $(JOBS))

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# What CI runs on every landing, in three lanes side by side within CI_THREADS:
# the partition's flow and the checks on its placement, the mutants, and the
# other checks one after another. The checks on the placement wait for the
# mutants as well, and then share their threads.
CI_THREADS ?= 15
ci_share = $(shell share=$$(( $(1) )); echo $$(( share < 1 ? 1 : share )))
CI_MUTANT_THREADS = $(call ci_share,$(CI_THREADS) / 2)
CI_FLOW_THREADS = $(call ci_share,($(CI_THREADS) - $(CI_MUTANT_THREADS) + 1) / 2)
CI_CHECK_THREADS = $(call ci_share,$(CI_THREADS) - $(CI_MUTANT_THREADS) - $(CI_FLOW_THREADS))
CI_EARLY_THREADS = $(call ci_share,$(CI_FLOW_THREADS) + $(CI_MUTANT_THREADS) - 4)
CI_TIMES := build/ci_times.csv
CI_CHECKS := bench mutants coverage channel-check early-channel early-top check-floorplan four-state four-state-cases \
  scan-shift-placed scan-shift-cases topmetal2-cases metal-eco-cases bench-tcont32
ci:
	@mkdir -p build && echo "stage,seconds,status" > $(CI_TIMES)
	@echo "ci: $(CI_THREADS) threads, flow $(CI_FLOW_THREADS), mutants $(CI_MUTANT_THREADS)," \
	  "other checks $(CI_CHECK_THREADS), then $(CI_EARLY_THREADS) for the early run on the placement"
	-STAGE_TIMES=$(CURDIR)/$(CI_TIMES) $(MAKE) --no-print-directory -k -j 8 ci-checks CI=1 CI_KEEP_GOING=1 \
	  NUM_CORES=$(CI_FLOW_THREADS) MUTANT_JOBS=$(CI_MUTANT_THREADS) JOBS=$(CI_CHECK_THREADS)
	@for name in $(CI_CHECKS); do \
	  grep -q "^$$name," $(CI_TIMES) || echo "$$name,0,not run" >> $(CI_TIMES); \
	done; \
	echo "ci,$$(($$(date +%s) - $(shell date +%s))),total" >> $(CI_TIMES); \
	column -s, -t $(CI_TIMES) || cat $(CI_TIMES); \
	failed=$$(awk -F, 'NR > 1 && $$3 != "pass" && $$3 != "total" { printf " %s", $$1 }' $(CI_TIMES)); \
	if [ -n "$$failed" ]; then echo "ci: FAIL$$failed"; exit 1; fi; \
	echo "ci: every check passed"

ci-checks: $(CI_CHECKS)

ifneq ($(filter ci-checks,$(MAKECMDGOALS)),)
bench: | top-synth
coverage: | bench
early-top: | coverage
four-state: | early-top
four-state-cases: | four-state
topmetal2-cases: | four-state-cases
metal-eco-cases: | topmetal2-cases
bench-tcont32: | metal-eco-cases
channel-check early-channel check-floorplan scan-shift-placed scan-shift-cases: | mutants
early-channel: override JOBS = $(CI_EARLY_THREADS)
endif

clean:
	rm -rf build/*
