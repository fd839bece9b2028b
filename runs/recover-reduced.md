# Tool on the reduced router start

## Start built from the RTL of commit df03a85

The reduced start was built again from the RTL of commit df03a85 (the NI's core side now samples its
reset, `runs/reset-mends.md`), with its sign-off figures and noise committed at cab8d04
(6,577 placed cells, 8,785.2 nW). We ran `make router-reduced-recover NUM_CORES=3` at commit cab8d04
against that start's build folder, beside three full-size flow runs.

| Bar | Start | Result | Verdict |
|---|---|---|---|
| 1. Standard-cell leakage, typical corner, SRAMs left out | 8,785.2 nW | 3,974.2 nW (-54.76%) | PASS |
| 2. Endpoints that met and now fail, over 8 views | 0 of 11,744 | 0 | PASS |
| 3. Max-transition, max-capacitance, router markers, shorts, opens | 0, 0, 0, 0, 0 | 0, 0, 0, 0, 0 | PASS |
| 4. Standard-cell area | 911.10 um2 | 911.10 um2 | PASS |

Phase 1 put no move into a round: of its 338 removal and 56 downsizing candidates, 211 were kept out
by the batch rules, 139 for reaching SRAM hold endpoints and 44 on timing, so no route step ran.
The Vt phase kept 3,441 swaps and refused 683 by estimate. The tool took 1,081 s (start 259 s,
evaluate 121 s, Vt 494 s, final 206 s), and the whole target 1,464 s, since the start's sign-off
ran again for a changed bench file in the later checkout. Setup WNS rose by 2.2 to 2.8 ps in every
view, and no hold WNS fell (`summary.txt`).

The clean-clone CI run at the same commit (`.ci/run` with an empty HOME, beside the same three
flows) rebuilt the start with figures equal to the committed ones and gave the same result, 3,974.2
nW and all four bars met, the whole run taking 3,121 s. The unit tests passed 301 with the two
listed misses.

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

## CI run of commit 7b0be35 on the 65% start: bar 2 failed

The first CI run on the narrowed reduced start (`runs/router-reduced.md`) cut leakage by 58.4% by sign-off but failed bar 2 on one view:

```
bar 2 timing     FAIL  8 views and analyses, 11400 endpoints met at the start and none of them fails now; beyond the noise: func/slow min WNS 35.09 -> 35.03 ps (noise 0.05)
```

The tool's own final check had flagged the same view (35.10 to 35.03 ps in `summary.txt`), and the run repeated exactly by hand on the same start. The worst func/slow hold path runs from the port `ej_ready` into `u_ni.u_reorder_buffer.queue_head`. The Vt process timed it at 35.10 ps after all its swaps, and a fresh load of the database that it wrote timed it at 35.03. The two path reports differ in one line only, the input's external delay:

```
in the Vt process   127.2850  127.2850 v input external delay
fresh load          127.2144  127.2144 v input external delay
```

The router's SDCs set every port budget from the clock arrival at the register nearest the clock's mean arrival, as sign-off's helper measures it whenever the block is loaded. RVT registers have about 3% less clock pin capacitance than LVT ones, so the 653 register swaps moved the leaf clocks, the mean, and with it the pick: for net_clk in func/slow the reference went from `u_switch.input_port[3].u_input.buffer[2][14]` to `u_switch.input_port[4].u_input.in_credit[1]`, and twelve port delays moved by up to 0.19 ps. OpenSTA keeps the delays that were set at load, so the Vt phase never saw the loss.

The fix has three parts (specification, section Operation). The cells on the clock nets of the reference registers are untouched (`port_reference`, 127 instances here). The Vt phase sets every reference-pin port delay again from the clocks of the moment before each full retime, once a clocked cell has been swapped. If repair then finds nothing left to undo, every swap of a clocked cell is taken back. `tests/unit/ports.test` covers the refresh on a hand-written netlist.

We ran the fixed tool by hand in the same way (`-rounds 1 -threads 8 -keep_work`) on the same start and signed the result off in a fresh process:

