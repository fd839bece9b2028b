# witney-pwr

`recover_leakage` cuts the standard-cell leakage of an ASAP7 block after detailed routing and extraction. It times the block in every mode at the slow and fast corners at once, and spends the slack that the routed wires no longer need on higher-Vt variants, smaller drives and the removal of buffers and hold cells that routed delay has made pointless. It runs inside OpenROAD and uses its timer, database, legalizer, router and OpenRCX, but makes every decision itself. The specification is `doc/specification.rst`, and `doc/design_review.rst` keeps the review of the plan with the test or run that covers each finding.

## Using the tool

```
tool/recover_leakage -config BLOCK.cfg -out DIR [-rounds N] [-threads N] [-phases {1 2 3}] [-keep_work]
tool/replay_changes  -config BLOCK.cfg -changes DIR/changes.tcl -out DIR2
```

The block configuration is a Tcl file of `set` commands: the routed database and its Verilog, one SDC per mode, the Liberty sets of the slow, typical and fast corners, the extraction rules, the don't-use list, keep patterns, and the block's measured reroute noise. `tests/cases/router/recover.cfg` is a complete example. Each step runs in a fresh OpenROAD process, and the run leaves in `DIR`:

| File | Content |
|---|---|
| `changes.tcl` | the kept changes in order, headed by a fingerprint of the start database, for `replay_changes` |
| `final.odb`, `final.def`, `final.v` | the edited block, written before its last extraction |
| `parasitics/CORNER.spef` | the last extraction |
| `candidates.tsv` | every candidate with its move, outcome and reason, and the view and slack that decided |
| `summary.txt` | leakage, area, WNS and TNS per view, limit violations, router DRC count, rounds, back-outs and step times |

Bad or unsupported input stops the run with one message and exit code 2 before anything is written.

## Repository

| Folder | Content |
|---|---|
| `tool/` | the driver, the step scripts and the Tcl library (namespace `rl`) |
| `tests/unit/` | tcltest files, run inside OpenROAD by `tests/unit/run.tcl` |
| `tests/cases/small/` | the small two-clock block and hand-written netlists for the unit tests |
| `tests/cases/router/` | the router test block: RTL, bench, flow settings, SDCs, tool configurations, noise figures |
| `tests/cases/bars/` | inputs of the bar comparison's self-test |
| `signoff/` | sign-off configurations and limits of the router block |
| `scripts/` | the bar comparison, flow helpers and the planted-fault scripts |
| `faults/` | the planted-fault table |
| `runs/` | records of the runs that decided something |
| `mk/` | make targets by area, included by the top `Makefile` |

`build/` holds every product and is not committed. Flow stages rerun only when the content of their inputs changes.

## Tests

The test command is `make test`, which CI runs through `.ci/run`. It runs, in this order:

1. the bar comparison's self-test (`make bars-selftest`),
2. the check that the router block's frozen sources, constraints, flow settings and limits are unchanged (`make check-frozen`),
3. the reduced router through the stock flow (`make router-reduced-start`) and its sign-off (`make router-reduced-start-signoff`),
4. the tool on the reduced router with one reroute round, sign-off of the result in a fresh process (timing, layout and the equivalence proof against the synthesized netlist) and the release bars (`make router-reduced-recover`),
5. the planted faults (`make faults`),
6. the unit tests, after building the small block (`make unit`). A failure fails the run unless it is a listed miss.

## Full-size runs

These are make targets run outside CI. `make router-start` rebuilds the full-size router start from committed files, `make router-start-signoff` signs it off, `make router-noise` measures its reroute noise, and `make router-recover` runs the tool on it and judges the result against the start with `scripts/compare_bars.tcl`.

## Status

The figures here come from the runs recorded in `runs/`: the reduced router's tool runs at commits 72b735f and b685bb2, and the full-size start at commit 7b0be35, whose files are unchanged since, and its noise run at commit 43c71a3.

| Block | Start | Tool result, judged by sign-off in a fresh process |
|---|---|---|
| Reduced router (6,268 placed cells, two SRAMs, 65.0%) | 7.7% setup slack at 1.3 ns, 8,197.7 nW of cell leakage (`runs/router-reduced.md`), reroute noise measured (`runs/router-noise.md`) | leakage 27.2% below the start, no endpoint worse than allowed, no new limit violation or router marker, same area, netlist proved equal (`runs/recover-reduced.md`) |
| Full-size router (37,074 placed cells, twelve SRAMs, 64.3%) | 4.3% setup slack at 1.3 ns, 68,026.6 nW of cell leakage, 76% of it LVT (`runs/router-start.md`), reroute noise measured (`runs/router-noise.md`) | no result: both runs stopped (`runs/recover-full.md`) |

Met: on the reduced router, all four bars of the requirements, with sign-off's equivalence proof, in hand runs (25.2% and 27.2%) and in clean-clone runs of `.ci/run` at commits 72b735f (26.5%, 81 minutes) and b685bb2 (27.1%, 76 minutes). Open: a full-size result, so the release target of a 15% cut on the router block is neither met nor judged yet.

## Known issues

This is the one list of what is unmet, failing, skipped or weak.

