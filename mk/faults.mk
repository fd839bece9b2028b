# Planted faults: each row of faults/table.tsv in a copy of the tree, caught by its own check

.PHONY: faults
faults:
	tclsh scripts/faults/plant.tcl -table faults/table.tsv -out build/faults
