# Release run

The release builds both router blocks from committed files in a clean checkout with an empty build folder, signs off each start, measures its reroute noise, runs the tool with its default settings and judges the result with the four bars, and then runs every sign-off check on the full router's start and result (`make release`, `mk/release.mk`).

## How it ran

The checkout was a fresh clone of main at commit e2604b3 in its own folder, with `build/` a link to an empty folder. Its two starts were begun at once as separate targets, so that the start flow's hours overlapped the last tool changes: `make router-start NUM_CORES=10` from 21:31 and `make router-reduced-start NUM_CORES=4` from 21:33 on 2026-12-22. The checkout was then fast-forwarded to commit d4c6b42, which changed no flow input, and each start's sign-off and noise steps ran there. Every later `make release` in the same checkout found these steps up to date by their content stamps (the start's own stamp, the sign-off configurations and scripts, the block's RTL, bench, design files and flow settings, and sign-off's version), so the figures below are those of one build of each start.

| Step | Full router (s) | Reduced router (s) |
|---|---|---|
| synthesis | 54 | 27 |
| floorplan | 103 | 49 |
| placement | 290 | 90 |
| clock tree | 773 | 47 |
| global route with its repair | 2,618 | 251 |
| detailed route | 1,037 | 378 |
| finishing | 121 | 40 |
| start sign-off, timing and layout | 334 | 105 |
| reroute noise, reroute and sign-off | 1,083 | 416 |

The machine also ran full-size Vt probes and a clean-clone CI run during these steps, so the stage times are longer than on an idle machine.

Both starts came out exactly as frozen. The full start's sign-off figures equal those of `runs/router-start.md` to the last printed digit (setup 100.728 ps in func and 106.836 ps in bringup at SS, hold 0.687 ps in bringup at FF, 68,319.8280 nW of cell leakage), and the reduced start's leakage is 8,197.6550 nW. Each noise run wrote a noise table equal to the committed one, row for row.

## First attempt, commit b388d84

`make release NUM_CORES=12 REDUCED_CORES=3` from 23:25. The reduced router's chain passed (1,191 s for the tool, its sign-off and the bars). The full router's tool run took 3,801 s and kept 53 removals, 3 downsizes and 8,806 Vt swaps, and all three reroute rounds passed (48, 7 and 1 moves). Sign-off then refused bar 2:

```
bar 1 leakage    PASS  standard-cell leakage 68319.8280 -> 57604.6013 nW, 15.68% below the start (at least 15%)
bar 2 timing     FAIL  8 views and analyses, 64640 endpoints met at the start and none of them fails now; beyond the noise: bringup/fast min WNS 0.69 -> 0.69 ps (noise 0.00)
bar 3 electrical PASS  max-transition 464 -> 442, max-capacitance 0 -> 0, router markers 0 -> 0, shorts 0 -> 0, opens 0 -> 0
bar 4 area       PASS  standard-cell area 5430.79 -> 5426.62 um2 (-0.08%)
```

The worst hold endpoint in bringup at FF, `u_switch.output_port[0].channel[3].credits[1]$_DFF_PN0_/D`, went from 0.687 to 0.685 ps in sign-off's table. Its path starts at the input `n_out_credit[3]`, whose budget follows the clock arrival at the reference register, and the Vt phase's log shows the pick of that clock moving with a hold budget change of -0.0018 ps:

```
vt: pick of core_clk in bringup_fast moved from u_switch.input_port[1].u_input.buffer[7][0]$_DFFE_PP_/CLK to u_switch.input_port[3].u_input.buffer[5][45]$_DFFE_PP_/CLK, hold budget -0.0018 ps, setup budget -0.0328 ps
```

The tool's slack tables held two decimals and treated a change of less than 0.005 ps as none, so it saw 0.69 before and after. Sign-off's tables hold three, and the noise run measured no WNS shift, so the bars refuse any loss at all. The tool's tables now hold four decimals and their resolution is 0.00005 ps (commit 0b124c0), and the release was started again.

## Second attempt, commit 0b124c0

`make release NUM_CORES=12 REDUCED_CORES=3` from 00:39 on 2026-12-23. The reduced chain passed every bar, 40.64% by sign-off (one removal and 2,902 Vt swaps, one of three rounds backed out), in 1,916 s. The full router's three reroute rounds passed again, and its Vt phase then stopped after 738 s:

```
vt: 586 swaps of clocked cells taken back, repair having found no other way
vt: round 7, 18 endpoint failures and 0 limit failures, 630 s
recover_leakage: 18 endpoints and 0 pins fail, and no swap lies on their paths or nets, first u_ni.u_inject_buffer.bank[1].u_bank.slice[0].u_ram/addr_in[6] in func/slow
```

No swap lay on their worst paths, and the log does not print the failing slacks. The first attempt's Vt phase, at 0.005 ps, passed batches of the same kind, so these losses were probably below that resolution, but their cause was not found in the time left. The checks keep 0.005 ps now, and only the endpoints near a view's WNS bound, with the WNS and TNS rules, are held to 0.00005 ps (commit 4158859), which covers the first attempt's loss.

## Third attempt, commit 4158859

`make release NUM_CORES=12 REDUCED_CORES=3` from 01:46 on 2026-12-23. The full router's tool run took 3,646 s and kept 53 removals, 3 downsizes and 8,561 Vt swaps, all three reroute rounds passing. Sign-off then met bar 2 and refused bar 1:

```
bar 1 leakage    FAIL  standard-cell leakage 68319.8280 -> 58293.6498 nW, 14.68% below the start (at least 15%)
bar 2 timing     PASS  8 views and analyses, 64640 endpoints met at the start and none of them fails now; WNS and TNS within the noise, closest bringup/fast max TNS 0.00 -> 0.00 ps, noise 0.00
bar 3 electrical PASS  max-transition 464 -> 442, max-capacitance 0 -> 0, router markers 0 -> 0, shorts 0 -> 0, opens 0 -> 0
bar 4 area       PASS  standard-cell area 5430.79 -> 5426.62 um2 (-0.08%)
```

Holding the WNS-near endpoints to the fine resolution cost 245 Vt swaps against the first attempt, and the cut fell from 15.68% to 14.68%. The session ended before a fourth attempt, so the whole sign-off of a full-size result (`release-full-signoff`) has not run and `runs/signoff.csv` was not written.

| Step (s) | Attempt 1 | Attempt 3 | Attempt 4 | Attempt 5 |
|---|---|---|---|---|
| start | 223 | 230 | 257 | 270 |
| rounds 1, 2, 3 with their evaluates | 749, 711, 732 | 761, 769, 658 | 935, 793, 730 | 907, 704, 720 |
| Vt phase | 1,167 | 1,015 | 3,800 | 3,911 |
| final | 219 | 213 | 226 | 198 |
| whole tool pass | 3,801 | 3,646 | 6,741 | 6,711 |

## Fourth attempt, commits 6966070 and 9b1892b

The tool's step logs had gone with its work folder, so the third attempt's Vt phase could not be read. A Vt-only probe on the same start (`retried 0` in its `status.tcl`) showed the cause of the low cut: the batches used up the phase's 900 s, and the one-at-a-time pass, which tries again every swap that the batches' repair undid, never ran. At full size 18,262 candidates waited for it, 13,572 of them rejected on a batch verdict alone. The pass now runs until the time left in `total_minutes` (commit 6966070), and every step's log is kept in `DIR/logs`.

`make release NUM_CORES=12 REDUCED_CORES=3` from 03:51 on 2026-12-23 at commit 6966070. A second probe of the pass, begun beside it, spent over 15 minutes in the first trial: the trial's cone asked which pins carry a clock, and after a swap OpenSTA answers that only after searching every arrival again. Commit 9b1892b gathers those answers before the first swap and tries data cells before clocked ones. It changes only `tool/lib/phase2.tcl`, which no step before the Vt phase calls, and the release checkout was fast-forwarded to it during the third reroute round, so the Vt and final steps ran at 9b1892b and the earlier steps at 6966070.

The reduced chain, already past its Vt step at 6966070, passed every bar with 43.73% by sign-off. The full router's three rounds kept 56 moves again, and the Vt phase's pass tried 7,303 of its 18,262 candidates one at a time in 2,750 s and kept 4,217. The tool took 6,741 s, inside the two-hour aim, and sign-off met all four bars:

```
bar 1 leakage    PASS  standard-cell leakage 68319.8280 -> 49207.4737 nW, 27.97% below the start (at least 15%), macros 1546799.9037 -> 1546799.9037 nW left out, from sign-off's power table at corner TT
bar 2 timing     PASS  8 views and analyses, 64640 endpoints met at the start and none of them fails now; WNS and TNS within the noise, closest bringup/fast max TNS 0.00 -> 0.00 ps, noise 0.00
bar 3 electrical PASS  max-transition 464 -> 416, max-capacitance 0 -> 0, router markers 0 -> 0, shorts 0 -> 0, opens 0 -> 0
bar 4 area       PASS  standard-cell area 5430.79 -> 5426.62 um2 (-0.08%)
```

| Flavour | Cells, start | Leakage at start (nW) | Cells, result | Leakage in result (nW) |
|---|---|---|---|---|
| LVT | 27,926 | 51,716.8 | 15,905 | 39,268.0 |
| RVT | 8,285 | 867.4 | 20,655 | 2,233.2 |
| SLVT | 864 | 15,735.6 | 462 | 7,706.3 |
| total | 37,075 | 68,319.8 | 37,022 | 49,207.5 |

(sign-off's typical-corner power table, by `scripts/flow/leakage_summary.tcl`)

| Phase and move | Kept | Left, by reason |
|---|---|---|
| 1, removal | 53 (49 hold cells, 4 input buffers) | 1,227 `batch_margin`, 522 `sram_path`, 117 `timing`, 13 `round_limit` |
| 1, downsizing | 3 | 681 `batch_margin`, 47 `sram_path`, 1 `timing` |
| 2, Vt swap | 12,666 (12,264 LVT to RVT, 155 SLVT to RVT, 247 SLVT to LVT), 410 of them on clocked cells | 9,497 `timing`, 3,986 `port_reference`, 420 `sram_path`, 120 `electrical` |

By `candidates.tsv`'s own figures (a lone cell at pin duties of 0.5), the Vt swaps saved 14,449.6 nW and phase 1 8.4 nW, and the 410 clocked swaps 1,822.2 nW (`clocked_saving_nw`). The Vt phase's batches and repair took 901 s, with 31 repair rounds, 3,986 swaps taken back by steering and no fallback or last resort. Three picks changed for good, each raising its hold budget (bringup/fast by 0.0264 ps). 10,959 candidates were still waiting when the pass stopped, and they keep their batch verdicts.

## Fifth attempt, the release at commit 1f5ce3b

The fourth attempt did not stand at one commit, so the release ran again with no change during the run. Since the fourth attempt, the one-at-a-time pass stops at its limit's second, not after it, and tries no clocked cell after the last resort (both found by `vt_pass.test`), and the rounds' route and judge results are kept in `DIR/logs`. `make release NUM_CORES=12 REDUCED_CORES=3` ran from 06:04 on 2026-12-23 at commit 1f5ce3b, in the same checkout, whose start, sign-off and noise steps were current by their content stamps. Both blocks met all four bars:

```
full router
bar 1 leakage    PASS  standard-cell leakage 68319.8280 -> 49301.1125 nW, 27.84% below the start (at least 15%), macros 1546799.9037 -> 1546799.9037 nW left out, from sign-off's power table at corner TT
bar 2 timing     PASS  8 views and analyses, 64640 endpoints met at the start and none of them fails now; WNS and TNS within the noise, closest bringup/fast max TNS 0.00 -> 0.00 ps, noise 0.00
bar 3 electrical PASS  max-transition 464 -> 416, max-capacitance 0 -> 0, router markers 0 -> 0, shorts 0 -> 0, opens 0 -> 0
bar 4 area       PASS  standard-cell area 5430.79 -> 5426.62 um2 (-0.08%)
reduced router
bar 1 leakage    PASS  standard-cell leakage 8197.6550 -> 4558.6781 nW, 44.39% below the start (at least 15%), ...
bar 2 timing     PASS  8 views and analyses, 11400 endpoints met at the start and none of them fails now; WNS and TNS within the noise, closest bringup/fast max TNS 0.00 -> 0.00 ps, noise 0.00
bar 3 electrical PASS  max-transition 0 -> 0, max-capacitance 0 -> 0, router markers 0 -> 0, shorts 0 -> 0, opens 0 -> 0
bar 4 area       PASS  standard-cell area 869.61 -> 869.54 um2 (-0.01%)
```

The full router's tool pass took 6,711 s. Its three rounds kept the same 56 moves as every attempt, and the Vt phase's batches took 1,055 s, leaving 2,704 s for the pass, which tried 7,079 of the 18,262 waiting swaps and kept 4,084. It made 12,533 Vt swaps (12,131 LVT to RVT, 155 SLVT to RVT, 247 SLVT to LVT), 410 of them on clocked cells (1,822.2 nW by the tool's figures), with the same 3,986 swaps taken back by steering, no fallback and no last resort. The reduced router's tool took 1,881 s with three rounds.

Each round's route changed the wires of the nets that its batch destroyed and of no other net, and the endpoints that no move reached lost little (the largest setup and hold losses from each round's `status.tcl`):

| Round | Moves | Nets destroyed | Nets whose wires changed | Route (s), detailed route and its DRC check | Largest loss at endpoints no move reached (ps), setup and hold |
|---|---|---|---|---|---|
| 1 | 48 | 51 | 51 | 591, 500 and 71 | 0.195, 0.058 |
| 2 | 7 | 7 | 7 | 453, 386 and 51 | 0.016, 0.084 |
| 3 | 1 | 1 | 1 | 459, 384 and 59 | 0.009, 0.011 |

| Flavour | Cells, start | Leakage at start (nW) | Cells, result | Leakage in result (nW) |
|---|---|---|---|---|
| LVT | 27,926 | 51,716.8 | 16,038 | 39,372.5 |
| RVT | 8,285 | 867.4 | 20,522 | 2,222.4 |
| SLVT | 864 | 15,735.6 | 462 | 7,706.3 |
| total | 37,075 | 68,319.8 | 37,022 | 49,301.1 |

(sign-off's typical-corner power table, by `scripts/flow/leakage_summary.tcl`)

| Phase and move | Kept | Left, by reason |
|---|---|---|
| 1, removal | 53 (49 hold cells, 4 input buffers) | 1,227 `batch_margin`, 522 `sram_path`, 117 `timing`, 13 `round_limit` |
| 1, downsizing | 3 | 681 `batch_margin`, 47 `sram_path`, 1 `timing` |
| 2, Vt swap | 12,533, 410 of them on clocked cells | 9,624 `timing`, 3,986 `port_reference`, 426 `sram_path`, 120 `electrical` |

By `candidates.tsv`'s own figures (a lone cell at pin duties of 0.5), the Vt swaps saved 14,366.2 nW and phase 1 8.4 nW.

`release-full-signoff` then ran every sign-off check on the start and the result in 648 s, and its comparison came out line for line as in the fourth attempt (`runs/signoff-whole.md`): both fail only the start's own port skew and slew misses, with fewer slew violations in the result, and the DRC deck's markers are equal rule by rule. The release's steps took 7,572 s from first to last, the two chains side by side.

| Step | Full router (s) | Reduced router (s) |
|---|---|---|
| start, sign-off and noise (current by their stamps) | 2 | 2 |
| tool, result sign-off and bars | 6,922 | 1,980 |
| whole sign-off of start and result | 648 | |

The picture shows the result's placement with LVT cells red, RVT green, SLVT blue and the SRAMs grey, drawn from `final.def` by `scripts/flow/vt_picture.py`.

![release result placement](release-placement.png)

## Second release, a first run of the four blocks, commits 8b58daa to 805f157

The second release's run has not been completed. What ran, in one clean checkout with `build/` a link to an empty folder, on 2026-12-23 and 24:

The four starts were rebuilt side by side as `make release` rebuilds them, each with the cores it was frozen with, from 21:18 at commit 8b58daa. The checkout was then fast-forwarded to commits that changed no flow input, and every later step ran there. Each rebuilt start's sign-off figures and measured reroute noise equal the committed ones (`-start-check`, the release's check of requirement N2):

| Chain | Start (s) | Sign-off (s) | Noise (s) | Check |
|---|---|---|---|---|
| full router, 12 threads | 6,340 | 403 | 1,387 | 75 sign-off figures and 8 noise rows equal |
| dropped router, 8 threads | 7,227 | 505 | 1,950 | 75 sign-off figures and 8 noise rows equal |
| scratchpad, 6 threads | 4,847 | 378 | 3,011 | 74 sign-off figures and 8 noise rows equal |
| reduced router, 4 threads | 1,150 | 100 | 457 | equal |

With the three full-size flows side by side the machine's used memory peaked at 38.0 GB of 47 (23:00, the three detailed routes together), sampled once a minute.

The tool passes then ran side by side at 5 threads each from 23:33 (commit 805f157, the tool as at 8d9a117), sharing two step slots (`RL_STEP_SLOTS`), with the reduced router's chain beside them:

| Block | Tool pass | Result |
|---|---|---|
| reduced router, three rounds | 1,896 s | every bar met, 37.67% (8,197.7 to 5,109.7 nW) |
| scratchpad | 7,359 s, 376 s of it waiting for a slot | every bar met, 37.53% (39,435.5 to 24,633.4 nW), `runs/scratchpad-recover.md` |
| full router | stalled in its Vt phase's first repair (`runs/recover-full.md`) | none; its Vt and final steps run again with the fix gave 14.40%, bar 1 missed, the other bars met |
| dropped router | stopped before its first route, for lack of time (`runs/router-drop-recover.md`) | none |

Scratchpad and reduced router, sign-off's bar lines:

```
bar 1 leakage    PASS  standard-cell leakage 39435.5169 -> 24633.4327 nW, 37.53% below the start (at least 15%), ...
bar 2 timing     PASS  8 views and analyses, 43565 endpoints met at the start and none of them fails now; WNS and TNS within the noise, closest func/fast max TNS 0.00 -> 0.00 ps, noise 0.00
bar 3 electrical PASS  max-transition 1328 -> 960, max-capacitance 0 -> 0, router markers 0 -> 0, shorts 0 -> 0, opens 0 -> 0
bar 4 area       PASS  standard-cell area 4028.86 -> 4028.86 um2 (+0.00%)

bar 1 leakage    PASS  standard-cell leakage 8197.6550 -> 5109.6810 nW, 37.67% below the start (at least 15%), ...
bar 2 timing     PASS  8 views and analyses, 11400 endpoints met at the start and none of them fails now; WNS and TNS within the noise, closest bringup/fast max TNS 0.00 -> 0.00 ps, noise 0.00
bar 3 electrical PASS  max-transition 0 -> 0, max-capacitance 0 -> 0, router markers 0 -> 0, shorts 0 -> 0, opens 0 -> 0
bar 4 area       PASS  standard-cell area 869.61 -> 869.54 um2 (-0.01%)
```

The whole sign-off of the full router's start (`make release-full-signoff-start`) ran in 1,178 s at 3 threads beside the passes; it failed only electrical and clocks, the start's own misses, as in release 1.0.

Three passes at 5 threads with two slots were slower than planned. A route step took 17 to 21 minutes at 5 threads, and the full router's second route waited 1,141 s for a slot. The full router's pass then stalled in its Vt phase on a fault of commit 8d9a117 (each take-back of a constant cell re-measured the whole pick model), fixed in commit 42ab3a7, and there was no time left for its pass, the dropped router's, a second full router run, or `make release` itself, whose summary needs all four. The next run should give each full-size pass its own hours: the full router and the dropped router side by side with one slot each, after the fix.
