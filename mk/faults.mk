# Planted faults: each row of faults/table.tsv in a copy of the tree, caught by its own check

# The copies' unit tests get a scratch folder of their own, so that they can run beside the
# main unit run, which uses build/tests.
.PHONY: faults
faults:
	UNIT_SCRATCH=$(CURDIR)/build/faults/unit tclsh scripts/faults/plant.tcl -table faults/table.tsv -out build/faults
