# power by group and by unit from sign-off's power runs of both levels at 115 MHz, and the registers' loads
# and the banks' accesses at the benches' workloads; included after flow/flow.mk

BREAKDOWN = $(BUILD)/power_breakdown
SIGNOFF_OUT ?= $(BUILD)/signoff

# BREAKDOWN_COMMIT names a release whose RTL the load counts take from the history, for a build of that
# release; by default they take the working tree's RTL.
BREAKDOWN_COMMIT ?=
breakdown_rtl = $(if $(BREAKDOWN_COMMIT),$(BREAKDOWN)/release,.)

.PHONY: power-breakdown
power-breakdown:
	@for file in $(SIGNOFF_OUT)/tbims_lane/report.json $(SIGNOFF_OUT)/tbims/report.json; do \
	  test -s $$file || { echo "power breakdown: no $$file, sign off both levels first"; exit 1; }; done
	rm -rf $(BREAKDOWN)
	mkdir -p $(BREAKDOWN)
	$(if $(BREAKDOWN_COMMIT),mkdir -p $(BREAKDOWN)/release && git archive $(BREAKDOWN_COMMIT) rtl designs \
	  | tar -x -C $(BREAKDOWN)/release || { echo "power breakdown: no commit $(BREAKDOWN_COMMIT) in this clone"; exit 1; })
	lane_mw=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(SIGNOFF_OUT)/tbims_lane/report.json) && \
	$(PYTHON) flow/power_breakdown.py $(SIGNOFF_OUT)/tbims_lane $(BUILD)/tbims_lane/final/tbims_lane.v \
	  --level tbims_lane > $(BREAKDOWN)/tbims_lane.txt && \
	$(PYTHON) flow/power_breakdown.py $(SIGNOFF_OUT)/tbims $(BUILD)/tbims/final/tbims.v --level tbims \
	  --lane-mw $$lane_mw > $(BREAKDOWN)/tbims.txt
	$(foreach level,tbims_lane tbims,$(PYTHON) flow/register_loads.py designs/$(level).json \
	  --rtl-root $(breakdown_rtl) --work $(BREAKDOWN)/loads_$(level) --simulator "$(SIM4)" \
	  > $(BREAKDOWN)/$(level)_loads.txt &&) true
	cat $(BREAKDOWN)/tbims_lane.txt $(BREAKDOWN)/tbims.txt
