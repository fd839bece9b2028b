# Release: every test block from committed files and an empty build folder. Each block's start
# goes through the stock flow and sign-off, its reroute noise is measured, the tool runs with its
# default settings and sign-off judges the result with the four bars. Sign-off then runs whole,
# without --only, on the full router's start and result. A failed step stops the release, and
# scripts/release_summary.tcl fails on any missing figure. A start's sign-off fails on the start's
# own misses, which are listed, so its recorded verdict 1 does not stop the release. A step
# whose inputs have not changed since it last ran is not run again (see mk/router.mk). A rebuilt
# start whose sign-off figures or reroute noise differ from the committed ones stops the release.

RELEASE_OUT := build/release
RELEASE_REDUCED := router-reduced-start router-reduced-start-signoff router-reduced-noise router-reduced-start-check \
    router-reduced-recover
RELEASE_FULL_START := router-start router-start-signoff router-noise router-start-check
RELEASE_DROP_START := router-drop-start router-drop-start-signoff router-drop-noise router-drop-start-check
RELEASE_SCRATCHPAD_START := scratchpad-start scratchpad-start-signoff scratchpad-noise scratchpad-start-check

# Each start is rebuilt with the cores it was frozen with
REDUCED_CORES ?= 4
ROUTER_CORES ?= 12
DROP_CORES ?= 8
SCRATCHPAD_CORES ?= 6

# $(1) steps, $(2) cores
define release_chain
	for step in $(1); do \
	    start=$$SECONDS; echo "release: $$step"; \
	    $(MAKE) --no-print-directory $$step REDUCED_ROUNDS=3 NUM_CORES=$(2) > $(RELEASE_OUT)/$$step.log 2>&1; \
	    status=$$?; verdict=build/$${step%-start-signoff}/stamps/signoff.status; \
	    case $$step in *-start-signoff) [ $$status -ne 0 ] && [ "$$(cat $$verdict 2>/dev/null)" = 1 ] && status=0;; esac; \
	    printf '%s\t%d\t%d\n' $$step $$((SECONDS - start)) $$status >> $(RELEASE_OUT)/times.tsv; \
	    if [ $$status -ne 0 ]; then tail -30 $(RELEASE_OUT)/$$step.log; echo "release: $$step failed"; exit 1; fi; \
	done
endef

# The starts and the reduced router's whole chain run side by side. The full-size tool passes
# come after every start, side by side with a third of the cores each. Their start, route and
# final steps hold the most memory, so at most STEP_SLOTS of those run at once (RL_STEP_SLOTS).
TOOL_CORES ?= 5
STEP_SLOTS ?= 2
.PHONY: release release-full-signoff release-full-signoff-start router-drop-start-check scratchpad-start-check
release:
	rm -rf $(RELEASE_OUT) && mkdir -p $(RELEASE_OUT)
	git rev-parse HEAD > $(RELEASE_OUT)/commit
	git status --porcelain --untracked-files=no > $(RELEASE_OUT)/changes
	began=$$SECONDS; \
	( $(call release_chain,$(RELEASE_REDUCED),$(REDUCED_CORES)) ) & reduced=$$!; \
	( $(call release_chain,$(RELEASE_FULL_START),$(ROUTER_CORES)) ) & full=$$!; \
	( $(call release_chain,$(RELEASE_DROP_START),$(DROP_CORES)) ) & drop=$$!; \
	( $(call release_chain,$(RELEASE_SCRATCHPAD_START),$(SCRATCHPAD_CORES)) ) & scratchpad=$$!; \
	failed=0; for chain in $$full $$drop $$scratchpad; do wait $$chain || failed=1; done; \
	if [ $$failed -eq 0 ]; then \
	    mkdir -p $(RELEASE_OUT)/step-slots; \
	    export RECOVER_FLAGS=-keep_work; \
	    export RL_STEP_SLOTS="$$(seq -f '$(CURDIR)/$(RELEASE_OUT)/step-slots/%g' $(STEP_SLOTS) | tr '\n' ' ')"; \
	    ( $(call release_chain,router-recover release-full-signoff,$(TOOL_CORES)) ) & full=$$!; \
	    ( $(call release_chain,router-drop-recover,$(TOOL_CORES)) ) & drop=$$!; \
	    ( $(call release_chain,scratchpad-recover,$(TOOL_CORES)) ) & scratchpad=$$!; \
	    for chain in $$full $$drop $$scratchpad; do wait $$chain || failed=1; done; \
	fi; \
	wait $$reduced || failed=1; echo $$((SECONDS - began)) > $(RELEASE_OUT)/wall; \
	[ $$failed -eq 0 ]
	tclsh scripts/release_summary.tcl $(RELEASE_OUT) $(RELEASE_OUT)/summary.md
	cat $(RELEASE_OUT)/summary.md

