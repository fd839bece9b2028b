# Tool on the full router start

The start is the one of `runs/router-start.md` (37,074 cells, 68,026.6 nW of cell leakage by sign-off), and its reroute noise is in `tests/cases/router/noise.tsv` (`runs/router-noise.md`), committed before any tool run on it.

## End-to-end run, stopped in screening

We started `make router-recover ROUTER_ROUNDS=1 RECOVER_FLAGS=-keep_work` at commit 5b82889 on 2026-12-22 at 03:04. The start step took 437 s (its own extraction 139 s, timing of six scenes 233 s) and found 49,189 untouched instances, 133 of them `port_reference`. It timed the start's worst setup slack at 55.57 ps in func/slow, as sign-off does, and counted 310 router markers of its own check and 103 slew violations.

The evaluate step loaded the database in 202 s and then screened phase 1's candidates for 57 minutes without finishing. On the reduced start the same screening takes 66 s for 461 candidates (0.14 s each). A full-size trial costs well over a second, because each is timed incrementally in all eight views on detailed parasitics, and about six times as many candidates wait. We stopped the run at 04:11 so that the machine could serve a run without phase 1 and the clean-clone CI run, since with screening alone near an hour, one reroute round, the Vt phase and the final check could not end within the session. No result of this run exists.

Phase 1 screening has no time budget of its own, which the run-time budget of the specification assumes. That is the first thing to fix before the full block can run end to end.
