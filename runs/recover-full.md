# Tool on the full router start

The first section below is on the start built from the mended RTL of commit 0c7d499 (38,017 cells, 72,129.3 nW). The runs after it are on two earlier starts. The next sections are on the second full start (`runs/router-start.md`, 37,075 cells, 68,319.8 nW of cell leakage by sign-off), whose reroute noise was committed before any tool run on it. The later sections are on the first start, whose database is lost.

## New layout (commit 0c7d499), tool at commit 9cee2d1

The tool's first pass on the full router start built from the mended RTL (`runs/starts-mended.md`), run on 2026-12-24 from 18:06 by `make router-recover NUM_CORES=8 ROUTER_ROUNDS=3 RECOVER_FLAGS=-keep_work` in a clean checkout of commit 9cee2d1, which holds that start's noise table, against the build folder of the start runs. The dropped router's pass ran beside it from 18:33 at 6 threads, and a clean-clone CI run from 20:15. The tool's files are the same as at every later commit of this session.

Sign-off judged the result in a fresh process (`--only timing,layout,equiv`):

```
bar 1 leakage    FAIL  standard-cell leakage 72129.3123 -> 65126.6403 nW, 9.71% below the start (at least 15%)
bar 2 timing     PASS  8 views and analyses, 65636 endpoints met at the start and none of them fails now; WNS and TNS within the noise
bar 3 electrical PASS  max-transition 2 -> 2, max-capacitance 0 -> 0, router markers 0 -> 0, shorts 0 -> 0, opens 0 -> 0
bar 4 area       PASS  standard-cell area 5564.56 -> 5564.56 um2 (+0.00%)
3 passed, 1 failed
```

Sign-off's equivalence check passed, and its electrical and clocks checks failed as on the start (the same slew pin, bringup's core_clk port skew of 84.0 ps). The tool's start table equalled sign-off's at all 65,636 endpoints to 0.001 ps (`start_table_compare.tcl`).

| Step | Seconds | Peak memory |
|---|---|---|
| start | 939 | 7,568 MB |
| round 1 evaluate | 689 | 2,783 MB |
| round 1 route | 3,537 | 14,295 MB |
| round 1 extract, judge | 427 | 2,643 MB |
| round 2 evaluate | 343 | 2,426 MB |
| vt | 2,667 | 2,932 MB |
| final | 799 | 7,258 MB |
| whole pass | 9,403 | 14,295 MB |

What cost the cut:

