# stuck-at patterns of the block on its final netlists: coverage, STIL and the patterns' simulation

ATPG = $(BUILD)/atpg
ATPG_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_slow).lib
ATPG_INPUTS = --top $(TOP_NETLIST) --lane $(LANE_NETLIST) --liberty $(ATPG_LIBERTY) --scandef $(HANDOFF)/tbims.scandef \
	--threads $(THREADS) --quaigh $(abspath $(QUAIGH))
ATPG_SIM = $(ATPG)/sim
# the run without port access goes beside the main one, on a share of the threads
ATPG_NO_ACCESS_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))

.PHONY: atpg atpg-sim atpg-views atpg-bad atpg-prove
# Patterns with the functional ports set and strobed, then the coverage of a run in which the chip gives
# the block's functional ports no access. The STIL is written either way; the target fails under the
# coverage targets (exit status 2 of the pattern run) or on any other error.
atpg: scan-def $(QUAIGH)
	mkdir -p $(ATPG)/no_access
	( $(PYTHON) dft/atpg.py $(subst --threads $(THREADS),--threads $(ATPG_NO_ACCESS_THREADS),$(ATPG_INPUTS)) \
	  --no-access --out $(ATPG)/no_access --target 0 --level-target 0 > $(ATPG)/no_access.log 2>&1; \
	  echo $$? > $(ATPG)/no_access.status ) & \
	/usr/bin/time -v -o $(ATPG)/atpg.time $(PYTHON) dft/atpg.py $(ATPG_INPUTS) --out $(ATPG) > $(ATPG)/atpg.log 2>&1; \
	  status=$$?; wait; echo $$status > $(ATPG)/atpg.status; \
	[ $$status = 0 ] || [ $$status = 2 ] || { tail -20 $(ATPG)/atpg.log; false; }
	test "$$(cat $(ATPG)/no_access.status)" = 0 || { tail -20 $(ATPG)/no_access.log; false; }
	$(PYTHON) dft/stil.py $(ATPG)/patterns.json.gz $(ATPG)/tbims.stil
	sed -n '/^level/,/^$$/p' $(ATPG)/coverage.txt
	sed -n '/^level/,/^$$/p' $(ATPG)/no_access/coverage.txt
	grep -h '^patterns\|^test time\|^ATPG' $(ATPG)/coverage.txt $(ATPG)/atpg.log
	grep -h 'Elapsed\|Maximum resident' $(ATPG)/atpg.time
	test "$$(cat $(ATPG)/atpg.status)" = 0

atpg-views: $(ATPG)/tbims.stil
$(ATPG)/tbims.stil:
	$(MAKE) --no-print-directory atpg

# The model check must fail on a definition with two flops of one chain swapped.
atpg-bad: scan-def
	mkdir -p $(ATPG)/bad_definition
	$(PYTHON) dft/swap_chain.py $(HANDOFF)/tbims.scandef $(ATPG)/bad_definition/tbims.scandef --chain 3 --bits 10 11
	! $(PYTHON) dft/atpg.py $(subst $(HANDOFF)/tbims.scandef,$(ATPG)/bad_definition/tbims.scandef,$(ATPG_INPUTS)) \
	  --out $(ATPG)/bad_definition --check-only > $(ATPG)/bad_definition/atpg.log 2>&1
	grep 'chain model:' $(ATPG)/bad_definition/atpg.log

# The prover must answer satisfiable for the first fault of the table that a capture pattern detects, and
# unsatisfiable (exit status 3) for the first that the run classes redundant.
atpg-prove: $(ATPG)/tbims.stil
	detected=$$(zcat $(ATPG)/faults.tsv.gz | awk -F'\t' '$$5 == "DT" {print $$1 "," $$3 "," $$4; exit}'); \
	redundant=$$(zcat $(ATPG)/faults.tsv.gz | awk -F'\t' '$$5 == "UR" {print $$1 "," $$3 "," $$4; exit}'); \
	test -n "$$detected" && test -n "$$redundant" || { echo "atpg-prove: no DT or UR fault in the table"; exit 1; }; \
	$(PYTHON) dft/atpg.py $(ATPG_INPUTS) --out $(ATPG) --prove "$$detected" || exit 1; \
	$(PYTHON) dft/atpg.py $(ATPG_INPUTS) --out $(ATPG) --prove "$$redundant"; \
	test $$? = 3

# Every pattern through the chains of the final netlists, in 16 slices side by side; then one stuck pin of
# the top that the patterns detect must make the run fail, and only at patterns that detect it.
atpg-sim: $(ATPG)/tbims.stil
	$(PYTHON) dft/sim_slices.py $(ATPG)/patterns.json.gz $(ATPG_SIM) --slices 16
	start=$$(date +%s); $(call atpg_slices,$(ATPG_SIM),$(LANE_NETLIST),$(TOP_NETLIST),$(ATPG_SIM_RUN)) \
	  && echo "atpg-sim: $$(( $$(date +%s) - start )) s at $(THREADS) slices at once"
	sort -t: -k2 -n $(ATPG_SIM_RUN)/time.txt | tail -1
	$(PYTHON) dft/bad_case.py pick --atpg $(ATPG) --atpg-arguments "$(ATPG_INPUTS)" --netlist $(TOP_NETLIST) \
	  --out $(ATPG)/bad
	$(call atpg_must_fail,$(ATPG_SIM),$(LANE_NETLIST),$(ATPG)/bad/tbims.v,$(ATPG)/bad/sim-run)
	$(PYTHON) dft/bad_case.py check --atpg $(ATPG) --out $(ATPG)/bad --logs $(ATPG)/bad/sim-run
