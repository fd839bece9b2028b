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
| `logs/` | each step's log and status file |

Bad or unsupported input stops the run with one message and exit code 2 before anything is written.

## Repository

| Folder | Content |
|---|---|
| `tool/` | the driver, the step scripts and the Tcl library (namespace `rl`) |
| `tests/unit/` | tcltest files, run inside OpenROAD by `tests/unit/run.tcl` |
| `tests/cases/small/` | the small two-clock block and hand-written netlists for the unit tests |
| `tests/cases/divclk/` | a hand-written block with a clock divided by two and a test mode that bypasses the divider, placed and routed by its own script |
| `tests/cases/refpin/` | a hand-written block that sends its divided or bypassed clock out through a port, which its SDCs name as the host port budgets' reference pin, placed and routed by its own script |
| `tests/cases/router/` | the router test block: RTL, bench, flow settings, SDCs, tool configurations, noise figures |
| `tests/cases/router-drop/` | the router after a netlist drop: its changed RTL, bench, design file and flow configuration, tool configuration, start figures and noise |
| `tests/cases/scratchpad/` | the scratchpad test block: RTL, bench, flow settings, SDCs, tool configuration, start figures and noise |
| `tests/cases/bars/` | inputs of the bar comparison's self-test |
| `signoff/` | sign-off configurations and limits of the test blocks |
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
| `drc-compare-selftest` | | the whole-die DRC comparison on written tables |
| `check-frozen` | | the frozen sources, constraints, flow settings and limits of the router, the dropped router and the scratchpad are unchanged |
| `scratchpad-bench` | | the scratchpad's testbench, four Verilator smoke runs (traffic and resets, divider on and bypassed), about a minute |
| `router-bench` | | the router testbenches in Verilator for the full, dropped and reduced router: a traffic run, a resets run and the four rate runs each, about a minute |
| `reset-check` | | the reset-assertion check on the RTL of all four blocks: no register, memory or macro input that an asynchronously asserted reset moves between clock edges without clearing it, but the waived ones (each block's `reset-waivers.tsv`, with reasons), about 12 s |
| `router-reduced-start` | | the reduced router through the stock flow |
| `router-reduced-start-signoff` | `router-reduced-start` | its sign-off in a fresh process |
| `router-reduced-start-figures` | `router-reduced-start-signoff` | the rebuilt start's sign-off figures equal the committed ones, since its committed noise belongs to that layout alone |
| `router-reduced-recover` | `router-reduced-start-signoff` | the tool with one reroute round, sign-off of the result (timing, layout and the equivalence proof against the synthesized netlist) and the release bars |
| `faults` | `router-reduced-start` | the planted faults, one of which sign-off's SDC check catches on the reduced start |
| `small-block` | | the small block through the stock flow, with cut-down Liberty for the unit tests |
| `unit` | `small-block` | the unit tests. A failure fails the run unless it is a listed miss |

The reduced router's chain gets two thirds of the cores and the rest share the others.

## Full-size runs

These are make targets run outside CI. Each full-size block has the same chain of targets: `-start` rebuilds its start from committed files through the stock flow, `-start-signoff` signs it off in a fresh process, `-noise` measures its reroute noise, `-start-check` holds the rebuilt start's sign-off figures and noise to the committed ones, and `-recover` runs the tool on it and judges the result against the start with `scripts/compare_bars.tcl`. The blocks are the router (`make router-start` and so on), the router after a netlist drop (`make router-drop-start` and so on, with `make router-drop-pins` comparing its die and pins with the first start's, `runs/router-drop-start.md`) and the scratchpad (`make scratchpad-start` and so on, `runs/scratchpad-start.md`). `make release` runs every chain from an empty build folder: the four starts side by side, each with the cores it was frozen with, the reduced router's whole chain beside them, and then the three full-size tool passes side by side with five cores each, at most two of them at once in a step that routes or checks the routing (`RL_STEP_SLOTS`, user guide), with every sign-off check on the full router's start and result (`make release-full-signoff`). It writes `build/release/summary.md` and fails on any missing step, bar line or figure, or on a rebuilt start that differs from its committed figures. `make router-drc-whole` runs the flow's DRC deck on every window of the full router's start and result (sign-off samples a fifth of them) and fails if the result has a rule with more markers than the start or a marker where the start has none (`runs/drc-whole.md`). A start's sign-off and noise steps run again only when the content of what they read changes (the start's own stamp, the sign-off configurations and scripts, the block's RTL, bench, design files and flow settings, and sign-off's version), so a release after a tool change reuses them. A `-recover` target likewise skips the tool run and the result's sign-off when the start, its sign-off, the tool's files, the configuration, the noise table, the rounds and sign-off's version are unchanged since they last ran, and always compares and judges again.

