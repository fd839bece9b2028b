# Tool on the full router start

The start is the one of `runs/router-start.md` (37,074 cells, 68,026.6 nW of cell leakage by sign-off), and its reroute noise is in `tests/cases/router/noise.tsv` (`runs/router-noise.md`), committed before any tool run on it.

## End-to-end run, stopped in screening

We started `make router-recover ROUTER_ROUNDS=1 RECOVER_FLAGS=-keep_work` at commit 5b82889 on 2026-12-22 at 03:04. The start step took 437 s (its own extraction 139 s, timing of six scenes 233 s) and found 49,189 untouched instances, 133 of them `port_reference`. It timed the start's worst setup slack at 55.57 ps in func/slow, as sign-off does, and counted 310 router markers of its own check and 103 slew violations.

The evaluate step loaded the database in 202 s and then screened phase 1's candidates for 57 minutes without finishing. On the reduced start the same screening takes 66 s for 461 candidates (0.14 s each). A full-size trial costs well over a second, because each is timed incrementally in all eight views on detailed parasitics, and about six times as many candidates wait. We stopped the run at 04:11 so that the machine could serve a run without phase 1 and the clean-clone CI run, since with screening alone near an hour, one reroute round, the Vt phase and the final check could not end within the session. No result of this run exists.

Phase 1 screening has no time budget of its own, which the run-time budget of the specification assumes. That is the first thing to fix before the full block can run end to end.

## Run without phase 1, stopped by an internal error

To reach a judged full-size result within the session we then ran the tool without phase 1 (`tool/recover_leakage -config tests/cases/router/recover.cfg -out DIR -phases '2 3' -threads 15 -keep_work`) at commit b685bb2, started at 04:04 on a machine shared with a clean-clone CI run. The start step took 490 s. The Vt phase found 26,650 candidates and needed 47 minutes before its first repair round, for the estimates of every candidate and a first batch of 14,218 swaps with three times their estimated cost to spare. It then stopped with exit code 1 after 3,677 s:

```
vt: round 1, 1189 endpoint failures and 286 limit failures, 2826 s
vt: 3292 port delays set again, first node_x[2] in func by -0.1755 ps
vt: round 5, 297 endpoint failures and 24 limit failures, 3302 s
vt: 1808 swaps of clocked cells taken back, the port delays having moved
vt: round 6, 262 endpoint failures and 24 limit failures, 3456 s
vt: round 7, 0 endpoint failures and 24 limit failures, 3463 s
recover_leakage: 0 endpoints and 24 pins fail, and no swap lies on their paths or nets
```

Two things went wrong. The port delays moved by up to 0.22 ps with each repair round, as on the reduced block, and the register swaps were taken back after round 5. That part worked as designed and left every endpoint passing. But 24 pins kept failing the limit rule from round 3 on, and repair blames a limit failure only on swaps whose cell sits on the failing pin's net. The start has 103 slew violations of the tool's own count, and a pin that already violates may get no worse. A swap upstream of such a net slows the slew into its driver, which is not swapped (a port buffer or a clock network cell, for example), and the driver passes a slightly worse slew on. Repair has nothing on the net to undo and stops. The tool did not write a result, as it must not after an internal error.

Limit blame now walks up through the driver's input nets, up to four levels and never through a clock input (`blame.test`: `blame-limit-upstream`, which failed on the earlier code). The full block has not been run again with it, so it has still not produced a result.

| Step | Seconds |
|---|---|
| start | 490 |
| vt, up to the stop | 3,677 |
