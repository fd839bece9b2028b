# Whole-die DRC of the full router's start and tool result with the flow's KLayout deck, and the
# comparison of their markers rule by rule. Sign-off's own DRC check runs the same deck on a
# sample of the die's windows. Here every window is checked, DRC_JOBS windows at a time.

DRC_OUT := build/router/drc-whole
DRC_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_JOBS ?= 4
DRC_START_GDS ?= build/router/start/6_final.gds
DRC_RESULT_GDS ?= build/router/result/final.gds
PYTHON_EXE ?= python3
DRC_SCRIPTS := scripts/flow/drc_deck.py scripts/flow/drc_windows.py scripts/flow/drc_markers.py

# A layout's run is current when the content of its GDS, the deck, the scripts and KLayout's
# version are those of its stamp.
# $(1) input files
drc_stamp = $$( { klayout -v; for file in $(1); do echo "$$file"; cat "$$file"; done; } | sha256sum | cut -d' ' -f1)

# $(1) run name, $(2) GDS
define drc_whole
	test -f $(2) || { echo "drc: $(2) is missing"; exit 1; }
	stamp=$(call drc_stamp,$(2) $(DRC_DECK) $(DRC_SCRIPTS)); \
	if [ -f $(DRC_OUT)/$(1).sha256 ] && [ "$$(cat $(DRC_OUT)/$(1).sha256)" = "$$stamp" ] && [ -f $(DRC_OUT)/$(1).rules.tsv ]; then \
	    echo "drc: $(1) is up to date"; exit 0; fi; \
	rm -rf $(DRC_OUT)/$(1) $(DRC_OUT)/$(1).sha256 && mkdir -p $(DRC_OUT)/$(1) && \
	python3 scripts/flow/drc_deck.py $(DRC_DECK) $(DRC_OUT)/$(1)/deck.drc && \
	$(PYTHON_EXE) scripts/flow/drc_windows.py $(2) $(DRC_OUT)/$(1) && \
	began=$$SECONDS && \
	tail -n +2 $(DRC_OUT)/$(1)/windows.tsv | cut -f1 | sed 's/\.gds$$//' | \
	    /usr/bin/time -v -o $(DRC_OUT)/$(1).time xargs -P $(DRC_JOBS) -I{} sh -c \
	    'cd $(DRC_OUT)/$(1) && klayout -b -r deck.drc -rd in_gds=$$PWD/{}.gds -rd report_file=$$PWD/{}.lyrdb > {}.log 2>&1 && \
	        grep -q "^DECK FINISHED" {}.log && ! grep -q "^ERROR" {}.log && test -s {}.lyrdb || { echo "drc: {} failed"; exit 255; }' && \
	echo "drc: $(1) windows took $$((SECONDS - began)) s" && \
	$(PYTHON_EXE) scripts/flow/drc_markers.py $(2) $(DRC_OUT)/$(1) $(DRC_OUT)/$(1).markers.tsv $(DRC_OUT)/$(1).rules.tsv && \
	echo $$stamp > $(DRC_OUT)/$(1).sha256
endef

.PHONY: router-drc-whole router-drc-whole-start router-drc-whole-result
router-drc-whole-start:
	$(call drc_whole,start,$(DRC_START_GDS))

router-drc-whole-result:
	$(call drc_whole,result,$(DRC_RESULT_GDS))

# The two layouts one after the other, so that no more than DRC_JOBS windows run at once
router-drc-whole:
	$(MAKE) --no-print-directory router-drc-whole-start
	$(MAKE) --no-print-directory router-drc-whole-result
	python3 scripts/flow/drc_compare.py $(addprefix $(DRC_OUT)/,start.markers.tsv result.markers.tsv start.rules.tsv result.rules.tsv) \
	    > $(DRC_OUT)/compare.txt; status=$$?; cat $(DRC_OUT)/compare.txt; exit $$status

# The comparison on written tables: the start against itself passes, a rule with one marker more
# and a marker moved to a new place fail with 1, and a table with a wrong head fails with 2.
DRC_CASES := tests/cases/drc
.PHONY: drc-compare-selftest

drc-compare-selftest:
	@mkdir -p build/drc
	@for case in start:0 more:1 moved:1 malformed:2; do \
	    name=$${case%:*}; want=$${case#*:}; \
	    python3 scripts/flow/drc_compare.py $(DRC_CASES)/start.markers.tsv $(DRC_CASES)/$$name.markers.tsv \
	        $(DRC_CASES)/start.rules.tsv $(DRC_CASES)/$$name.rules.tsv > build/drc/$$name.txt 2>&1; got=$$?; \
	    if [ $$got -ne $$want ]; then echo "drc-compare-selftest: $$name gave exit $$got, not $$want"; cat build/drc/$$name.txt; exit 1; fi; \
	    echo "drc-compare-selftest: $$name gave exit $$got as expected"; \
	done
