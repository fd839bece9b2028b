# Reroute noise of the router starts

The tool judges every rerouted batch against the start with the block's reroute noise as its only tolerance, and the release bars allow exactly the same figures. We measure them once per block, before the tool is tuned on it, by routing the start again with no cell change: `make router-noise` (full block) and `make router-reduced-noise` (reduced block).

`scripts/flow/noise_reroute.tcl` reads the start's `6_final.odb`, opens an incremental global route, destroys the wires of every signal and clock net, closes the global route and runs `detailed_route` on the whole block. It writes `final.odb` and `final.def` before any extraction. Sign-off then times that layout in a fresh process (`--only timing,routing`), and `scripts/flow/noise_shift.tcl` compares its `sta.tsv` files with those of the start's own sign-off run, endpoint by endpoint. A shift is the loss from start to reroute in ps. A gain counts as no loss, because the figures are tolerances.

| Figure | Meaning |
|---|---|
| endpoint_shift_ps | the largest slack loss of any endpoint in the view |
| wns_shift_ps | the loss of the view's worst slack |
| tns_shift_ps | the loss of the view's total negative slack |

## Reduced block

Run of 2026-12-21 on the reduced start of commit 1297a25 (periods 1.3 ns), 4 threads. The detailed route took 13 min 40 s and went from 1,677 violations after its first pass to none after the fifth. It never stopped with DRT-1231. Sign-off's routing check passed on the rerouted layout, and the instance count did not change.

| View | Analysis | Endpoint shift (ps) | WNS shift (ps) | TNS shift (ps) |
|---|---|---|---|---|
| func/slow | max | 2.28 | 0.00 | 0.00 |
| func/slow | min | 1.09 | 0.00 | 0.00 |
| func/fast | max | 1.58 | 0.00 | 0.00 |
| func/fast | min | 0.64 | 0.00 | 0.00 |
| bringup/slow | max | 2.28 | 0.00 | 0.00 |
| bringup/slow | min | 1.09 | 0.10 | 0.00 |
| bringup/fast | max | 1.55 | 0.00 | 0.00 |
| bringup/fast | min | 0.64 | 0.04 | 0.00 |

The start and the reroute both have no negative slack, so every TNS shift is zero. The worst slacks moved by 0.1 ps at most (setup 93.82 to 95.82 ps in bringup at the slow corner, hold 1.98 to 1.94 ps in bringup at the fast corner). The figures are committed as `tests/cases/router/noise-reduced.tsv`.

A shakeout of the same scripts on an earlier reduced layout (built at 1.2 ns without the setup margin, then timed at 1.3 ns) gave shifts up to 6.9 ps for setup and 3.1 ps for hold. That layout was not a start, and its figures are not used.
