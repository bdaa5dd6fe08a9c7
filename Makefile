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

.PHONY: all cases model-test bench-signoff bench-signoff-eco1 signoff signoff-base signoff-eco1 release record clean

all: place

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
.PHONY: check-placed check-placed-bad eq-placed early ci ci-flow ci-flow-low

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

eq-placed: check-placed
	mkdir -p $(BUILD)/eq
	$(EQCHECK) $(PNR_DIR)/3_place.v build/synth/stages $(NUM_WINDOWS) > $(BUILD)/eq/placed.log 2>&1 \
	  || { tail -5 $(BUILD)/eq/placed.log; exit 1; }
	grep -h Verdict $(BUILD)/eq/placed.log

early: $(PNR_DIR)/3_place.odb
	signoff run signoff/bmrx.toml --early $(PNR_DIR)/3_place.def -j $(THREADS) --out $(BUILD)/signoff/early

# the function checks of 1.0 and of the 1.1 bench on the 3.0 sources, and the flow through placement
# with its checks, run side by side, the flow at a lower priority; the sign-off runs take eight threads
# on CI's four cores, since with four the mutant model was built only after the coverage model, one
# after the other on one core each. Of the 3.2 bench CI runs only the run with the CACHE_HOLD test, in
# the simulator; the whole 3.2 bench, its coverage and mutants, the long burst-count runs and the
# other own checks run in make signoff, to keep CI within its 20 minutes
CI_CHECK_THREADS ?= 8

ci:
	$(MAKE) -j3 bench-signoff bench-signoff-fast THREADS=$(CI_CHECK_THREADS) ci-flow-low

# the source copies are made here, once, since the function checks beside the flow read them too
ci-flow-low: eco2-src
	nice -n 10 $(MAKE) ci-flow THREADS=4

ci-flow:
	$(MAKE) bench-eco2-hold eco2-hold-port eco2-hold-port-bad
	$(MAKE) place
	$(MAKE) check-floorplan check-placed check-placed-bad
	$(MAKE) scan
	$(MAKE) eq-placed
	$(MAKE) early

# the whole sign-off, outside CI: every stage from the sources to GDS, the
# sign-off command and the project's own checks, for all six releases; a failure is the next work
signoff:
	$(MAKE) signoff-base
	$(MAKE) signoff-eco1
	$(MAKE) signoff-compact
	$(MAKE) signoff-fast
	$(MAKE) signoff-spare
	$(MAKE) signoff-eco2

# release 1.0
signoff-base:
	$(MAKE) route
	$(MAKE) views
	$(MAKE) check-floorplan scan scan-routed xprop xprop-bad check-views check-views-bad bench-long bench-long-bad
	signoff run signoff/bmrx.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/bmrx
	$(MAKE) checks checks-bad

# release 1.1: ECO 1 on the routed 1.0 database, its views and own checks, and its own sign-off
signoff-eco1:
	$(MAKE) eco1 eco1-eq
	$(MAKE) eco1-views
	$(MAKE) eco1-floorplan eco1-scan eco1-sim
	signoff run signoff/bmrx_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/bmrx_eco1
	$(MAKE) eco1-checks eco1-checks-bad

# the release run: the same from a clean checkout with the release bars, whose record check compares
# with the committed runs/signoff.csv; make record writes the record with the checks that give its
# figures
record_checks := bench,size,placement,routing,power,slack,constrained,exceptions

# the routed DEFs of the releases against their digests, and the comparison on a list with one digest changed
.PHONY: defs-check defs-check-bad
defs-check:
	sha256sum --check --strict runs/routed_defs.sha256

defs-check-bad:
	mkdir -p $(BUILD)/defs_bad
	awk 'NR == 2 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' runs/routed_defs.sha256 \
	  > $(BUILD)/defs_bad/routed_defs.sha256
	! cmp -s runs/routed_defs.sha256 $(BUILD)/defs_bad/routed_defs.sha256
	if sha256sum --check --strict $(BUILD)/defs_bad/routed_defs.sha256 > $(BUILD)/defs_bad/check.log 2>&1; then \
	  echo "defs-check-bad: the comparison passed a changed digest"; exit 1; fi
	grep ': FAILED$$' $(BUILD)/defs_bad/check.log
	@echo "defs-check-bad: the comparison fails on a changed digest, as it must"

