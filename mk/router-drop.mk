# The router after a netlist drop: its start through the router's frozen flow, the start's
# sign-off figures and its own reroute noise

ROUTER_DROP_CASE := tests/cases/router-drop

# The drop's design, RTL, bench, flow and sign-off configuration join the router's in
# every stamp of its steps
ROUTER_DROP_INPUTS = signoff/router-drop.toml $(shell find $(ROUTER_DROP_CASE)/design.json $(ROUTER_DROP_CASE)/rtl \
    $(ROUTER_DROP_CASE)/tb $(ROUTER_DROP_CASE)/flow -type f | sort)

.PHONY: router-drop-start router-drop-start-signoff router-drop-noise router-drop-pins router-drop-freeze \
        check-frozen-drop

router-drop-start:
	scripts/flow/run_flow.sh $(ROUTER_DROP_CASE)/flow/config.mk build/router-drop
	$(call router_start_files,build/router-drop)

router-drop-start-signoff: SIGNOFF_INPUTS += $(ROUTER_DROP_INPUTS)
router-drop-start-signoff:
	$(call router_signoff,build/router-drop,signoff/router-drop.toml)

router-drop-noise: SIGNOFF_INPUTS += $(ROUTER_DROP_INPUTS)
router-drop-noise:
	$(call router_noise,build/router-drop,signoff/router-drop.toml,the dropped router start (runs/router-drop-start.md))

# The dropped start keeps the first start's die and ports (each pin's name, net, direction and
# use), and then its pins' layers, shapes and places, read from both DEFs
ROUTER_FIRST_DEF ?= build/router/start/6_final.def
router-drop-pins:
	scripts/flow/def_pins.sh $(ROUTER_FIRST_DEF) > build/router-drop/pins-first.txt
	scripts/flow/def_pins.sh build/router-drop/start/6_final.def > build/router-drop/pins-drop.txt
	diff <(sed 's/ + PORT .*//' build/router-drop/pins-first.txt) <(sed 's/ + PORT .*//' build/router-drop/pins-drop.txt)
	@echo "router-drop-pins: the same die and $$(sed -n 's/^PINS \([0-9]*\).*/\1/p' build/router-drop/pins-drop.txt) ports as $(ROUTER_FIRST_DEF)"
	@diff build/router-drop/pins-first.txt build/router-drop/pins-drop.txt > build/router-drop/pins-moved.txt || \
	    { echo "router-drop-pins: $$(grep -c '^>' build/router-drop/pins-moved.txt) pins have other layers, shapes or places (build/router-drop/pins-moved.txt)"; exit 1; }
	@echo "router-drop-pins: every pin on the same layers, shapes and places"

# The drop's own sources, design file and flow settings, fixed once its start was built. The
# router's frozen files that it shares stay under the router's own check.
ROUTER_DROP_FROZEN = $(sort $(wildcard $(ROUTER_DROP_CASE)/rtl/*.sv)) $(ROUTER_DROP_CASE)/design.json \
    $(sort $(wildcard $(ROUTER_DROP_CASE)/flow/*))

router-drop-freeze:
	{ echo "# sha256 of the dropped router's frozen files, written by make router-drop-freeze"; \
	  sha256sum $(ROUTER_DROP_FROZEN); } > $(ROUTER_DROP_CASE)/frozen.sha256

check-frozen: check-frozen-drop
check-frozen-drop:
	set -o pipefail; grep -v '^#' $(ROUTER_DROP_CASE)/frozen.sha256 | sha256sum --check --strict --quiet -
