# ECO 2's metal-only stage on the routed 3.1 database and the checks of its layout (release 3.2), run at 675f1be,
# the release commit of 3.2
ECO2_SIGNOFF := build/signoff/bmrx_eco2
ECO2_CPUS ?= $(LAYOUT_CPUS)

.PHONY: eco2 eco2-layout eco2-early

ECO2_PNR := $(ECO2_DIR)/pnr
ECO2_LAYOUT := $(ECO2_PNR)/eco2
ECO2_TABLE := eco/eco2/gate_change.tsv

# the start is the routed 3.1 database and its hand-off SPEF, named in full
ECO2_START := $(SPARE_LAYOUT)
ECO2_START_SPEF := $(SPARE_DIR)/views/bmrx.spef

eco2_scripts = flow/eco2_settings.tcl flow/layout_procs.tcl flow/settings.tcl flow/common.tcl $(FAST_SETTINGS) \
  $(FAST_SDC_DIR)/bmrx_func.sdc $(FAST_SDC_DIR)/bmrx_shift.sdc
eco2_stages = $(ECO2_PNR)/eco2_4_grt.odb $(ECO2_PNR)/eco2_5_route.odb $(ECO2_LAYOUT).odb
$(eco2_stages) $(ECO2_LAYOUT).gds $(ECO2_LAYOUT).png: private PNR_DIR = $(ECO2_PNR)
$(eco2_stages) $(ECO2_LAYOUT).png: private LAYOUT_SETTINGS = $(FAST_SETTINGS)
$(eco2_stages) $(ECO2_LAYOUT).png: private FUNC_SDC = $(FAST_SDC_DIR)/bmrx_func.sdc
$(eco2_stages) $(ECO2_LAYOUT).png: private SHIFT_SDC = $(FAST_SDC_DIR)/bmrx_shift.sdc
$(eco2_stages) $(ECO2_LAYOUT).png: private NETLIST = $(FAST_SYNTH_DIR)/bmrx.v
$(eco2_stages) $(ECO2_LAYOUT).png: private pnr_pin = taskset -c $(ECO2_CPUS)

# the ECO's stages, a database each
$(ECO2_PNR)/eco2_4_grt.hash: pnr-hash-always $(ECO2_START).odb $(ECO2_START_SPEF) $(ECO2_TABLE)
	$(call content_hash,flow/eco2_edit.tcl $(eco2_scripts) $(ECO2_START).def $(ECO2_START_SPEF) $(ECO2_TABLE))

$(ECO2_PNR)/eco2_4_grt.odb: $(ECO2_PNR)/eco2_4_grt.hash
	$(call run_stage,eco2_edit,flow/eco2_edit.tcl)

$(ECO2_PNR)/eco2_5_route.hash: pnr-hash-always $(ECO2_PNR)/eco2_4_grt.odb
	$(call content_hash,flow/eco2_route.tcl $(eco2_scripts) $(ECO2_PNR)/eco2_4_grt.def)

$(ECO2_PNR)/eco2_5_route.odb: $(ECO2_PNR)/eco2_5_route.hash
	$(call run_stage,eco2_route,flow/eco2_route.tcl)

$(ECO2_LAYOUT).hash: pnr-hash-always $(ECO2_PNR)/eco2_5_route.odb
	$(call content_hash,flow/eco2_finish.tcl $(eco2_scripts) $(ECO2_PNR)/eco2_5_route.def)

$(ECO2_LAYOUT).odb: $(ECO2_LAYOUT).hash
	$(call run_stage,eco2_finish,flow/eco2_finish.tcl)

$(ECO2_LAYOUT).def $(ECO2_LAYOUT).v: $(ECO2_LAYOUT).odb
	@test -f $@

$(ECO2_LAYOUT).gds.hash: pnr-hash-always $(ECO2_LAYOUT).odb
	$(call content_hash,flow/gds.py $(ECO2_LAYOUT).def)

$(ECO2_LAYOUT).gds: $(ECO2_LAYOUT).gds.hash
	$(call stream_gds,eco2)

$(ECO2_LAYOUT).png: $(ECO2_LAYOUT).odb flow/image.tcl
	$(call draw_stage,eco2)

