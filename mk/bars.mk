# release bars of a result against its start

# The start's files are where router-start-signoff leaves them. The tables name corners as the
# tool's configuration does, and BARS_CORNERS maps them to sign-off's corner names.
BARS_START_RUN ?= build/router/signoff-start
BARS_START_SLACKS ?= build/router/start/endpoint_slacks.tsv
BARS_START_LEAKAGE ?= build/router/start/leakage.tsv
BARS_RESULT_RUN ?= build/router/signoff-result
BARS_RESULT_SLACKS ?= build/router/result/endpoint_slacks.tsv
BARS_RESULT_LEAKAGE ?= build/router/result/leakage.tsv
BARS_NOISE ?= tests/cases/router/noise.tsv
BARS_CORNERS ?= slow SS fast FF

.PHONY: bars bars-selftest
test: bars-selftest

bars:
	tclsh scripts/compare_bars.tcl -start $(BARS_START_RUN) -result $(BARS_RESULT_RUN) \
	    -start_slacks $(BARS_START_SLACKS) -result_slacks $(BARS_RESULT_SLACKS) -noise $(BARS_NOISE) \
	    -start_leakage $(BARS_START_LEAKAGE) -result_leakage $(BARS_RESULT_LEAKAGE) -corners "$(BARS_CORNERS)"

# The second run expects a wrong verdict, and must fail.
bars-selftest:
	tclsh tests/cases/bars/run.tcl
	@mkdir -p build/bars
	@if tclsh tests/cases/bars/run.tcl tests/cases/bars/wrong_verdict.tcl > build/bars/wrong_verdict.log; then \
	    echo "bars-selftest: a wrong expected verdict passed, see build/bars/wrong_verdict.log"; exit 1; fi
	@echo "bars-selftest: a wrong expected verdict was caught"
