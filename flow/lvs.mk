# LVS of each level's final GDS, density fill included, against the physical netlist of the hand-off, in
# the kit's own KLayout deck

PHYSICAL_LVS = $(BUILD)/physical_lvs
LVS_RUN = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/lvs/run_lvs.py
LVS_TIMEOUT = 2400
LANE_SRAM_CDL = $(SRAM_DIR)/cdl/$(LANE_SRAM).cdl
LANE_SRAM_GDS = $(SRAM_DIR)/gds/$(LANE_SRAM).gds

# The deck cannot match the kit's SRAM against the kit's CDL, even on its own: the CDL draws the metal
# resistors as lvsres, which the deck extracts as res_metal1 to res_metal3, and its hierarchy differs from
# the GDS. So the lane's copy of the macro is held to the kit's GDS and reduced to its wiring, and the
# netlist gives it as pins alone.
$(PHYSICAL_LVS)/tbims_lane.gds: $(LANE_FINAL)/tbims_lane.gds $(LANE_SRAM_GDS) flow/physical_spice.py
	mkdir -p $(@D)
	$(PIN) $(PYTHON) flow/physical_spice.py box $< --macro-gds $(LANE_SRAM_GDS) --output $@

physical_spice = $(PIN) $(PYTHON) flow/physical_spice.py spice $(LANE_FINAL)/tbims_lane_physical.v --module tbims_lane \
	--cdl $(CELL_CDL) --box-cdl $(LANE_SRAM_CDL)

$(PHYSICAL_LVS)/tbims_lane.cdl: $(LANE_FINAL)/tbims_lane_physical.v flow/physical_spice.py
	mkdir -p $(@D)
	$(physical_spice) --output $@

# the bad case: the outputs of two NAND gates that feed neither each other nor the same loads, swapped
$(PHYSICAL_LVS)/bad/tbims_lane.cdl: $(LANE_FINAL)/tbims_lane_physical.v flow/physical_spice.py
	mkdir -p $(@D)
	$(physical_spice) --swap-outputs sg13g2_nand2_1 --output $@

# The physical netlist takes its cells' circuits from the kit's cell CDL as installed, so the check
# records the file's digest and stops on any other file than the one the release was checked with.
CELL_CDL_SHA256 = 6f629dc6b0d21df83fba7deb462a11217dd4b0737e99cd18a0a05ab876667c9a

# The deck runs on one thread. Each run is held to a time limit and to LVS_MEMORY kB resident, and
# stops at either.
LVS_MEMORY = 20000000

# run_physical_lvs: layout, netlist, run folder, time limit; run_lvs.py exits 0 on a mismatch, which the
# verdict reads
run_physical_lvs = rm -rf $(3) && mkdir -p $(3) && status=0 && \
	/usr/bin/time -v -o $(3)/time.txt $(PIN) $(PYTHON) flow/physical_spice.py limit --seconds $(4) --memory $(LVS_MEMORY) \
	  --log $(3)/run_lvs.log $(PYTHON) $(LVS_RUN) --layout=$(abspath $(1)) --netlist=$(abspath $(2)) \
	  --topcell=$(basename $(notdir $(1))) --run_mode=deep --run_dir=$(abspath $(3)) || status=$$?; \
	grep -E 'Elapsed|Maximum resident' $(3)/time.txt; \
	if [ $$status = 124 ]; then echo "physical lvs: no result within $(4) s"; exit 1; fi; \
	if [ $$status = 125 ]; then echo "physical lvs: stopped past $(LVS_MEMORY) kB of memory"; exit 1; fi; \
	if [ $$status != 0 ]; then tail -20 $(3)/run_lvs.log; echo "physical lvs: run_lvs.py exited with $$status"; exit 1; fi

.PHONY: check-physical-lvs check-physical-lvs-cdl check-physical-lvs-lane check-physical-lvs-pins check-physical-lvs-bad \
	check-physical-lvs-top check-physical-lvs-top-bad
check-physical-lvs: check-physical-lvs-lane check-physical-lvs-top check-physical-lvs-top-bad

check-physical-lvs-cdl:
	mkdir -p $(PHYSICAL_LVS)
	sha256sum $(CELL_CDL) | tee $(PHYSICAL_LVS)/cell_cdl.sha256
	test "$$(cut -d ' ' -f 1 $(PHYSICAL_LVS)/cell_cdl.sha256)" = $(CELL_CDL_SHA256) \
	  || { echo "physical lvs: the cell CDL is not the file the release was checked with"; exit 1; }

# Make passes no -o (--assume-old) down to a sub-make, which would then remake the final files that this
# run took as they stood, the whole layout flow with them.
lane_finals_as_made = -o $(LANE_FINAL)/tbims_lane.gds -o $(LANE_FINAL)/tbims_lane_physical.v

check-physical-lvs-lane: $(PHYSICAL_LVS)/tbims_lane.gds $(PHYSICAL_LVS)/tbims_lane.cdl check-physical-lvs-cdl
	$(call run_physical_lvs,$(PHYSICAL_LVS)/tbims_lane.gds,$(PHYSICAL_LVS)/tbims_lane.cdl,$(PHYSICAL_LVS)/run,$(LVS_TIMEOUT))
	$(PYTHON) flow/physical_spice.py verdict $(PHYSICAL_LVS)/run --top tbims_lane --expect match
	$(MAKE) --no-print-directory check-physical-lvs-pins
	$(MAKE) --no-print-directory $(lane_finals_as_made) check-physical-lvs-bad