| Bar | Start | Result | Verdict |
|---|---|---|---|
| 1. Standard-cell leakage (sign-off, typical corner) | 8,197.7 nW | 5,971.7 nW (-27.2%) | PASS |
| 2. Endpoints that met and now fail, WNS and TNS within the noise | 0 of 11,400 | 0 | PASS |
| 3. Max-transition, max-capacitance, router markers, shorts, opens | 0, 0, 0, 0, 0 | 0, 0, 0, 0, 0 | PASS |
| 4. Standard-cell area | 869.61 um2 | 869.61 um2 | PASS |

The first Vt batch moved the port delays three times during its repair (by -0.07, -0.02 and +0.08 ps on `node_x[2]` in func), and 36 to 40 endpoints kept failing with nothing left to blame, so the fallback took back the 82 register swaps of that batch and kept every clocked cell out from then on. That costs most of the saving on registers, which hold 42% of the start's leakage by the tool's own table: 2,829 swaps were kept against 3,495 before the fix, and the cut fell from 58.4% to 27.2%. The Vt step took 972 s against 551 s, mostly in the port delay refreshes (about 15 s each on this block). Phase 1 again kept nothing. Its round failed on func/fast hold WNS (6.48 against 6.49 ps, with 0.00 ps of WNS noise) and on nine new router markers (63 against 54).

## Output budgets on OpenSTA's edges

A test file written from the specification (`tests/unit/ports_spec.test`) showed that the tool took an output budget's reference arrival on the early edge for setup and the late one for hold, the reverse of OpenSTA's own handling, which sign-off uses. On the reduced start this had made the tool's port endpoints up to 34.6 ps more pessimistic than sign-off's. With the fix (commit b685bb2) the tool's start table agrees with sign-off's within 5.6 ps at ports and 0.005 ps elsewhere. The same run of the tool as above, on the fixed code, gave:

| Bar | Start | Result | Verdict |
|---|---|---|---|
| 1. Standard-cell leakage (sign-off, typical corner) | 8,197.7 nW | 6,130.6 nW (-25.2%) | PASS |
| 2. Endpoints that met and now fail, WNS and TNS within the noise | 0 of 11,400 | 0 | PASS |
| 3. Max-transition, max-capacitance, router markers, shorts, opens | 0, 0, 0, 0, 0 | 0, 0, 0, 0, 0 | PASS |
| 4. Standard-cell area | 869.61 um2 | 869.61 um2 | PASS |

The register swaps were taken back in the first batch again, and 2,557 swaps were kept. The one-at-a-time trials stop at a time budget, so their count follows the machine's load, and the cut moved between 25.2% and 27.2% over the runs of this section (26.5% in the clean-clone run of commit 72b735f). A clean-clone run of `.ci/run` at commit b685bb2 passed in 76 minutes with a 27.1% cut and every bar met.

## Clean-clone CI run at commit 0692e9e

`.ci/run` in a fresh clone with an empty HOME, on 2026-12-22 from 18:46, at `nice 10` on a machine also running the full-size tool run and a whole sign-off. CI now runs its steps side by side under `make -k -j 8`, and the tool on the reduced router has the merged phase 1 batch rules, the pass-limited ECO route, the port budget pick model and the workload activity. It passed in 2,631 s.

```
ci: step                           start     end  seconds
ci: bars-selftest                      0       2        2
ci: check-frozen                       0       0        0
ci: router-reduced-start               0    1089     1089
ci: small-block                        0     249      249
ci: unit                             249     632      383
ci: faults                          1089    1239      150
ci: router-reduced-start-signoff    1089    1241      152
ci: router-reduced-recover          1241    2631     1390
```

```
bar 1 leakage    PASS  standard-cell leakage 8197.6550 -> 4999.5550 nW, 39.01% below the start (at least 15%)
bar 2 timing     PASS  8 views and analyses, 11400 endpoints met at the start and none of them fails now; WNS and TNS within the noise
bar 3 electrical PASS  max-transition 0 -> 0, max-capacitance 0 -> 0, router markers 0 -> 0, shorts 0 -> 0, opens 0 -> 0
bar 4 area       PASS  standard-cell area 869.61 -> 868.41 um2 (-0.14%)
```