The user guide for a block owner is `doc/user_guide.rst`.

## Status

Every test block was laid out again from the RTL of commit df03a85, which mends two reset faults: a core reset moved the router's injection FIFO write port between clock edges, and the scratchpad's host port could take an access after the bank side had entered reset (`runs/reset-mends.md`). The new starts were signed off in a fresh process, and their sign-off figures and reroute noise are committed (`runs/starts-reset.md`). The tool on the reduced router, in a clean-clone CI run at commit cab8d04 (`runs/recover-reduced.md`), fell by 54.76% (8,785.2 to 3,974.2 nW) with all four bars met, the whole run taking 3,121 s. The tool has not run on the new full-size starts (item 49). On the layouts built from the RTL of commit 0c7d499 it fell by 22.87% on the dropped router with all four bars met (`runs/router-drop-recover.md`) and by 9.71% on the full router, missing bar 1 (`runs/recover-full.md`, item 42). Every tool result below the first table, and every figure in the known issues that names an earlier run, is of earlier layouts.

| Block (layout of commit df03a85) | Placed cells, utilization | Setup slack at the slow corner | Cell leakage | Sign-off misses of the start |
|---|---|---|---|---|
| Full router, twelve SRAMs | 38,476, 65.3% | 120.2 ps (9.2%) in func, 120.8 ps in bringup | 68,103.9 nW | slew pins, bringup's core_clk port skew |
| Router after a netlist drop | 38,327, 65.3% | 119.7 ps (9.2%) in func, 122.6 ps in bringup | 68,431.4 nW | slew pins, bringup's core_clk port skew |
| Scratchpad, eight SRAMs | 29,583, 64.1% | 71.8 ps (5.5%) in func, 99.5 ps in test | 39,238.0 nW | slew pins, test mode's clk port skew, hold by 0.31 ps at one SRAM data pin at the fast corner |
| Reduced router, two SRAMs | 6,577, 66.7% | 100.5 ps (7.7%) in func, 96.8 ps in bringup | 8,785.2 nW | none (timing and layout checks) |

Release 1.0 was made at commit 1f5ce3b on the earlier layouts. Its release run (`make release` in a clean checkout, the fifth attempt in `runs/release.md`) met all four bars on both router blocks, judged by sign-off in a fresh process: the full router's standard-cell leakage fell by 27.84% (68,319.8 to 49,301.1 nW, tool pass 6,711 s) and the reduced router's by 44.39%, with no endpoint worse than the noise allows, no new limit violation, router marker or DRC marker, and area 0.08% smaller. With the second release's code, on the earlier layouts: the scratchpad met every bar at 37.53% (39,435.5 to 24,633.4 nW, commit 805f157, `runs/scratchpad-recover.md`); the full router's Vt and final steps, rerun from a stalled pass, gave 14.40% with bar 1 missed (`runs/recover-full.md`); the dropped router has no result (`runs/router-drop-recover.md`); the reduced router gave 37.67% in a clean-clone CI run at commit 89af26c (`runs/recover-reduced.md`).

Met: starts inside the requirements' slack window in every mode, for every layout so far; the earlier full router start rebuilt exactly from committed files; every phase 1 candidate screened on the full router, and phase 1 keeping moves there; ECO routes that change only the nets their batch destroyed; the whole tool pass in 112 minutes on the earlier full router of 37,075 cells, which is not the required block size (item 48); all four bars on both router blocks at release 1.0 and on the scratchpad with the second release's code; the whole sign-off of the earlier full router's start and result; the test blocks' specifications, RTL and benches, with the rate and reset faults mended and each shown by a run that fails on the old RTL; the tool's start tables equal to sign-off's at every endpoint to 0.001 ps on the earlier full router, dropped router and scratchpad. Met on the layouts of commit df03a85: all four bars on the reduced router; on those of commit 0c7d499, all four bars on the dropped router. Open: the tool on the new full-size starts (item 49), bar 1 on the full router (item 42), `make release` at the current layouts, and the items below.

