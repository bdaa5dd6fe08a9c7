# synthesis, equivalence and simulation, included by the Makefile
NUM_WINDOWS ?= 4
SYNTH ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
EQCHECK ?= tools/eqcheck/run.sh
SIM ?= poppy sim
SIM_VERILATE ?= poppy verilate
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# layout, run as $(PNR) SCRIPT
PNR ?= laypnr -exit

# synthesis, rerun when the content of its inputs or NUM_WINDOWS changes
build/synth/bmrx.v: $(call stamp,synth,$(SYNTH_SCRIPT) constraints/bmrx_func.sdc $(RTL_FILES),$(NUM_WINDOWS))
	mkdir -p build/synth
	rm -rf build/synth/bmrx.v build/synth/stages
	$(SYNTH) --run-record build/synth/run.json $(SYNTH_SCRIPT) $(NUM_WINDOWS) build/synth build/synth/stages \
		> build/synth/synth.log 2>&1 || { tail -30 build/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' build/synth/synth.log

# equivalence of the netlist with the RTL; only exit 0 passes
.PHONY: synth eq
synth: build/synth/bmrx.v
eq: build/synth/bmrx.v
	mkdir -p build/eq
	$(EQCHECK) build/synth/bmrx.v build/synth/stages $(NUM_WINDOWS) > build/eq/run.log 2>&1 \
		|| { tail -20 build/eq/run.log; exit 1; }
	grep -h Verdict build/eq/run.log

# ECO 1: the patched sources synthesized with the same script and settings, and proved equal to them
ECO1_SYNTH_DIR := build/eco1/synth
ECO1_RTL_FILES = $(sort $(wildcard build/eco1/src/rtl/*.sv))

$(ECO1_SYNTH_DIR)/bmrx.v: $(call stamp,eco1_synth,$(SYNTH_SCRIPT) constraints/bmrx_func.sdc $(RTL_FILES) eco/rtl.patch,$(NUM_WINDOWS)) build/eco1/src/design.json
	mkdir -p $(ECO1_SYNTH_DIR)
	rm -rf $(ECO1_SYNTH_DIR)/bmrx.v $(ECO1_SYNTH_DIR)/stages
	$(SYNTH) --run-record $(ECO1_SYNTH_DIR)/run.json $(SYNTH_SCRIPT) $(NUM_WINDOWS) $(ECO1_SYNTH_DIR) $(ECO1_SYNTH_DIR)/stages \
		$(ECO1_RTL_FILES) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO1_SYNTH_DIR)/synth.log

.PHONY: eco1-synth eco1-eq
eco1-synth: $(ECO1_SYNTH_DIR)/bmrx.v
eco1-eq: $(ECO1_SYNTH_DIR)/bmrx.v
	mkdir -p build/eco1/eq
	EQ_WORK=build/eco1/eq $(EQCHECK) $(ECO1_SYNTH_DIR)/bmrx.v $(ECO1_SYNTH_DIR)/stages $(NUM_WINDOWS) $(ECO1_RTL_FILES) \
		> build/eco1/eq/run.log 2>&1 || { tail -20 build/eco1/eq/run.log; exit 1; }
	grep -h Verdict build/eco1/eq/run.log

# release 3.0: the grade's sources synthesized with their own script (clk_core at 800 ps), and proved
# equal to them
FAST_SYNTH_DIR := build/fast/synth
FAST_RTL_FILES = $(sort $(wildcard build/fast/src/rtl/*.sv))

$(FAST_SYNTH_DIR)/bmrx.v: $(call stamp,fast_synth,tools/synth_fast.tcl constraints/bmrx_func.sdc constraints/bmrx_fast_func.sdc $(RTL_FILES) eco/rtl.patch $(wildcard fast/*.patch),$(NUM_WINDOWS)) build/fast/src/design.json build/fast/constraints/bmrx_func.sdc
	mkdir -p $(FAST_SYNTH_DIR)
	rm -rf $(FAST_SYNTH_DIR)/bmrx.v $(FAST_SYNTH_DIR)/stages
	$(SYNTH) --run-record $(FAST_SYNTH_DIR)/run.json tools/synth_fast.tcl $(NUM_WINDOWS) $(FAST_SYNTH_DIR) $(FAST_SYNTH_DIR)/stages \
		build/fast/constraints/bmrx_func.sdc $(FAST_RTL_FILES) > $(FAST_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(FAST_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(FAST_SYNTH_DIR)/synth.log

.PHONY: fast-synth fast-eq
fast-synth: $(FAST_SYNTH_DIR)/bmrx.v
fast-eq: $(FAST_SYNTH_DIR)/bmrx.v
	mkdir -p build/fast/eq
	EQ_WORK=build/fast/eq $(EQCHECK) $(FAST_SYNTH_DIR)/bmrx.v $(FAST_SYNTH_DIR)/stages $(NUM_WINDOWS) $(FAST_RTL_FILES) \
		> build/fast/eq/run.log 2>&1 || { tail -20 build/fast/eq/run.log; exit 1; }
	grep -h Verdict build/fast/eq/run.log

# release 3.2: the 3.2 sources with the grade's script and constraints
ECO2_SYNTH_DIR := build/eco2/synth
ECO2_RTL_FILES = $(sort $(wildcard build/eco2/src/rtl/*.sv))

$(ECO2_SYNTH_DIR)/bmrx.v: $(call stamp,eco2_synth,tools/synth_fast.tcl constraints/bmrx_func.sdc constraints/bmrx_fast_func.sdc $(RTL_FILES) eco/rtl.patch $(wildcard fast/*.patch) $(wildcard eco/eco2/rtl.patch),$(NUM_WINDOWS)) build/eco2/src/design.json build/fast/constraints/bmrx_func.sdc
	mkdir -p $(ECO2_SYNTH_DIR)
	rm -rf $(ECO2_SYNTH_DIR)/bmrx.v $(ECO2_SYNTH_DIR)/stages
	$(SYNTH) --run-record $(ECO2_SYNTH_DIR)/run.json tools/synth_fast.tcl $(NUM_WINDOWS) $(ECO2_SYNTH_DIR) $(ECO2_SYNTH_DIR)/stages \
		build/fast/constraints/bmrx_func.sdc $(ECO2_RTL_FILES) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO2_SYNTH_DIR)/synth.log

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH_DIR)/bmrx.v

# release 3.3: the 3.3 sources with the grade's script and constraints; only the patches that change the
# RTL start a new synthesis
REPAIR_SYNTH_DIR := build/repair/synth
REPAIR_RTL_FILES = $(sort $(wildcard build/repair/src/rtl/*.sv))
REPAIR_RTL_PATCHES := $(sort $(shell grep -l '^+++ [^ ]*rtl/' repair/*.patch 2>/dev/null))

$(REPAIR_SYNTH_DIR)/bmrx.v: $(call stamp,repair_synth,tools/synth_fast.tcl constraints/bmrx_func.sdc constraints/bmrx_fast_func.sdc $(RTL_FILES) eco/rtl.patch $(wildcard fast/*.patch) eco/eco2/rtl.patch $(REPAIR_RTL_PATCHES),$(NUM_WINDOWS)) build/fast/constraints/bmrx_func.sdc \
  | build/repair/src/design.json
	mkdir -p $(REPAIR_SYNTH_DIR)
	rm -rf $(REPAIR_SYNTH_DIR)/bmrx.v $(REPAIR_SYNTH_DIR)/stages
	$(SYNTH) --run-record $(REPAIR_SYNTH_DIR)/run.json tools/synth_fast.tcl $(NUM_WINDOWS) $(REPAIR_SYNTH_DIR) $(REPAIR_SYNTH_DIR)/stages \
		build/fast/constraints/bmrx_func.sdc $(REPAIR_RTL_FILES) > $(REPAIR_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(REPAIR_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(REPAIR_SYNTH_DIR)/synth.log

.PHONY: repair-synth repair-eq
repair-synth: $(REPAIR_SYNTH_DIR)/bmrx.v
repair-eq: $(REPAIR_SYNTH_DIR)/bmrx.v
	mkdir -p build/repair/eq
	EQ_WORK=build/repair/eq $(EQCHECK) $(REPAIR_SYNTH_DIR)/bmrx.v $(REPAIR_SYNTH_DIR)/stages $(NUM_WINDOWS) $(REPAIR_RTL_FILES) \
		> build/repair/eq/run.log 2>&1 || { tail -20 build/repair/eq/run.log; exit 1; }
	grep -h Verdict build/repair/eq/run.log

# release 3.4: the 3.4 sources with the grade's script and constraints; only the patches that change the
# RTL start a new synthesis
MEND_SYNTH_DIR := build/mend/synth
MEND_RTL_FILES = $(sort $(wildcard build/mend/src/rtl/*.sv))
MEND_RTL_PATCHES := $(sort $(shell grep -l '^+++ [^ ]*rtl/' mend/*.patch 2>/dev/null))

$(MEND_SYNTH_DIR)/bmrx.v: $(call stamp,mend_synth,tools/synth_fast.tcl constraints/bmrx_func.sdc constraints/bmrx_fast_func.sdc $(RTL_FILES) eco/rtl.patch $(wildcard fast/*.patch) eco/eco2/rtl.patch $(REPAIR_RTL_PATCHES) $(MEND_RTL_PATCHES),$(NUM_WINDOWS)) build/fast/constraints/bmrx_func.sdc \
  | build/mend/src/design.json
	mkdir -p $(MEND_SYNTH_DIR)
	rm -rf $(MEND_SYNTH_DIR)/bmrx.v $(MEND_SYNTH_DIR)/stages
	$(SYNTH) --run-record $(MEND_SYNTH_DIR)/run.json tools/synth_fast.tcl $(NUM_WINDOWS) $(MEND_SYNTH_DIR) $(MEND_SYNTH_DIR)/stages \
		build/fast/constraints/bmrx_func.sdc $(MEND_RTL_FILES) > $(MEND_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(MEND_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(MEND_SYNTH_DIR)/synth.log

.PHONY: mend-synth mend-eq
mend-synth: $(MEND_SYNTH_DIR)/bmrx.v
mend-eq: $(MEND_SYNTH_DIR)/bmrx.v
	mkdir -p build/mend/eq
	EQ_WORK=build/mend/eq $(EQCHECK) $(MEND_SYNTH_DIR)/bmrx.v $(MEND_SYNTH_DIR)/stages $(NUM_WINDOWS) $(MEND_RTL_FILES) \
		> build/mend/eq/run.log 2>&1 || { tail -20 build/mend/eq/run.log; exit 1; }
	grep -h Verdict build/mend/eq/run.log