# The deck purges circuits without devices, the macro among them, so the tie cells on the macro's pins
# look all alike to it. The pin check follows each label of the macro through the deck's extraction to
# the cells on its net, found by their places in the DEF, and holds them to the netlist. Its bad case
# swaps the first two nets of the first macro's first bus, two tie cells' outputs.
pin_check = $(PIN) $(PYTHON) flow/physical_spice.py pins $(PHYSICAL_LVS)/run/tbims_lane.lvsdb \
	--layout $(LANE_FINAL)/tbims_lane.gds --def $(LANE_FINAL)/tbims_lane.def --module tbims_lane \
	--cdl $(CELL_CDL) --cdl $(LANE_SRAM_CDL) --macro $(LANE_SRAM) --netlist

check-physical-lvs-pins: $(PHYSICAL_LVS)/run/tbims_lane.lvsdb
	$(pin_check) $(LANE_FINAL)/tbims_lane_physical.v
	mkdir -p $(PHYSICAL_LVS)/bad
	$(PYTHON) -c 'import re, sys; t = open(sys.argv[1]).read(); m = re.search(r"(RM_IHPSG13\w+ \S+\s+\(\.\w+\(\{)(\S+?)(,\s*)(\S+?),", t); open(sys.argv[2], "w").write(t[:m.start(2)] + m.group(4) + m.group(3) + m.group(2) + t[m.end(4):])' \
	  $(LANE_FINAL)/tbims_lane_physical.v $(PHYSICAL_LVS)/bad/tbims_lane_physical.v
	! $(pin_check) $(PHYSICAL_LVS)/bad/tbims_lane_physical.v > $(PHYSICAL_LVS)/bad/pins.log 2>&1
	cat $(PHYSICAL_LVS)/bad/pins.log
	test $$(grep -c ' on .*: the layout joins' $(PHYSICAL_LVS)/bad/pins.log) = 2

check-physical-lvs-bad: $(PHYSICAL_LVS)/tbims_lane.gds $(PHYSICAL_LVS)/bad/tbims_lane.cdl
	$(call run_physical_lvs,$(PHYSICAL_LVS)/tbims_lane.gds,$(PHYSICAL_LVS)/bad/tbims_lane.cdl,$(PHYSICAL_LVS)/bad/run,$(LVS_TIMEOUT))
	$(PYTHON) flow/physical_spice.py verdict $(PHYSICAL_LVS)/bad/run --top tbims_lane --expect mismatch

# The top keeps its lanes as cells of their own, which the netlist gives as the lane's physical netlist, so
# the deck extracts and compares the lane once. Both macros are held to the kit's GDS and reduced to wiring.
TOP_SRAM_CDL = $(SRAM_DIR)/cdl/$(TOP_SRAM).cdl
TOP_SRAM_GDS = $(SRAM_DIR)/gds/$(TOP_SRAM).gds
LVS_TOP_TIMEOUT = 21600

$(PHYSICAL_LVS)/top/tbims.gds: $(TOP_FINAL)/tbims.gds $(LANE_SRAM_GDS) $(TOP_SRAM_GDS) flow/physical_spice.py
	mkdir -p $(@D)
	$(PIN) $(PYTHON) flow/physical_spice.py box $< --macro-gds $(LANE_SRAM_GDS) --macro-gds $(TOP_SRAM_GDS) --output $@

top_physical_spice = $(PIN) $(PYTHON) flow/physical_spice.py spice $(TOP_FINAL)/tbims_physical.v --module tbims \
	--cdl $(CELL_CDL) --cdl $(PHYSICAL_LVS)/tbims_lane.cdl --box-cdl $(TOP_SRAM_CDL)

$(PHYSICAL_LVS)/top/tbims.cdl: $(TOP_FINAL)/tbims_physical.v $(PHYSICAL_LVS)/tbims_lane.cdl flow/physical_spice.py
	mkdir -p $(@D)
	$(top_physical_spice) --output $@

# the bad case: two NAND outputs of the top's own swapped, as in the lane's
$(PHYSICAL_LVS)/top/bad/tbims.cdl: $(TOP_FINAL)/tbims_physical.v $(PHYSICAL_LVS)/tbims_lane.cdl flow/physical_spice.py
	mkdir -p $(@D)
	$(top_physical_spice) --swap-outputs sg13g2_nand2_1 --output $@

check-physical-lvs-top: $(PHYSICAL_LVS)/top/tbims.gds $(PHYSICAL_LVS)/top/tbims.cdl check-physical-lvs-cdl
	$(call run_physical_lvs,$(PHYSICAL_LVS)/top/tbims.gds,$(PHYSICAL_LVS)/top/tbims.cdl,$(PHYSICAL_LVS)/top/run,$(LVS_TOP_TIMEOUT))
	$(PYTHON) flow/physical_spice.py verdict $(PHYSICAL_LVS)/top/run --top tbims --expect match

check-physical-lvs-top-bad: $(PHYSICAL_LVS)/top/tbims.gds $(PHYSICAL_LVS)/top/bad/tbims.cdl
	$(call run_physical_lvs,$(PHYSICAL_LVS)/top/tbims.gds,$(PHYSICAL_LVS)/top/bad/tbims.cdl,$(PHYSICAL_LVS)/top/bad/run,$(LVS_TOP_TIMEOUT))
	$(PYTHON) flow/physical_spice.py verdict $(PHYSICAL_LVS)/top/bad/run --top tbims --expect mismatch
