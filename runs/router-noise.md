# Reroute noise of the router starts

The tool judges every rerouted batch against the start with the block's reroute noise as its only tolerance, and the release bars allow exactly the same figures. We measure them once per block, before the tool is tuned on it, by routing the start again with no cell change: `make router-noise` (full block) and `make router-reduced-noise` (reduced block).

`scripts/flow/noise_reroute.tcl` reads the start's `6_final.odb`, opens an incremental global route, destroys the wires of every signal and clock net, closes the global route and runs `detailed_route` on the whole block. It writes `final.odb` and `final.def` before any extraction. Sign-off then times that layout in a fresh process (`--only timing,routing`), and `scripts/flow/noise_shift.tcl` compares its `sta.tsv` files with those of the start's own sign-off run, endpoint by endpoint. A shift is the loss from start to reroute in ps. A gain counts as no loss, because the figures are tolerances.

| Figure | Meaning |
|---|---|
| endpoint_shift_ps | the largest slack loss of any endpoint in the view |
| wns_shift_ps | the loss of the view's worst slack |
| tns_shift_ps | the loss of the view's total negative slack |

## Full block

Run of 2026-12-22 on the full start of `runs/router-start.md`, 8 threads, by the commands of `make router-noise` run one after another by hand, so that the reroute could start while the start's own sign-off was still running. The detailed route took 39 minutes and went from 8,862 violations after its first pass to none after the seventh. It never stopped with DRT-1231, and the instance count did not change. Sign-off's routing check passed on the rerouted layout. Its electrical and clocks checks failed as on the start (89 slew pins at the slow corner against the start's 88, 65 at typical against 71, 102 at fast as before, and the same bringup port skew).

| View | Analysis | Endpoint shift (ps) | WNS shift (ps) | TNS shift (ps) |
|---|---|---|---|---|
| func/slow | max | 4.98 | 0.06 | 0.00 |
| func/slow | min | 2.06 | 0.05 | 0.00 |
| func/fast | max | 4.91 | 0.09 | 0.00 |
| func/fast | min | 1.32 | 0.02 | 0.00 |
| bringup/slow | max | 4.98 | 0.00 | 0.00 |
| bringup/slow | min | 2.11 | 0.00 | 0.00 |
| bringup/fast | max | 4.75 | 0.00 | 0.00 |
| bringup/fast | min | 1.45 | 0.00 | 0.00 |

The start and the reroute both have no negative slack, so every TNS shift is zero. The worst slacks moved by less than 0.1 ps in every view (func/slow setup from 55.57 to 55.51 ps, bringup/fast hold from 0.48 to 0.54 ps). The figures are committed as `tests/cases/router/noise.tsv`, before any tool run on this start.

The slew count at the slow corner rose by one through the reroute alone. Bar 3 of the requirements allows no rise, and the noise file has no figure for it, so the tool's own per-net limit check is what keeps it.

## Reduced block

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

The start and the reroute both have no negative slack, so every TNS shift is zero. The worst setup slacks improved by about 4 ps (bringup at the slow corner from 94.57 to 98.96 ps), and the worst hold slacks moved by 0.05 ps at most. The figures are committed as `tests/cases/router/noise-reduced.tsv`.

Two earlier measurements used the same scripts on layouts that are no longer the start. One, on a layout built at 1.2 ns without the setup margin and timed at 1.3 ns, gave shifts up to 6.9 ps for setup and 3.1 ps for hold. The other, on the reduced start of commit 1297a25, gave up to 2.3 ps for setup and 1.1 ps for hold, and was committed until this start replaced it.
