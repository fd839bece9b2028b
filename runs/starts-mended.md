# Starts of the mended RTL

Every test block was laid out again from commit 0c7d499, whose RTL mends the queue rates and the
reset assertion faults (`runs/rtl-mends.md`). The four flows ran side by side in one clean checkout
with the cores each block's chain uses in `make release` (full router 12, dropped router 8,
scratchpad 6, reduced router 4), and each start was signed off in a fresh process with
`--only timing,layout`. The machine's memory peaked at 27 GB.

| Block | Flow | Sign-off | Placed cells (earlier layout) | Utilization | Setup slack, slow corner | Hold slack, fast corner | Cell leakage (earlier layout) |
|---|---|---|---|---|---|---|---|
| Full router | 11,643 s | 635 s | 38,017 (37,075) | 65.2% | 110.5 ps func, 113.6 ps bringup | 8.2 ps func, 0.6 ps bringup | 72,129.3 nW (68,319.8) |
| Dropped router | 12,721 s | 631 s | 38,190 (38,093) | 65.4% | 118.1 ps func, 120.6 ps bringup | 5.6 ps func, 5.3 ps bringup | 73,607.6 nW (71,162.3) |
| Scratchpad | 9,224 s | 825 s | 29,467 (29,360) | 64.0% | 92.0 ps func, 96.0 ps test | 1.9 ps func, 1.9 ps test | 37,989.5 nW (39,435.5) |
| Reduced router | 2,130 s | 169 s | 6,357 (6,268) | 65.6% | 96.1 ps func, 90.1 ps bringup | 3.2 ps func, 1.3 ps bringup | 8,314.2 nW (8,197.7) |

Every setup slack lies inside the requirements' window of 5 to 10% of the 1.3 ns period. The
reduced start passed every timing and layout check. The full-size starts fail the same kinds of
check as the earlier ones, which the tool carries over and does not repair:

```
router      fail slew/func/SS: 1 pins over; worst _52141_/Y 0.3301 ns (at most 0.32)
router      fail port_skew/bringup/SS/core_clk: 0.083896 ns (at most 0.065) ... 186 of 4452 port registers over
drop        fail slew/func/SS: 123 pins over; worst _53052_/B 0.412 ns (at most 0.32)
drop        fail port_skew/bringup/SS/core_clk: 0.075704 ns (at most 0.065) ... 108 of 4477 port registers over
scratchpad  fail slew/func/SS: 243 pins over; worst _33981_/A 0.3715 ns (at most 0.32)
scratchpad  fail port_skew/test/SS/clk: 0.10258 ns (at most 0.065) ... 84 of 3159 port registers over
```

The dropped router's hold miss at an input port in bringup, which its earlier start had, is gone.
The reduced router's reroute noise was measured and committed (endpoints up to 2.61 ps, WNS up to
0.12 ps, against 1.20 ps and 0.00 ps on the earlier start). The full-size starts' reroute noise was
first started at 5, 4 and 3 threads beside a CI run, and those runs were stopped in their first or
second detailed route pass for lack of time.

## Reroute noise of the full-size starts

On 2026-12-24 `make router-noise`, `router-drop-noise` and `scratchpad-noise` ran again on the same
start databases, side by side at 6, 5 and 4 threads in the checkout of commit 0c7d499, the memory
peaking at 36 GB. Each reroute went to no violation without DRT-1231 and kept the instance count,
and sign-off's routing check passed on each rerouted layout. Its other checks failed on each as on
its start (slew pins and port skew).

| Block | Step | Detailed route | Largest endpoint shift, setup / hold | Largest WNS shift | Record |
|---|---|---|---|---|---|
| Full router | 3,976 s | 50 min 49 s, 7 passes | 5.37 / 2.00 ps | 3.63 ps (func/fast setup) | `runs/router-noise.md` |
| Dropped router | 4,777 s | 60 min 35 s, 5 passes | 18.37 / 3.28 ps | 0.25 ps (func/slow hold) | `runs/router-drop-start.md` |
| Scratchpad | 7,218 s | 100 min 23 s, 6 passes | 19.53 / 3.48 ps | 4.48 ps (test/fast setup) | `runs/scratchpad-start.md` |

Every TNS shift is zero, since no reroute made a negative slack. The tables replace the earlier
layouts' in `tests/cases/router/noise.tsv`, `tests/cases/router-drop/noise.tsv` and
`tests/cases/scratchpad/noise.tsv`, and were committed before any tool run on these starts. With
them, `make router-start-check`, `router-drop-start-check` and `scratchpad-start-check`, run in a
clean checkout of the commit that holds them against the same build folder, found 75, 75 and 74
sign-off figures and 8 noise rows each equal to the committed ones.

The picture shows the full router's new start with each standard cell coloured by flavour (LVT
red, RVT green, SLVT blue) and the SRAMs grey, drawn by `scripts/flow/vt_picture.py` from its DEF.

![Full router start, layout of commit 0c7d499](starts-mended-placement.png)
