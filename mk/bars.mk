# release bars of a result against its start

BARS_START_RUN ?= build/signoff/router-start
BARS_RESULT_RUN ?= build/signoff/router-result
BARS_START_SLACKS ?= $(BARS_START_RUN)/slacks.tsv
BARS_RESULT_SLACKS ?= $(BARS_RESULT_RUN)/slacks.tsv
BARS_NOISE ?= tests/cases/router/noise.tsv
BARS_START_LEAKAGE ?=
BARS_RESULT_LEAKAGE ?=

.PHONY: bars bars-selftest
test: bars-selftest

bars:
	tclsh scripts/compare_bars.tcl -start $(BARS_START_RUN) -result $(BARS_RESULT_RUN) \
	    -start_slacks $(BARS_START_SLACKS) -result_slacks $(BARS_RESULT_SLACKS) -noise $(BARS_NOISE) \
	    $(if $(BARS_START_LEAKAGE),-start_leakage $(BARS_START_LEAKAGE)) \
	    $(if $(BARS_RESULT_LEAKAGE),-result_leakage $(BARS_RESULT_LEAKAGE))

# The second run expects a wrong verdict, and must fail.
bars-selftest:
	tclsh tests/cases/bars/run.tcl
	@mkdir -p build/bars
	@if tclsh tests/cases/bars/run.tcl tests/cases/bars/wrong_verdict.tcl > build/bars/wrong_verdict.log; then \
	    echo "bars-selftest: a wrong expected verdict passed, see build/bars/wrong_verdict.log"; exit 1; fi
	@echo "bars-selftest: a wrong expected verdict was caught"