# the die and a window round cluster c57, with the used spares and the cells whose pins moved marked
$(ECO2_PNR)/eco2_marked.png: $(ECO2_LAYOUT).odb $(ECO2_TABLE) scripts/spare_picture.py
	$(PYTHON) scripts/spare_picture.py --table $(ECO2_TABLE) $(ECO2_LAYOUT).def $@

$(ECO2_PNR)/eco2_marked_c57.png: $(ECO2_LAYOUT).odb $(ECO2_TABLE) scripts/spare_picture.py
	$(PYTHON) scripts/spare_picture.py --table $(ECO2_TABLE) --scale 40 --window 80 78 115 100 $(ECO2_LAYOUT).def $@

eco2-layout: $(ECO2_LAYOUT).gds $(ECO2_LAYOUT).png $(ECO2_PNR)/eco2_marked.png $(ECO2_PNR)/eco2_marked_c57.png

# the 3.1 layout and its hand-off SPEF come first
eco2: spare eco2-synth
	$(MAKE) --no-print-directory $(ECO2_START_SPEF) $(spare_layout_vars) $(spare_view_vars)
	$(MAKE) --no-print-directory eco2-layout

# the logic checks on the first ECO database, before the detailed route
eco2-early: eco2-src eco2-synth $(ECO2_PNR)/eco2_4_grt.odb
	signoff run signoff/bmrx_eco2.toml --only frozen,structure,crossings,equiv,rtl -j $(THREADS) \
	  -D layout=$(ECO2_PNR)/eco2_4_grt --out $(BUILD)/signoff/eco2_early

eco2_layout_vars = PNR_DIR=$(ECO2_PNR) NETLIST=$(FAST_SYNTH_DIR)/bmrx.v LAYOUT_SETTINGS=$(FAST_SETTINGS) \
  FUNC_SDC=$(FAST_SDC_DIR)/bmrx_func.sdc SHIFT_SDC=$(FAST_SDC_DIR)/bmrx_shift.sdc
eco2_view_vars = VIEWS_DIR=$(ECO2_DIR)/views VIEW_LAYOUT=$(ECO2_LAYOUT) COMMITTED_VIEWS=views/3.2 \
  VIEW_SDC_DIR=$(FAST_SDC_DIR)
eco2_check_vars = CHECK_DIR=$(ECO2_DIR)/checks CHECK_DEF=$(ECO2_LAYOUT).def \
  CHECK_SPEF=$(ECO2_SIGNOFF)/parasitics/SS.spef CHECK_SPEF_TT=$(ECO2_SIGNOFF)/parasitics/TT.spef \
  CHECK_SPEF_FF=$(ECO2_SIGNOFF)/parasitics/FF.spef VIEW_SDC_DIR=$(FAST_SDC_DIR)

.PHONY: eco2-views eco2-views-commit eco2-spares eco2-spares-bad eco2-list eco2-list-commit

eco2-views: eco2
	$(MAKE) --no-print-directory views check-views check-views-bad $(eco2_layout_vars) $(eco2_view_vars)

# LEF, Liberty, SDC and the spare list are committed; GDS, scan-inserted netlist and SPEF are built only
eco2-views-commit: eco2
	$(MAKE) --no-print-directory views-commit $(eco2_layout_vars) $(eco2_view_vars)
	$(PYTHON) scripts/spare_list.py --table $(ECO2_TABLE) $(ECO2_LAYOUT).def views/3.2/bmrx_spares.csv
	cp $(ECO2_DIR)/views/bmrx_clock_report.txt views/3.2/

# each used spare as the change table gives it, the tie nets of the spares left, and their reach
eco2-spares: $(ECO2_LAYOUT).odb
	@mkdir -p $(ECO2_DIR)/checks
	$(PYTHON) scripts/check_spares.py --table $(ECO2_TABLE) --report $(ECO2_DIR)/checks/spares.rpt $(ECO2_LAYOUT).def