The tool's one round kept 11 buffer removals, the first phase 1 moves kept on this block, and the Vt phase made 3,055 swaps. The tool counted 8,195.1 to 4,999.2 nW with sign-off's activity, against sign-off's 8,197.7 to 4,999.6 nW. Sign-off proved the result's netlist equal to the synthesized one. The tool took 1,338 s, 935 of them in the Vt phase.

## Clean-clone CI run at commit 8ed9014

The same run after the pick model's level-bounded arrival update, on 2026-12-22 from 20:16, on a machine that also ran a full-size Vt probe. It passed in 1,843 s: reduced flow 713 s, start sign-off 92 s, tool and result sign-off 1,037 s, unit tests 206 s beside them. The tool's Vt phase took 649 s (935 s at commit 0692e9e on a more loaded machine) and made 3,086 swaps after the same 11 removals. Sign-off measured 8,197.7 to 4,987.6 nW (39.16%), and every bar passed with the area 0.14% smaller.

## Clean-clone CI run at commit 2f8d02e

The first CI run with the Vt phase's one-at-a-time pass on its own time budget, and with data cells tried before clocked ones, on 2026-12-23 from 04:36. The run was started at `nice 15` on a machine whose release run was in its full-size Vt phase. It passed in 1,535 s: reduced flow 694 s, start sign-off 71 s, tool and result sign-off 769 s, unit tests 217 s beside them (209 passed, the 5 listed misses failed). The tool took 727 s with one reroute round, whose one move was backed out. Its Vt phase took 454 s and tried all 1,770 candidates that the batches had left one at a time, keeping 1,018 of them, so it made 3,206 swaps, 371 of them on clocked cells.

```
bar 1 leakage    PASS  standard-cell leakage 8197.6550 -> 4558.7470 nW, 44.39% below the start (at least 15%), ...
bar 2 timing     PASS  8 views and analyses, 11400 endpoints met at the start and none of them fails now; WNS and TNS within the noise, closest bringup/fast max TNS 0.00 -> 0.00 ps, noise 0.00
bar 3 electrical PASS  max-transition 0 -> 0, max-capacitance 0 -> 0, router markers 0 -> 0, shorts 0 -> 0, opens 0 -> 0
bar 4 area       PASS  standard-cell area 869.61 -> 869.61 um2 (+0.00%)
```

## Clean-clone CI run at commit 3319d3b

The release commit's documents with the same tool, on 2026-12-23 from 08:15, on a machine that ran nothing else. It passed in 1,434 s: reduced flow 641 s, start sign-off 70 s, tool and result sign-off 722 s (the tool 678 s), small block 124 s and unit tests 200 s beside them (225 passed, the 5 listed misses failed). Sign-off measured 8,197.7 to 4,558.7 nW (44.39%), and every bar passed.

## Clean-clone CI run at commit d4f7ddd

The first CI run with the second release's tool changes (the Vt pass budgeted in trials with refusal by estimate, modes with their own clocks, the DRC check in parts, peak memory per step) and the new steps (`scratchpad-bench`, `router-reduced-start-figures`, `drc-compare-selftest`), on 2026-12-23 from 18:27, on a machine that also ran the scratchpad's noise run, the dropped router's sign-off and a unit suite (load 12 to 13 at the start). It passed in 2,422 s: reduced flow 1,424 s (641 s on an idle machine at commit 3319d3b), start sign-off 127 s, tool and result sign-off 869 s (the tool 821 s), and beside them the small block 228 s, unit tests 609 s (273 passed, the 5 listed misses failed) and the scratchpad bench 76 s. The rebuilt reduced start's 75 sign-off figures equalled the committed ones.

The tool's one round was backed out, so every swap came from the Vt phase: 2,655 swaps. Its pass found 1,752 swaps waiting, refused 964 by estimate, tried 788 and kept 443, with none left at the budget or the guard. Sign-off measured 8,197.7 to 5,109.7 nW (37.67%), every bar passed, and the largest step peak was 4,662 MB (the route step).

