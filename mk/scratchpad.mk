# Scratchpad test block: the stock-flow start, its sign-off figures and the reroute-noise run.
# The block is not part of CI. Stamps work as in mk/router.mk.

SCRATCHPAD_FLOW := tests/cases/scratchpad/flow
SCRATCHPAD_BUILD := build/scratchpad
SCRATCHPAD_RESULTS := results/asap7/scratchpad/base
SCRATCHPAD_MODES := func test

.PHONY: scratchpad-start scratchpad-start-signoff scratchpad-noise scratchpad-freeze scratchpad-check-frozen

scratchpad-start:
	scripts/flow/run_flow.sh $(SCRATCHPAD_FLOW)/config.mk $(SCRATCHPAD_BUILD)
	mkdir -p $(SCRATCHPAD_BUILD)/start
	cp -p $(addprefix $(SCRATCHPAD_BUILD)/$(SCRATCHPAD_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.gds 6_final.sdc 1_2_yosys.v) \
	    $(SCRATCHPAD_BUILD)/start/

# A step's stamp: the start's own stamp, the content of the step's inputs and sign-off's version
# $(1) step, $(2) input files
SCRATCHPAD_SIGNED = tests/cases/scratchpad/design.json tests/cases/scratchpad/rtl tests/cases/scratchpad/tb $(SCRATCHPAD_FLOW)
scratchpad_stamp = $$( { cat $(SCRATCHPAD_BUILD)/stamps/finish.sha256; signoff --version 2>&1; \
    for file in $(sort $(2)) $$(find $(SCRATCHPAD_SIGNED) -type f | sort); do echo "$$file"; cat "$$file"; done; } | sha256sum | cut -d' ' -f1)

# Sign-off of the start in a fresh process, then every endpoint's slack from its extraction,
# held to sign-off's own, and the standard-cell leakage from its power check. The target
# fails with sign-off, after the figures are written.
SCRATCHPAD_SIGNOFF_INPUTS = signoff/scratchpad.toml signoff/scratchpad.limits.toml \
    scripts/flow/endpoint_slacks.tcl scripts/flow/slack_check.tcl scripts/flow/leakage_summary.tcl
scratchpad-start-signoff:
	stamp=$(call scratchpad_stamp,signoff,$(SCRATCHPAD_SIGNOFF_INPUTS)); \
	if $(call step_current,$(SCRATCHPAD_BUILD),signoff,$$stamp,$(SCRATCHPAD_BUILD)/start/leakage.tsv); then \
	    echo "scratchpad signoff: up to date"; exit $$(cat $(SCRATCHPAD_BUILD)/stamps/signoff.status); fi; \
	rm -f $(SCRATCHPAD_BUILD)/stamps/signoff.sha256; \
	status=0; signoff run signoff/scratchpad.toml -j $(NUM_CORES) --only timing,layout \
	    --out $(SCRATCHPAD_BUILD)/signoff-start || status=$$?; \
	[ $$status -le 1 ] || exit $$status; \
	MODES="$(SCRATCHPAD_MODES)" MACROS=fakeram7_128x64 ODB=$(SCRATCHPAD_BUILD)/start/6_final.odb \
	SPEF=$(SCRATCHPAD_BUILD)/signoff-start/parasitics/SS.spef \
	FUNC_SDC=$(SCRATCHPAD_FLOW)/func.sdc TEST_SDC=$(SCRATCHPAD_FLOW)/test.sdc \
	OUT=$(SCRATCHPAD_BUILD)/start/endpoint_slacks.tsv openroad -no_init -exit scripts/flow/endpoint_slacks.tcl && \
	MODES="$(SCRATCHPAD_MODES)" tclsh scripts/flow/slack_check.tcl $(SCRATCHPAD_BUILD)/signoff-start \
	    $(SCRATCHPAD_BUILD)/start/endpoint_slacks.tsv && \
	tclsh scripts/flow/leakage_summary.tcl $(SCRATCHPAD_BUILD)/signoff-start $(SCRATCHPAD_BUILD)/start/leakage.tsv && \
	tclsh scripts/flow/signoff_slacks.tcl $(SCRATCHPAD_BUILD)/signoff-start $(SCRATCHPAD_BUILD)/start/signoff_slacks.tsv && \
	echo $$status > $(SCRATCHPAD_BUILD)/stamps/signoff.status && echo $$stamp > $(SCRATCHPAD_BUILD)/stamps/signoff.sha256 && \
	exit $$status

# Reroute noise: every signal net of the start routed again with no cell change, judged by
# sign-off against the start's own run. Sign-off's verdict on the start's failing items
# (exit 1) does not stop it, a configuration error (exit 2) does.
SCRATCHPAD_NOISE_INPUTS = $(SCRATCHPAD_SIGNOFF_INPUTS) scripts/flow/noise_reroute.tcl scripts/flow/noise_shift.tcl
scratchpad-noise:
	test -f $(SCRATCHPAD_BUILD)/signoff-start/report.json || { echo "scratchpad-noise: run the start's sign-off first"; exit 1; }
	stamp=$(call scratchpad_stamp,noise,$(SCRATCHPAD_NOISE_INPUTS)); \
	if $(call step_current,$(SCRATCHPAD_BUILD),noise,$$stamp,$(SCRATCHPAD_BUILD)/noise/noise.tsv); then \
	    echo "scratchpad noise: up to date"; cat $(SCRATCHPAD_BUILD)/noise/noise.tsv; exit 0; fi; \
	rm -f $(SCRATCHPAD_BUILD)/stamps/noise.sha256; \
	ODB=$(SCRATCHPAD_BUILD)/start/6_final.odb OUT=$(SCRATCHPAD_BUILD)/noise openroad -threads $(NUM_CORES) -no_init -exit \
	    scripts/flow/noise_reroute.tcl && \
	{ status=0; signoff run signoff/scratchpad.toml -j $(NUM_CORES) -D final=$(SCRATCHPAD_BUILD)/noise/final -D layout=noise \
	    --only timing,routing --out $(SCRATCHPAD_BUILD)/signoff-noise || status=$$?; [ $$status -le 1 ]; } && \
	MODES="$(SCRATCHPAD_MODES)" tclsh scripts/flow/noise_shift.tcl $(SCRATCHPAD_BUILD)/signoff-start \
	    $(SCRATCHPAD_BUILD)/signoff-noise $(SCRATCHPAD_BUILD)/noise/noise.tsv "the scratchpad start (runs/scratchpad-start.md)" && \
	echo 0 > $(SCRATCHPAD_BUILD)/stamps/noise.status && echo $$stamp > $(SCRATCHPAD_BUILD)/stamps/noise.sha256

# The block's sources, constraints, flow settings and limits, fixed once the periods were chosen
SCRATCHPAD_FROZEN = $(sort $(wildcard tests/cases/scratchpad/rtl/*.sv)) tests/cases/scratchpad/design.json \
    $(sort $(wildcard $(SCRATCHPAD_FLOW)/*)) signoff/scratchpad.limits.toml

scratchpad-freeze:
	{ echo "# sha256 of the scratchpad block's frozen files, written by make scratchpad-freeze"; \
	  sha256sum $(SCRATCHPAD_FROZEN); } > tests/cases/scratchpad/frozen.sha256

scratchpad-check-frozen:
	set -o pipefail; grep -v '^#' tests/cases/scratchpad/frozen.sha256 | sha256sum --check --strict --quiet -

check-frozen: scratchpad-check-frozen