# What the six releases share is built first, one step at a time (the ECO's routed DEF is the start
# that 2.0's sign-off holds its ports against, the 3.0 layout with its SPEF is the start of 3.1, and the
# 3.1 layout with its SPEF that of 3.2); then the releases' layouts, views, checks and sign-off runs go in
# four lanes with four sign-off threads each: 3.2 alone on cores 0-3 (its sign-off is the longest, 10,716 s
# in run r27), 3.0 then 1.0 on cores 4-7, 3.1 then 1.1 on cores 8-11, 2.0 alone on cores 12-14. A sign-off
# run holds about 5.5 GB and its model builds more: six side by side ran out of the machine's 47 GB (run
# r26), three held 22 to 25 GB (run r27), so at most four run at once. Three lanes of two releases took
# about six hours, as each sign-off run mostly waits on one model build (the machine's load stayed at 3 to 5).
release_log = $(BUILD)/release
# the record runs write runs/signoff.csv, so they run one after the other, each with the whole machine
RECORD_THREADS ?= 14
RELEASE_THREADS ?= 4
release_cpus_eco2 := ECO2_CPUS=0-3 VIEW_CPUS=0-3 COMPARE_CPUS=0-3
release_cpus_fast := FAST_CPUS=4-7 VIEW_CPUS=4-7
release_cpus_base := VIEW_CPUS=4-7
release_cpus_spare := SPARE_CPUS=8-11 VIEW_CPUS=8-11
release_cpus_eco1 := LAYOUT_CPUS=8-11 VIEW_CPUS=8-11
release_cpus_compact := COMPACT_CPUS=12-14 VIEW_CPUS=12-14
release_configs := bmrx bmrx_eco1 bmrx_compact bmrx_fast bmrx_spare bmrx_eco2
# $(1) the release's short name: its sign-off and checks, logged, and its name noted on a failure
release_one = $(MAKE) -j1 signoff-$(1) SIGNOFF_FLAGS=--release THREADS=$(RELEASE_THREADS) $(release_cpus_$(1)) \
  > $(release_log)/$(1).log 2>&1 || echo $(1) >> $(release_log)/failed

release:
	$(MAKE) -j1 route views eco1 fast-src fast-sdc fast-synth fast
	$(MAKE) -j1 $(FAST_DIR)/views/bmrx.spef $(fast_vars) $(fast_view_vars)
	$(MAKE) -j1 spare-layout
	$(MAKE) -j1 $(SPARE_DIR)/views/bmrx.spef $(spare_layout_vars) $(spare_view_vars)
	mkdir -p $(release_log)
	rm -f $(release_log)/failed
	{ $(call release_one,eco2); } & lane1=$$!; \
	{ $(call release_one,fast); $(call release_one,base); } & lane2=$$!; \
	{ $(call release_one,spare); $(call release_one,eco1); } & lane3=$$!; \
	{ $(call release_one,compact); } & lane4=$$!; \
	wait $$lane1; wait $$lane2; wait $$lane3; wait $$lane4; \
	grep -h '^SIGNOFF' $(release_log)/*.log || true; \
	if [ -s $(release_log)/failed ]; then echo "release: failed: $$(tr '\n' ' ' < $(release_log)/failed)see $(release_log)"; exit 1; fi
	$(MAKE) defs-check defs-check-bad

# the record of each configuration in runs/signoff.csv, written anew from a build whose sign-off has
# passed; every --release run compares its figures with it, so the release run leaves it as it is
record:
	for config in $(release_configs); do \
	  signoff run signoff/$$config.toml --record --only $(record_checks) -j $(RECORD_THREADS) \
	    --out $(BUILD)/signoff/record_$$config || exit 1; done
