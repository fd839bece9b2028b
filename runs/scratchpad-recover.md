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
