# ECO 1's layout and the checks of its layout (release 1.1), run at 675f1be, the release commit of 3.2

# the ECO's layout stages, on the routed 1.0 database and its sign-off parasitics
ECO1_PNR := $(ECO_DIR)/pnr
ECO1_LAYOUT := $(ECO1_PNR)/eco1
eco1_scripts = flow/eco1_settings.tcl flow/eco1_procs.tcl flow/layout_procs.tcl $(pnr_common) $(FUNC_SDC) $(SHIFT_SDC)
eco1_stages = $(ECO1_PNR)/eco1_4_grt.odb $(ECO1_PNR)/eco1_5_route.odb $(ECO1_LAYOUT).odb
$(eco1_stages) $(ECO1_LAYOUT).gds $(ECO1_LAYOUT).png: private PNR_DIR = $(ECO1_PNR)
$(eco1_stages) $(ECO1_LAYOUT).png: private pnr_pin = taskset -c $(LAYOUT_CPUS)

.PHONY: eco1 eco1-layout

# the start is the routed 1.0 database and the 1.0 hand-off SPEF, named in full: the views of 1.1 are
# made by a make that points VIEWS_DIR and PNR_DIR elsewhere, and must not feed the ECO's own start
ECO1_START := build/pnr/7_eco
ECO1_START_SPEF := build/views/bmrx.spef

$(ECO1_PNR)/eco1_4_grt.hash: pnr-hash-always $(ECO1_START).odb $(ECO1_START_SPEF)
	$(call content_hash,flow/eco1_edit.tcl $(eco1_scripts) $(ECO1_START).def $(ECO1_START_SPEF))

$(ECO1_PNR)/eco1_4_grt.odb: $(ECO1_PNR)/eco1_4_grt.hash
	$(call run_stage,eco1_edit,flow/eco1_edit.tcl)

$(ECO1_PNR)/eco1_5_route.hash: pnr-hash-always $(ECO1_PNR)/eco1_4_grt.odb
	$(call content_hash,flow/eco1_route.tcl $(eco1_scripts) $(ECO1_PNR)/eco1_4_grt.def)

$(ECO1_PNR)/eco1_5_route.odb: $(ECO1_PNR)/eco1_5_route.hash
	$(call run_stage,eco1_route,flow/eco1_route.tcl)

$(ECO1_LAYOUT).hash: pnr-hash-always $(ECO1_PNR)/eco1_5_route.odb
	$(call content_hash,flow/eco1_finish.tcl $(eco1_scripts) $(ECO1_PNR)/eco1_5_route.def)

$(ECO1_LAYOUT).odb: $(ECO1_LAYOUT).hash
	$(call run_stage,eco1_finish,flow/eco1_finish.tcl)

$(ECO1_LAYOUT).def $(ECO1_LAYOUT).v: $(ECO1_LAYOUT).odb
	@test -f $@

$(ECO1_LAYOUT).gds.hash: pnr-hash-always $(ECO1_LAYOUT).odb
	$(call content_hash,flow/gds.py $(ECO1_LAYOUT).def)

$(ECO1_LAYOUT).gds: $(ECO1_LAYOUT).gds.hash
	$(call stream_gds,eco1)

$(ECO1_LAYOUT).png: $(ECO1_LAYOUT).odb flow/image.tcl
	$(call draw_stage,eco1)

eco1-layout: $(ECO1_LAYOUT).gds $(ECO1_LAYOUT).png

# the whole ECO: patched sources, their synthesis and its proof, and the layout
eco1: eco1-src eco1-synth eco1-layout

# the project's own checks on the ECO layout, each with its bad input as on 1.0
ECO1_SIGNOFF := build/signoff/bmrx_eco1
eco1_check_vars = CHECK_DIR=$(ECO_DIR)/checks CHECK_DEF=$(ECO1_LAYOUT).def \
  CHECK_SPEF=$(ECO1_SIGNOFF)/parasitics/SS.spef CHECK_SPEF_TT=$(ECO1_SIGNOFF)/parasitics/TT.spef \
  CHECK_SPEF_FF=$(ECO1_SIGNOFF)/parasitics/FF.spef
eco1_sim_vars = TB_FILELIST=$(ECO_SRC)/tb/bmrx_tb.f RTL_DIR=$(ECO_SRC)/rtl DESIGN_JSON=$(ECO_SRC)/design.json \
  SIM_OUT=$(ECO_DIR)/sim
eco1_view_vars = VIEWS_DIR=$(ECO_DIR)/views VIEW_LAYOUT=$(ECO1_LAYOUT) COMMITTED_VIEWS=views/1.1
ECO1_DFT := $(ECO_DIR)/dft

.PHONY: eco1-paths eco1-bench-long eco1-views eco1-views-commit eco1-floorplan eco1-scan eco1-sim eco1-checks eco1-checks-bad eco1-hold-endpoints eco1-path-excerpts

eco1-views: $(ECO1_LAYOUT).gds
	$(MAKE) --no-print-directory views check-views check-views-bad $(eco1_view_vars)

eco1-views-commit: $(ECO1_LAYOUT).gds
	$(MAKE) --no-print-directory views-commit $(eco1_view_vars)

# the floorplan rules on the ECO's placement, before fill, which the density figures would count
eco1-floorplan: $(ECO1_PNR)/eco1_4_grt.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl $(ECO1_PNR)/eco1_4_grt.def

