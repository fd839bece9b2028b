# Tool memory on the router

The tool's start step and each ECO route step peaked at about 36 GB on the full router, where the flow's own detailed route of the same block peaks at 14.9 GB (14,854.55 MB by DRT-0267 in its `5_2_route.log`, 12 threads). We sampled the steps' resident memory and put marks in their logs to find where it goes.

## How it was measured

Every step now prints a `memory:` line with its `VmRSS` and `VmHWM` before and after its main commands, and writes its peak as `peak_mb` to `status.tcl`. `scripts/sample_memory.sh PID LOG` sampled a step's `VmRSS` every 2 s with the last mark of its log. A step was run alone as the driver runs it, with `RL_CONFIG`, `RL_WORK`, `RL_STEP_IN` and `RL_STEP_OUT` set:

```
openroad -no_splash -no_init -exit -threads 4 tool/steps/start.tcl
```

The whole tool ran on the reduced router's start with `tool/recover_leakage -config recover-reduced.cfg -out DIR -threads 4 -keep_work -rounds 1`, the configuration being the committed one with absolute paths.

| Run | Block | Tool | When (2026-12-23) |
|---|---|---|---|
| full start, before | full router, start step alone | commit 9fe7a17 with the marks of 72eb2e4 | 15:18 |
| reduced, before | reduced router, whole tool, one round | the same | 15:27 |
| reduced, after | reduced router, whole tool, one round | commit 75c2b57 | 16:05 |

The reduced run after the fix used 84-gcell parts and left out the rule for markers beyond the block's edge. Both give the reduced router the same four parts and the same markers as commit 75c2b57. The machine was shared with other runs, so the times below vary with its load.

## Cause

On the full start, `drt::check_drc` took the step from 1,308 MB to 35,822 MB in 135 s, rising steadily at about 280 MB/s. Extraction and the timing update then added 0.5 GB.

| Mark, full start step | rss_mb | seconds |
|---|---|---|
| after read_db (with Liberty) | 1,158 | 20 |
| before check_drc | 1,308 | 25 |
| after check_drc | 35,822 | 160 |
| after extraction | 35,823 | 171 |
| after read_spef | 36,329 | 300 |
| end (peak 36,336) | 36,329 | 333 |

The router's check makes a checker for every 7 by 7 gcells of its box and keeps them all until the box is done. Its own design data is small: a check of one corner gcell of the reduced router added 58 MB. The rest grows with the die's gcells:

| Block | Gcells | Checkers | Whole-die check adds | Per gcell |
|---|---|---|---|---|
| small | 35 x 32 | 25 | 404 MB | 0.36 MB |
| reduced router | 97 x 90 | 182 | 5.3 GB | 0.61 MB |
| full router | 202 x 246 | 1,044 | 34.5 GB | 0.69 MB |

One checker in the middle of the reduced router, with its eight neighbours that the router adds, took 536 MB. The start, route and final steps each ran one such whole-die check, and the route step ran a second one after a repair.

## Fix

`rl::eco::check_drc` now checks the block in parts of at most 56 gcells a side, with edges on checker edges. A check of a part alone does not give the whole-die markers near its edges, because a checker also reports markers just past its own edge. The first try, with plain boxes, lost 7 of the reduced router's 54 markers on the box edges. So each part is checked with a margin of one checker on every side, and keeps the markers whose lower left corner lies in it. The joined report rebuilds the block's `recover_leakage` marker category, as one whole-die check would leave it. A block of one part, such as the small block, is checked at once as before.

## Before and after, reduced router

| Step | Peak before (MB) | Peak after (MB) | Seconds before | Seconds after |
|---|---|---|---|---|
| start | 6,372 | 4,132 | 82 | 111 |
| evaluate | 1,356 | 1,356 | 50 | 45 |
| route | 5,633 | 3,414 | 255 | 260 |
| extract | 128 | 129 | 2 | 1.5 |
| judge | 1,235 | 1,235 | 47 | 45 |
| vt | 1,316 | 1,317 | 812 | 539 |
| final | 6,346 | 4,005 | 86 | 74 |

| Mark | Before (MB) | After (MB) |
|---|---|---|
| start: before check_drc | 1,019 | 1,019 |
| start: after check_drc | 6,309 | 4,031 |
| start: after read_spef | 6,371 | 4,091 |
| route: after detailed_route (peak) | 2,326 (3,127) | 2,227 (3,038) |
| route: after check_drc | 5,633 | 3,414 |
| final: after check_drc | not marked | 4,005 |

`changes.tcl` and `candidates.tsv` of the two runs are identical, and so is every figure of `summary.txt` but the times. The start's, the round's and the final reports hold the same 54 markers, compared by rule, box, layer and nets. The check itself became slower: 19 to 51 s in the start step and 17.8 to 42.8 s in the route step, because the margins and the router's own neighbours make each part check about twice the checkers it keeps.

The small block is one part, so its check is unchanged. In the unit tests' run of the tool on it at commit 75c2b57 (1 thread) the start and final steps peaked at 543 MB and the route step, at its own detailed route, at 758 MB.

## Full router, by scaling

The fixed check was not run at full size (the machine allowed one full-size step, and it went to the measurement before the fix). The full router splits into 4 by 5 parts. The largest checks about 10 by 9 checkers with its margin, about 130 with the router's neighbours, so at the full router's average of 33 MB a checker its check adds about 4.4 GB, and about 8 GB if every checker were as full as the reduced router's densest. With the 1.3 GB loaded before the check, the start and final steps should need 6 to 9 GB.

The route step is then bounded by its own `detailed_route`. In the release run's full-size route steps that peaked at 15,026, 15,021 and 15,075 MB (DRT-0267, 12 threads), against the flow's 14,855 MB. The check after it reuses the memory that the router's workers gave back, as it does on the reduced router, where the step's peak rose by 376 MB over the router's own.

## Open

- The route step's own detailed route at full size peaks 1 to 1.5% above the flow's, with the same thread count. The tool does not change that part.
- At full size the slower check should cost about 2.5 times its former 51 to 71 s in every route step (12 threads), and as much again in the start and final steps, about 10 minutes in a three-round run. The Vt phase's one-at-a-time pass runs until `total_minutes`, so at full size it would have that much less time.
- The figures for the full router after the fix are estimates from the scaling above and need a full-size run.