- Phase 1 kept nothing. Its first batch of 59 moves failed on the WNS of three views by at most 0.01 ps (func/slow hold 38.30 against 38.31 ps, and both slow-corner setup views at their start WNS) and on one new DRC marker (339 against 338), and was backed out. The round's route took 59 minutes, six times the earlier layout's rounds (`runs/release.md`), with two full-size passes and then CI on the machine. No second round was routed, since the time left went to the Vt phase.
- The Vt phase's batches kept 7,481 swaps. Steering took back 610 and 4,634 swaps of clocked cells in its first repair and 812 in its second, for the port budgets' reference picks (item 12 of the README's known issues).
- Refusal by estimate took 13,799 of the 20,122 swaps waiting for the one-at-a-time pass, and the wall-clock guard, reached at the pass's start, left the other 6,323 untried (`guard_left 6323`, 0 trials). The trial budget was 7,661.

So this is a second attempt at bar 1 with the second release's code, and the second miss (the first, 14.40%, is below). Both lost the one-at-a-time pass to the guard and most of its queue to refusal by estimate; this one also lost phase 1 to one marker and to rounding-level WNS losses. The full router's pass still runs past the two hours under load, which the trial budget was meant to stop from shaping the result.

## Release checkout run with the second release's code, commit 805f157

The start was rebuilt in the release checkout (a clean clone of main, `build/` a link to an empty folder) from 21:18 on 2026-12-23 with its frozen 12 threads, beside the dropped router's and the scratchpad's starts. `router-start-check` found its 75 sign-off figures and its 8 noise rows equal to the committed ones (setup 100.73 ps in func and 106.84 ps in bringup, 68,319.8280 nW). `make router-recover NUM_CORES=5 RECOVER_FLAGS=-keep_work` then started at 23:33 at commit 805f157 (the tool as at 8d9a117), beside the scratchpad's pass and the dropped router's, the three sharing two step slots (`RL_STEP_SLOTS`).

| Step | Seconds | Peak memory (MB) |
|---|---|---|
| start | 626 | 7,207 |
| round 1: evaluate, route, extract, judge | 333, 1,237, 14, 237 | 2,759, 13,051, 272, 2,661 |
| round 2: evaluate, route, extract, judge | 302, 1,279, 13, 194 | 2,675, 13,160, 272, 2,659 |
| round 3: evaluate | 228 | 2,625 |

The start step, with the DRC check in parts, peaked at 7,207 MB, where it had peaked at 36.3 GB before that change (`runs/tool-memory.md`); the route steps at 5 threads peaked at 13.1 GB, under the flow's own detailed route at 12 threads (14.9 GB). The start's slack table equals sign-off's at all 64,640 endpoints to 0.001 ps. Round 1 kept 48 moves and round 2 kept 7, both passing every rule, and round 3 formed no batch. Round 2's route waited 1,141 s for a slot.

The Vt phase began at 01:07 with 26,647 candidates and a first batch of 13,390. Its first repair round found 1,216 endpoint and 304 limit failures, steering took back 561 of 688 swaps on `core_clk` in func_fast in 434 s and one on `net_clk`, and then the step printed nothing more for over 40 minutes. Stack samples of the process (gdb) showed it in Tcl's regular-expression code every time, the helper's reader of path tags. Since commit 8d9a117 a swap of any cell with a constant pin had measured every register of the pick model again, and in bringup much of the router's logic is constant, so each take-back of such a cell re-read every register's clock arrival. Commit 42ab3a7 limits that to a cell whose constant output reaches a cell with a clock on an input (README known issues). The run was left going, but at that rate its Vt phase could not end before the session had to land, so the full router has no result with the second release's code.

### The Vt and final steps again, with the fix

To see the second release's Vt phase on the full router within the session, the stalled pass's work folder was copied and its Vt step run again from the kept database of round 2 with the tool at commit 42ab3a7 (4 threads, 01:59 to 02:34), then its final step (12 threads, 382 s), and sign-off judged the result in a fresh process (`--only timing,layout,equiv`, 12 threads). This is not a whole pass: phase 1 is the stalled pass's, and the time guard counted its step times. The same steering that had stalled took 87 s for its first 250 take-backs, against 415 s before, with the same decisions (561 of 688 on `core_clk` in func_fast).

```
vt: 18312 swaps to try one at a time, 13389 refused by estimate, budget 7856 trials
vt: time guard reached after 1766 of 4923 trials
bar 1 leakage    FAIL  standard-cell leakage 68319.8280 -> 58481.2757 nW, 14.40% below the start (at least 15%), macros 1546799.9037 -> 1546799.9037 nW left out, from sign-off's power table at corner TT
bar 2 timing     PASS  8 views and analyses, 64640 endpoints met at the start and none of them fails now; WNS and TNS within the noise, closest bringup/fast max WNS 435.58 -> 435.58 ps, noise 0.00
bar 3 electrical PASS  max-transition 464 -> 442, max-capacitance 0 -> 0, router markers 0 -> 0, shorts 0 -> 0, opens 0 -> 0
bar 4 area       PASS  standard-cell area 5430.79 -> 5426.69 um2 (-0.08%)
```

The batches kept 8,730 Vt swaps after 35 repair rounds and 4,524 take-backs by steering. Of the 18,312 swaps then waiting, refusal by estimate took 13,389, and the wall-clock guard ended the pass after 1,766 of the other 4,923, of which 1,489 were kept (3,157 left with `time_guard`). The cut, 14.40% by sign-off, misses bar 1, where release 1.0's pass, with no refusal and a 45-minute pass, reached 27.84%. Two causes are measured here: refusal by estimate, which on the reduced router refused more swaps that pass than it saved (README known issues), and the guard, which this step inherited from a phase 1 slowed by slot waits. Which one costs the full router more was not measured: a run without refusal, or with the trial budget alone binding, was not made.

## Three-round run on the second start, commit 4b5c227

`make router-recover RECOVER_FLAGS=-keep_work NUM_CORES=12`, with its default three rounds, started on 2026-12-22 at 18:21 on a machine shared with a clean-clone CI run and a whole sign-off of the start. The configuration now names sign-off's workload activity of the start, so the tool counts leakage as sign-off does.

### Phase 1

Screening decided every one of the 3,640 candidates in 608 s, with none left as `screening_budget` (the first start's run timed 306 of 3,638). The batch rules kept 569 moves out for reaching SRAM hold endpoints and 89 for lying on paths to the 111 endpoints that sit within the noise of their batch bound, before any trial. 1,846 moves passed screening.

| Round | Moves | Nets destroyed | Nets changed, not destroyed | Pin access, passes 0 / 1 / 2 (s) | Detailed route (s) | Repair (s) | New markers | Verdict |
|---|---|---|---|---|---|---|---|---|
| 1 | 101 | 124 | 0 | 77; 148 / 154 / 17 | 409 | 491 | 2 | fail |
| 2 | 63 | 71 | 0 | 84; 171 / 157 / 18 | 442 | 0 | 0 | pass |
| 3 | 29 | 43 | 0 | 81; 155 / 154 / 15 | 418 | 0 | 0 | fail |

The ECO route now changes only the nets that a batch destroys: in every round no other net's wires changed. No endpoint that no move reached lost more than its view's noise in any round (`unreached.tsv` empty). The router stopped with DRT-1231 in no round. Route time does not follow batch size, because pin access and passes 0 and 1 visit the whole die.

Round 1 failed on worst slack and on two new router markers:

```
set first_failures {{timing func/fast max - wns 434.22 434.29} {timing bringup/slow max - wns 106.83 106.84} {drc 376 378 2}}
```

The first two are losses of 0.07 and 0.01 ps at endpoints with 434 and 107 ps of slack, which fail because the noise run measured no WNS shift in any view. Blame explained both by cone and backed out 37 moves, and the 63 survivors were rerouted alone in round 2, which passed and was kept: 51 hold cells (BUFx2 in RVT), 3 input buffers and one placement buffer (BUFx6f in SLVT) removed, and 8 cells downsized, about 56 nW by the tool's ranking figure. Round 3 took 29 new moves and failed on func/fast setup WNS again (434.22 against 434.29 ps), and its moves were backed out.

### Vt phase

The Vt phase found 26,677 candidates, swapped a first batch of 13,424 and found 1,221 endpoint and 310 limit failures in its first repair round, 233 s in. Steering then took back 24 of 4,660 swaps on net_clk in func/slow (the pick's mean moved by 0.0005 ps) and printed nothing more for over half an hour. Six stack samples of the process, taken with gdb at 20:05, were all in OpenSTA's worst-slack query:

```
#2  sta::Search::findArrivals1(int) ()
#4  sta::Search::wnsTnsPreamble() ()
```

The pick model asked for the worst slack of the whole design after every swap that steering took back, to bring the clock arrivals up to date, and that query walks every endpoint. On the reduced router a steering step took 0.44 s. The model now asks each remeasured clock pin's own arrival, which updates arrivals only to that pin's level (commit 8ed9014). We stopped the run at 20:30, 63 minutes into the Vt phase, so that the clean-clone CI run of the change had the machine, and no result of this run exists.

A Vt-only probe at commit 8ed9014 (`tool/recover_leakage -config tests/cases/router/recover.cfg -phases '2 3' -threads 4`, from 20:30) reached its first repair round after 242 s of the phase (1,223 endpoint and 304 limit failures) and had printed no steering line 17 minutes later. Four stack samples then showed no timer work, but Tcl copying dictionaries (`Tcl_DuplicateObj` under `Tcl_DictObjPutKeyList`): `update_pick_model` keeps the clock's table in a variable while it writes each remeasured latency into the model, so every write copies a table of several thousand registers. The probe was stopped without a result.

### Vt-only probes after the steering fixes

Three more probes on the same start (`-phases '2 3'`, 4 threads) each ran until stack samples showed where steering spent its time, and each fix below went into the next. Tcl-level stacks were read by having gdb evaluate `info level` in the stopped process.

| Probe | Steering rate | Where the samples were | Fix that followed |
|---|---|---|---|
| table copies removed, pin arrivals level-bounded | not printed; 3,497 take-backs in about ten minutes | `rank`, `pin_arrival` and the check of all 37,264 port paths after every take-back | the port path that failed the step before is checked first, and steering prints its progress |
| with that | 0.16 s a take-back | a pass over the cached reference arrivals after every take-back (5 of 8 samples), `rank` (2 of 8) | cache kept by pin, so eviction needs no pass |
| with that | 0.15 s | `rank` of up to four tables of several thousand registers (6 of 10) | a table is ranked when next read, and only the registers tied with the nearest are sorted |

With all three (commit 67a3b19), the first repair round of the first batch (13,433 swaps, 1,223 endpoint and 304 limit failures) steered net_clk in func/fast at 0.075 s a take-back and took back 2,915 of its 4,669 swaps in 6 minutes. The batch's repair then stopped after 13 minutes:

```
vt: 712 swaps of clocked cells taken back, repair having found no other way
vt: round 7, 0 endpoint failures and 2 limit failures, 799 s
recover_leakage: 0 endpoints and 2 pins fail, and no swap lies on their paths or nets
```

Two pins that broke a slew limit at the start had got worse, and the upstream search found no swap within its levels, even after the block-wide take-back of clocked swaps. Limit blame now falls back to every swap on the nets of the pin's fan-in cone, the clock network above its registers included, and the upstream search takes the four levels that the specification names (commits 61543fb and 4e1d9e6, `tests/unit/limit_blame.test`, whose tests were written apart from the code and failed on the code before the change). The Vt step was then run again alone on the probe's start step output, at commit 61543fb (the fan-in fallback, before the clock network climb and the fourth level):

| Figure | Value |
|---|---|
| candidates | 26,693 |
| batches | 13,433, 390 and 143 swaps, then the 12,727 left |
| repair rounds, all batches | 29 |
| swaps kept | 7,729, 704 of them on clocked cells (2,991.3 nW by the tool's figures) |
| swaps taken back by steering | 4,454, with no fallback and no block-wide take-back |
| picks that the phase changed for good | 3 (budget moves of 0.0018 to 0.2217 ps) |
| seconds: load, swaps and repair, steering, model updates, model checks | 167, 1,352, 871, 96, 92 |

The Vt step now takes about 25 minutes at full size, where the three-round run's was stopped after 63. This probe ran no phase 1 and no phase 3, and its result was not signed off.

### Step times

| Step | Seconds |
|---|---|
| start | 264 |
| round 1: evaluate, route, extract, judge | 842, 988, 12, 150 |
| round 2 | 120, 552, 16, 151 |
| round 3 | 227, 494, 12, 142 |
| vt | stopped by hand at 20:30 after 63 minutes, still in its first steering |

## Runs on the first start

The first start had 37,074 cells and 68,026.6 nW of cell leakage by sign-off, and its own noise figures.

### End-to-end run, stopped in screening

We started `make router-recover ROUTER_ROUNDS=1 RECOVER_FLAGS=-keep_work` at commit 5b82889 on 2026-12-22 at 03:04. The start step took 437 s (its own extraction 139 s, timing of six scenes 233 s) and found 49,189 untouched instances, 133 of them `port_reference`. It timed the start's worst setup slack at 55.57 ps in func/slow, as sign-off does, and counted 310 router markers of its own check and 103 slew violations.

The evaluate step loaded the database in 202 s and then screened phase 1's candidates for 57 minutes without finishing. On the reduced start the same screening takes 66 s for 461 candidates (0.14 s each). A full-size trial costs well over a second, because each is timed incrementally in all eight views on detailed parasitics, and about six times as many candidates wait. We stopped the run at 04:11 so that the machine could serve a run without phase 1 and the clean-clone CI run, since with screening alone near an hour, one reroute round, the Vt phase and the final check could not end within the session. No result of this run exists.

Phase 1 screening has no time budget of its own, which the run-time budget of the specification assumes. That is the first thing to fix before the full block can run end to end.

### Run without phase 1, stopped by an internal error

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

### Vt phase profile, and the fix that followed

Before rerunning, we profiled the Vt phase on the full start (the start step's database from the run above, loaded as the Vt step loads it, timed by a throwaway script). Per candidate, the estimate took 0.17 ms once timing was up to date, `replace_cell` 0.04 ms, and asking whether a swapped cell's pins carry a clock 17.6 ms. The swap loop asked that after every swap, and each such query brought the clock arrivals up to date. Whether a cell is clocked is now found for every candidate before any swap (commit 3b202cb).

A run of the Vt phase alone at commit b5d2967 (before that fix; `-phases '2 3'`, started at 06:59 on a machine shared with the runs below) showed the cost: its first batch line came 50 minutes after the candidate count, and its first repair round 2.3 minutes after that. It finished without error (exit 0) after about 98 minutes. Its result was not signed off, since the end-to-end run below finished soon after it.

### End-to-end run at commit 3b202cb

`make router-recover ROUTER_ROUNDS=1 RECOVER_FLAGS=-keep_work NUM_CORES=15`, started on 2026-12-22 at 07:27 on a machine shared with the Vt-only run above and a clean-clone CI run. Phase 1 screening now stops after its budget of 10 minutes. The tool ran end to end in 5,050 s and exited 0; sign-off of the result in a fresh process (`--only timing,layout,equiv`) and the bar comparison followed.

| Step | Seconds | Estimate in the specification (s) |
|---|---|---|
| start (load, own extraction, six scenes) | 580 | 600 |
| evaluate (load 233, candidates 25, screening 627, batch choice 59) | 919 | 600 |
| route (detailed route 1,330, DRC check 159) | 1,507 | |
| extract | 24 | |
| judge | 216 | |
| reroute round, together | 1,747 | 1,620 |
| vt (load and swaps) | 1,362 | 1,200 |
| final | 441 | 480 |
| total | 5,050 | about 7,800 with three rounds |

With one reroute round the run took 84 minutes, inside the two-hour aim. Three rounds at this rate would come to about 152 minutes, each later round adding an evaluate of about 5 minutes without screening and a reroute round of 29.

Phase 1: 3,638 candidates. In its 10 minutes screening reached 419 of them, timed 306 moves (the rest were second moves of instances already queued) and passed 191. The other 3,219 moves were rejected as `screening_budget`. The batch held 27 moves (9 removals, 18 downsizes), spread over the die. It was rerouted with no router stop (no DRT-1231) and no new router marker, and failed the judge on 68 failures, all in hold. The first of them, from the judge's verdict (view and analysis, endpoint, rule, slack now, slack at the start, in ps):

```
timing bringup/fast min - wns -0.04 0.48
timing bringup/slow min - wns 14.04 14.71
timing func/slow min - wns 30.28 30.78
timing bringup/fast min u_ni.u_reorder_buffer.bank[2].u_bank.slice[0].u_ram/wd_in[22] sram 37.31 37.54
timing bringup/fast min u_switch.output_port[0].channel[3].credits[1]$_DFF_PN0_/D met -0.04 0.00
```

A bringup/fast hold endpoint that met at the start fell to -0.04 ps, and hold slack at SRAM write-data pins fell by 0.1 to 0.3 ps, which the SRAM rule forbids. The judge measured how far the screening estimate was off: endpoints downstream of a move lost up to 10.81 ps of setup and 1.74 ps of hold slack, and endpoints that no move reached lost up to 1.97 ps of setup and 2.33 ps of hold slack through the reroute alone. Nine moves were blamed and dropped as `backed_out`. With one round allowed, the 18 others and the 164 still queued were dropped as `round_limit`. Phase 1 kept nothing.

Vt phase: 26,650 candidates. The first batch of 14,218 came 5 s after the candidate count, where the run above took 50 minutes. Repair needed 7 rounds for that batch, with the register swaps taken back after round 5 as before (1,808 swaps, the port delays having moved by up to 0.22 ps), 3 and 2 rounds for the two middle batches, and 15 for the last batch of 11,332. No limit failure was left, the upstream limit blame having cleared the pins that had stopped the earlier run. 11,327 swaps were kept. Of the candidates left, 8,333 were rejected for timing, 6,188 as `port_reference`, 516 as `sram_path` and 286 for limits.

The tool's summary gave 64,777.2 nW before and 50,362.0 nW after (22.25%), on its own Liberty sums.

Sign-off of the result and the bars (`scripts/compare_bars.tcl` against the start's sign-off and `tests/cases/router/noise.tsv`):

```
bar 1 leakage    PASS  standard-cell leakage 68026.6207 -> 53407.5749 nW, 21.49% below the start (at least 15%), macros 1546799.9037 -> 1546799.9037 nW left out, from sign-off's power table at corner TT
bar 2 timing     PASS  8 views and analyses, 64640 endpoints met at the start and none of them fails now; WNS and TNS within the noise, closest bringup/fast max TNS 0.00 -> 0.00 ps, noise 0.00
bar 3 electrical PASS  max-transition 522 -> 454, max-capacitance 0 -> 0, router markers 0 -> 0, shorts 0 -> 0, opens 0 -> 0
bar 4 area       PASS  standard-cell area 5430.66 -> 5430.66 um2 (+0.00%)
4 passed, 0 failed
```

Sign-off's own verdict stays FAIL on the two checks that the start fails as well: slew (76, 52 and 99 pins over at SS, TT and FF, against 88, 71 and 102 at the start, with the same worst pin) and bringup's core_clk port skew (86 ps against 65 ps). Its equivalence check proved the result's netlist equal to the synthesized netlist (6 of 6 items), and placement, routing, parasitics, slack, corners, power, ir, constrained, exceptions and sdc passed.

| Flavour | Cells, start | Leakage at start (nW) | Cells, result | Leakage in result (nW) |
|---|---|---|---|---|
| LVT | 27,928 | 51,718.1 | 17,190 | 42,292.4 |
| RVT | 8,306 | 870.2 | 19,374 | 1,919.9 |
| SLVT | 840 | 15,438.3 | 510 | 9,195.2 |
| total | 37,074 | 68,026.6 | 37,074 | 53,407.6 |

(sign-off's typical-corner power table, by `scripts/flow/leakage_summary.tcl`)

The picture shows the result's placement with LVT cells red, RVT green, SLVT blue and the SRAMs grey, drawn from `final.def` by `scripts/flow/vt_picture.py`.

![result placement](recover-full-placement.png)

What this run leaves open: phase 1 kept no move, because the reroute of 27 moves cost up to 2.33 ps of hold slack at endpoints that no move reached and the start's bringup/fast hold WNS is only 0.48 ps; 6,188 clocked candidates (registers among them) were left at their start Vt because their swaps move the port budgets; and LVT cells still hold 79% of the leakage.