router-drop-start-check:
	$(call start_check,build/router-drop,tests/cases/router-drop/start-figures.tsv,tests/cases/router-drop/noise.tsv)

scratchpad-start-check:
	$(call start_check,build/scratchpad,tests/cases/scratchpad/start-figures.tsv,tests/cases/scratchpad/noise.tsv)

# Every sign-off check on the full router's start and result. The decks read a GDS, so the
# result's is streamed from the tool's final DEF as the flow streams the start's. Sign-off's
# verdict (exit 1) does not stop the step, since the start's own misses are listed, but a
# configuration error (exit 2) or a missing report does. Each of the two runs is skipped when its
# layout's stamp (the start's, or the tool run's) and sign-off's version and configuration are
# unchanged since it last ran.
full_signoff_stamp = $$( { cat $(1); signoff --version 2>&1; cat signoff/router.toml signoff/router.limits.toml; } \
    | sha256sum | cut -d' ' -f1)
release-full-signoff-start:
	stamp=$(call full_signoff_stamp,build/router/stamps/finish.sha256 build/router/stamps/signoff.sha256); \
	if [ -f build/router/stamps/signoff-full.sha256 ] && [ "$$(cat build/router/stamps/signoff-full.sha256)" = "$$stamp" ] \
	    && [ -f build/router/signoff-start-full/report.json ]; then echo "release-full-signoff: the start's run is up to date"; exit 0; fi; \
	rm -f build/router/stamps/signoff-full.sha256; \
	status=0; signoff run signoff/router.toml -j $(NUM_CORES) --record --out build/router/signoff-start-full \
	    || status=$$?; [ $$status -le 1 ] || exit 1; echo $$stamp > build/router/stamps/signoff-full.sha256

release-full-signoff: release-full-signoff-start
	test -f build/router/result/final.def || { echo "release-full-signoff: run router-recover first"; exit 1; }
	stamp=$(call full_signoff_stamp,build/router/stamps/recover.sha256); \
	if [ -f build/router/stamps/signoff-result-full.sha256 ] && [ "$$(cat build/router/stamps/signoff-result-full.sha256)" = "$$stamp" ] \
	    && [ -f build/router/signoff-result-full/report.json ]; then echo "release-full-signoff: the result's run is up to date"; \
	else \
	    rm -f build/router/stamps/signoff-result-full.sha256; \
	    scripts/flow/stream_gds.sh $(ROUTER_FLOW)/config.mk build/router build/router/result/final.def \
	        build/router/result/final.gds || exit 1; \
	    status=0; signoff run signoff/router.toml -j $(NUM_CORES) --record -D final=build/router/result/final -D layout=result \
	        --out build/router/signoff-result-full || status=$$?; [ $$status -le 1 ] || exit 1; \
	    echo $$stamp > build/router/stamps/signoff-result-full.sha256; \
	fi
	tclsh scripts/flow/signoff_diff.tcl build/router/signoff-start-full build/router/signoff-result-full \
	    > build/router/signoff-full-diff.txt
	cat build/router/signoff-full-diff.txt
