# Router test block: the stock-flow start, its sign-off figures and the reroute-noise run

ROUTER_FLOW := tests/cases/router/flow
ROUTER_RESULTS := results/asap7/noc_router/base

# The start's files, copied where the tool and sign-off look for them
# $(1) build folder
define router_start_files
	mkdir -p $(1)/start
	cp -p $(addprefix $(1)/$(ROUTER_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.gds 6_final.sdc 1_2_yosys.v) $(1)/start/
endef

.PHONY: router-start router-reduced-start router-start-signoff router-reduced-start-signoff \
        router-noise router-reduced-noise router-freeze check-frozen

router-start:
	scripts/flow/run_flow.sh $(ROUTER_FLOW)/config.mk build/router
	$(call router_start_files,build/router)

router-reduced-start:
	scripts/flow/run_flow.sh $(ROUTER_FLOW)/config-reduced.mk build/router-reduced
	$(call router_start_files,build/router-reduced)

# A step's stamp: the start's own stamp, the content of the step's inputs and sign-off's
# version. A step whose stamp is unchanged and whose outputs exist is not run again, and gives
# the exit status that it gave when it ran.
# $(1) build folder, $(2) step, $(3) input files
ROUTER_SIGNED = tests/cases/router/design.json tests/cases/router/design-reduced.json tests/cases/router/rtl \
    tests/cases/router/tb $(ROUTER_FLOW)
step_stamp = $$( { cat $(1)/stamps/finish.sha256; signoff --version 2>&1; for file in $(sort $(3)) $$(find $(ROUTER_SIGNED) -type f | sort); do echo "$$file"; cat "$$file"; done; } | sha256sum | cut -d' ' -f1)

# $(1) build folder, $(2) step, $(3) stamp, $(4) output
step_current = [ -f $(1)/stamps/$(2).sha256 ] && [ "$$(cat $(1)/stamps/$(2).sha256)" = "$(3)" ] && [ -f $(4) ] && [ -f $(1)/stamps/$(2).status ]

# Sign-off of a start in a fresh process, then every endpoint's slack from its extraction,
# held to sign-off's own, and the standard-cell leakage from its power check. The target
# fails with sign-off, after the figures are written.
# $(1) build folder, $(2) sign-off configuration
SIGNOFF_INPUTS = signoff/router.toml signoff/router-reduced.toml signoff/router.limits.toml \
    scripts/flow/endpoint_slacks.tcl scripts/flow/slack_check.tcl scripts/flow/leakage_summary.tcl
define router_signoff
	stamp=$(call step_stamp,$(1),signoff,$(SIGNOFF_INPUTS)); \
	if $(call step_current,$(1),signoff,$$stamp,$(1)/start/leakage.tsv); then \
	    echo "router signoff: $(1) is up to date"; exit $$(cat $(1)/stamps/signoff.status); fi; \
	rm -f $(1)/stamps/signoff.sha256; \
	status=0; signoff run $(2) -j $(NUM_CORES) --only timing,layout --out $(1)/signoff-start || status=$$?; \
	[ $$status -le 1 ] || exit $$status; \
	mkdir -p $(1)/start && \
	ODB=$(1)/start/6_final.odb SPEF=$(1)/signoff-start/parasitics/SS.spef \
	FUNC_SDC=$(ROUTER_FLOW)/func.sdc BRINGUP_SDC=$(ROUTER_FLOW)/bringup.sdc \
	OUT=$(1)/start/endpoint_slacks.tsv openroad -no_init -exit scripts/flow/endpoint_slacks.tcl && \
	tclsh scripts/flow/slack_check.tcl $(1)/signoff-start $(1)/start/endpoint_slacks.tsv && \
	tclsh scripts/flow/leakage_summary.tcl $(1)/signoff-start $(1)/start/leakage.tsv && \
	echo $$status > $(1)/stamps/signoff.status && echo $$stamp > $(1)/stamps/signoff.sha256 && \
	exit $$status
endef

router-start-signoff:
	$(call router_signoff,build/router,signoff/router.toml)

router-reduced-start-signoff:
	$(call router_signoff,build/router-reduced,signoff/router-reduced.toml)

# Reroute noise: every signal net of the start routed again with no cell change, judged by
# sign-off against the start's own run. Sign-off's verdict on the start's failing items
# (exit 1) does not stop it, a configuration error (exit 2) does.
# $(1) build folder, $(2) sign-off configuration, $(3) run record
NOISE_INPUTS = $(SIGNOFF_INPUTS) scripts/flow/noise_reroute.tcl scripts/flow/noise_shift.tcl
define router_noise
	test -f $(1)/signoff-start/report.json || { echo "router-noise: run the start's sign-off first"; exit 1; }
	stamp=$(call step_stamp,$(1),noise,$(NOISE_INPUTS)); \
	if $(call step_current,$(1),noise,$$stamp,$(1)/noise/noise.tsv); then \
	    echo "router noise: $(1) is up to date"; cat $(1)/noise/noise.tsv; exit 0; fi; \
	rm -f $(1)/stamps/noise.sha256; \
	ODB=$(1)/start/6_final.odb OUT=$(1)/noise openroad -threads $(NUM_CORES) -no_init -exit \
	    scripts/flow/noise_reroute.tcl && \
	{ status=0; signoff run $(2) -j $(NUM_CORES) -D final=$(1)/noise/final -D layout=noise --only timing,routing \
	    --out $(1)/signoff-noise || status=$$?; [ $$status -le 1 ]; } && \
	tclsh scripts/flow/noise_shift.tcl $(1)/signoff-start $(1)/signoff-noise $(1)/noise/noise.tsv "$(3)" && \
	echo 0 > $(1)/stamps/noise.status && echo $$stamp > $(1)/stamps/noise.sha256
endef

router-noise:
	$(call router_noise,build/router,signoff/router.toml,the full router start (runs/router-noise.md))

router-reduced-noise:
	$(call router_noise,build/router-reduced,signoff/router-reduced.toml,the reduced router start (runs/router-noise.md))

# A rebuilt start must be the layout whose figures and reroute noise are committed, because the
# bars take the committed noise as the tolerance of that layout alone.
# $(1) build folder, $(2) committed figures, $(3) committed noise
define start_check
	tclsh scripts/flow/start_figures.tcl check $(2) $(1)/signoff-start/report.json $(3) $(1)/noise/noise.tsv
endef

# CI rebuilds the reduced start without measuring its noise again, so it holds the figures alone
.PHONY: router-start-check router-reduced-start-check router-reduced-start-figures
router-reduced-start-figures:
	tclsh scripts/flow/start_figures.tcl figures tests/cases/router/start-figures-reduced.tsv \
	    build/router-reduced/signoff-start/report.json

router-start-check:
	$(call start_check,build/router,tests/cases/router/start-figures.tsv,tests/cases/router/noise.tsv)

router-reduced-start-check:
	$(call start_check,build/router-reduced,tests/cases/router/start-figures-reduced.tsv,tests/cases/router/noise-reduced.tsv)

# The block's sources, constraints, flow settings and limits, fixed once the start was chosen
ROUTER_FROZEN = $(sort $(wildcard tests/cases/router/rtl/*.sv)) tests/cases/router/design.json \
    tests/cases/router/design-reduced.json $(sort $(wildcard $(ROUTER_FLOW)/*)) signoff/router.limits.toml

router-freeze:
	{ echo "# sha256 of the router block's frozen files, written by make router-freeze"; \
	  sha256sum $(ROUTER_FROZEN); } > tests/cases/router/frozen.sha256

check-frozen:
	set -o pipefail; grep -v '^#' tests/cases/router/frozen.sha256 | sha256sum --check --strict --quiet -
