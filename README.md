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

The test command is `make test`, which CI runs through `.ci/run` with `make -k -j 8`. Each step waits only for the steps whose products it reads, and CI prints each step's start, end and time:

| Step | Waits for | Content |
|---|---|---|
| `bars-selftest` | | the bar comparison's self-test |
| `check-frozen` | | the router block's frozen sources, constraints, flow settings and limits are unchanged |
| `router-reduced-start` | | the reduced router through the stock flow |
| `router-reduced-start-signoff` | `router-reduced-start` | its sign-off in a fresh process |
| `router-reduced-recover` | `router-reduced-start-signoff` | the tool with one reroute round, sign-off of the result (timing, layout and the equivalence proof against the synthesized netlist) and the release bars |
| `faults` | `router-reduced-start` | the planted faults, one of which sign-off's SDC check catches on the reduced start |
| `small-block` | | the small block through the stock flow, with cut-down Liberty for the unit tests |
| `unit` | `small-block` | the unit tests. A failure fails the run unless it is a listed miss |

The reduced router's chain gets two thirds of the cores and the rest share the others.

## Full-size runs

These are make targets run outside CI. `make router-start` rebuilds the full-size router start from committed files, `make router-start-signoff` signs it off, `make router-noise` measures its reroute noise, and `make router-recover` runs the tool on it and judges the result against the start with `scripts/compare_bars.tcl`. `make release` runs all of these for both router blocks from an empty build folder, then every sign-off check on the full router's start and result (`make release-full-signoff`), and writes `build/release/summary.md`, failing on any missing step, bar line or figure.

The user guide for a block owner is `doc/user_guide.rst`.

## Status

The figures here come from the runs recorded in `runs/`: the reduced router's tool runs at commits 72b735f and b685bb2, the full-size start at commit 7b0be35, whose files are unchanged since, its noise run at commit 43c71a3, and the tool's end-to-end run on it at commit 3b202cb.

| Block | Start | Tool result, judged by sign-off in a fresh process |
|---|---|---|
| Reduced router (6,268 placed cells, two SRAMs, 65.0%) | 7.7% setup slack at 1.3 ns, 8,197.7 nW of cell leakage (`runs/router-reduced.md`), reroute noise measured (`runs/router-noise.md`) | leakage 27.2% below the start, no endpoint worse than allowed, no new limit violation or router marker, same area, netlist proved equal (`runs/recover-reduced.md`) |
| Full-size router (37,074 placed cells, twelve SRAMs, 64.3%) | 4.3% setup slack at 1.3 ns, 68,026.6 nW of cell leakage, 76% of it LVT (`runs/router-start.md`), reroute noise measured (`runs/router-noise.md`) | leakage 21.5% below the start (68,026.6 to 53,407.6 nW), no endpoint worse than allowed, slew violations fewer and no new router marker, same area, netlist proved equal; Vt swaps only, since phase 1's one batch failed on hold (`runs/recover-full.md`) |

Met: the release target. On the full-size router start the tool ran end to end with one reroute round in 84 minutes (commit 3b202cb), and sign-off in a fresh process measured a cut of 21.49% with all four bars met and the netlist proved equal (`runs/recover-full.md`). On the reduced router all four bars were met in hand runs (25.2% and 27.2%) and in clean-clone runs of `.ci/run` at commits 72b735f (26.5%, 81 minutes), b685bb2 (27.1%, 76 minutes) and 3b202cb (86 minutes on a machine shared with the full-size run). Open: the items below, chiefly phase 1, which has kept no move on either block, and the register swaps lost to moving port budgets.

## Known issues

This is the one list of what is unmet, failing, skipped or weak.