# a copy with two inputs of a used spare swapped
eco2-spares-bad: $(ECO2_LAYOUT).odb
	@rm -rf $(ECO2_DIR)/checks/spares_bad && mkdir -p $(ECO2_DIR)/checks/spares_bad
	$(PYTHON) tests/cases/spare_bad/swap_used_pins.py $(ECO2_LAYOUT).def $(ECO2_DIR)/checks/spares_bad
	@if $(PYTHON) scripts/check_spares.py --table $(ECO2_TABLE) --report $(ECO2_DIR)/checks/spares_bad/spares.rpt \
	    $(ECO2_DIR)/checks/spares_bad/spare_swapped.def > $(ECO2_DIR)/checks/spares_bad/check.log 2>&1; then \
	  echo "eco2-spares-bad: the spare check passed a used spare wired otherwise than the table"; exit 1; fi
	@grep "pins differ from the change table" $(ECO2_DIR)/checks/spares_bad/check.log
	@echo "eco2-spares-bad: the spare check fails on a used spare wired otherwise, as it must"

eco2-list: $(ECO2_LAYOUT).odb
	@mkdir -p $(ECO2_DIR)/views
	$(PYTHON) scripts/spare_list.py --table $(ECO2_TABLE) $(ECO2_LAYOUT).def $(ECO2_DIR)/views/bmrx_spares.csv
	cmp views/3.2/bmrx_spares.csv $(ECO2_DIR)/views/bmrx_spares.csv || \
	  { echo "eco2-list: views/3.2/bmrx_spares.csv differs from the list of the layout just built"; exit 1; }

ECO2_DFT := $(ECO2_DIR)/dft
ECO2_USED := $(shell awk -F'\t' '!/^#/ && $$1 ~ /^spare_/ { print $$1 }' $(ECO2_TABLE) | sort -u)
eco2_sim_vars = TB_FILELIST=$(ECO2_SRC)/tb/bmrx_tb.f RTL_DIR=$(ECO2_SRC)/rtl DESIGN_JSON=$(ECO2_SRC)/design.json \
  SIM_OUT=$(ECO2_DIR)/sim BENCH_PERIOD=+period_ns=0.80001

.PHONY: eco2-floorplan eco2-crossings eco2-scan eco2-sim eco2-checks eco2-checks-bad eco2-paths eco2-masks \
  eco2-masks-bad signoff-eco2

# the floorplan rules on the routed ECO; fill does not count toward a region's density
eco2-floorplan: $(ECO2_LAYOUT).odb
	LAYOUT_SETTINGS=$(FAST_SETTINGS) $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl $(ECO2_LAYOUT).def

# hold of the 3.1 links between clock trees on the 3.2 layout, at the fast shift corner on its sign-off SPEF
$(ECO2_DFT)/crossings.tsv: $(ECO2_LAYOUT).odb $(SPARE_PNR)/scan_plan.txt scripts/scan_crossings.tcl pnr-hash-always
	@mkdir -p $(@D)
	$(pnr_env) $(eco2_layout_vars) CROSSING_SPEF=$(ECO2_SIGNOFF)/parasitics/FF.spef CROSSING_PLAN=$(SPARE_PNR)/scan_plan.txt \
	  CROSSING_LAYOUT=$(ECO2_LAYOUT).odb CROSSING_LIST=$@ taskset -c $(ECO2_CPUS) $(PNR) scripts/scan_crossings.tcl \
	  > $(ECO2_DFT)/crossings.log 2>&1 || { tail -n 20 $(ECO2_DFT)/crossings.log; rm -f $@; exit 1; }
	cat $@

eco2-crossings: $(ECO2_DFT)/crossings.tsv

# the chain rules of 3.1 and the shift through every chain on the routed 3.2 netlist, chain 1 now with the
# CACHE_HOLD register
eco2_chains = $(PYTHON) scripts/scan_chains.py --hierarchy $(FAST_SYNTH_DIR)/bmrx.v --crossings $(ECO2_DFT)/crossings.tsv \
  --max-length $(MAX_CHAIN)
