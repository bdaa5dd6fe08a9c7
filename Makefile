# Kerrera-BMRX build
#
# Every result is rebuilt from committed files. Stage stamps hold the
# sha256 of their inputs and change only when that content changes, so
# a stage reruns on a content change and never on a date alone.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build
NUM_WINDOWS ?= 4
THREADS ?= 4

RTL := $(sort $(wildcard rtl/*.sv))
MODELS := $(sort $(wildcard tb/models/*.sv))
SDC_FUNC := constraints/bmrx_func.sdc
SDC_SHIFT := constraints/bmrx_shift.sdc

# content stamp: $(call stamp,NAME,FILES,SETTINGS)
stamp = $(shell mkdir -p $(BUILD)/stamp; \
  h=$$( (echo "$(3)"; cat $(2) /dev/null) | sha256sum | cut -c1-64); \
  f=$(BUILD)/stamp/$(1).sha; \
  if [ ! -f $$f ] || [ "$$(cat $$f)" != "$$h" ]; then echo $$h > $$f; fi; \
  echo $$f)

.PHONY: all cases model-test bench-signoff bench-signoff-eco1 signoff signoff-base release record clean

all: mend-layout

include tools/tools.mk
include Makefile.flow
include Makefile.dft
include Makefile.checks
include Makefile.views
include tools/sim.mk
include Makefile.eco
include Makefile.compact
include Makefile.feed
include Makefile.fast
include Makefile.compare
include Makefile.spare
include Makefile.eco2
include Makefile.repair
include Makefile.repair_bench
include Makefile.mend
include Makefile.mend_bench

cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# the function checks that CI runs: lock, design, bench, mutants and coverage
bench-signoff:
	signoff run signoff/bmrx.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci

# the patched 1.1 bench on the patched RTL: the 1.0 runs and the runs of the clearing read
bench-signoff-eco1: eco1-src
	signoff run signoff/bmrx_eco1.toml --only design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_eco1

clean:
	rm -rf $(BUILD)/*

# checks of the placed design that CI runs
.PHONY: check-placed check-placed-bad eq-placed early ci ci-tests ci-flow ci-flow-low

check-placed: $(PNR_DIR)/3_place.odb
	$(pnr_env) $(pnr_pin) $(PNR) flow/check_placed.tcl > $(PNR_DIR)/logs/check_placed.log 2>&1 \
	  || { grep 'check_placed:' $(PNR_DIR)/logs/check_placed.log; exit 1; }
	grep 'check_placed:' $(PNR_DIR)/logs/check_placed.log

# the check must fail on constraints with a pattern that matches nothing; it reads the placed database
# as it is, since a make with the bad constraints would lay the design out again
check-placed-bad: $(PNR_DIR)/3_place.odb
	if $(pnr_env) FUNC_SDC=tests/cases/sdc_bad/bmrx_func.sdc $(pnr_pin) $(PNR) flow/check_placed.tcl \
	    > $(BUILD)/check_placed_bad.log 2>&1; then \
	  echo "check-placed passed on tests/cases/sdc_bad"; exit 1; fi
	grep 'matches nothing' $(BUILD)/check_placed_bad.log

# the placed netlist against the RTL that was synthesized, with that synthesis's stages
EQ_STAGES ?= build/synth/stages
EQ_RTL_DIR ?= rtl
EQ_DIR ?= $(BUILD)/eq

eq-placed: check-placed
	mkdir -p $(EQ_DIR)
	EQ_WORK=$(EQ_DIR) $(EQCHECK) $(PNR_DIR)/3_place.v $(EQ_STAGES) $(NUM_WINDOWS) $(sort $(wildcard $(EQ_RTL_DIR)/*.sv)) \
	  > $(EQ_DIR)/placed.log 2>&1 || { tail -5 $(EQ_DIR)/placed.log; exit 1; }
	grep -h Verdict $(EQ_DIR)/placed.log

EARLY_CONFIG ?= signoff/bmrx.toml
EARLY_OUT ?= $(BUILD)/signoff/early

early: $(PNR_DIR)/3_place.odb
	signoff run $(EARLY_CONFIG) --early $(PNR_DIR)/3_place.def -j $(THREADS) --out $(EARLY_OUT)

# CI checks release 3.4 within its 20 minutes: the sign-off command's lock, design, bench, mutant and
# coverage checks of the base sources (their bench model builds in minutes), the whole 3.4 bench, the
# tests of the mended faults and the hand mutants of the floor rule in the simulator, those tests on the
# 3.3 RTL, the repair tests of 3.3, and the 3.4 flow through placement with its checks, side by side, the
# flow at a lower priority. The sign-off command's build of the 3.3 bench model alone took about 20
# minutes on one core, so its bench, mutants and coverage of 3.4 run in make signoff. The sign-off run
# takes eight threads on CI's four cores, since with four the mutant model was built only after the
# coverage model, one after the other on one core each.
CI_CHECK_THREADS ?= 8

# the source copy is made first, once, since all three read it
ci:
	$(MAKE) mend-src
	$(MAKE) -j3 bench-signoff ci-tests THREADS=$(CI_CHECK_THREADS) ci-flow-low

ci-tests:
	$(MAKE) bench-four-state $(mend_sim_vars)
	$(MAKE) mend-tests mend-hold-port mend-hand-mutants
	$(MAKE) mend-tests-before mend-hold-port-bad mend-hand-mutants-bad
	$(MAKE) repair-tests repair-tests-before

ci-flow-low:
	nice -n 10 $(MAKE) ci-flow THREADS=4

mend_placed_checks = $(mend_vars) EQ_STAGES=$(MEND_SYNTH_DIR)/stages EQ_RTL_DIR=$(MEND_SRC)/rtl \
  EQ_DIR=$(MEND_DIR)/eq_placed EARLY_CONFIG=signoff/bmrx_mend.toml EARLY_OUT=$(BUILD)/signoff/early_mend

ci-flow:
	$(MAKE) mend-place
	$(MAKE) check-floorplan check-placed check-placed-bad $(mend_placed_checks)
	$(MAKE) scan $(mend_placed_checks)
	$(MAKE) eq-placed $(mend_placed_checks)
	$(MAKE) early $(mend_placed_checks)

# the whole sign-off, outside CI: every stage of release 3.4 from the sources to GDS, the sign-off
# command and the project's own checks; a failure is the next work. Release 3.3 stays buildable with
# make signoff-repair, and the earlier releases are built and signed off at their release commits.
signoff:
	$(MAKE) signoff-mend

# release 1.0
signoff-base:
	$(MAKE) route
	$(MAKE) views
	$(MAKE) check-floorplan scan scan-routed xprop xprop-bad check-views check-views-bad bench-long bench-long-bad
	signoff run signoff/bmrx.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/bmrx
	$(MAKE) checks checks-bad

# The routed DEF of 3.4 against its digest, and the comparison on a list with the digest changed. The
# digest of 3.3 is in runs/routed_defs_3.3.sha256 (DEFS_DIGESTS=runs/routed_defs_3.3.sha256 after make
# repair-layout), and those of 1.0 to 3.1 (runs/routed_defs.sha256) are checked at 675f1be, which builds
# those layouts.
DEFS_DIGESTS ?= runs/routed_defs_3.4.sha256

.PHONY: defs-check defs-check-bad
defs-check:
	sha256sum --check --strict $(DEFS_DIGESTS)

defs-check-bad:
	mkdir -p $(BUILD)/defs_bad
	awk 'NR == 2 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' $(DEFS_DIGESTS) \
	  > $(BUILD)/defs_bad/routed_defs.sha256
	! cmp -s $(DEFS_DIGESTS) $(BUILD)/defs_bad/routed_defs.sha256
	if sha256sum --check --strict $(BUILD)/defs_bad/routed_defs.sha256 > $(BUILD)/defs_bad/check.log 2>&1; then \
	  echo "defs-check-bad: the comparison passed a changed digest"; exit 1; fi
	grep ': FAILED$$' $(BUILD)/defs_bad/check.log
	@echo "defs-check-bad: the comparison fails on a changed digest, as it must"

# The release run: the same from a clean checkout with the release bars, whose record check compares
# with the committed runs/signoff.csv. The one sign-off run has the machine to itself, with eight threads
# (three runs of four side by side held 22 to 25 GB of the 47 in run r27).
RELEASE_THREADS ?= 8

release:
	$(MAKE) -j1 signoff-mend SIGNOFF_FLAGS=--release THREADS=$(RELEASE_THREADS)
	$(MAKE) defs-check defs-check-bad

# the record of the release in runs/signoff.csv, written anew from a build whose sign-off has passed with
# the checks that give its figures; every --release run compares its figures with it, so the release
# run leaves it as it is
RECORD_THREADS ?= 14
record_checks := bench,size,placement,routing,power,slack,constrained,exceptions
release_configs := bmrx_mend

record:
	for config in $(release_configs); do \
	  signoff run signoff/$$config.toml --record --only $(record_checks) -j $(RECORD_THREADS) \
	    --out $(BUILD)/signoff/record_$$config || exit 1; done
