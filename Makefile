# Thunderbird-IMS: build, test and sign-off entry points

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 4

.PHONY: all designs lint model bench bench-lane bench-top mutants early ci signoff clean

all: bench

designs:
	$(PYTHON) designs/gen_designs.py

# tools, flow, model and bench fragments
-include tools/tools.mk
-include flow/flow.mk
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

clean:
	rm -rf build/*