# scan chains and shift on the ECO's routed netlist, and both checks on a chain broken in it
eco1-scan: $(ECO1_LAYOUT).gds $(NETLIST)
	@mkdir -p $(ECO1_DFT)
	$(scan_chains) --report $(ECO1_DFT)/scan_chains.rpt --json $(ECO1_DFT)/scan_chains.json $(ECO1_LAYOUT).def
	$(SCAN_SHIFT) $(ECO1_LAYOUT).v $(ECO1_DFT)/scan_chains.json $(ECO1_DFT)/shift $(SCAN_SEED)
	@rm -rf $(ECO1_DFT)/bad
	$(PYTHON) tests/cases/scan_bad/break_chain.py $(ECO1_DFT)/scan_chains.json $(ECO1_LAYOUT).def $(ECO1_LAYOUT).v $(ECO1_DFT)/bad
	@if $(scan_chains) --report $(ECO1_DFT)/bad/scan_chains.rpt --json $(ECO1_DFT)/bad/scan_chains.json \
	    $(ECO1_DFT)/bad/scan_bad.def > $(ECO1_DFT)/bad/chains.log 2>&1; then \
	  echo "eco1-scan: the chain check passed the broken chain"; exit 1; fi
	@grep -q "mixes clock domains" $(ECO1_DFT)/bad/chains.log || \
	  { tail -n 20 $(ECO1_DFT)/bad/chains.log; echo "eco1-scan: the chain check failed for another reason"; exit 1; }
	@if $(SCAN_SHIFT) $(ECO1_DFT)/bad/scan_bad.v $(ECO1_DFT)/scan_chains.json $(ECO1_DFT)/bad/shift $(SCAN_SEED) \
	    > $(ECO1_DFT)/bad/shift.log 2>&1; then \
	  echo "eco1-scan: the shift simulation passed the broken chain"; exit 1; fi
	@grep "^SCAN SHIFT FAIL" $(ECO1_DFT)/bad/shift.log
	@echo "eco1-scan: pass, both checks fail on the broken chain"

# the four-state reset check and the long burst-count run on the patched sources
eco1-sim: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory xprop xprop-bad bench-long bench-long-bad $(eco1_sim_vars)

# the long burst-count run of the patched bench, which ends with a clearing read of the saturated count
eco1-bench-long: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory bench-long $(eco1_sim_vars)

# the checks that read the sign-off parasitics of the ECO layout
eco1-checks:
	POWER_TB_DIR=$(ECO_SRC)/tb $(MAKE) --no-print-directory checks $(eco1_check_vars)

eco1-checks-bad:
	POWER_TB_DIR=$(ECO_SRC)/tb $(MAKE) --no-print-directory checks-bad $(eco1_check_vars)

# the worst setup (SS) and hold (FF) paths through the new cells, on the sign-off parasitics, one corner a session
eco1-paths:
	@mkdir -p $(ECO_DIR)/checks
	for corner in slow fast; do \
	  CHECK_DEF=$(ECO1_LAYOUT).def CHECK_SPEF=$(ECO1_SIGNOFF)/parasitics/$$(test $$corner = slow && echo SS || echo FF).spef CHECK_SDC=$(FUNC_SDC) \
	    ECO_CORNER=$$corner ECO_PREFIX=eco1_ ECO_REPORT=$(ECO_DIR)/checks/eco_paths_$$corner.txt \
	    openroad -no_init -exit -threads 2 scripts/eco_paths.tcl > $(ECO_DIR)/checks/eco_paths_$$corner.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/checks/eco_paths_$$corner.log; exit 1; }; \
	  grep '^eco paths:' $(ECO_DIR)/checks/eco_paths_$$corner.log; \
	done

eco1-hold-endpoints:
	$(MAKE) --no-print-directory hold-endpoints $(eco1_check_vars)

eco1-path-excerpts:
	@test -n "$(RUN)" || { echo "checks: give RUN, the run's name"; exit 1; }
	$(PYTHON) scripts/path_excerpts.py $(ECO1_SIGNOFF) $(ECO_DIR)/checks/clock_report.txt --run $(RUN) \
	  --out runs/$(RUN)_paths.txt

# release 1.1: ECO 1 on the routed 1.0 database, its views and own checks, and its own sign-off
.PHONY: signoff-eco1
signoff-eco1:
	$(MAKE) eco1 eco1-eq
	$(MAKE) eco1-views
	$(MAKE) eco1-floorplan eco1-scan eco1-sim
	signoff run signoff/bmrx_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/bmrx_eco1
	$(MAKE) eco1-checks eco1-checks-bad

# the routed 1.1 layout timed with clk_core at 800 ps on its own sign-off parasitics, with no new layout
.PHONY: fast-eco1-800
fast-eco1-800: fast-sdc
	@mkdir -p $(FAST_DIR)/eco1_800
	CHECK_DEF=$(ECO1_LAYOUT).def CHECK_SPEF=$(ECO1_SIGNOFF)/parasitics/SS.spef CHECK_SDC=$(FAST_SDC_DIR)/bmrx_func.sdc \
	  TIMING_SLACK_PS=0 TIMING_PATHS=25 TIMING_REPORT=$(FAST_DIR)/eco1_800/timing_classes.txt \
	  $(CHECK_LAYOUT) scripts/timing_classes.tcl > $(FAST_DIR)/eco1_800/timing_classes.log 2>&1 \
	  || { tail -5 $(FAST_DIR)/eco1_800/timing_classes.log; exit 1; }
	grep '^timing classes:' $(FAST_DIR)/eco1_800/timing_classes.log
