# Reset-assertion check on the RTL of every block

RESET_CHECK_OUT ?= build/reset-check
RESET_CHECK_BLOCKS := router:tests/cases/router/design.json \
                      router-reduced:tests/cases/router/design-reduced.json \
                      router-drop:tests/cases/router-drop/design.json \
                      scratchpad:tests/cases/scratchpad/design.json

.PHONY: reset-check
reset-check:
	@status=0; \
	for block in $(RESET_CHECK_BLOCKS); do \
	    python3 scripts/reset_check.py $${block#*:} --name $${block%%:*} --out $(RESET_CHECK_OUT)/$${block%%:*} || status=1; \
	done; \
	exit $$status
