# PONAGG build

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
JOBS ?= 8
LEVELS := ponagg_channel ponagg

.PHONY: all ci bench mutants coverage early model signoff clean topmetal2 topmetal2-cases four-state four-state-cases feed-points \
  scan-shift scan-shift-placed scan-shift-cases flat-timing clock-tree correlation stage-margins

all: ci

# Flow stages, per level
include flow/flow.mk

# Function checks on the sources
bench:
	$(SIGNOFF) run signoff/ponagg.toml --only lock,design,bench --out build/signoff/bench -j $(JOBS)

mutants:
	$(SIGNOFF) run signoff/ponagg.toml --only mutants --out build/signoff/mutants -j $(JOBS)

coverage:
	$(SIGNOFF) run signoff/ponagg.toml --only coverage --out build/signoff/coverage -j $(JOBS)

# Constraint checks on the placed partition and the synthesized top
early: channel-place top-synth
	$(SIGNOFF) run signoff/ponagg_channel.toml --early $(CHANNEL_PLACED_ODB) --out build/signoff/ponagg_channel.early -j $(JOBS)
	$(SIGNOFF) run signoff/ponagg.toml --early $(TOP_SYNTH_V) --out build/signoff/ponagg.early -j $(JOBS)

# TopMetal2 wide-line spacing (TM2.bR) on the top's final layout, and the
# check's own cases
TOPMETAL2_GDS ?= $(TOP_ECO_RESULTS)/6_final.gds
topmetal2:
	$(PYTHON_EXE) scripts/topmetal2_spacing.py $(TOPMETAL2_GDS) ponagg

topmetal2-cases:
	bash tests/cases/topmetal2_cases.sh build/topmetal2/cases

# Four-state simulation: no control output unknown after reset, at both levels.
# Give the layout's netlists to run it on the final design.
FOUR_STATE_CHANNEL_V ?= $(CHANNEL_RESULTS)/1_2_yosys.v
FOUR_STATE_TOP_V ?= $(TOP_SYNTH_V)
four-state:
	scripts/four_state.sh $(FOUR_STATE_CHANNEL_V) $(FOUR_STATE_TOP_V)

four-state-cases:
	tests/cases/four_state_reset_tied.sh $(FOUR_STATE_CHANNEL_V) $(FOUR_STATE_TOP_V)

# Scan shift through every chain, by default on the final databases. CI runs
# the partition's placed chains, and once with a chain broken on purpose.
SCAN_CHANNEL_ODB ?= $(CHANNEL_FINAL_ODB)
SCAN_CHANNEL_CHAINS ?= $(CHANNEL_WORK)/reports/ihp-sg13g2/ponagg_channel/$(FLOW_VARIANT)/scan_chains.txt
SCAN_TOP_ODB ?= $(TOP_FINAL_ODB)
SCAN_TOP_CHAINS ?= $(TOP_WORK)/reports/ihp-sg13g2/ponagg/$(FLOW_VARIANT)/scan_chains.txt
scan-shift:
	scripts/scan_shift.sh --channel-odb $(SCAN_CHANNEL_ODB) --channel-chains $(SCAN_CHANNEL_CHAINS) \
	  --top-odb $(SCAN_TOP_ODB) --top-chains $(SCAN_TOP_CHAINS) --out build/scan_shift --jobs 3

scan-shift-placed:
	scripts/scan_shift.sh --level ponagg_channel --channel-odb $(CHANNEL_PLACED_ODB) \
	  --channel-chains $(SCAN_CHANNEL_CHAINS) --out build/scan_shift_placed --jobs 1

scan-shift-cases:
	@if scripts/scan_shift.sh --level ponagg_channel --channel-odb $(CHANNEL_PLACED_ODB) \
	    --channel-chains $(SCAN_CHANNEL_CHAINS) --out build/scan_shift_broken --jobs 1 --break ponagg_channel:1; then \
	  echo "scan-shift-cases: FAIL a broken chain passed"; exit 1; \
	else echo "scan-shift-cases: the broken chain fails, as it must"; fi

# Timing across the hierarchy on the routed levels: flat setup and hold, clock
# insertion and skew, layer RC fitted to extraction, and each stage's drift
flat-timing clock-tree correlation stage-margins:
	scripts/timing_checks.sh $@

# Supply feed points from the top's power grid, compared with the [power] table
# at the end of each level's sign-off configuration
FEED_POINTS := $(FLOW_BUILD)/feed_points
feed-points:
	mkdir -p $(FEED_POINTS)
	FEED_ODB=$(TOP_RESULTS)/2_floorplan.odb FEED_INSTANCE=u_channel0 FEED_OUT=$(FEED_POINTS)/ponagg_channel.toml \
	  openroad -no_splash -exit scripts/feed_points.tcl
	FEED_ODB=$(TOP_RESULTS)/2_floorplan.odb FEED_INSTANCE= FEED_OUT=$(FEED_POINTS)/ponagg.toml \
	  openroad -no_splash -exit scripts/feed_points.tcl
	@status=0; for level in ponagg_channel ponagg; do \
	  if diff -q <(sed -n '/^sources.VDD/,$$p' $(FEED_POINTS)/$$level.toml) \
	      <(sed -n '/^sources.VDD/,$$p' signoff/$$level.toml) >/dev/null; then \
	    echo "feed-points: signoff/$$level.toml matches the top's grid"; \
	  else echo "feed-points: FAIL signoff/$$level.toml differs from $(FEED_POINTS)/$$level.toml"; status=1; fi; \
	done; exit $$status

# Every level from the sources to GDS, then the sign-off command on each and the
# project's own scripts on the final layouts. Each step runs, and the target
# fails at the end if any did.
SIGNOFF_STEPS := \
  "$(SIGNOFF) run signoff/ponagg_channel.toml -j $(JOBS)" \
  "$(SIGNOFF) run signoff/ponagg.toml -j $(JOBS)" \
  "$(MAKE) --no-print-directory check-floorplan top-check-floorplan feed-points" \
  "$(MAKE) --no-print-directory four-state FOUR_STATE_CHANNEL_V=$(CHANNEL_ECO_RESULTS)/6_final.v FOUR_STATE_TOP_V=$(TOP_ECO_RESULTS)/6_final.v" \
  "$(MAKE) --no-print-directory scan-shift" \
  "$(MAKE) --no-print-directory flat-timing" \
  "$(MAKE) --no-print-directory clock-tree" \
  "$(MAKE) --no-print-directory correlation" \
  "$(MAKE) --no-print-directory stage-margins" \
  "$(MAKE) --no-print-directory topmetal2"
signoff: channel-views top-eco
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if ! bash -c "$$step"; then echo "signoff: FAILED $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff: $$failed steps failed"; test $$failed -eq 0

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# What CI runs on every landing
ci: bench mutants coverage early check-floorplan four-state four-state-cases scan-shift-placed scan-shift-cases \
  topmetal2-cases

clean:
	rm -rf build/*
