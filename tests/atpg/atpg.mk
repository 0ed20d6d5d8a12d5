# stored stuck-at patterns applied through the 16 chains of the final netlists, one simulator run a slice

ATPG_SIM ?= $(BUILD)/atpg/sim
ATPG_SIM_RUN ?= $(BUILD)/atpg/sim-run
ATPG_BENCH = tests/atpg/atpg_pattern_tb.sv
ATPG_SLICES ?=
ATPG_SLICE_TIMEOUT ?= 7200

# The slices run side by side, THREADS at a time, so each takes one thread.
ATPG_SIM_OPTIONS = $(let THREADS,1,$(SIM4_GATE_LEVEL))

# one slice: pattern folder, log folder; the shell gives the slice, its first pattern and its count
atpg_slice = log=$(2)/slice_$$1.log; \
	/usr/bin/time -a -o $(2)/time.txt -f "slice $$1: %e s, %M kB" timeout $(ATPG_SLICE_TIMEOUT) $(SIM4) -f $(2)/files.f --top atpg_pattern_tb --timescale 1ns/1ps $(ATPG_SIM_OPTIONS) \
	  +shift=$(1)/slice_$$1.shift.mem +capture=$(1)/slice_$$1.capture.mem +first=$$2 +count=$$3 +shifts=$$(cat $(1)/shifts.txt) > $$log 2>&1; \
	status=$$?; verdict=$$(grep -h -m1 "ATPG \(PASS\|FAIL\)" $$log || tail -1 $$log); \
	[ $$status = 124 ] && verdict="stopped after $(ATPG_SLICE_TIMEOUT) s"; \
	printf "slice %-4s patterns %6s to %-6s %s\n" $$1 $$2 $$(($$2 + $$3 - 1)) "$$verdict"; \
	[ $$status = 0 ] && grep -q "^ATPG PASS" $$log

# atpg_slices: pattern folder, lane netlist, top netlist, log folder, slice numbers (none: every slice)
# Passes only when every slice's run exits 0 and prints ATPG PASS.
atpg_slices = mkdir -p $(4) && rm -f $(4)/slice_*.log $(4)/time.txt; \
	printf '%s\n' $(SCAN_MODELS) $(2) $(3) $(ATPG_BENCH) > $(4)/files.f; \
	awk -v only="$(5)" 'BEGIN { n = split(only, list, " "); for (i = 1; i <= n; i++) keep[list[i]] = 1 } \
	  NF == 3 && $$1 ~ /^[0-9]+$$/ && (n == 0 || $$1 in keep)' $(1)/slices.txt > $(4)/slices.txt; \
	xargs -P $(THREADS) -n 3 sh -c '$(call atpg_slice,$(1),$(4))' atpg < $(4)/slices.txt; status=$$?; \
	slices=$$(wc -l < $(4)/slices.txt); passed=$$(grep -l '^ATPG PASS' $(4)/slice_*.log 2>/dev/null | wc -l); \
	cat $(4)/slice_*.log 2>/dev/null | awk -v slices=$$slices -v passed=$$passed '/^ATPG PASS/ { patterns += $$3; \
	  bits += $$5 } END { printf "ATPG %d of %d slices pass, %d patterns, %d bits compared\n", passed, slices, \
	  patterns, bits }' | tee $(4)/summary.txt; \
	[ $$status = 0 ] && [ $$slices -gt 0 ] && [ $$passed = $$slices ]

# atpg_must_fail: as atpg_slices, for netlists with a fault; passes when the patterns find it, that is when
# some slice reports mismatches and every other slice ran to its end
atpg_must_fail = ! ( $(call atpg_slices,$(1),$(2),$(3),$(4),$(5)) ) && \
	grep -q '^MISMATCH pattern' $(4)/slice_*.log && \
	[ $$(grep -l '^ATPG PASS\|ATPG FAIL: [0-9]* mismatches' $(4)/slice_*.log | wc -l) = $$(wc -l < $(4)/slices.txt) ] && \
	grep -h -m3 '^MISMATCH pattern' $(4)/slice_*.log

.PHONY: atpg-slices
atpg-slices:
	@test -s $(ATPG_SIM)/slices.txt || { echo "atpg-slices: $(ATPG_SIM)/slices.txt is missing or empty"; exit 1; }
	@$(call atpg_slices,$(ATPG_SIM),$(LANE_NETLIST),$(TOP_NETLIST),$(ATPG_SIM_RUN),$(ATPG_SLICES))
