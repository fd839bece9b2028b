# Reproducible Vt pass on the reduced router

The Vt phase's one-at-a-time pass used to run until the time left in `total_minutes`, so its result followed the machine's load. It now stops after `vt_trials` trials and refuses by estimate, before any trial, each swap whose estimated cost times 1.5 exceeds its room (specification, section Operation). We ran the tool four times at commit 4541fba on one start database, the reduced router's `build/router-reduced/start/6_final.odb` (fingerprint `sha256:28284ff0...`), one run after the other, and compared what they wrote.

The configuration was `tests/cases/router/recover-reduced.cfg` with its paths made absolute, saved as `build/reduced/recover-reduced.cfg`. Each run was

```
tool/recover_leakage -config build/reduced/recover-reduced.cfg -out build/reduced/run-NAME -rounds 1 -threads T
```

with `FLOW_HOME=/opt/orfs/flow`, as `make router-reduced-recover` runs it with one round. The runs `t2` and `t2b` used 2 threads, and `t4a` and `t4b` 4 threads. Sign-off was not run on these results.

## Result

`changes.tcl`, `candidates.tsv` and `final.v` are byte for byte the same in all four runs (`cmp` on `t2` against `t2b`, `t2` against `t4a`, and `t4a` against `t4b`). `changes.tcl` holds one Vt batch of 2,665 swaps. The phase 1 batch of 3 moves failed its judge step on two WNS endpoints in every run and was backed out, so the Vt phase started from the start database itself. Its routed DEF, slack table and SPEF were still equal between `t2b` and `t4a` apart from the SPEF's date line, so the ECO route of that batch came out the same at 2 and 4 threads.

| Run | Threads | Tool seconds | Vt step seconds | Leakage cut |
|---|---|---|---|---|
| t2 | 2 | 1,119 | 367 | 38.14% |
| t2b | 2 | 1,048 | 371 | 38.14% |
| t4a | 4 | 686 | 291 | 38.14% |
| t4b | 4 | 867 | 398 | 38.14% |

Every run logged `vt: 803 swaps to try one at a time, 967 refused by estimate, budget 46468 trials` and wrote `vt_pass tried 803 kept 475 refused_estimate 967 budget_left 0 guard_left 0`. The default budget is `floor(3000 / (10.3e-6 * 6268))` for the start's 6,268 standard cells with signal pins, far above the 1,770 swaps waiting, so no swap was left at the budget and the guard was never reached. The tool's leakage fell from 8,195.1 to 5,069.1 nW by its own figures at sign-off's activity. Of the Vt rows of `candidates.tsv`, 2,665 are kept, 961 `timing_estimate`, 129 `port_reference`, 108 `timing` and 91 `sram_path` (6 of the 967 refused swaps had a leakier variant kept from their batch). These two lines are in the formats of commit 4541fba. From commit c76bf05 on, the log's first figure counts every waiting swap, the refused ones among them (here 1,770), and the summary's line carries the status counts under their own names (`vt_pass waiting 1770 refused_estimate 967 retried 803 recovered 475 budget_left 0 guard_left 0`); the pass itself is unchanged.

The trial cost behind the default budget was checked against the release run's Vt log of the full router (`runs/release.md`): its pass had 2,704 s and made 7,079 trials, 0.382 s each, which is 10.30 us per standard cell for 37,075 cells.

## Refusal by estimate costs leakage here

The release run's Vt phase on the same start (three rounds, the old pass) reached the same 1,770 waiting swaps after its batches, tried them all and kept 1,018, for a cut of 44.38%. With refusal by estimate 967 of them get no trial, and the cut is 38.14%. To measure what the refusal gives away we ran the Vt step alone on `t4a`'s kept database with a hook that gave every swap unlimited room (`build/reduced/probe/probe.sh`, 4 threads, not committed). That pass tried all 1,770 and kept 1,018, exactly the release run's counts, for 3,206 swaps and 3,042.0 nW saved by the tool's lone-instance figures, against 2,665 swaps and 2,664.4 nW with refusal. Of the 961 rows refused with `timing_estimate`, 523 passed their trial in the probe (361.4 nW), and 438 failed it. The room of a swap is taken at its endpoints, and an endpoint's slack is that of its worst path, which often does not pass through the cell. A cell on a side path with slack to spare is then refused for a room that its own path does not use up. Holding the cost against the larger of the endpoint's slack and the slack through the cell would still be a safe bound, but it is not what the specification states, and it was not tried.

## Not checked

The budget never bound here, and the full router, where it would (7,856 trials against 18,262 swaps waiting in the release run), was not run, because a full-size tool run needs about 36 GB. Phase 1 was not exercised with a kept batch, and its screening budget and round planning still read the clock, although neither bound these runs.
