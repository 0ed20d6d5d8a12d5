# synthesis and layout programs, included by the top Makefile ahead of flow/flow.mk

SYNTH_PROGRAM ?= gatesyn
LAYOUT_PROGRAM ?= /usr/local/bin/laypnr
VIEWER_PROGRAM ?= openroad

# the stock flow runs its OpenROAD steps in the layout program
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYOUT_PROGRAM) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS) $(CTS_TOOL_ARGS_$(1))"

# The tree builder's own options, which flow/clock_leaves.tcl adds below the trunk: no tree waits for
# another, no skew is spent on purpose and the skew within a tree is bounded, so that the trunk's delay
# cells balance the taps. The top's leaves aim at 0.15 ns of slew at the slow corner, about 0.10 ns at the
# typical one under the 0.15 ns that sign-off allows there: against the tree builder's own 0.084 ns this
# took 52 leaf buffers and a seventh of the clock tree's power out of the top.
CTS_TOOL_ARGS = -no_tree_balance -useful_skew 0 -max_skew 0.1
CTS_TOOL_ARGS_tbims = -max_slew 0.15

# layout scripts of our own (odb and OpenROAD commands only) run in the same program
LAYOUT_RUN = $(LAYOUT_PROGRAM) -exit -no_splash -threads $(THREADS)

# run_synthesis: top, RTL files, SDC, results folder, macro Liberty, macro LEF, hardened blocks
# The platform's don't-use list is kept but for sg13g2_slgcp_1, which the RTL clock gate wrapper
# instantiates; scan flops stay barred so that the later swap maps one flop to one scan flop.
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_IOPad*

define run_synthesis
	mkdir -p $(4)
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_RESULTS='$(4)' \
	SYNTH_MACRO_LIBS='$(5)' SYNTH_MACRO_LEFS='$(6)' SYNTH_BLACKBOXES='$(7)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' NUM_CORES=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH_PROGRAM) tools/synth.tcl > $(4)/synth.log 2>&1 || (tail -30 $(4)/synth.log; false)
endef

# run_spare_synthesis: top, Verilog file, results folder
# A cone of an ECO is mapped onto the spare cells' types alone; see flow/eco.mk.
SPARE_CELLS = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_a21o_1 sg13g2_buf_1 \
	sg13g2_tielo sg13g2_tiehi

define run_spare_synthesis
	mkdir -p $(3)
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_RESULTS='$(3)' SPARE_CELLS='$(SPARE_CELLS)' NUM_CORES=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_PROGRAM) tools/spare_synth.tcl > $(3)/spare_synth.log 2>&1 \
	  || (tail -30 $(3)/spare_synth.log; false)
endef

# the four-state simulator: plain run, random start of one scope, assertions off
SIM4 ?= poppy sim
SIM4_RANDOM_START ?= --two-state=random:$(BENCH_SEED) --two-state-scope
SIM4_NO_ASSERT ?= --no-assert

# gate-level runs of the same simulator: the kit's cell models without their timing, pinned threads
SIM4_GATE_LEVEL ?= -nospecify --threads $(THREADS)

# a run pinned to a number of threads, without timing
sim4_threads = --threads $(1)

# four-state simulation of a netlist with the SDF of each named file
sim4_timed = --threads $(THREADS) $(addprefix -sdf max:,$(1))

# the timing-check summary of a timed run, and that summary when nothing was violated
SIM4_CHECK_COUNT = [0-9]* violation(s) on [0-9]* instance(s)
SIM4_CHECK_CLEAN = : 0 violation(s) on 0 instance(s)

# Stuck-at pattern generation: quaigh from crates.io at a pinned version, built into the build folder.
# 0.0.5 is the newest release that builds here: 0.0.6's SAT solver crate clones its C sources from a git
# host while it builds.
QUAIGH_VERSION = 0.0.5
BUILD ?= build
QUAIGH_ROOT = $(BUILD)/tools/quaigh-$(QUAIGH_VERSION)
QUAIGH = $(QUAIGH_ROOT)/bin/quaigh
$(QUAIGH):
	mkdir -p $(dir $(QUAIGH_ROOT))
	cargo install quaigh --version $(QUAIGH_VERSION) --locked --root $(QUAIGH_ROOT) > $(QUAIGH_ROOT).log 2>&1 \
	  || (tail -20 $(QUAIGH_ROOT).log; false)