```
bar 1 leakage    PASS  standard-cell leakage 8197.6550 -> 5109.7499 nW, 37.67% below the start (at least 15%), ...
bar 2 timing     PASS  8 views and analyses, 11400 endpoints met at the start and none of them fails now; WNS and TNS within the noise, closest bringup/fast max TNS 0.00 -> 0.00 ps, noise 0.00
bar 3 electrical PASS  max-transition 0 -> 0, max-capacitance 0 -> 0, router markers 0 -> 0, shorts 0 -> 0, opens 0 -> 0
bar 4 area       PASS  standard-cell area 869.61 -> 869.61 um2 (+0.00%)
```

The cut is 6.7 points below the 44.39% of the earlier runs because of the refusal by estimate (README known issues). The pass's counts differ slightly from the run record of the reproducible Vt pass (1,770 waiting, 803 tried), which was made at commit 4541fba before the clock-handling changes were merged.

## Clean-clone CI run at commit 89af26c

The CI run after the port-budget fixes (a reference pin that the SDC names stays that pin, the parasitics read again after every SDC, constant-net swaps measuring the pick model again), the step slots, and the new unit tests `refpin.test` and `start_table.test`. It ran on 2026-12-24 from 00:47 with `nice -n 19`, on a machine busy with two full-size tool passes and a whole sign-off of the router's start, so its times are long.

| Step | Seconds |
|---|---|
| `router-reduced-start` | 1,192 |
| `router-reduced-start-signoff` | 86 |
| `router-reduced-recover` | 978 |
| `small-block` | 470 |
| `unit` | 389 (288 passed, the two listed misses failed) |
| `scratchpad-bench` | 199 |
| `faults` | 89 |
| whole run | 2,256 |

The reduced router's tool run with one round came out as at commit d4f7ddd, with every bar met:

```
bar 1 leakage    PASS  standard-cell leakage 8197.6550 -> 5109.7499 nW, 37.67% below the start (at least 15%), ...
bar 2 timing     PASS  8 views and analyses, 11400 endpoints met at the start and none of them fails now; WNS and TNS within the noise, closest bringup/fast max TNS 0.00 -> 0.00 ps, noise 0.00
bar 3 electrical PASS  max-transition 0 -> 0, max-capacitance 0 -> 0, router markers 0 -> 0, shorts 0 -> 0, opens 0 -> 0
bar 4 area       PASS  standard-cell area 869.61 -> 869.61 um2 (+0.00%)
```

The release checkout's run of the same chain with three rounds (commit 36d61c5, the same tool) also gave 37.67% (8,197.7 to 5,109.7 nW), every bar met, in a tool pass of 1,896 s.

## Clean-clone CI at commit 92d0f03, the new layout of the mended RTL

The first CI run on the reduced start laid out from the mended RTL (`runs/starts-mended.md`) passed
in 3,844 s, with three full-size reroute noise runs beside it for most of that time. Its rebuilt
start equalled the committed figures (`start_figures: 75 sign-off figures equal the committed
ones`), the new steps `reset-check` (13 s) and `router-bench` (79 s) passed, and the unit tests
gave 301 passed and the two listed misses. The tool, with one reroute round, took 1,578 s:

```
bar 1 leakage    PASS  standard-cell leakage 8314.1714 -> 4600.9419 nW, 44.66% below the start (at least 15%)
bar 2 timing     PASS  8 views and analyses, 11740 endpoints met at the start and none of them fails now
bar 3 electrical PASS  max-transition 0 -> 0, max-capacitance 0 -> 0, router markers 0 -> 0, shorts 0 -> 0, opens 0 -> 0
bar 4 area       PASS  standard-cell area 884.55 -> 884.34 um2 (-0.02%)
```

A second clean-clone CI run, at commit 41d346c (the same tool, RTL and flow; noise tables and records changed), passed in 3,165 s on 2026-12-24 beside the full router's and the dropped router's tool passes. Its rebuilt reduced start again equalled the committed figures, the tool took 1,263 s, and sign-off judged the result at the same 8,314.1714 to 4,600.9419 nW (44.66%) with all four bars met. The unit tests gave 301 passes besides the two listed misses, as before.
