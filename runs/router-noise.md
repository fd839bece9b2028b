# Reroute noise of the router starts

The tool judges every rerouted batch against the start with the block's reroute noise as its only tolerance, and the release bars allow exactly the same figures. We measure them once per block, before the tool is tuned on it, by routing the start again with no cell change: `make router-noise` (full block) and `make router-reduced-noise` (reduced block).

`scripts/flow/noise_reroute.tcl` reads the start's `6_final.odb`, opens an incremental global route, destroys the wires of every signal and clock net, closes the global route and runs `detailed_route` on the whole block. It writes `final.odb` and `final.def` before any extraction. Sign-off then times that layout in a fresh process (`--only timing,routing`), and `scripts/flow/noise_shift.tcl` compares its `sta.tsv` files with those of the start's own sign-off run, endpoint by endpoint. A shift is the loss from start to reroute in ps. A gain counts as no loss, because the figures are tolerances.

| Figure | Meaning |
|---|---|
| endpoint_shift_ps | the largest slack loss of any endpoint in the view |
| wns_shift_ps | the loss of the view's worst slack |
| tns_shift_ps | the loss of the view's total negative slack |

## Full block, layout of commit 0c7d499

Run of 2026-12-24 on the full router start built from the mended RTL of commit 0c7d499 (`runs/starts-mended.md`), by the commands of `make router-noise NUM_CORES=6` in that start's checkout, beside the dropped router's and the scratchpad's noise runs (5 and 4 threads). The step took 3,976 s. The detailed route took 50 min 49 s and went from 7,367 violations after its first pass to none after the seventh (1,073, 665, 26, 3, 3, 0), peaking at 13.6 GB. It never stopped with DRT-1231, and the instance count did not change. Sign-off's routing check passed on the rerouted layout (`--only timing,routing`), and its electrical and clocks checks failed as on the start (the same pin `_52141_/Y` at 0.3301 ns against 0.32 ns in both modes at the slow corner, and bringup's core_clk port skew of 83.9 ps against 65 ps).

| View | Analysis | Endpoint shift (ps) | WNS shift (ps) | TNS shift (ps) |
|---|---|---|---|---|
| func/slow | max | 5.32 | 0.00 | 0.00 |
| func/slow | min | 2.00 | 0.00 | 0.00 |
| func/fast | max | 4.67 | 3.63 | 0.00 |
| func/fast | min | 1.98 | 0.00 | 0.00 |
| bringup/slow | max | 5.37 | 0.00 | 0.00 |
| bringup/slow | min | 2.00 | 0.02 | 0.00 |
| bringup/fast | max | 4.51 | 3.47 | 0.00 |
| bringup/fast | min | 1.98 | 0.01 | 0.00 |

Neither layout has negative slack, so every TNS shift is zero. Setup at the slow corner moved by a tenth of a ps (func from 110.53 to 110.62 ps, bringup from 113.64 to 113.67 ps). At the fast corner the setup WNS fell by 3.6 ps (func from 435.64 to 432.01 ps), far from any limit, and bringup's hold WNS at the fast corner went from 0.558 to 0.547 ps. The figures are committed as `tests/cases/router/noise.tsv`, before any tool run on this start, and replace those of the earlier layout below.

## Full block, earlier layout

Run of 2026-12-22 on the second full start of `runs/router-start.md` (commit 6a4784b), by the commands of `make router-noise`, with the reroute started beside the start's own sign-off and 8 threads. The detailed route took 18 min 47 s and went from 8,905 violations after its first pass to none after the seventh. It never stopped with DRT-1231, and the instance count did not change. Sign-off's routing check passed on the rerouted layout. Its electrical and clocks checks failed as on the start (81 slew pins at the slow corner against the start's 87, 65 at typical and 80 at fast as before, and the same bringup port skew).

| View | Analysis | Endpoint shift (ps) | WNS shift (ps) | TNS shift (ps) |
|---|---|---|---|---|
| func/slow | max | 3.87 | 0.00 | 0.00 |
| func/slow | min | 5.26 | 0.00 | 0.00 |
| func/fast | max | 12.24 | 0.00 | 0.00 |
| func/fast | min | 2.95 | 0.00 | 0.00 |
| bringup/slow | max | 4.00 | 0.00 | 0.00 |
| bringup/slow | min | 5.26 | 0.00 | 0.00 |
| bringup/fast | max | 12.12 | 0.00 | 0.00 |
| bringup/fast | min | 2.84 | 0.00 | 0.00 |

The start and the reroute both have no negative slack, so every TNS shift is zero, and no view's worst slack got worse (func/slow setup went from 100.73 to 103.32 ps, bringup/fast hold from 0.69 to 0.90 ps). The figures were committed as `tests/cases/router/noise.tsv`, before any tool run on this start, until the new layout's replaced them. The fast-corner setup shifts of 12 ps fall on endpoints with more than 400 ps of slack.

The first full start (commit 7b0be35), whose database is lost, measured endpoint shifts of 1.32 to 4.98 ps and WNS shifts of up to 0.09 ps with the same scripts. Its reroute took 39 minutes on a more loaded machine.

## Reduced block, earlier layout

The reduced start of commit 0c7d499 has its own noise, committed as `tests/cases/router/noise-reduced.tsv` (`runs/starts-mended.md`). The run below is of the earlier reduced start.


Run of 2026-12-21 on the reduced start of commit 7f317a3 (`runs/router-reduced.md`), 5 threads. The detailed route took 12 min 23 s and went from 1,611 violations after its first pass to none after the fifth. It never stopped with DRT-1231. Sign-off's routing check passed on the rerouted layout, and the instance count did not change.

| View | Analysis | Endpoint shift (ps) | WNS shift (ps) | TNS shift (ps) |
|---|---|---|---|---|
| func/slow | max | 1.20 | 0.00 | 0.00 |
| func/slow | min | 2.19 | 0.05 | 0.00 |
| func/fast | max | 1.05 | 0.00 | 0.00 |
| func/fast | min | 1.15 | 0.00 | 0.00 |
| bringup/slow | max | 0.95 | 0.00 | 0.00 |
| bringup/slow | min | 2.19 | 0.00 | 0.00 |
| bringup/fast | max | 1.06 | 0.00 | 0.00 |
| bringup/fast | min | 1.15 | 0.00 | 0.00 |

The start and the reroute both have no negative slack, so every TNS shift is zero. The worst setup slacks improved by about 4 ps (bringup at the slow corner from 94.57 to 98.96 ps), and the worst hold slacks moved by 0.05 ps at most. The figures were committed as `tests/cases/router/noise-reduced.tsv` until the new reduced start's replaced them.

Two earlier measurements used the same scripts on layouts that are no longer the start. One, on a layout built at 1.2 ns without the setup margin and timed at 1.3 ns, gave shifts up to 6.9 ps for setup and 3.1 ps for hold. The other, on the reduced start of commit 1297a25, gave up to 2.3 ps for setup and 1.1 ps for hold, and was committed until this start replaced it.