1. The tool has produced no result on the full-size router start, so no full-size leakage saving is claimed and the release target is open. The end-to-end run was stopped after 57 minutes of phase 1 screening, and a run without phase 1 stopped after an hour in the Vt phase with an internal error: 24 pins that violated the slew limit at the start got slightly worse through swaps upstream of their nets, and repair blamed only swaps on the failing net (`runs/recover-full.md`). Limit blame now searches the nets upstream of the driver too (`blame.test`), but the full block has not been run again with it.
2. The full-size start's worst setup slack is 4.3% of the period in func and 4.7% in bringup, under the requirements' window of 5 to 10%. Narrowing the core from 120 to 111 um to reach about 65% utilization cost 27 ps, and detailed routing lost 15 ps against global route where the reduced block had gained. A longer period would need the whole flow again (about three hours), and the period was chosen once.
3. Sign-off fails the full-size start on two checks that the tool carries over unchanged: 88 to 102 pins over the 320 ps slew limit after detailed routing, which the stock flow does not repair, and a core_clk port skew of 86 ps against 65 ps in bringup (`runs/router-start.md`).
4. The reduced router synthesizes to 5,590 cells, 2.8 times the planned 2,000, because a five-port router with its network interface and two crossings needs about 950 flip-flops even at 16-bit flits. Its flow takes about 35 minutes, and a clean-clone CI run takes 76 to 81 minutes against the twenty aimed at (well inside the 180-minute limit).
5. One unit test fails and stays in as a listed miss (`tests/unit/known_misses.tsv`, which the runner prints with each run): `families-leakage-as-signoff`, because the family table gives the ICG cells 13 to 15% less leakage than OpenSTA (all of them are don't-use). `bad-netlist-with-physical-cells` failed until the netlist check learned to accept taps, fill and decap, and passes now.
6. The unit suite took 12 minutes (17 on a more loaded machine) against an aim of about two, mostly in the tool runs on the small block (each step reloads 33 Liberty files, and an ECO detailed route took 150 to 420 s).
7. Phase 1 is slow. On the reduced router, screening took 66 to 463 s and each reroute round 7 to 11 minutes. On the full start the screening ran 57 minutes without finishing, and the end-to-end run was stopped there (`runs/recover-full.md`), so the tool has not run end to end at full size. Screening has no time budget.
8. Phase 1 kept no move on the reduced router. Its one round failed on worst slack, by 0.31 ps in func/slow setup on the first start and by 0.01 ps in func/fast hold on the 65% start, where the measured WNS shift is 0.00 ps, and on the 65% start also on nine new router markers. CI allows no retry. The whole saving there came from Vt swaps.
9. Register Vt swaps are mostly lost. Sign-off sets the router's port budgets from the register nearest each clock's mean arrival, and register swaps move that pick, so the Vt phase sets the port delays again and, when repair cannot settle the moved budgets, takes back every register swap (specification, section Operation). On the reduced router this happened in the first batch, and the sign-off cut fell from 58.4% (with bar 2 failed by 0.01 ps beyond the noise) to 27.2% with every bar met (`runs/recover-reduced.md`). Registers hold 42% of that start's leakage. A better fix would keep the pick in place or judge port paths against the moved budgets, and neither is built.
10. `tests/unit/ports.test` was written together with the port budget code. `tests/unit/ports_spec.test` was written apart from it, from the specification, and found two faults that were then fixed: output budgets took the reference arrival on the wrong edges, and budgets were measured before the derates. Neither file covers a change of reference pick or the take-back of register swaps, which rest on phase 2's state.
11. The Vt phase took 16 minutes on the reduced router's 6,268 cells, mostly in one-at-a-time trials of about 0.3 s and, since the port budget fix, in setting the port delays again (about 15 s each time), which would not fit the budget's 20 minutes at full size. On the full start it took 47 minutes before its first repair round and about 2.5 minutes for each round after.
12. The screening estimate was up to 13.46 ps optimistic for setup on the reduced router, where the plan assumed a few ps. The guard band was raised to 14.0 ps for setup and 3.5 ps for hold, which also lifts the floor of the Vt phase.
13. The tool guards the slow and fast corners only. Sign-off also times the typical corner, and the bar comparison prints its slacks without judging them.
14. The tool's own timing of port paths still differs from sign-off's. On the reduced start its table agrees with sign-off's within 0.005 ps at every internal endpoint, and at the ports within 5.6 ps, where it was 34.6 ps pessimistic at outputs before the edge fix. The largest differences are at the fast corner's outputs, pessimistic for hold and optimistic for setup (where slack is over 800 ps), and we have not found their cause. The flow helper `endpoint_slacks.tcl`, which picks each port budget's reference register over every scene of its session, strays in both directions at bringup's ports (`runs/router-start.md`). The bars use sign-off's own endpoint slacks.
15. OpenSTA's `max_fanout_violation_count` crashes, so the fanout limit is checked on the nets that a move touches only.
16. The DRT-1231 retry of the ECO route has been exercised only in a simulated case, never in a real run.
17. The synchronizer rule protects more than it must: read-side FIFO flops that capture the other domain's data through logic (84 on the reduced router) and flops reached through single-input cells after a synchronizer.
18. The small block's noise figures are test inputs made up for the unit tests, not measured.
19. Sign-off's function and logic checks (coverage, mutants, gate simulation, crossings, structure) and the decks (DRC, LVS) have not been run on the router block; routine runs use `--only timing,layout`.
