# Metal-only ECO of each level on its spare cells, from the patch eco/LEVEL.patch of the RTL and benches.
# The release's routed layout is the start; only the spares' pins and the touched nets change.

ECO = $(BUILD)/eco
ECO_LEVELS = tbims_lane tbims
eco_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

# patched copy of the sources; its design JSON names the copy's own files from the project's root
ECO_SOURCES = $(shell find rtl tb designs -type f -not -name '*.pyc')
define eco_source_rules
$(ECO)/src/$(1)/designs/$(1).json: eco/$(1).patch $(ECO_SOURCES)
	rm -rf $(ECO)/src/$(1)
	mkdir -p $(ECO)/src/$(1)
	cp -r rtl tb designs $(ECO)/src/$(1)/
	patch -p1 --no-backup-if-mismatch -d $(ECO)/src/$(1) < eco/$(1).patch
	$(PYTHON) $(ECO)/src/$(1)/designs/gen_designs.py --prefix $(ECO)/src/$(1)
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_source_rules,$(level))))

# benches of the patched copy, in both simulators
ECO_BENCH = $(ECO)/bench
ECO_LANE_FILES = $(addprefix $(ECO)/src/tbims_lane/,$(LANE_FILES))
ECO_TOP_FILES = $(addprefix $(ECO)/src/tbims/,$(TOP_FILES))
ECO_LANE_BENCH = $(ECO)/src/tbims_lane/tb/tbims_lane_tb.sv
ECO_TOP_BENCH = $(ECO)/src/tbims/tb/tbims_tb.sv

.PHONY: eco-bench
eco-bench: $(ECO)/src/tbims_lane/designs/tbims_lane.json $(ECO)/src/tbims/designs/tbims.json
	mkdir -p $(ECO_BENCH)/lane/verilator $(ECO_BENCH)/top/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(ECO_BENCH)/lane/verilator --top-module tbims_lane_tb $(BENCH_MODELS) \
	  $(ECO_LANE_FILES) $(ECO_LANE_BENCH) > $(ECO_BENCH)/lane/verilator/build.log 2>&1
	$(call run_bench,$(ECO_LANE_BENCH),$(ECO_BENCH)/lane/verilator/bench,$(ECO_BENCH)/lane/verilator)
	$(call run_sim4,$(ECO_LANE_BENCH),tbims_lane_tb,$(ECO_BENCH)/lane/sim4,$(ECO_LANE_FILES))
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(ECO_BENCH)/top/verilator --top-module tbims_tb $(BENCH_MODELS) \
	  $(ECO_TOP_FILES) $(ECO_TOP_BENCH) > $(ECO_BENCH)/top/verilator/build.log 2>&1
	$(call run_bench,$(ECO_TOP_BENCH),$(ECO_BENCH)/top/verilator/bench,$(ECO_BENCH)/top/verilator)
	$(call run_sim4,$(ECO_TOP_BENCH),tbims_tb,$(ECO_BENCH)/top/sim4,$(ECO_TOP_FILES))

