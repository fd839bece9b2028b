# Planted faults

`table.tsv` lists the faults that CI plants, one a row, each in a copy of the tree. A row names its line by file, enclosing proc and exact text, so the fault follows the line if it moves. `scripts/faults/draw.tcl` appends rows, drawing a line and an operator from a fixed list (relation_flip, relation_strict, logic_swap, min_max_swap, sign_swap, number_halve) with a fixed seed, and `scripts/faults/plant.tcl` plants each one and runs its catch command, which must fail. Rows are only added. A row leaves the table only if it no longer builds or its line's logic is deleted, and a row shown to be equivalent stays with the status `equivalent` while another is drawn.

The rows of the first draw were made with these commands, before any run:

    tclsh scripts/faults/draw.tcl -seed 11 -file tool/lib/timing.tcl -procs "rl::timing::accept_incremental rl::timing::accept_batch rl::timing::set_reference" -catch "UNIT_ONLY=acceptance openroad -no_splash -no_init -exit tests/unit/run.tcl"
    tclsh scripts/faults/draw.tcl -seed 12 -file tool/lib/judge.tcl -procs "rl::judge::blame rl::judge::downstream rl::judge::split_by_region" -catch "UNIT_ONLY=blame openroad -no_splash -no_init -exit tests/unit/run.tcl"
    tclsh scripts/faults/draw.tcl -seed 13 -file tool/lib/untouched.tcl -procs "rl::untouched::first_stages rl::untouched::chain rl::untouched::synchronizers" -catch "UNIT_ONLY=untouched openroad -no_splash -no_init -exit tests/unit/run.tcl"
    tclsh scripts/faults/draw.tcl -seed 14 -file tests/cases/router/flow/func.sdc -catch "signoff run signoff/router-reduced.toml --only sdc --out build/faults/sdc-check"

The first three are in the tool (acceptance rule, blame, synchronizer chains) and are caught by unit tests. The fourth is in the router's constraints and is caught by sign-off's sdc check on the reduced start.
