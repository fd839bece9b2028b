# Scratchpad testbench: Verilator smoke runs in both modes, with and without resets

SPM_BENCH_DIR := build/scratchpad-bench
SPM_BENCH_THREADS ?= 2
SPM_BENCH_SOURCES := $(sort $(wildcard tests/cases/scratchpad/rtl/*.sv)) tests/cases/scratchpad/tb/scratchpad_tb.sv
# The clock mux is built from kit cells, so the bench reads their models from the kit
SPM_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
                 $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
SPM_BENCH_RUNS := "+test=traffic +seed=1" \
                  "+test=traffic +seed=2 +test_mode=1" \
                  "+test=resets +seed=3" \
                  "+test=resets +seed=4 +test_mode=1"
SPM_PERIOD_NS ?= 1.0
SPM_CYCLES ?= 3000000

.PHONY: scratchpad-bench

# A run passes when its last BENCH line is BENCH PASS and it printed no ERROR.
# Every run goes ahead after a failure, and the target fails at the end.
scratchpad-bench:
	@mkdir -p $(SPM_BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    --x-assign unique --x-initial unique -j $(SPM_BENCH_THREADS) \
	    --top-module scratchpad_tb -Mdir $(SPM_BENCH_DIR)/obj $(SPM_KIT_CELLS) $(SPM_BENCH_SOURCES) \
	    > $(SPM_BENCH_DIR)/build.log 2>&1 || { tail -40 $(SPM_BENCH_DIR)/build.log; exit 1; }
	@failed=0; number=0; \
	for run in $(SPM_BENCH_RUNS); do \
	    number=$$((number + 1)); log=$(SPM_BENCH_DIR)/run$$number.log; \
	    start=$$(date +%s); \
	    $(SPM_BENCH_DIR)/obj/Vscratchpad_tb $$run +period_ns=$(SPM_PERIOD_NS) \
	        +cycles=$(SPM_CYCLES) +verilator+seed+$$number +verilator+rand+reset+2 > $$log 2>&1; \
	    if [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log; then \
	        verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    echo "scratchpad-bench: $$run: $$verdict in $$(( $$(date +%s) - start )) s ($$log)"; \
	    grep -m 5 "^ERROR" $$log || true; \
	done; \
	echo "scratchpad-bench: $$((number - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
