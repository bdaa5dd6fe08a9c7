# simulator runs of the testbench and the reset check, included by the Makefile
POPPY ?= poppy
SIM_THREADS ?= 2
SIM_OUT ?= $(BUILD)/sim
SIM_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(addprefix -v $(SIM_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
SIM_CMD = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(SIM_CELLS)
BENCH_PERIOD := +period_ns=0.8889
XPROP_TB := tests/xprop/bmrx_xprop_tb.sv
# the file list and RTL folder of the runs; a patched copy of the sources gives its own
TB_FILELIST ?= tb/bmrx_tb.f
DESIGN_JSON ?= design.json
RTL_DIR ?= rtl

.PHONY: bench-four-state xprop xprop-bad

# every run of design.json, or those that BENCH_MATCH picks; a run passes on exit 0, no error line and
# BENCH PASS last
bench-four-state:
	mkdir -p $(SIM_OUT)/bench
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' \
		$(if $(BENCH_MATCH),| grep -e '$(BENCH_MATCH)') > $(SIM_OUT)/bench/runs.txt
	test -s $(SIM_OUT)/bench/runs.txt || { echo "bench: no run of $(DESIGN_JSON) matches '$(BENCH_MATCH)'"; exit 1; }
	failed=0; \
	while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
		log=$(SIM_OUT)/bench/$$name.log; \
		start=$$(date +%s.%N); \
		rc=0; $(SIM_CMD) -f $(TB_FILELIST) --top bmrx_tb $$args $(BENCH_PERIOD) > $$log 2>&1 || rc=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$rc -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q -e '^ERROR' -e 'BENCH FAIL' $$log; then \
			printf '%-34s PASS %6.1f s\n' "$$name" $$seconds; \
		else \
			printf '%-34s FAIL %6.1f s\n' "$$name" $$seconds; grep -m 5 -e '^ERROR' -e 'BENCH' $$log || tail -5 $$log; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(SIM_OUT)/bench/runs.txt; \
	test $$failed -eq 0

# four-state reset check
xprop:
	mkdir -p $(SIM_OUT)
	$(SIM_CMD) -f $(TB_FILELIST) $(XPROP_TB) --top bmrx_xprop_tb > $(SIM_OUT)/xprop.log 2>&1 \
		|| { grep -m 20 -e '^ERROR' -e BENCH $(SIM_OUT)/xprop.log || tail -20 $(SIM_OUT)/xprop.log; exit 1; }
	! grep -q '^ERROR' $(SIM_OUT)/xprop.log
	test "$$(tail -1 $(SIM_OUT)/xprop.log)" = "BENCH PASS"
	@echo "xprop: BENCH PASS"

# the reset check must fail on a reset pulse that no clock samples and on
# gates without the reset term; the target passes only when both runs fail
# with the check's own message
xprop-bad:
	mkdir -p $(SIM_OUT)/xprop_bad
	$(SIM_CMD) -f $(TB_FILELIST) $(XPROP_TB) --top bmrx_xprop_tb +reset_ns=0.3 \
		> $(SIM_OUT)/xprop_bad/short_reset.log 2>&1 || true
	grep -q '^BENCH FAIL' $(SIM_OUT)/xprop_bad/short_reset.log
	grep -q '^ERROR at .* is unknown' $(SIM_OUT)/xprop_bad/short_reset.log
	! grep -q '^BENCH PASS' $(SIM_OUT)/xprop_bad/short_reset.log
	sed 's/enable | force_on;/enable;/' $(RTL_DIR)/bmrx_clock_gate.sv > $(SIM_OUT)/xprop_bad/bmrx_clock_gate.sv
	! cmp -s $(RTL_DIR)/bmrx_clock_gate.sv $(SIM_OUT)/xprop_bad/bmrx_clock_gate.sv
	sed 's#^$(RTL_DIR)/bmrx_clock_gate.sv#$(SIM_OUT)/xprop_bad/bmrx_clock_gate.sv#' $(TB_FILELIST) > $(SIM_OUT)/xprop_bad/files.f
	grep -q '^$(SIM_OUT)/xprop_bad/bmrx_clock_gate.sv' $(SIM_OUT)/xprop_bad/files.f
	$(SIM_CMD) -f $(SIM_OUT)/xprop_bad/files.f $(XPROP_TB) --top bmrx_xprop_tb \
		> $(SIM_OUT)/xprop_bad/gate_open.log 2>&1 || true
	grep -q '^BENCH FAIL' $(SIM_OUT)/xprop_bad/gate_open.log
	grep -q 'closed during the core reset' $(SIM_OUT)/xprop_bad/gate_open.log
	! grep -q '^BENCH PASS' $(SIM_OUT)/xprop_bad/gate_open.log
	@echo "xprop-bad: the reset check failed on both bad inputs, as it must"

# long burst-count run, outside the bench's short runs
LONG_ARGS := +test=burst_count $(BENCH_PERIOD)
BURSTS_LINE := bursts <= bursts + 16'd1;
BURSTS_MUTANT := bursts <= {1'b0, bursts[14:0] + 15'd1};
BURSTS_MESSAGE := COUNTERS.BURSTS read 0, expected 32768

.PHONY: bench-long bench-long-bad

bench-long:
	mkdir -p $(SIM_OUT)/long
	start=$$(date +%s); rc=0; \
	  $(SIM_CMD) -f $(TB_FILELIST) --top bmrx_tb $(LONG_ARGS) > $(SIM_OUT)/long/run.log 2>&1 || rc=$$?; \
	  echo "bench-long: exit $$rc, $$(( $$(date +%s) - start )) s"; test $$rc -eq 0
	! grep -m 5 -e '^ERROR' -e 'BENCH FAIL' $(SIM_OUT)/long/run.log
	grep -h '^FIGURE' $(SIM_OUT)/long/run.log
	test "$$(tail -1 $(SIM_OUT)/long/run.log)" = "BENCH PASS"
	@echo "bench-long: BENCH PASS"

# the mutant that no short run reaches, bit 15 of the incremented BURSTS stuck at 0, in a copy of the
# RTL; passes only when the run fails on the count read just after bit 15 sets
bench-long-bad:
	mkdir -p $(SIM_OUT)/long_bad
	sed "s/$(BURSTS_LINE)/$(BURSTS_MUTANT)/" $(RTL_DIR)/bmrx_regs.sv > $(SIM_OUT)/long_bad/bmrx_regs.sv
	test "$$(diff $(RTL_DIR)/bmrx_regs.sv $(SIM_OUT)/long_bad/bmrx_regs.sv | grep -c '^>')" = 1
	grep -qF "$(BURSTS_MUTANT)" $(SIM_OUT)/long_bad/bmrx_regs.sv
	sed 's#^$(RTL_DIR)/bmrx_regs.sv#$(SIM_OUT)/long_bad/bmrx_regs.sv#' $(TB_FILELIST) > $(SIM_OUT)/long_bad/files.f
	grep -q '^$(SIM_OUT)/long_bad/bmrx_regs.sv' $(SIM_OUT)/long_bad/files.f
	! grep -q '^$(RTL_DIR)/bmrx_regs.sv' $(SIM_OUT)/long_bad/files.f
	$(SIM_CMD) -f $(SIM_OUT)/long_bad/files.f --top bmrx_tb $(LONG_ARGS) > $(SIM_OUT)/long_bad/run.log 2>&1 || true
	grep -F "$(BURSTS_MESSAGE)" $(SIM_OUT)/long_bad/run.log \
	  || { echo "bench-long-bad: the mutant run did not fail on BURSTS"; tail -5 $(SIM_OUT)/long_bad/run.log; exit 1; }
	grep -q '^BENCH FAIL' $(SIM_OUT)/long_bad/run.log
	! grep -q 'BENCH PASS' $(SIM_OUT)/long_bad/run.log
	@echo "bench-long-bad: the burst count run fails on the mutant, as it must"
