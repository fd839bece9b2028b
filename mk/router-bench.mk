# Router testbenches: Verilator builds of the first revision, the drop and the reduced block,
# each with the rate runs, a traffic run and a resets run

ROUTER_BENCH_DIR := build/router-bench
ROUTER_BENCH_THREADS ?= 2
ROUTER_BENCH_DESIGNS := full:tests/cases/router/design.json drop:tests/cases/router-drop/design.json \
                        reduced:tests/cases/router/design-reduced.json
# The clock mux is built from kit cells, so the bench reads their models from the kit
ROUTER_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
                    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
ROUTER_KIT_RAM := $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v
ROUTER_BENCH_RUNS := "+test=traffic +seed=1 +core_ns=1.3" \
                     "+test=resets +seed=5 +core_ns=1.23" \
                     "+test=inject_rate +seed=9 +core_ns=1.3" \
                     "+test=inject_rate +seed=10 +bringup=1 +core_ns=1.3" \
                     "+test=inject_rate +seed=11 +core_ns=5.2" \
                     "+test=eject_rate +seed=12 +core_ns=1.3"
ROUTER_PERIOD_NS ?= 1.3

.PHONY: router-bench

# A run passes when its last BENCH line is BENCH PASS and it printed no ERROR.
# Every run goes ahead after a failure, and the target fails at the end.
router-bench:
	@mkdir -p $(ROUTER_BENCH_DIR)
	@# The kit's RAM model ORs each write into the old word, so the bench reads a copy with plain writes
	sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' $(ROUTER_KIT_RAM) > $(ROUTER_BENCH_DIR)/fakeram7_256x32.v
	@grep -q 'mem\[addr_in\] <= (wd_in);' $(ROUTER_BENCH_DIR)/fakeram7_256x32.v || \
	    { echo "router-bench: no write found to correct in $(ROUTER_KIT_RAM)"; exit 1; }
	@failed=0; number=0; \
	for entry in $(ROUTER_BENCH_DESIGNS); do \
	    design=$${entry%%:*}; json=$${entry#*:}; folder=$(ROUTER_BENCH_DIR)/$$design; \
	    read -r top defines sources <<< "$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	        print(d["bench"]["top"], ",".join(d["defines"]) or "-", " ".join(d["files"] + d["bench"]["files"]))' $$json)"; \
	    mkdir -p $$folder; start=$$(date +%s); \
	    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	        --x-assign unique --x-initial unique -j $(ROUTER_BENCH_THREADS) \
	        $$([ "$$defines" = - ] || echo "-D$${defines//,/ -D}") \
	        --top-module $$top -Mdir $$folder/obj $(ROUTER_KIT_CELLS) $(ROUTER_BENCH_DIR)/fakeram7_256x32.v \
	        $$sources > $$folder.build.log 2>&1; then \
	        tail -40 $$folder.build.log; echo "router-bench: $$design: the bench does not build"; \
	        number=$$((number + 1)); failed=$$((failed + 1)); continue; \
	    fi; \
	    echo "router-bench: $$design built in $$(( $$(date +%s) - start )) s"; \
	    for run in $(ROUTER_BENCH_RUNS); do \
	        number=$$((number + 1)); log=$$folder/run$$number.log; \
	        start=$$(date +%s); \
	        $$folder/obj/V$$top $$run +period_ns=$(ROUTER_PERIOD_NS) \
	            +verilator+seed+$$number +verilator+rand+reset+2 > $$log 2>&1; \
	        if [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log; then \
	            verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	        echo "router-bench: $$design $$run: $$verdict in $$(( $$(date +%s) - start )) s ($$log)"; \
	        grep -E "^(injection|ejection)[:,]" $$log || true; \
	        grep -m 5 "^ERROR" $$log || true; \
	    done; \
	done; \
	echo "router-bench: $$((number - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
