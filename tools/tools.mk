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