eco2-scan: $(ECO2_DFT)/crossings.tsv $(ECO2_LAYOUT).v
	$(eco2_chains) --report $(ECO2_DFT)/scan_chains.rpt --json $(ECO2_DFT)/scan_chains.json $(ECO2_LAYOUT).def
	$(SCAN_SHIFT) $(ECO2_LAYOUT).v $(ECO2_DFT)/scan_chains.json $(ECO2_DFT)/shift $(SCAN_SEED)

# a flop left off its chain fails the chain check, the floorplan check and the shift
eco2-scan-bad: $(ECO2_DFT)/crossings.tsv $(ECO2_LAYOUT).v
	@rm -rf $(ECO2_DFT)/bad && mkdir -p $(ECO2_DFT)/bad
	$(PYTHON) tests/cases/scan_bad/skip_flop.py $(ECO2_DFT)/scan_chains.json $(ECO2_LAYOUT).def $(ECO2_LAYOUT).v \
	  $(ECO2_DFT)/bad/skip
	@if $(eco2_chains) --report $(ECO2_DFT)/bad/skip/chains.rpt --json $(ECO2_DFT)/bad/skip/chains.json \
	    $(ECO2_DFT)/bad/skip/scan_bad.def > $(ECO2_DFT)/bad/skip/chains.log 2>&1; then \
	  echo "eco2-scan-bad: the chain check passed a flop left off its chain"; exit 1; fi
	@grep "scan flops are on no chain" $(ECO2_DFT)/bad/skip/chains.log
	@if LAYOUT_SETTINGS=$(FAST_SETTINGS) $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    $(ECO2_DFT)/bad/skip/scan_bad.def > $(ECO2_DFT)/bad/skip/floorplan.log 2>&1; then \
	  echo "eco2-scan-bad: the floorplan check passed a flop left off its chain"; exit 1; fi
	@grep "scan flops are on no chain from scan_in" $(ECO2_DFT)/bad/skip/floorplan.log
	@if $(SCAN_SHIFT) $(ECO2_DFT)/bad/skip/scan_bad.v $(ECO2_DFT)/scan_chains.json $(ECO2_DFT)/bad/skip/shift $(SCAN_SEED) \
	    > $(ECO2_DFT)/bad/skip/shift.log 2>&1; then \
	  echo "eco2-scan-bad: the shift simulation passed a flop left off its chain"; exit 1; fi
	@grep "^SCAN SHIFT FAIL" $(ECO2_DFT)/bad/skip/shift.log
	@echo "eco2-scan-bad: pass, the chain, floorplan and shift checks fail on a flop left off its chain"

# reset check and long run on the 3.2 sources
eco2-sim: $(ECO2_SRC)/design.json
	$(MAKE) --no-print-directory xprop xprop-bad bench-long bench-long-bad $(eco2_sim_vars)

eco2-checks:
	POWER_TB_DIR=$(ECO2_SRC)/tb POWER_BENCH_ARGS=+period_ns=0.80001 $(MAKE) --no-print-directory checks \
	  $(eco2_layout_vars) $(eco2_check_vars)

eco2-checks-bad:
	POWER_TB_DIR=$(ECO2_SRC)/tb POWER_BENCH_ARGS=+period_ns=0.80001 $(MAKE) --no-print-directory checks-bad \
	  $(eco2_layout_vars) $(eco2_check_vars)

# the worst setup and hold paths through each used spare, at SS, TT and FF in both modes, on the sign-off
# parasitics, one corner and check a session
eco2-paths:
	@mkdir -p $(ECO2_DIR)/checks
	for mode in func shift; do for corner in slow typical fast; do for delay in max min; do \
	  spef=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	  name=used_paths_$${mode}_$${corner}_$$delay; \
	  CHECK_DEF=$(ECO2_LAYOUT).def CHECK_SPEF=$(ECO2_SIGNOFF)/parasitics/$$spef.spef \
	    CHECK_SDC=$(FAST_SDC_DIR)/bmrx_$$mode.sdc ECO_CORNER=$$corner ECO_DELAY=$$delay ECO_PREFIX=spare_ \
	    ECO_CELLS="$(ECO2_USED)" ECO_TARGET=eco2-paths ECO_REPORT=$(ECO2_DIR)/checks/$$name.txt \
	    openroad -no_init -exit -threads 2 scripts/eco_paths.tcl > $(ECO2_DIR)/checks/$$name.log 2>&1 \
	    || { tail -5 $(ECO2_DIR)/checks/$$name.log; exit 1; }; \
	  echo "$$mode $$corner $$delay: $$(grep '^eco paths:' $(ECO2_DIR)/checks/$$name.log)"; \
	done; done; done
	$(PYTHON) scripts/eco_paths_table.py $(ECO2_DIR)/checks $(ECO2_DIR)/checks/used_paths.txt

