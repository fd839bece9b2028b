# Tool on the reduced router start

We ran `tool/recover_leakage -config tests/cases/router/recover-reduced.cfg -rounds 1 -threads 6` at commit 97e2ebc on the reduced start of `runs/router-reduced.md`, then signed the result off in a fresh process (`signoff run signoff/router-reduced.toml -D final=... --only timing,layout,equiv`) and compared it with the start's own sign-off run by `scripts/compare_bars.tcl`, with `tests/cases/router/noise-reduced.tsv` as the only tolerance. The machine was shared with a full-size flow run throughout. This is the same sequence as `make router-reduced-recover`, which CI runs.

## Result

| Bar | Start | Result | Verdict |
|---|---|---|---|
| 1. Standard-cell leakage, typical corner, SRAMs left out (sign-off's power table) | 8,338.0 nW | 4,222.3 nW (-49.4%) | PASS |
| 2. Endpoints that met and now fail, over 8 views | 0 of 11,400 | 0 | PASS |
| 3. Max-transition, max-capacitance, router markers, shorts, opens | 0, 0, 0, 0, 0 | 0, 0, 0, 0, 0 | PASS |
| 4. Standard-cell area | 868.08 um2 | 868.08 um2 | PASS |

Sign-off's equivalence check proved the result's netlist equal to the synthesized one (6 of 6 items). Every timing and layout check passed on the result, as on the start.

| View | Setup WNS start (ps) | Setup WNS result (ps) | Hold WNS start (ps) | Hold WNS result (ps) |
|---|---|---|---|---|
| func/slow | 98.0 | 102.0 | 35.4 | 44.0 |
| func/fast | 523.3 | 527.6 | 5.7 | 8.8 |
| bringup/slow | 93.8 | 97.8 | 19.5 | 32.7 |
| bringup/fast | 522.6 | 527.0 | 2.0 | 8.8 |

The worst slacks are the tool's own from `summary.txt`, and sign-off's agree (setup 97.77 ps and hold 8.77 ps worst over all views). No view lost slack, and every worst slack rose by 3 to 13 ps. We have not traced which swaps moved the worst paths.

## What the tool did

| Step | Seconds |
|---|---|
| start (load, checks, own extraction, six scenes) | 140 |
| evaluate (phase 1 screening) | 204 |
| route | 491 |
| extract | 2 |
| judge | 76 |
| vt | 972 |
| final | 142 |
| total | 2,027 |

Phase 1 screened 641 moves and put 26 into the single round. The rerouted batch failed its judgement on worst slack: func/slow setup WNS came out at 97.74 ps against the start's 98.05, and the block's measured WNS shift for that view is 0.00 ps, so no loss at all is allowed there. One move was blamed and the rest ended as `round_limit`, because CI allows one round. The kept database stayed the start's.

Phase 2 swapped 3,180 cells to a less leaky Vt. It first swapped a group of 1,790 candidates with three times their estimated slack cost to spare, and repaired the few endpoint failures by undoing the swaps on their worst paths, then tried the remaining 3,031 one at a time. 754 swaps were refused on timing and 140 on the SRAM hold rule.

| Candidate reason | Rows |
|---|---|
| vt, kept | 3,180 |
| no less leaky variant | 1,118 |
| vt refused on timing | 754 |
| physical cells | 366 |
| port buffers | 205 |
| removal refused on timing | 156 |
| synchronizer | 145 |
| vt refused on the SRAM hold rule | 140 |
| removal refused on the SRAM hold rule | 123 |
| clock network | 109 |
| phase 1 moves left at the round limit | 105 |

## Open from this run

- Phase 1 kept nothing. With one round the batch could not be retried, and the measured WNS shift of 0.00 ps in most views leaves a batch no room on the worst path.
- The Vt phase took 16 minutes on 6,268 cells, most of it in the one-at-a-time trials (about 0.3 s each). At the full block's size this would far exceed the 20 minutes of the run-time budget.