## Known issues

This is the one list of what is unmet, failing, skipped or weak.

1. The release took five attempts (`runs/release.md`). The first missed bar 2 by 0.002 ps of hold WNS (commit b388d84, two-decimal tables), the second stopped in the Vt phase (commit 0b124c0, item 4), the third missed bar 1 at 14.68% (commit 4158859, the one-at-a-time pass never ran), and the fourth met every bar at 27.97% but ran at two commits (6966070 and 9b1892b). The fifth, at commit 1f5ce3b, is the release.
2. The Vt phase's one-at-a-time pass is budgeted in trials (`vt_trials`, by default 7,856 on the full router), with the wall-clock limit kept only as a guard. On the full router and the scratchpad the guard, not the budget, ended the pass (items 39 and 42), so no full-size result yet shows the reproducible pass. In release 1.0's run, where the pass ran until the time left in `total_minutes`, it tried 7,079 of 18,262 waiting swaps in 45 minutes and kept 4,084. On the reduced router two runs at 4 threads and two at 2 threads from one start database wrote the same change list and candidate table (`runs/vt-reproducible.md`), but there the phase 1 batch was backed out, so the kept database was the start itself. Phase 1 still depends on wall time through its screening budget (`screening_minutes`) and its round planning (`total_minutes`).
3. Route time does not follow batch size. The release run's reroute rounds of 48, 7 and 1 moves took 591, 453 and 459 s of routing (500, 386 and 384 s of it detailed routing), because the router's pin access and its first passes visit the whole die. Each round changed the wires of its destroyed nets only.
4. With every check at 0.00005 ps, the release run's second attempt stopped in the Vt phase on 18 SRAM address endpoints whose losses no swap on their worst paths explained. The likely cause was worked out but not measured: OpenSTA keeps times as single-precision floats, whose spacing near 1 ns is 0.00011 ps, more than that resolution, so a swap anywhere upstream can move a slack by one step. Only the endpoints near a view's WNS bound, with the WNS and TNS rules, are now held to 0.00005 ps, and near a WNS bound at 1 ns the same one-step changes could still refuse a swap.
5. Sign-off fails the full-size start, and the tool's result, on two checks that the tool carries over: pins over the 320 ps slew limit after detailed routing, which the stock flow does not repair (87, 65 and 80 at SS, TT and FF at the start, 81, 53 and 74 in the result), and a core_clk port skew of 86 ps against 65 ps in bringup (`runs/router-start.md`, `runs/signoff-whole.md`). Every other check of the whole sign-off passed on both, DRC (markers equal rule by rule, on 36 of the die's 180 windows, which is sign-off's sampling) and LVS (metal traced to the cells' pins, since the kit has no LVS deck) among them. `runs/signoff.csv` holds rows for the full router only, so a whole sign-off of the reduced router would fail `record`.
6. Batches survive the zero WNS noise only because rule 2 now also fences the reroute region of every noise-exposed path (`noise_region`). It kept out 1,760 to 1,785 of the full router's screened moves in the release attempts, and every round passed. The other cause of the earlier failures is not covered: a reroute that changes coupling to clock leaf wires can move a port budget's reference pick (0.064 ps in round 3 of the run at commit 4b5c227), and no local fence stops that.
7. The reduced router synthesizes to 5,590 cells, 2.8 times the planned 2,000, because a five-port router with its network interface and two crossings needs about 950 flip-flops even at 16-bit flits. CI runs its independent steps side by side. The clean-clone run at commit 3319d3b, on an otherwise idle machine, took 1,434 s (24 minutes) against the twenty aimed at (well inside the 180-minute limit). The reduced router's chain is the whole run: its flow took 641 s, its sign-off 70 s and the tool with the result's sign-off 722 s, while the small block and the unit tests (200 s) ran beside them. In the tool's 678 s, the one round's route took 103 s (item 3) and the Vt phase tried every one of its waiting swaps. The latest clean-clone run, at commit d4f7ddd with the second release's tool changes and the scratchpad bench, passed in 2,422 s on a machine loaded by full-size sign-off and noise runs, its reduced flow taking 1,424 s against 641 s idle. The run at commit 89af26c passed in 2,256 s at the lowest priority beside two full-size tool passes (reduced flow 1,192 s, `runs/recover-reduced.md`). Neither was repeated on an idle machine.
8. Two unit tests fail and stay in as listed misses (`tests/unit/known_misses.tsv`, which the runner prints with each run): `families-leakage-as-signoff`, because the family table gives the ICG cells 13 to 15% less leakage than OpenSTA (all of them are don't-use), and `sram-s1-hold-slack`, because a kept batch's reroute lowers hold slack at SRAM output endpoints of the small block by 0.01 to 0.02 ps, which the batch rule allows as noise and the test does not. Three tests of the divided-clock case that were listed (`generated_model-start-output-slacks-fast`, `divclk-start-budgets-generated` and `divclk-start-budgets-other`) pass since the parasitics are read again after the SDCs (item 15). The `divclk` tests were written apart from the code, from the specification, as were the tests of the Vt pass's budget (`vt_budget.test`) and stale keep patterns (`bad_keep.test`); `generated_model.test` was written with the code.
9. Screening is not yet fast per trial. Every full-size candidate is decided within the budget because the batch rules keep most moves out before their trial, but a trial still costs 260 to 380 ms on the reduced router, nearly all of it the timer's incremental update of the move's fan-out cone. A removal trial's undo also does not restore the merged nets' parasitics exactly (4.27 fF, 601.5 ohm, 19.95 fF became 3.63 fF, 618.4 ohm, 19.44 fF in one case), so later trials in the same screening see slightly different parasitics.
10. Phase 1 saves little, because the hold cells are already RVT (1,202 of them, 0.13% of the start's leakage). The release run's first attempt removed 42 hold cells in its first round, 6 in its second and one in its third, with 4 input buffers, and downsized 3 buffers; the other 2,608 removal and downsizing rows of `candidates.tsv` stayed, 1,910 of them for the batch rules (`batch_margin`), 569 for reaching SRAM hold endpoints (`sram_path`), 118 for timing and 11 for the round limit.
11. The one repair of new router markers (rerouting the nets they name with the same pass limit) did not clear them in either real case: on the reduced router nine markers on one merged net stayed, and on the full router's first round at commit 4b5c227 the repair took 491 s. No release round made a new marker.
12. Register Vt swaps rest on an exact model of sign-off's port-budget reference pick, verified against a fresh measurement at every batch end. In the release run the signed-off result kept 410 swaps of clocked cells (1,822.2 nW by the tool's figures) after steering took back 3,986, whose reason is `port_reference`, so LVT cells still hold 79.9% of the result's leakage.
13. The screening estimate was up to 13.46 ps optimistic for setup on the reduced router, where the plan assumed a few ps. The guard band is 14.0 ps for setup and 3.5 ps for hold, which also lifts the floor of the Vt phase.
14. The tool guards the slow and fast corners only. Sign-off also times the typical corner, and the bar comparison prints its slacks without judging them.
15. The tool's own timing of port paths differed from sign-off's by up to 5.6 ps on the reduced start. Since the fixes of item 37, the start tables of the full router and the scratchpad, rebuilt in the release checkout, equal sign-off's at all 64,640 and 43,568 endpoints to 0.001 ps (their tool passes' start steps at commit 805f157); the reduced start was not compared. The flow helper `endpoint_slacks.tcl` strays in both directions at bringup's ports (`runs/router-start.md`). The bars use sign-off's own endpoint slacks. On the divided-clock case the start's output port slacks at the fast corner were 1.1 to 1.7 ps off a fresh load, because the first timing update, made while the first mode's budgets are measured, reduced every scene's parasitics before the other modes' SDCs set their output loads, and OpenSTA kept the reduced nets. Every step now reads the parasitics again once all SDCs are read, and those slacks equal a fresh load's. The second read's time and memory at full size are in the scratchpad's and the routers' tool records.
16. OpenSTA's `max_fanout_violation_count` crashes, so screening checks the fanout limit on the nets that a move touches only.
17. The DRT-1231 retry of the ECO route, with its clock-net rule, has been exercised only on written log lines, never in a real run.
18. The synchronizer rule protects more than it must: read-side FIFO flops that capture the other domain's data through logic (84 on the reduced router) and flops reached through single-input cells after a synchronizer.
19. The small block's noise figures are test inputs made up for the unit tests, not measured, and its measured noise is zero.
20. The tool's leakage sums equal sign-off's only when the configuration names sign-off's workload activity (`activity`). Without it they are 5.0% under on the reduced start and were 4.8% under on the first full start, because sign-off weighs each Liberty leakage state at the workload's pin duties (specification, section Leakage figures). Phase 1 still ranks moves by a lone instance's figure at duties of 0.5.
21. The start's TNS in the tool's tables is summed from four-decimal endpoint slacks and compared with an unrounded TNS at 0.00005 ps, in the batch rule and in phase 3. On a block with negative endpoints and no TNS noise the rounding of many slacks can exceed that, so a run that keeps no move could fail phase 3; the router has no negative endpoint, and this was not tried on the small block since the change.
22. `-phases 1` alone, and `-phases 2` without phase 3, stop with "vt holds no database" after their work is done.
23. The tool's start step and each ECO route step peaked at 35.7 to 36.4 GB on the full router, where the flow's own detailed route peaks at 14.9 GB; the router's whole-die DRC check took the start step from 1.3 to 35.8 GB (`runs/tool-memory.md`). The tool now checks the die in parts. In the release checkout's pass at 5 threads the full router's start step peaked at 7,207 MB, the dropped router's at 7,017 MB and the scratchpad's at 8,933 MB, and the full router's route steps at 13,051 and 13,160 MB, under the flow's own detailed route (`runs/recover-full.md`). The final step of the full router was not reached there (the scratchpad's peaked at 9,102 MB), and no route step was measured at 12 threads after the change. The check takes about 2.5 times as long as before.
24. The batch rule's own endpoint limit, `min(s0, F) - n`, is always checked at 0.005 ps, even where that limit lies within 0.01 ps of the view's WNS bound: in a probe of `resolution.test`'s case an endpoint whose limit was 10.004 ps fell to 10.001 ps and the batch was kept. The WNS rule, at 0.00005 ps, still holds the bound, so the bars are not at risk, but the specification does not say which of the two the endpoint limit should follow.
25. A limit failure that the upstream search cannot place now takes back every swap in the failing pin's fan-in cone, clock network included. How much leakage that costs on the full router has not been measured.
26. Port budgets are measured, and their reference registers picked, once the whole SDC of a mode has been read. Sign-off measures the budgets at that point too, but picks the register as `at_mean_arrival` runs, so an SDC command after the budgets that changes which register lies nearest the mean would make the two picks differ. No test covers that case.
27. A generated clock's path is traced back from its source through the source cell and single-input cells only. A divider behind other logic is not found, so it stays a candidate and its generated clock keeps the domain of its declared master alone. Generated clocks and asynchronous clock groups are noted as the SDC creates them; `delete_generated_clock` and `unset_clock_groups` are not followed.
28. A swap of a cell on a constant net (a clock mux's select) makes OpenSTA propagate the clocks behind it again, and their latencies come out up to 0.000125 ps apart from before (4e-5 ps on the divided-clock case, 0.000125 ps on the clock-port case). The pick model measures the affected registers again, and the arrivals at named reference pins, so its check passes, but the tool's port budgets can then differ from a fresh load's by that much. For a short time (commits 8d9a117 to 89af26c) every swap of any cell with a constant pin measured every register of the model again. On the full router, whose bringup mode holds much logic constant, that kept the Vt phase's first repair in Tcl for over half an hour after its steering (the release checkout's router pass, `runs/recover-full.md`), and it slowed the scratchpad's repair rounds too. Now only a cell whose constant output reaches a cell with a clock on an input does that; no test checks that targeting on its own.
29. Refusal by estimate, as the specification states it, refuses many swaps that would pass. On the reduced router 523 of the 961 swaps refused with `timing_estimate` passed their trial when the pass was run without refusal, and the leakage cut fell from 44.38% in the release run to 38.14% (`runs/vt-reproducible.md`). The room is taken from each reached endpoint's worst slack, whose path often does not pass through the cell. A refusal that also counted the slack through the cell (the larger of it and the endpoint's slack) would still be safe; it was not tried, because it departs from the architecture's definition of room.
30. Sign-off fails the scratchpad's start on three checks (`runs/scratchpad-start.md`): 295, 157 and 212 pins over the slew limit at SS, TT and FF, hold misses below 1 ps at two requester inputs at the fast corner, and a port skew of 89 ps against 65 ps in test mode, where the host registers run on `clk` through the clock mux. The flow moves the divider's clock pin and the mux's `clk` input up the `clk` tree to clock the host registers at the bank registers' depth, but it judges that on placement parasitics at the tree step, and the mux input's target left out the 34 ps that the divider's own move had left, so sign-off finds the host side 122 ps behind in func. `runs/signoff.csv` has no scratchpad row, so its whole sign-off also fails `record`. The start built from the RTL of commit df03a85 fails slew (217, 117 and 131 pins at SS, TT and FF), test mode's clk port skew (84 ps) and hold by 0.31 ps at one SRAM write-data pin at the fast corner in both modes (`runs/starts-reset.md`).
31. The dropped router's start keeps the first start's ports but not their places: 575 of its 631 signal pins moved, because the frozen flow places pins after global placement from where the logic lands (`runs/router-drop-start.md`). `make router-drop-pins` fails on it for that reason.
32. Sign-off fails the dropped router's start on one hold endpoint in bringup at the fast corner (-0.519 ps at an input port, where the tree's skew rose to 138 ps) and on bringup's core_clk port skew at all three corners (110, 84 and 70 ps against 65), besides the slew pins after detailed routing (15, 9 and 46). The tool has not run on it yet. The start built from the RTL of commit df03a85 has no hold miss, and fails bringup's core_clk port skew (101, 80 and 67 ps) and slew (51, 27 and 47 pins at SS, TT and FF) (`runs/starts-reset.md`).
33. The second release's run has not been made. Its first run (`runs/release.md`, second release) rebuilt the four starts equal to their committed figures and noise and judged the scratchpad and the reduced router, but three full-size passes side by side at 5 threads with two step slots were slower than planned, the full router's pass stalled in its Vt phase on a fault since fixed (item 28), and the dropped router's pass was stopped before its first route. So the full router and the dropped router have no result with the second release's code, their leakage cut and run time under it are not measured, two full router runs from one start database have not been compared, and `make release` has not written its summary.
34. The fakeram7_128x64 has no write mask pins (its views have `clk`, `ce_in`, `we_in`, `addr_in`, `wd_in` and `rd_out` only), so the scratchpad writes a word with fewer than eight byte enables by read-modify-write, holding its bank for two cycles, where the plan has byte masks on writes (the scratchpad specification).
35. The flow runner's stage stamps now take the RTL from the configuration's `VERILOG_FILES`, so that one runner serves the router, its drop and the scratchpad. The router's and the drop's stamps are unchanged, but the scratchpad's start was built under the earlier stamp, which also hashed its SRAM simulation model, so `make scratchpad-start` in that build folder would build the start again. A release from an empty folder is not affected.
36. The full-size blocks' reroute noise is wide at single endpoints. On the layouts built from the RTL of commit df03a85 a reroute moved endpoints by up to 12.80 ps on the full router and 8.12 ps on the dropped router, both at slow-corner hold, and 15.88 ps on the scratchpad (func's fast-corner setup), and WNS by up to 0.21, 2.17 and 0.81 ps (`runs/starts-reset.md`). On the layouts built from the RTL of commit 0c7d499 a reroute with no cell change moved endpoints by up to 19.53 ps on the scratchpad, 18.37 ps on the dropped router and 5.37 ps on the full router, and setup WNS by up to 4.48 ps on the scratchpad and 3.63 ps on the full router (`runs/starts-mended.md`); on the earlier scratchpad layout it moved func's slow-corner setup WNS by 9.17 ps. The bars allow each result the same, as measured on its own layout. The largest shifts fall on the fan-out of one start point each, far from any limit: on the dropped router the endpoints behind input port `e_in_vc[0]` (up to 18.34 ps at func's fast corner, 310 to 811 ps of start slack), on the scratchpad the bank registers behind host address register `u_host.request_addr[1]` (up to 19.53 ps, 166 to 730 ps of start slack), on the full router those behind `n_in_vc[1]` and `n_in_valid` (up to 5.37 ps). A noise table holds one figure per view, so every endpoint of a view is allowed the shift of that view's most exposed net.
37. On the scratchpad the tool's own start slacks differed from sign-off's at the host port, whose budgets count from the `host_clk` output port (`-reference_pin`): in test mode by up to 97.7 ps at the slow corner (setup, tool higher) and 45.8 ps at the fast corner (hold, tool lower), and in func by up to 12.1 ps at the fast corner (the start step of the scratchpad run started at commit d4f7ddd). The tool had replaced every reference pin with the register that `at_mean_arrival` would pick, and the fast corner's output nets missed their loads (item 15). Both are fixed (review row D5): on a small block with a clock output port the start's port slacks now equal single-mode loads' to 0.0001 ps in every view, and on the scratchpad's rebuilt start the tool's start table equals sign-off's at all 43,568 endpoints to 0.001 ps (`runs/scratchpad-recover.md`). Every `-recover` target run with `-keep_work` now prints that comparison (`scripts/flow/start_table_compare.tcl`); it reports and does not fail the target.
38. After a run with `-phases 3` alone, `candidates.tsv` has no row for instances that no phase looked at (`host_out_0` and `host_mid` of the clock-port case), where the specification gives every instance with signal pins a row. Whether a default run leaves any instance out was not checked.
39. The scratchpad's Vt pass was ended by its wall-clock guard, not its trial budget: it made 4,300 of its 7,799 trials and left 3,499 swaps with the reason `time_guard` (`runs/scratchpad-recover.md`). The guard is what the two hours leave after the steps so far, and at 5 threads phase 1 took 55 minutes and the batches' repair, slowed by the fault of item 28, 23 minutes. That result therefore depends on the machine's load, which the trial budget was meant to prevent; with the budget alone binding, the pass would have tried every swap and likely cut more.
40. Phase 1 keeps nothing on the scratchpad. Both of its batches (24 and 12 moves) failed on the WNS of fast-corner views that did not move at two decimals, whose measured noise is 0.00 ps while the tool holds a view's WNS at 0.00005 ps, and on one pin that a reroute took over the slew limit (`_28924_/B1`). Its phase 1 saving is small on any block (item 10), but its rounds cost the pass 55 minutes.
41. Three full-size tool passes side by side share the machine poorly: with two step slots for three passes, a route step at 5 threads took 17 to 21 minutes and the full router's second route waited 19 minutes for a slot. `make release` still runs them that way; a run with the full router and the dropped router side by side on one slot each, and the scratchpad after, was not tried.
42. With the second release's code the full router misses bar 1 in both attempts. On the earlier layout its Vt and final steps, run again from a stalled pass's work folder with the fix of item 28, cut 14.40% by sign-off (`runs/recover-full.md`), against 27.84% in release 1.0. On the layout of commit 0c7d499's RTL a whole pass (tool at commit 9cee2d1) cut 9.71% with bars 2 to 4 met: phase 1's only batch failed on three views' WNS by at most 0.01 ps and one new DRC marker after a 59-minute route, the Vt batches kept 7,481 swaps, refusal by estimate took 13,799 of the 20,122 swaps waiting for the one-at-a-time pass (item 29), and the wall-clock guard left the other 6,323 untried (item 39). The dropped router, with the same code, the same floorplan and beside it on the machine, met bar 1 at 22.87%. These are two attempts, not three; which cause weighs most was not measured.
43. The router's sustained ejection rate, with 8-flit packets arriving on every VC from the four link inputs, lies between 32 flits in 44 cycles (0.727) and 32 in 36 (0.889) in the full block, depending on how the arrivals fall against the reads, and is 0.364 in the reduced one, where the earlier specification promised nearly one flit a cycle (`runs/rtl-mends.md`, `runs/eject-phase.md`). The queue fault that held both ejection and injection to two flits in three cycles is mended, and packets already waiting now leave at L flits in L + 1 cycles, but writes that meet a read on their bank wait a cycle, and in the full block how many do depends on the arrivals' phase. The reduced block's single bank now reads back to back, so its sustained rate fell from 0.400 to 0.364. The full block's range comes from 1,728 start phases of the link partners in a bench copy that delays each partner's start, which is not committed or run by `make test`, and a phase outside them could be slower. The bench's own run, whose partners start together, checks 32 in 38 in the full block (it reaches 0.842) and 16 in 44 in the reduced one, with margins of about 2 and 4 flits over 9,000 cycles, so a small change in timing could trip them.
44. The router's core reset is not asserted asynchronously, as the architecture describes each domain's reset: both of the NI's synchronizers sample `core_rst_n`, so the NI's core side enters a core reset on `core_clk` edge 2 after the fall and its network side on network edge 2, and the core ports `inj_ready` and `ej_valid` close on `core_clk` edge 2, not at the fall (router specification, Resets). With the core side cleared at the fall, its clear moved the injection FIFO's write enable, address and data between clock edges while the network side still read the FIFO (`runs/reset-mends.md`). `net_rst_n` is still asserted asynchronously. The ordering margins of the crossing (the third stage on the injection FIFO's write pointer, and two samplers of one reset agreeing within an edge) rest on reading: neither bench models metastability, and a copy of the RTL with a two-stage write pointer passed all 43 resets runs tried (`runs/reset-mends.md`).
45. The scratchpad's bank side enters reset on the first `clk` edge from edge 3 after `rst_n` falls on which `host_quiet` is high (edge 3 or 4 in func, edge 3 in test), not asynchronously as the architecture describes each domain's reset, and its ports close on that edge. Every bank control register feeds the banks' load logic, so no mend that kept asynchronous assertion kept the macros' controls still between edges, and the host side must see the bank side's reset on its first edge after the bank side enters it, which a register changed on quiet edges only gives (`runs/rtl-mends.md`, `runs/reset-mends.md`). The host side's reset is still asserted asynchronously.
46. The benches leave some stated behaviour unchecked. The router's rate runs cover equal clocks and a network clock four times faster, not two or three times, and the injection run prints whether the network kept up without checking it. The router bench's shortest core reset (about 3.5 core cycles) is shorter than the three network cycles that the specification requires when the core clock is the faster (0.83 ns in the committed resets run), and passes only because no metastability is modelled. After a core reset the router bench lets every packet to or from the core that was in flight at the fall arrive whole, cut or not at all, and it checks neither the network side's entry edge nor the two-flit limit on what the NI sends after the fall: a copy of the RTL whose network side entered a core reset one edge late failed only 1 of 43 resets runs (`runs/reset-mends.md`). The bench keeps a core reset's fall clear of clock edges but not a network reset's, so a network reset that falls exactly on a network clock edge fails the run on a race in the bench: the dropped router's resets run at seed 126 (core period 1.633 ns) fails so on the RTL and bench before and after the reset mends. The scratchpad's bench measures the shortest window access but not the register and unmapped access latencies or when `host_req_ready` returns, which the scratchpad specification states.
47. The reset-assertion check (`make reset-check`) judges structure only. It folds no constants or exclusive conditions (so it can report a break that cannot happen, never miss one it models), leaves clock pins out, treats a memory as one unit, and judges neither a synchronizer's depth nor reconvergence. Its 163 waived breaks (65, 28, 65 and 5 for the full, reduced and dropped router and the scratchpad) rest on the written reasons in each block's `reset-waivers.tsv`, which no test checks.
48. The full router is 38,476 placed cells (layout built from the RTL of commit df03a85, `runs/starts-reset.md`; 38,017 and 37,075 in the two layouts before it) against the "about 45,000" that the requirements ask for, 15% short. The size was planned from the synthesized netlist (36,472 cells) plus the buffers, hold cells and taps that the flow was expected to add, but the flow adds far fewer: the earlier layout held 37,075 placed cells, without taps and fill, against 36,472 synthesized. The block was not enlarged in its later layouts. The tool's run times (the 112-minute pass of release 1.0's run, `runs/release.md`) were measured on the 37,075-cell block, and the Vt pass's cost is sized per cell (specification, Vt phase), so the two-hour aim is not shown on a block of the required size.
49. The tool has not run on the full-size starts built from the RTL of commit df03a85, and `make release` has not run at these layouts: their flows took 2.9 to 3.8 hours side by side and their noise runs 1 to 2 hours more, which left no time for the passes. Their start checks pass against the runs' build folder (`start_figures.tcl check`: 75, 75 and 74 sign-off figures and 8 noise rows each equal). The last full-size tool results are of earlier layouts: the dropped router's 22.87% and the full router's 9.71% on the layouts of commit 0c7d499, and the scratchpad's 37.53% on the layout before those.