# release 3.2: the ECO on the routed 3.1 database, its views, own checks and the sign-off of bmrx_eco2
signoff-eco2:
	$(MAKE) eco2
	$(MAKE) eco2-views eco2-list
	$(MAKE) eco2-floorplan eco2-spares eco2-spares-bad eco2-sim eco2-hold-port eco2-hold-port-bad eco2-compare eco2-compare-bad eco2-masks eco2-masks-bad
	signoff run signoff/bmrx_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF)
	$(MAKE) eco2-scan eco2-scan-bad eco2-paths eco2-checks eco2-checks-bad

# the layers of the 3.2 GDS that differ from 3.1's, by the kit's layer names: the masks that ECO 2 makes
# again
ECO2_MASKS := $(ECO2_DIR)/masks
gds_masks = taskset -c $(ECO2_CPUS) $(PYTHON_EXE) scripts/gds_masks.py

$(ECO2_MASKS)/masks.txt: $(SPARE_LAYOUT).gds $(ECO2_LAYOUT).gds scripts/gds_masks.py
	@mkdir -p $(@D)
	$(gds_masks) $(SPARE_LAYOUT).gds $(ECO2_LAYOUT).gds --report $@ --csv $(ECO2_MASKS)/masks.csv --tech $(GDS_TECH) \
	  --lef $(GDS_LEFS) > $(ECO2_MASKS)/masks.log 2>&1 || { tail -n 5 $(ECO2_MASKS)/masks.log; rm -f $@; exit 1; }
	@cat $@

eco2-masks: $(ECO2_MASKS)/masks.txt

# a truncated GDS, and one with a shape on a layer that the kit does not name, each failing for its reason
eco2-masks-bad: $(ECO2_LAYOUT).gds scripts/gds_masks.py
	@rm -rf $(ECO2_MASKS)/bad && mkdir -p $(ECO2_MASKS)/bad
	taskset -c $(ECO2_CPUS) $(PYTHON_EXE) tests/cases/gds_bad/make_bad.py $(ECO2_LAYOUT).gds $(ECO2_MASKS)/bad
	@if $(gds_masks) $(ECO2_LAYOUT).gds $(ECO2_MASKS)/bad/truncated.gds --tech $(GDS_TECH) --lef $(GDS_LEFS) \
	    > $(ECO2_MASKS)/bad/truncated.log 2>&1; then \
	  echo "eco2-masks-bad: the mask comparison passed a truncated GDS"; exit 1; fi
	@grep "truncated.gds is not a readable GDS file (Unexpected end-of-file" $(ECO2_MASKS)/bad/truncated.log
	@if $(gds_masks) $(ECO2_LAYOUT).gds $(ECO2_MASKS)/bad/unnamed_layer.gds --tech $(GDS_TECH) --lef $(GDS_LEFS) \
	    > $(ECO2_MASKS)/bad/unnamed_layer.log 2>&1; then \
	  echo "eco2-masks-bad: the mask comparison passed a layer that the kit does not name"; exit 1; fi
	@grep "layer 19/1 of .*unnamed_layer.gds has no name in the kit's layer map" $(ECO2_MASKS)/bad/unnamed_layer.log
	@echo "eco2-masks-bad: pass, the truncated GDS and the unnamed layer each fail for their own reason"

# the bench run with the test of CACHE_HOLD on the 3.2 sources, in the simulator, for CI
.PHONY: bench-eco2-hold
bench-eco2-hold: eco2-src
	$(MAKE) --no-print-directory bench-four-state $(eco2_sim_vars) BENCH_MATCH='then=cache_hold'

