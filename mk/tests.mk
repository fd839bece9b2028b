# Unit tests and the small block that they run on

SMALL_DIR := build/small
SMALL_INPUTS := tests/cases/small/small_block.v tests/cases/small/func.sdc \
                tests/cases/small/flow/config.mk tests/cases/small/flow/macro.tcl
SMALL_LIBERTY := tests/cases/small/flow/liberty.tcl
SMALL_RESULTS := $(SMALL_DIR)/flow/results/asap7/small_block/base
SMALL_CORES ?= $(NUM_CORES)
UNIT_JOBS ?= 8
UNIT_THREADS ?= 4

.PHONY: unit small-block

unit: small-block
	UNIT_JOBS=$(UNIT_JOBS) UNIT_THREADS=$(UNIT_THREADS) openroad -no_splash -no_init -exit tests/unit/run.tcl

# The stock flow runs again only when the hash of its inputs and of the
# OpenROAD build differs from the one stamped on the last result. The cut
# Liberty has a stamp of its own, over the start's netlist and its script.
small-block:
	@mkdir -p $(SMALL_DIR)
	@stamp=$$( { cat $(SMALL_INPUTS); openroad -version; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(SMALL_DIR)/start/stamp ] && [ "$$(cat $(SMALL_DIR)/start/stamp)" = "$$stamp" ]; then \
	    echo "small-block: up to date"; exit 0; \
	fi; \
	rm -rf $(SMALL_DIR)/flow $(SMALL_DIR)/start && mkdir -p $(SMALL_DIR)/flow $(SMALL_DIR)/start; \
	echo "small-block: stock flow, log in $(SMALL_DIR)/flow.log"; \
	if ! env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -C $(SMALL_DIR)/flow -f $(FLOW_HOME)/Makefile \
	        DESIGN_CONFIG=$(CURDIR)/tests/cases/small/flow/config.mk NUM_CORES=$(SMALL_CORES) \
	        > $(SMALL_DIR)/flow.log 2>&1; then \
	    tail -20 $(SMALL_DIR)/flow.log; echo "small-block: the flow failed"; exit 1; \
	fi; \
	for name in 6_final.odb 6_final.v 6_final.def 6_final.spef; do \
	    cp $(SMALL_RESULTS)/$$name $(SMALL_DIR)/start/ || exit 1; \
	done; \
	echo $$stamp > $(SMALL_DIR)/start/stamp
	@stamp=$$( cat $(SMALL_DIR)/start/6_final.v $(SMALL_LIBERTY) | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(SMALL_DIR)/liberty/stamp ] && [ "$$(cat $(SMALL_DIR)/liberty/stamp)" = "$$stamp" ]; then \
	    echo "small-block: cut Liberty up to date"; exit 0; \
	fi; \
	rm -rf $(SMALL_DIR)/liberty; \
	NETLIST=$(SMALL_DIR)/start/6_final.v OUT=$(SMALL_DIR)/liberty \
	    openroad -no_splash -no_init -exit $(SMALL_LIBERTY) > $(SMALL_DIR)/liberty.log 2>&1 || \
	    { tail -20 $(SMALL_DIR)/liberty.log; echo "small-block: cutting the Liberty failed"; exit 1; }; \
	grep '^liberty:' $(SMALL_DIR)/liberty.log; \
	echo $$stamp > $(SMALL_DIR)/liberty/stamp
