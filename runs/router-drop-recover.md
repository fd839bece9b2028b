# The tool on the router after the netlist drop

The dropped router's start was rebuilt from committed files in the release checkout (a clean clone of main, `build/` a link to an empty folder) from 21:18 on 2026-12-23, side by side with the router's and the scratchpad's starts, with its frozen 8 threads. Its sign-off figures came out as frozen (setup 114.24 ps in func and 115.90 ps in bringup at SS, the bringup hold miss of -0.52 ps at FF), and its measured reroute noise equalled the committed table row for row:

```
start_figures: 75 sign-off figures and 8 noise rows equal the committed ones
```

## The tool run

`make router-drop-recover NUM_CORES=5 RECOVER_FLAGS=-keep_work` started at 23:59 at commit 36d61c5 (tool as at 8d9a117), with the router's configuration and only its paths changed (`tests/cases/router-drop/recover.cfg`), beside the router's and the scratchpad's passes. The three passes shared two step slots (`RL_STEP_SLOTS`), so at most two of their start, route and final steps ran at once.

| Step | Seconds | Peak memory (MB) |
|---|---|---|
| start | 640 | 7,017 |
| round 1 evaluate | 414 | 2,796 |

The start step found 85,005 instances, 46 slew pins, 375 router markers (the checker's false markers at its tile edges, specification) and 71,134.4 nW by its own figures, and its slack table equals sign-off's at all 65,040 endpoints to 0.001 ps (`scripts/flow/start_table_compare.tcl`, the largest difference 0.001 ps in every view). Round 1 screened its 4,389 phase 1 candidates.

At 5 threads a route step of the full-size blocks took 17 to 21 minutes, and with two slots for three passes each route also waited for one. At 00:47 the pass was still waiting for its first route, and at the rate measured it could not have ended, with its Vt phase and final step, before the session had to land at about 03:15. It was stopped then, so that the router's and the scratchpad's passes would not wait for slots. The dropped router therefore has no tool result, no sign-off of one and no bar lines. What it needs is one undisturbed pass of about two hours with its own slot.