1. The full-size result rests on one end-to-end run with one reroute round (commit 3b202cb), not the three rounds that `make router-recover` runs by default; a three-round run has not been made. Two earlier full-size runs stopped, one in screening without a time budget and one on an internal error in limit blame, and both faults were fixed before this run (`runs/recover-full.md`).
2. The full-size start's worst setup slack is 4.3% of the period in func and 4.7% in bringup, under the requirements' window of 5 to 10%. Narrowing the core from 120 to 111 um to reach about 65% utilization cost 27 ps, and detailed routing lost 15 ps against global route where the reduced block had gained. A longer period would need the whole flow again (about three hours), and the period was chosen once.
3. Sign-off fails the full-size start on two checks that the tool carries over unchanged: 88 to 102 pins over the 320 ps slew limit after detailed routing, which the stock flow does not repair, and a core_clk port skew of 86 ps against 65 ps in bringup (`runs/router-start.md`). Sign-off fails the full-size result on the same two checks: 76, 52 and 99 slew pins at SS, TT and FF (88, 71 and 102 at the start, same worst pin) and the same port skew (`runs/recover-full.md`).
4. The reduced router synthesizes to 5,590 cells, 2.8 times the planned 2,000, because a five-port router with its network interface and two crossings needs about 950 flip-flops even at 16-bit flits. Its flow takes about 35 minutes, and a clean-clone CI run takes 74 to 86 minutes against the twenty aimed at (well inside the 180-minute limit).
5. One unit test fails and stays in as a listed miss (`tests/unit/known_misses.tsv`, which the runner prints with each run): `families-leakage-as-signoff`, because the family table gives the ICG cells 13 to 15% less leakage than OpenSTA (all of them are don't-use). `bad-netlist-with-physical-cells` failed until the netlist check learned to accept taps, fill and decap, and passes now.
6. The unit suite took 12 minutes (17 on a more loaded machine) against an aim of about two, mostly in the tool runs on the small block (each step reloads 33 Liberty files, and an ECO detailed route took 150 to 420 s).
7. Phase 1 is slow. A full-size screening trial takes about 2 s, so its 10-minute budget timed 306 of 3,638 candidate moves and rejected 3,219 as `screening_budget`. The one full-size reroute round took 29 minutes, 22 of them in detailed routing of 27 moves. On the reduced router, screening took 66 to 463 s and each reroute round 7 to 11 minutes.
8. Phase 1 kept no move on either block. On the full router its one batch of 27 moves failed on hold: a bringup/fast endpoint that met at the start fell to -0.04 ps (WNS 0.48 ps at the start), SRAM write-data pins lost 0.1 to 0.3 ps of hold slack, and endpoints that no move reached lost up to 2.33 ps through the reroute alone (`runs/recover-full.md`). On the reduced router: Its one round failed on worst slack, by 0.31 ps in func/slow setup on the first start and by 0.01 ps in func/fast hold on the 65% start, where the measured WNS shift is 0.00 ps, and on the 65% start also on nine new router markers. CI allows no retry. The whole saving there came from Vt swaps.
9. Register Vt swaps are mostly lost. On the full router 6,188 candidates on clocked cells stayed at their start Vt as `port_reference`, and LVT cells still hold 79% of the result's leakage. Sign-off sets the router's port budgets from the register nearest each clock's mean arrival, and register swaps move that pick, so the Vt phase sets the port delays again and, when repair cannot settle the moved budgets, takes back every register swap (specification, section Operation). On the reduced router this happened in the first batch, and the sign-off cut fell from 58.4% (with bar 2 failed by 0.01 ps beyond the noise) to 27.2% with every bar met (`runs/recover-reduced.md`). Registers hold 42% of that start's leakage. A better fix would keep the pick in place or judge port paths against the moved budgets, and neither is built.
10. `tests/unit/ports.test` was written together with the port budget code. `tests/unit/ports_spec.test` was written apart from it, from the specification, and found two faults that were then fixed: output budgets took the reference arrival on the wrong edges, and budgets were measured before the derates. Neither file covers a change of reference pick or the take-back of register swaps, which rest on phase 2's state.
11. The Vt phase took 23 minutes on the full start, against 20 estimated, after a fix: it had asked after every swap whether the cell was clocked, which brought the clock arrivals up to date each time and took 50 minutes before the first repair round (`runs/recover-full.md`). On the reduced router it took 16 minutes, mostly in one-at-a-time trials of about 0.3 s and in setting the port delays again. On the full start no one-at-a-time trial ran, because the phase's 15-minute budget for them had passed before the batches ended.
12. The screening estimate was up to 13.46 ps optimistic for setup on the reduced router, where the plan assumed a few ps. The guard band was raised to 14.0 ps for setup and 3.5 ps for hold, which also lifts the floor of the Vt phase.
13. The tool guards the slow and fast corners only. Sign-off also times the typical corner, and the bar comparison prints its slacks without judging them.
14. The tool's own timing of port paths still differs from sign-off's. On the reduced start its table agrees with sign-off's within 0.005 ps at every internal endpoint, and at the ports within 5.6 ps, where it was 34.6 ps pessimistic at outputs before the edge fix. The largest differences are at the fast corner's outputs, pessimistic for hold and optimistic for setup (where slack is over 800 ps), and we have not found their cause. The flow helper `endpoint_slacks.tcl`, which picks each port budget's reference register over every scene of its session, strays in both directions at bringup's ports (`runs/router-start.md`). The bars use sign-off's own endpoint slacks.
15. OpenSTA's `max_fanout_violation_count` crashes, so the fanout limit is checked on the nets that a move touches only.
16. The DRT-1231 retry of the ECO route has been exercised only in a simulated case, never in a real run.
17. The synchronizer rule protects more than it must: read-side FIFO flops that capture the other domain's data through logic (84 on the reduced router) and flops reached through single-input cells after a synchronizer.
18. The small block's noise figures are test inputs made up for the unit tests, not measured.
19. Sign-off's function and logic checks (coverage, mutants, gate simulation, crossings, structure) and the decks (DRC, LVS) have not been run on the router block; routine runs use `--only timing,layout`.
20. The tool's own leakage figures differ from sign-off's on the full router: 64,777.2 to 50,362.0 nW (22.25%) against sign-off's 68,026.6 to 53,407.6 nW (21.49%). The cause has not been looked into; item 5 is a different and smaller gap, in the family table's figures for ICG cells. The bars use sign-off's figures.
