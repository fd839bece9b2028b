# What CI runs. Each step waits only for the steps whose products it reads, so make -j runs
# the reduced router's chain (flow, its sign-off, the tool and the result's sign-off with the
# bars) beside the bar and DRC comparison self-tests, the frozen-file check, the small block and
# the unit tests.
# The planted faults wait for the reduced start, because the constraint fault is caught by
# sign-off's SDC check on it.

CI_STEPS := bars-selftest drc-compare-selftest check-frozen reset-check router-reduced-start router-reduced-start-signoff \
            router-reduced-start-figures router-reduced-recover small-block unit faults scratchpad-bench router-bench

# The tools inside the steps (the stock flow's make, sign-off's simulation build) would
# join this make's job server through MAKEFLAGS and run their own goals out of order, so
# every step runs with MAKEFLAGS cleared, as it did under serial make.
$(CI_STEPS): MAKEFLAGS =

# $(1) step, $(2) the steps it waits for
define ci_after
$(1): $(2)
ci-begin-$(1): $(2)
endef

$(eval $(call ci_after,router-reduced-start-signoff,router-reduced-start))
$(eval $(call ci_after,router-reduced-start-figures,router-reduced-start-signoff))
$(eval $(call ci_after,router-reduced-recover,router-reduced-start-signoff))
$(eval $(call ci_after,unit,small-block))
$(eval $(call ci_after,faults,router-reduced-start))

# Step times. A step's begin mark becomes ready together with the step, and make -j starts
# both at once, so the mark's time is the step's start.
CI_MARKS := build/ci
.PHONY: test ci-steps $(addprefix ci-begin-,$(CI_STEPS)) $(addprefix ci-end-,$(CI_STEPS))
test: $(addprefix ci-end-,$(CI_STEPS))

ci-steps:
	@echo $(CI_STEPS)

$(addprefix ci-begin-,$(CI_STEPS)): ci-begin-%:
	@mkdir -p $(CI_MARKS) && date +%s > $(CI_MARKS)/$*.begin

$(addprefix ci-end-,$(CI_STEPS)): ci-end-%: % ci-begin-%
	@date +%s > $(CI_MARKS)/$*.end; \
	echo "ci: $* took $$(( $$(cat $(CI_MARKS)/$*.end) - $$(cat $(CI_MARKS)/$*.begin) )) s"
