# The tool on the router after the netlist drop

The dropped router's start was rebuilt from committed files in the release checkout (a clean clone of main, `build/` a link to an empty folder) from 21:18 on 2026-12-23, side by side with the router's and the scratchpad's starts, with its frozen 8 threads. Its sign-off figures came out as frozen (setup 114.24 ps in func and 115.90 ps in bringup at SS, the bringup hold miss of -0.52 ps at FF), and its measured reroute noise equalled the committed table row for row:

```
start_figures: 75 sign-off figures and 8 noise rows equal the committed ones
```

## New layout (commit 0c7d499), tool at commit 7deef11

The first tool pass on the dropped router start built from the mended RTL (`runs/starts-mended.md`, 38,190 cells, 73,607.6 nW), run on 2026-12-24 from 18:33 by `make router-drop-recover NUM_CORES=6 ROUTER_ROUNDS=3 RECOVER_FLAGS=-keep_work` in a clean checkout of commit 7deef11, which holds that start's noise table, against the build folder of the start runs, beside the full router's pass at 8 threads (`runs/recover-full.md`) and from 20:15 a clean-clone CI run. `make router-drop-start-check` passed in that checkout first (75 sign-off figures and 8 noise rows equal). Sign-off judged the result in a fresh process (`--only timing,layout,equiv`):

```
bar 1 leakage    PASS  standard-cell leakage 73607.6232 -> 56774.5087 nW, 22.87% below the start (at least 15%)
bar 2 timing     PASS  8 views and analyses, 66036 endpoints met at the start and none of them fails now; WNS and TNS within the noise
bar 3 electrical PASS  max-transition 696 -> 694, max-capacitance 0 -> 0, router markers 0 -> 0, shorts 0 -> 0, opens 0 -> 0
bar 4 area       PASS  standard-cell area 5592.00 -> 5589.16 um2 (-0.05%)
4 passed, 0 failed
```

The equivalence check passed; the electrical and clocks checks failed as on the start (slew pins after detailed routing, bringup's core_clk port skew of 75.7 ps). The tool's start table equalled sign-off's at all 66,036 endpoints to 0.001 ps. The pass took 8,198 s: start 1,036 s, round 1 evaluate 487 s, route 2,285 s (peak 13,918 MB), extract and judge 405 s, round 2 evaluate 389 s, Vt 2,681 s, final 914 s. Its one phase 1 batch of 39 moves (39 removals) passed and was kept; no second round was routed, since the time left went to the Vt phase. The Vt batches kept 10,832 swaps. Refusal by estimate took 12,341 of the 16,940 swaps waiting for the one-at-a-time pass, and the wall-clock guard, reached at the pass's start, left the other 4,599 untried (0 trials, budget 7,626), so the pass ran past the two hours and its cut depends on the machine's load.

The sections below are on the earlier dropped start.

## The tool run

`make router-drop-recover NUM_CORES=5 RECOVER_FLAGS=-keep_work` started at 23:59 at commit 36d61c5 (tool as at 8d9a117), with the router's configuration and only its paths changed (`tests/cases/router-drop/recover.cfg`), beside the router's and the scratchpad's passes. The three passes shared two step slots (`RL_STEP_SLOTS`), so at most two of their start, route and final steps ran at once.

| Step | Seconds | Peak memory (MB) |
|---|---|---|
| start | 640 | 7,017 |
| round 1 evaluate | 414 | 2,796 |

The start step found 85,005 instances, 46 slew pins, 375 router markers (the checker's false markers at its tile edges, specification) and 71,134.4 nW by its own figures, and its slack table equals sign-off's at all 65,040 endpoints to 0.001 ps (`scripts/flow/start_table_compare.tcl`, the largest difference 0.001 ps in every view). Round 1 screened its 4,389 phase 1 candidates.

At 5 threads a route step of the full-size blocks took 17 to 21 minutes, and with two slots for three passes each route also waited for one. At 00:47 the pass was still waiting for its first route, and at the rate measured it could not have ended, with its Vt phase and final step, before the session had to land at about 03:15. It was stopped then, so that the router's and the scratchpad's passes would not wait for slots. The dropped router therefore has no tool result, no sign-off of one and no bar lines. What it needs is one undisturbed pass of about two hours with its own slot.