# release 3.2 against release 3.1 with CACHE_HOLD left at 0, where REVISION reads are the one difference
ECO2_COMPARE_NEW_RTL ?= $(ECO2_SRC)/rtl
ECO2_COMPARE_REF_RTL ?= $(FAST_SRC)/rtl
ECO2_COMPARE_DIR ?= $(COMPARE_DIR)/eco2
ECO2_COMPARE_ARGS := +revision_new=102 +revision_ref=101 +loop_cfg_zero=80

# the bad input: the write-back held for an odd source even with CACHE_HOLD at 0
ECO2_BAD_FILE := bmrx_cache.sv
ECO2_BAD_LINE := assign wb_write = wb_req && !wb_hold;
ECO2_BAD_EDIT := assign wb_write = wb_req \&\& !(wb_hold | wb_src[0]);
ECO2_BAD_MESSAGE := eq_data differs

.PHONY: eco2-compare eco2-compare-bad

eco2-compare: eco2-src fast-src
	mkdir -p $(ECO2_COMPARE_DIR)
	$(call compare_files,$(ECO2_COMPARE_NEW_RTL),$(ECO2_COMPARE_DIR),$(ECO2_COMPARE_REF_RTL))
	failed=0; \
	for seed in $(COMPARE_SEEDS); do \
	  log=$(ECO2_COMPARE_DIR)/seed$$seed.log; \
	  start=$$(date +%s); \
	  $(call compare_run,$(ECO2_COMPARE_DIR),$$seed,$(ECO2_COMPARE_ARGS)); \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$rc -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q -e '^ERROR' -e 'BENCH FAIL' $$log; then \
	    echo "eco2-compare: seed $$seed PASS, $$seconds s"; \
	    grep -e '^compared' -e '^east port' -e '^apb: REVISION' $$log; \
	  else \
	    echo "eco2-compare: seed $$seed FAIL, $$seconds s, exit $$rc"; \
	    grep -m 5 -e '^ERROR' -e '^BENCH' $$log || tail -5 $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# passes only when the changed copy of the 3.2 tree fails on the testbench's own mismatch message
eco2-compare-bad: eco2-src fast-src
	rm -rf $(ECO2_COMPARE_DIR)/bad
	mkdir -p $(ECO2_COMPARE_DIR)/bad
	@ls $(ECO2_COMPARE_NEW_RTL)/*.sv > /dev/null 2>&1 || { echo "compare: no sources in $(ECO2_COMPARE_NEW_RTL)"; exit 1; }
	cp -r $(ECO2_COMPARE_NEW_RTL) $(ECO2_COMPARE_DIR)/bad/rtl
	sed -i 's/$(ECO2_BAD_LINE)/$(ECO2_BAD_EDIT)/' $(ECO2_COMPARE_DIR)/bad/rtl/$(ECO2_BAD_FILE)
	test "$$(diff $(ECO2_COMPARE_NEW_RTL)/$(ECO2_BAD_FILE) $(ECO2_COMPARE_DIR)/bad/rtl/$(ECO2_BAD_FILE) | grep -c '^>')" = 1
	$(call compare_files,$(ECO2_COMPARE_DIR)/bad/rtl,$(ECO2_COMPARE_DIR)/bad,$(ECO2_COMPARE_REF_RTL))
	seed=$(firstword $(COMPARE_SEEDS)); \
	  start=$$(date +%s); \
	  $(call compare_run,$(ECO2_COMPARE_DIR)/bad,$$seed,$(ECO2_COMPARE_ARGS)); \
	  log=$(ECO2_COMPARE_DIR)/bad/seed$$seed.log; \
	  echo "eco2-compare-bad: seed $$seed, exit $$rc, $$(( $$(date +%s) - start )) s"; \
	  grep -m 1 '^ERROR at .*$(ECO2_BAD_MESSAGE)' $$log || { echo "eco2-compare-bad: no mismatch on the changed copy"; tail -5 $$log; exit 1; }; \
	  grep -q '^BENCH FAIL' $$log; \
	  ! grep -q 'BENCH PASS' $$log; \
	  test $$rc -ne 0
	@echo "eco2-compare-bad: the comparison fails on the changed copy, as it must"
