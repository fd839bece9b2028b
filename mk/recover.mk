# The tool on a router start, then sign-off of the result in a fresh process and the release bars,
# judged on sign-off's own endpoint slacks and leakage

ROUTER_CASE := tests/cases/router
RECOVER_THREADS ?= $(NUM_CORES)
ROUTER_ROUNDS ?= 3
# CI gives the reduced router one round; the release gives it the default three
REDUCED_ROUNDS ?= 1
RECOVER_FLAGS ?=

# $(1) build folder, $(2) tool configuration, $(3) sign-off configuration, $(4) noise file, $(5) reroute rounds
# The tool run and the result's sign-off are skipped when neither the start, its sign-off, the tool,
# the configuration, the noise, the rounds nor sign-off's version has changed since they last ran;
# the comparison and the bars always run.
recover_stamp = $$( { cat $(1)/stamps/finish.sha256 $(1)/stamps/signoff.sha256; signoff --version 2>&1; \
    echo "$(5) $(RECOVER_FLAGS)"; for file in $$(find tool -type f | sort) $(2) $(3) $(4); do echo "$$file"; cat "$$file"; done; } \
    | sha256sum | cut -d' ' -f1)
define router_recover
	test -f $(1)/signoff-start/report.json || { echo "recover: run the start's sign-off first"; exit 1; }
	stamp=$(call recover_stamp,$(1),$(2),$(3),$(4),$(5)); \
	if [ -f $(1)/stamps/recover.sha256 ] && [ "$$(cat $(1)/stamps/recover.sha256)" = "$$stamp" ] \
	    && [ -f $(1)/signoff-result/report.json ]; then echo "recover: $(1)/result is up to date"; \
	    cat $(1)/stamps/recover.txt; exit 0; fi; \
	rm -rf $(1)/result $(1)/signoff-result $(1)/stamps/recover.sha256 $(1)/stamps/recover.txt; mkdir -p $(1)/stamps; \
	start=$$SECONDS; tool/recover_leakage -config $(2) -out $(1)/result -rounds $(5) -threads $(RECOVER_THREADS) $(RECOVER_FLAGS); \
	    status=$$?; echo "recover: tool took $$((SECONDS - start)) s, exit $$status, from $$(date '+%F %T')" \
	    | tee $(1)/stamps/recover.txt; [ $$status -le 1 ] || exit 1; \
	status=0; signoff run $(3) -j $(NUM_CORES) -D final=$(1)/result/final -D layout=result --only timing,layout,equiv \
	    --out $(1)/signoff-result || status=$$?; [ $$status -le 1 ] || exit 1; \
	echo $$stamp > $(1)/stamps/recover.sha256
	tclsh scripts/flow/signoff_slacks.tcl $(1)/signoff-start $(1)/start/signoff_slacks.tsv
	tclsh scripts/flow/signoff_slacks.tcl $(1)/signoff-result $(1)/result/signoff_slacks.tsv
	if [ -f $(1)/result/work/start/slacks.tsv ]; then \
	    tclsh scripts/flow/start_table_compare.tcl $(1)/result/work/start/slacks.tsv $(1)/start/signoff_slacks.tsv \
	        > $(1)/result/start_table.txt && cat $(1)/result/start_table.txt; fi
	$(MAKE) --no-print-directory bars BARS_START_RUN=$(1)/signoff-start BARS_RESULT_RUN=$(1)/signoff-result \
	    BARS_START_SLACKS=$(1)/start/signoff_slacks.tsv BARS_RESULT_SLACKS=$(1)/result/signoff_slacks.tsv \
	    BARS_START_LEAKAGE=$(1)/start/leakage.tsv BARS_RESULT_LEAKAGE=$(1)/result/leakage.tsv BARS_NOISE=$(4)
endef

.PHONY: router-recover router-reduced-recover
router-recover:
	$(call router_recover,build/router,$(ROUTER_CASE)/recover.cfg,signoff/router.toml,$(ROUTER_CASE)/noise.tsv,$(ROUTER_ROUNDS))

router-reduced-recover:
	$(call router_recover,build/router-reduced,$(ROUTER_CASE)/recover-reduced.cfg,signoff/router-reduced.toml,$(ROUTER_CASE)/noise-reduced.tsv,$(REDUCED_ROUNDS))

# The second release's full-size blocks, each with its own start, noise and configuration
.PHONY: router-drop-recover scratchpad-recover
router-drop-recover:
	$(call router_recover,build/router-drop,tests/cases/router-drop/recover.cfg,signoff/router-drop.toml,tests/cases/router-drop/noise.tsv,$(ROUTER_ROUNDS))

scratchpad-recover:
	$(call router_recover,build/scratchpad,tests/cases/scratchpad/recover.cfg,signoff/scratchpad.toml,tests/cases/scratchpad/noise.tsv,$(ROUTER_ROUNDS))
