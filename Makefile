# Thunderbird-IMS: build, test and sign-off entry points

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 4

.PHONY: all designs model bench bench-lane bench-top mutants early ci ci-function ci-flow ci-early clean release

all: bench

designs:
	$(PYTHON) designs/gen_designs.py

# tools, flow, model and bench fragments
-include tools/tools.mk
-include flow/flow.mk
-include flow/lvs.mk
-include flow/scan.mk
-include dft/atpg.mk
-include tests/atpg/atpg.mk
-include flow/eco.mk
-include tests/netlist/netlist.mk
-include tests/lockstep/lockstep.mk
-include tests/crossings/crossings.mk
-include flow/power.mk
-include flow/breakdown.mk
-include tools/equiv.mk
-include model/model.mk
-include tb/bench.mk

# sign-off: RTL and benches at both levels
bench-lane:
	$(SIGNOFF) run signoff/tbims_lane.toml --only lock,design,bench

bench-top:
	$(SIGNOFF) run signoff/tbims.toml --only lock,design,bench

bench: bench-lane bench-top

mutants:
	$(SIGNOFF) run signoff/tbims_lane.toml --only lock,design,bench,mutants
	$(SIGNOFF) run signoff/tbims.toml --only lock,design,bench,mutants

# continuous integration: RTL and benches with mutants at both levels, the lane bench at one corrector
# multiplier, the model, the lane flow through global placement with its own checks, equivalence,
# and the early sign-off of every level
CI_OUT = build/ci

ci-function:
	$(SIGNOFF) run signoff/tbims_lane.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/tbims_lane -j $(THREADS)
	$(SIGNOFF) run signoff/tbims.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/tbims -j $(THREADS)

ci-flow: lane-place lane-abstract
	DATABASE=$(LANE_RESULTS)/3_place.odb $(LAYOUT_RUN) flow/check_placed.tcl
	$(PYTHON) flow/check_floorplan.py lane build/tbims_lane/tbims_lane_placed.def
	! $(PYTHON) flow/check_floorplan.py lane tests/cases/floorplan_bad_lane.def

# the top is synthesized against the placed lane's abstract views, so CI routes no lane
CI_LANE_VIEWS = build/tbims_lane/abstract

ci-early: ci-flow
	$(MAKE) top-synth LANE_VIEWS=$(CI_LANE_VIEWS)
	$(SIGNOFF) run signoff/tbims_lane.toml --early build/tbims_lane/tbims_lane_placed.def --out $(CI_OUT)/tbims_lane.early
	$(SIGNOFF) run signoff/tbims.toml --early build/tbims/synth/tbims.v -D lane_views=$(CI_LANE_VIEWS) --out $(CI_OUT)/tbims.early

ci: model-check ci-function bench-lane-mults1 ci-flow equiv-lane equiv-lane-bad ci-early

# release: both levels rebuilt and signed off with the release bars, the own checks, then the hand-off
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
	$(MAKE) handoff

clean:
	rm -rf build/*
