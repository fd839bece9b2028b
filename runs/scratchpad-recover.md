# The tool on the scratchpad

`make scratchpad-recover NUM_CORES=8 RECOVER_THREADS=8` ran the tool with its default settings (three reroute rounds, the Vt pass's default trial budget) on the frozen scratchpad start, with the configuration `tests/cases/scratchpad/recover.cfg` that was written from the user guide. It started on 2026-12-23 at 18:41 at commit d4f7ddd, on a machine that also ran a clean-clone CI run until 19:08.

## Steps

| Step | Seconds | Peak memory (MB) |
|---|---|---|
| start/start | 583 | 9,293 |
| round1/evaluate | 204 | 2,319 |
| round1/route | 820 | 12,132 |
| round1/extract | 13 | 259 |
| round1/judge | 120 | 2,400 |
| round2/evaluate | 133 | 2,238 |
| round2/route | 668 | 12,392 |
| round2/extract | 13 | 259 |
| round2/judge | 110 | 2,400 |
| round3/evaluate | 117 | 2,239 |
| round3/route | 643 | 12,191 |
| round3/extract | 13 | 259 |
| round3/judge | 140 | 2,393 |
| vt | still running at 20:11 | |

The start step peaked at 9,293 MB with the DRC check in parts, and the route steps at about 12.1 to 12.4 GB, set by their own detailed routing at 8 threads. A reroute round took 14 to 19 minutes, most of it detailed routing (820 s in round 1 and 668 s in round 2 while CI ran beside it).

## Reroute rounds

Round 1 tried 9 moves (buffer removals and drive changes) and failed on three rules: the setup WNS of test/fast moved by 0.06 ps, which the judge explained by a move of the reference pick of `clk` through a reroute's coupling (`reference_pick`), and one pin (`_28924_/B1`) broke the transition limit at the slow corner in both modes. Round 2 tried 5 moves and failed on the WNS and TNS of test mode's hold views:

```
set first_failures {{timing test/slow min - tns -198.43 -190.46} {timing test/fast min - tns -1092.27 -1092.24} {timing test/fast max - wns 450.51 450.51} {timing test/fast min - wns -31.39 -31.38}}
set explanations {reference_pick 25 unexplained 49}
```

Those negative hold figures are the tool's own: its start table has 48 failing hold endpoints in test/fast (worst -31.38 ps at `u_host.request_wdata[4]`), where sign-off has them met (+14.41 ps). Its host port budgets, which count from the `host_clk` output port, differ from sign-off's by up to 97.7 ps in test mode (README known issues). The measured TNS noise of those views is zero, so a reroute that moves any of these wrongly timed endpoints by a hundredth of a picosecond fails its round.

## Vt phase and the end of the run

The Vt phase began at about 19:42. Its batches needed 11 repair rounds, with steering of `clk`'s port budgets taking back 1,073 of 3,296 swaps in func_fast among others, and its pass then opened with

```
vt: 8448 swaps to try one at a time, 715 refused by estimate, budget 9920 trials
```

so every one of the 7,733 swaps left after refusal fitted in the default budget. At 20:11 it had made 4,200 trials and kept 2,578 (`vt: 4200 of 7733 tried one at a time, 2578 kept, 1613 s`), at about 10 trials a second for data cells and slower since. The run could not finish before the session's end, so it was stopped with it: the scratchpad has no tool result, no sign-off of one and no bar lines, and its `candidates.tsv` has not been read for the synchronizer and clock-network checks that the plan asks of it. The next run should first have the host port's timing fault fixed (README known issues), since with it phase 1 cannot keep a round on this block.

## The host port's timing after the fix

Two faults made the tool's host-port slacks differ from sign-off's. It timed every port budget with a reference pin from the register that `at_mean_arrival` would pick, so the host port counted from a bank register instead of `host_clk`. And the first timing update, made while the first view's budgets are measured, reduced the parasitics of every scene before the later modes' SDCs had set the output loads, so OpenSTA kept the fast corner's output nets without them. Commits f832ac8, 88c8d23 and 8d9a117 keep a reference pin that the SDC names, read the parasitics again after every SDC, leave the buffers in front of `host_clk` alone, and measure the pick model again after a swap on a constant net. The clock-port case (`tests/cases/refpin`, `refpin.test`) covers them on a small block.

At full size we then loaded the rebuilt scratchpad start (the release checkout at 8b58daa, whose start equals the frozen one: 90.66 ps, 39,435.5 nW) as the start step loads it, with its own extraction and every view, but without the DRC check, and wrote its slack table with the tool at commit 8d9a117 (2.3 GB peak, 223 s for the views with both reads of the parasitics, on 2026-12-23 at 22:50). `scripts/flow/start_table_compare.tcl` against sign-off's table of the same start:

```
view         ana   compared   missing   max_diff  over_1ps  disagree  worst
func/fast    max       5449         0      0.001         0         0  host_resp_rdata[23] (tool 1718.370, sign-off 1718.369)
func/fast    min       5443         0      0.001         0         0  bank[0].u_arbiter.priority_mask[2]$_DFFE_PN1P_/SETN (tool 134.677, sign-off 134.676)
func/slow    max       5449         0      0.001         0         0  resp_tag[26] (tool 513.849, sign-off 513.848)
func/slow    min       5443         0      0.001         0         0  bank[1].u_arbiter.priority_mask[2]$_DFFE_PN1P_/SETN (tool 338.432, sign-off 338.431)
test/fast    max       5449         0      0.001         0         0  resp_rdata[296] (tool 565.628, sign-off 565.627)
test/fast    min       5443         0      0.001         0         0  bank[0].u_arbiter.priority_mask[2]$_DFFE_PN1P_/SETN (tool 134.677, sign-off 134.676)
test/slow    max       5449         0     -0.001         0         0  port[4].u_port.response_count[1]$_DFF_PN0_/RESETN (tool 586.045, sign-off 586.046)
test/slow    min       5443         0      0.001         0         0  bank[1].u_arbiter.priority_mask[2]$_DFFE_PN1P_/SETN (tool 338.432, sign-off 338.431)
```

Every one of the 43,568 endpoint slacks now equals sign-off's to the third decimal, where the first run's differed by up to 97.7 ps, and no endpoint is met in one table and failing in the other.

## Second run, with the fix

The start was rebuilt from committed files in the release checkout (a clean clone of main, `build/` a link to an empty folder) from 21:18 on 2026-12-23 with its frozen 6 threads, side by side with the two router starts. It came out as frozen: `scratchpad-start-check` found its 74 sign-off figures and its 8 noise rows equal to the committed ones. `make scratchpad-recover NUM_CORES=5 RECOVER_FLAGS=-keep_work` then ran the tool with its default settings and the configuration written from the user guide, from 23:35 at commit 805f157 (the tool as at 8d9a117), beside the full router's pass and, until 00:47, the dropped router's. The passes shared two step slots (`RL_STEP_SLOTS`), so at most two of their start, route and final steps ran at once. Sign-off judged the result in a fresh process:

```
recover: tool took 7359 s, exit 0, from 2026-12-24 01:38:16
bar 1 leakage    PASS  standard-cell leakage 39435.5169 -> 24633.4327 nW, 37.53% below the start (at least 15%), macros 1031199.9358 -> 1031199.9358 nW left out, from sign-off's power table at corner TT
bar 2 timing     PASS  8 views and analyses, 43565 endpoints met at the start and none of them fails now; WNS and TNS within the noise, closest func/fast max TNS 0.00 -> 0.00 ps, noise 0.00
bar 3 electrical PASS  max-transition 1328 -> 960, max-capacitance 0 -> 0, router markers 0 -> 0, shorts 0 -> 0, opens 0 -> 0
bar 4 area       PASS  standard-cell area 4028.86 -> 4028.86 um2 (+0.00%)
```

The start step's slack table equalled sign-off's at every endpoint to 0.001 ps, as in the probe above (`result/start_table.txt`).

### Steps

| Step | Seconds | Peak memory (MB) |
|---|---|---|
| start | 561 | 8,933 |
| round 1: evaluate, route, extract, judge | 294, 999, 14, 243 | 2,347, 11,232, 259, 2,421 |
| round 2: evaluate, route, extract, judge | 232, 1,051, 16, 241 | 2,262, 11,400, 259, 2,426 |
| round 3: evaluate | 237 | 2,232 |
| vt | 2,620 | 2,641 |
| final | 473 | 9,102 |
| whole pass | 7,359 | 11,400 |

The whole pass took 7,359 s, 2 h 3 min, against the two-hour aim. 376 s of it was waiting for a step slot (356 s before round 1's route), so the steps themselves took 6,983 s. The route steps ran at 5 threads and took 17 minutes each, where the earlier run's took 11 to 14 at 8.

### Phase 1

Round 1 tried 24 moves and round 2 tried 12, and both were backed out. Round 1 failed on the WNS of three fast-corner views, whose values did not move at two decimals (`test/fast max - wns 448.03 448.03`, `func/fast max - wns 453.52 453.52`, `test/fast min - wns -0.14 -0.14`), and on one pin newly over the slew limit at the slow corner in both modes (`_28924_/B1`, as in the first run). Round 2 failed on test/fast's hold WNS and TNS and its setup WNS, again unchanged at two decimals. The measured noise of those views' WNS is 0.00 ps, and the tool holds a view's WNS at 0.00005 ps, so a reroute's coupling alone fails them. Round 3 formed no batch. Phase 1 thus kept nothing on the scratchpad, and every saving came from the Vt phase.

### Vt phase

The batches kept 9,785 swaps in their first batch after seven repair rounds (rounds 4 and 5 took 778 and 287 s, most of it steering `clk`'s port budgets), and the one-at-a-time pass then began with

```
vt: 8413 swaps to try one at a time, 614 refused by estimate, budget 9920 trials
vt: time guard reached after 4300 of 7799 trials
```

so the wall-clock guard, not the trial budget, ended the pass: 3,499 swaps were left untried with the reason `time_guard`, and the pass kept 2,627 of the 4,300 it tried. The guard is the time left in the pass's two hours, and phase 1 had used 55 minutes of them at 5 threads with the slot waits. This result therefore depends on the machine's load through the guard, which is what the trial budget was meant to remove (README known issues).

| Figure | Start | Result |
|---|---|---|
| LVT cells, leakage | 23,238, 37,711.7 nW (95.6%) | 6,969, 21,551.0 nW (87.5%) |
| RVT cells, leakage | 6,037, 605.6 nW (1.5%) | 22,331, 2,304.2 nW (9.4%) |
| SLVT cells, leakage | 85, 1,118.2 nW (2.8%) | 60, 778.2 nW (3.2%) |
| standard-cell leakage, sign-off | 39,435.5 nW | 24,633.4 nW (-37.53%) |
| kept moves | | 16,312 Vt swaps, no removal or downsize |

The flavour figures are sign-off's power table at TT (`scripts/flow/leakage_summary.tcl`). By the tool's own figures the saving was 36.95%, all of it in the Vt phase.

### Candidates

| Outcome and reason | Rows |
|---|---|
| kept, Vt swap | 16,312 |
| rejected, `time_guard` | 3,499 |
| untouched, `no_variant` | 3,010 |
| rejected, `batch_margin` (removals 1,847, downsizes 147) | 1,994 |
| rejected, `sram_path` (Vt 860, removals 830, downsizes 127) | 1,817 |
| untouched, `port_buffer` | 1,367 |
| rejected, `timing` (Vt 621, removals 159, downsize 1) | 781 |
| rejected, `timing_estimate` | 596 |
| untouched, `clock_network` | 407 |
| untouched, `physical` | 236 |
| rejected, `electrical` | 172 |
| rejected, `time_budget` | 163 |
| untouched, `port_reference` | 83 |
| rejected, `port_reference` | 33 |
| untouched, `synchronizer` | 9 |
| untouched, `macro` | 8 |

The divider register `u_clocks.div_q$_DFF_P_` and the clock mux `u_clocks.u_clk_mux` are untouched with the reason `clock_network`, and none of the 407 clock-network instances has a kept move. The 9 rows with the reason `synchronizer` are the three reset synchronizers' flip-flops (`u_bank_rst_sync`, `u_host_bank_rst_sync`, `u_host_rst_sync`) and the inverter that drives each one's `rst_sync_ff1` net from its first flip-flop; no register between `clk` and `clk_div2` has that reason.

The picture shows the result's placement with LVT cells red, RVT green, SLVT blue and the SRAMs grey, drawn from `final.def` by `scripts/flow/vt_picture.py`.

![Scratchpad result](scratchpad-recover-placement.png)

### Not checked

The whole sign-off (every check, not only timing, layout and equivalence) was not run on the result, and the tool's run was not repeated, so whether a run with the trial budget alone binding keeps the same change list on this block is not known.