# synthesis of the patched RTL, as the release's
$(ECO)/tbims_lane/synth/tbims_lane.v: $(ECO)/src/tbims_lane/designs/tbims_lane.json tools/synth.tcl $(LANE_CONSTRAINTS)
	$(call run_synthesis,tbims_lane,$(call eco_files,$<),constraints/tbims_lane/flow.sdc,$(@D),$(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib,$(SRAM_DIR)/lef/$(LANE_SRAM).lef,)

$(ECO)/tbims/synth/tbims.v: $(ECO)/src/tbims/designs/tbims.json tools/synth.tcl $(TOP_CONSTRAINTS) $(LANE_VIEWS)/tbims_lane.lef
	$(call run_synthesis,tbims,$(call eco_files,$<),constraints/tbims/flow.sdc,$(@D),$(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(LANE_VIEWS)/tbims_lane_slow.lib,$(SRAM_DIR)/lef/$(TOP_SRAM).lef $(LANE_VIEWS)/tbims_lane.lef,tbims_lane)

# The scan inputs and outputs differ from synthesis by design: the chains are stitched in the layout, and
# held off in the comparison as sign-off's [[inserted]] tables hold them.
ECO_HOLDS = --hold scan_en=0 --hold test_mode=0
ECO_IGNORE_tbims_lane = --ignore 'scan_out*'
ECO_IGNORE_tbims = --ignore 'scan_out*' --ignore 'u_lane*/scan_in*'
ECO_LEFS_tbims_lane = $(SRAM_DIR)/lef/$(LANE_SRAM).lef
ECO_LEFS_tbims = $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(LANE_VIEWS)/tbims_lane.lef
ECO_PATCH = $(PIN) $(PYTHON) flow/eco_patch.py
ECO_SCRIPTS = flow/eco_patch.py flow/eco_netlist.py

# eco_rules: level, release results folder, macro names, hardened block views
define eco_rules
# a copy of the release layout, which every step below reads, so that a release rebuilt meanwhile is not mixed in
$(ECO)/$(1)/start/6_final.odb: $(2)/6_final.odb
	mkdir -p $$(@D)
	cp $(2)/6_final.def $(2)/6_final.v $(2)/6_final.sdc $$(@D)/
	cp $(2)/6_final.odb $$@

# the change and its cone, mapped on the spares' types, put on spares and checked by simulation
$(ECO)/$(1)/patch/cone.v: $(ECO)/$(1)/synth/$(1).v $(ECO)/$(1)/start/6_final.odb $(ECO_SCRIPTS)
	mkdir -p $$(@D)
	$(ECO_PATCH) cone --new $$< --layout $(ECO)/$(1)/start/6_final.v --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $$(addprefix --lef ,$$(ECO_LEFS_$(1))) $(ECO_HOLDS) $$(ECO_IGNORE_$(1)) \
	  --out-verilog $$@ --out-plan $$(@D)/cone.json

$(ECO)/$(1)/patch/eco_cone.v: $(ECO)/$(1)/patch/cone.v tools/spare_synth.tcl
	$$(call run_spare_synthesis,eco_cone,$$<,$$(@D))

$(ECO)/$(1)/patch/edit.tcl: $(ECO)/$(1)/patch/eco_cone.v $(ECO_SCRIPTS)
	$(ECO_PATCH) place --plan $$(@D)/cone.json --mapped $$< --def $(ECO)/$(1)/start/6_final.def \
	  --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $$(addprefix --cell-lef ,$$(ECO_LEFS_$(1))) \
	  --out-tcl $$@ --out-plan $$(@D)/patch.json

# the edit on a copy of the routed database, routed again in metal only, as 6_1_fill of the variant eco
$(ECO)/$(1)/results/ihp-sg13g2/$(1)/eco/6_1_fill.odb: $(ECO)/$(1)/patch/edit.tcl flow/eco_route.tcl \
	  flow/fastroute.tcl
	mkdir -p $$(@D) $(ECO)/$(1)/route
	cp $(ECO)/$(1)/start/6_final.sdc $$(@D)/6_1_fill.sdc
	cp $(ECO)/$(1)/start/6_final.sdc $$(@D)/6_final.sdc
	DATABASE=$(ECO)/$(1)/start/6_final.odb EDIT=$$< OUTPUT=$$@ REPORT_DIR=$(ECO)/$(1)/route $(ROUTING_LAYERS) \
	  $$(layout_run) flow/eco_route.tcl > $(ECO)/$(1)/route/eco_route.log 2>&1 \
	  || (tail -20 $(ECO)/$(1)/route/eco_route.log; false)
	grep -h '^eco route' $(ECO)/$(1)/route/eco_route.log

# the stock flow's report and GDS of the variant
$(ECO)/$(1)/results/ihp-sg13g2/$(1)/eco/6_final.gds: $(ECO)/$(1)/results/ihp-sg13g2/$(1)/eco/6_1_fill.odb
	$$(call orfs,$(1)) WORK_HOME=$(abspath $(ECO)/$(1)) FLOW_VARIANT=eco do-6_report do-gds

# final files under the names that sign-off reads, the GDS with density fill as the release's
$(ECO)/$(1)/final/$(1).gds: $(ECO)/$(1)/results/ihp-sg13g2/$(1)/eco/6_final.gds flow/fill.py
	mkdir -p $$(@D)
	$(PIN) $(PYTHON) flow/fill.py $$< $(1) $$@ --keep-out $(FILL_KEEP_OUT) $$(FILL_ARGS_$(1)) --threads $(THREADS) \
	  --clock-def $$(<D)/6_final.def --clock-keep-out $(FILL_CLOCK_KEEP_OUT) --report $$(@D)/fill.txt
	cp $$(<D)/6_final.def $$(@D)/$(1).def
	cp $$(<D)/6_final.v $$(@D)/$(1).v
	cp $$(<D)/6_final.spef $$(@D)/$(1).spef
	cp $$(<D)/6_final.sdc $$(@D)/$(1)_flow.sdc

# the routed netlist against the new one, on patterns that neither step above saw
$(ECO)/$(1)/check.log: $(ECO)/$(1)/final/$(1).gds
	$(ECO_PATCH) check --plan $(ECO)/$(1)/patch/cone.json --patch $(ECO)/$(1)/patch/patch.json \
	  --layout $(ECO)/$(1)/final/$(1).v > $$@.part
	mv $$@.part $$@

# setup and hold in func at both corners, before and after
$(ECO)/$(1)/timing/after/func_slow.log: $(ECO)/$(1)/final/$(1).gds flow/report_timing.tcl
	$$(foreach state,before after,$$(foreach corner,slow fast,mkdir -p $(ECO)/$(1)/timing/$$(state) && \
	  DATABASE=$$(if $$(filter before,$$(state)),$(ECO)/$(1)/start,$(ECO)/$(1)/results/ihp-sg13g2/$(1)/eco)/6_final.odb \
	  SDC=constraints/$(1)/func.sdc MODE=func CORNER=$$(corner) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $$(call corner_parasitics,$$(corner)) ROUTED=1 CLOCK_TREE_BUILT=1 \
	  LIBS="$$(call corner_libs,$$(corner),$(3)) $$(if $(4),$(4)_$$(corner).lib)" \
	  REPORT=$(ECO)/$(1)/timing/$$(state)/func_$$(corner).rpt \
	  $$(layout_run) flow/report_timing.tcl > $(ECO)/$(1)/timing/$$(state)/func_$$(corner).log 2>&1 &&)) true

$(ECO)/$(1)/report.md: $(ECO)/$(1)/check.log $(ECO)/$(1)/timing/after/func_slow.log
	$(ECO_PATCH) report $(1) --plan $(ECO)/$(1)/patch/cone.json --patch $(ECO)/$(1)/patch/patch.json \
	  --before-def $(ECO)/$(1)/start/6_final.def --after-def $(ECO)/$(1)/final/$(1).def \
	  --timing-before $(ECO)/$(1)/timing/before --timing-after $(ECO)/$(1)/timing/after \
	  --route-log $(ECO)/$(1)/route/eco_route.log --drc $(ECO)/$(1)/route/eco_route_drc.rpt \
	  --check $(ECO)/$(1)/check.log --out $$@ --out-frozen $(ECO)/$(1)/frozen.toml
endef

$(eval $(call eco_rules,tbims_lane,$(LANE_RESULTS),$(LANE_SRAM),))
$(eval $(call eco_rules,tbims,$(TOP_RESULTS),$(TOP_SRAM),$(LANE_VIEWS)/tbims_lane))

# The top's GDS takes in the release's lane, and its sign-off reads the lane's release views and run.
$(ECO)/tbims/results/ihp-sg13g2/tbims/eco/6_final.gds: $(LANE_FINAL)/tbims_lane.gds

$(SIGNOFF_OUT)/tbims_lane_140/report.json:
	$(MAKE) --no-print-directory signoff-lane GRADE=140

# Both levels' ECOs from the release layouts, each signed off at the 140 MHz speed grade; make builds a
# release layout that is absent.
# The first run of each writes its figures to the run record with SIGNOFF_FLAGS=--record.
ECO_SIGNOFF = $(ECO)/signoff
eco_signoff = { $(SIGNOFF) run signoff/$(1)_eco.toml $(SIGNOFF_FLAGS) -D build=$(BUILD) $(2) --out $(ECO_SIGNOFF)/$(1) -j $(THREADS) \
	> $(ECO)/signoff-$(1).log 2>&1; tail -3 $(ECO)/signoff-$(1).log; tail -1 $(ECO)/signoff-$(1).log | grep -q '^SIGNOFF PASS'; }

.PHONY: eco-drill eco-reports eco-bad
eco-reports: $(foreach level,$(ECO_LEVELS),$(ECO)/$(level)/report.md)

eco-drill: eco-reports eco-bad $(BUILD)/tbims_lane/final/tbims_lane.def $(BUILD)/tbims/final/tbims.def \
	  $(SIGNOFF_OUT)/tbims_lane_140/report.json
	lane=0; top=0; \
	$(call eco_signoff,tbims_lane,) || lane=1; \
	$(call eco_signoff,tbims,-D lane_views=$(LANE_VIEWS)) || top=1; \
	[ $$lane = 0 ] && [ $$top = 0 ]

# The bad cases must fail, each with its own message: the lane's change with only the spare NAND and NOR
# gates to take, and the mapped cone with its first NOR gate made a NAND, which the simulation check must find.
ECO_BAD = $(ECO)/bad
eco-bad: $(ECO)/tbims_lane/patch/edit.tcl
	mkdir -p $(ECO_BAD)
	! $(ECO_PATCH) place --plan $(ECO)/tbims_lane/patch/cone.json --mapped $(ECO)/tbims_lane/patch/eco_cone.v \
	  --def $(ECO)/tbims_lane/start/6_final.def --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(addprefix --cell-lef ,$(ECO_LEFS_tbims_lane)) --spares 'spare_*_n*' \
	  --out-tcl $(ECO_BAD)/short.tcl --out-plan $(ECO_BAD)/short.json > $(ECO_BAD)/short.log 2>&1
	grep '^eco patch: not enough spares: the change needs 1 sg13g2_dfrbp_1 and the level has 0 free' $(ECO_BAD)/short.log
	sed '0,/sg13g2_nor2_1/s//sg13g2_nand2_1/' $(ECO)/tbims_lane/patch/eco_cone.v > $(ECO_BAD)/eco_cone_broken.v
	! cmp -s $(ECO)/tbims_lane/patch/eco_cone.v $(ECO_BAD)/eco_cone_broken.v
	! $(ECO_PATCH) place --plan $(ECO)/tbims_lane/patch/cone.json --mapped $(ECO_BAD)/eco_cone_broken.v \
	  --def $(ECO)/tbims_lane/start/6_final.def --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(addprefix --cell-lef ,$(ECO_LEFS_tbims_lane)) \
	  --out-tcl $(ECO_BAD)/broken.tcl --out-plan $(ECO_BAD)/broken.json > $(ECO_BAD)/broken.log 2>&1
	grep '^eco patch: simulation check: [1-9][0-9]* endpoints of the edited layout differ' $(ECO_BAD)/broken.log
