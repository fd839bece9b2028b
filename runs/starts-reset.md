# Starts of the reset-mended RTL

Every test block was laid out again from commit df03a85, whose RTL mends the core reset into the
router's injection FIFO and the bank reset into the scratchpad's host port (`runs/reset-mends.md`).
The four flows ran side by side in one clean checkout with the cores of `make release` (full router
12, dropped router 8, scratchpad 6, reduced router 4), and each start was signed off in a fresh
process with `--only timing,layout`. A clean-clone CI run shared the machine for 52 minutes of the
flows. The memory in use stood at 34 GB at one check, during the full router's detailed routing
beside two reroute-noise runs.

| Block | Flow | Sign-off | Placed cells (layout of commit 0c7d499) | Utilization | Setup slack, slow corner | Hold slack, fast corner | Cell leakage (layout of commit 0c7d499) |
|---|---|---|---|---|---|---|---|
| Full router | 13,625 s | 819 s | 38,476 (38,017) | 65.3% | 120.2 ps func, 120.8 ps bringup | 9.6 ps func, 4.2 ps bringup | 68,103.9 nW (72,129.3) |
| Dropped router | 10,524 s | 932 s | 38,327 (38,190) | 65.3% | 119.7 ps func, 122.6 ps bringup | 8.5 ps func, 3.5 ps bringup | 68,431.4 nW (73,607.6) |
| Scratchpad | 10,272 s | 901 s | 29,583 (29,467) | 64.1% | 71.8 ps func, 99.5 ps test | -0.3 ps func, -0.3 ps test | 39,238.0 nW (37,989.5) |
| Reduced router | 2,168 s | 203 s | 6,577 (6,357) | 66.7% | 100.5 ps func, 96.8 ps bringup | 7.8 ps func, 3.1 ps bringup | 8,785.2 nW (8,314.2) |

Every setup slack lies inside the requirements' window of 5 to 10% of the 1.3 ns period, the
scratchpad's func slack at 5.5% near its floor. The reduced start passed every timing and layout
check. The full-size starts fail the kinds of check that the earlier ones failed, which the tool
carries over and does not repair, and the scratchpad's start also misses hold by 0.31 ps at one SRAM
write-data pin at the fast corner, where the SRAM's timing view is typical only:

```
router      fail slew/func/SS: 98 pins over; worst _44137_/A1 0.3711 ns (at most 0.32)
router      fail port_skew/bringup/SS/core_clk: 0.086557 ns (at most 0.065) ... 175 of 4452 port registers over
drop        fail slew/func/SS: 51 pins over; worst _54598_/B 0.3367 ns (at most 0.32)
drop        fail port_skew/bringup/SS/core_clk: 0.10131 ns (at most 0.065) ... 178 of 4477 port registers over
scratchpad  fail slew/func/SS: 217 pins over; worst _38691_/A 0.4245 ns (at most 0.32)
scratchpad  fail port_skew/test/SS/clk: 0.083758 ns (at most 0.065) ... 83 of 3158 port registers over
scratchpad  fail hold/func/FF: -0.00031 ns (at least 0), bank[1].u_bank.access_data[41]$_DFFE_PP_/Q to bank[1].u_bank.u_ram/wd_in[41]
```

A start's sign-off target fails with sign-off, after writing the figures, and make then exits 2,
which our chain script took for an error, so the chains of the three full-size blocks stopped
before their noise runs. We started those by hand against the same build folder. The reduced
router's noise ran in its chain: a reroute with no cell change moved endpoints by up to 2.71 ps and
WNS by up to 0.55 ps (bringup's slow-corner setup), and TNS not at all. Its sign-off figures and
noise are committed at cab8d04, and the full-size starts' figures at fc02844 and a364970.

## Reroute noise

Each full-size start's signal wires were routed again with no cell change (`make router-noise`,
`router-drop-noise`, `scratchpad-noise`, at 8, 6 and 5 threads side by side), and sign-off judged
the reroute against the start's own run. Each reroute reached no violation without DRT-1231 and
sign-off's routing check passed on it.

| Block | Run | Largest endpoint shift | Largest WNS shift | TNS shift |
|---|---|---|---|---|
| Full router | 3,494 s | 12.80 ps (func and bringup, slow corner, hold) | 0.21 ps (func/fast hold) | none |
| Dropped router | 5,255 s | 8.12 ps (func and bringup, slow corner, hold) | 2.17 ps (func/slow setup) | none |
| Scratchpad | 7,383 s | 15.88 ps (func/fast setup) | 0.81 ps (func/fast setup) | none |
| Reduced router | 1,141 s | 2.71 ps (func/slow setup) | 0.55 ps (bringup/slow setup) | none |

The tables are committed, and `start_figures.tcl check` finds the committed figures and noise rows
equal to the runs' (75, 75 and 74 figures and 8 rows each for the full router, the dropped router
and the scratchpad).

The picture shows the scratchpad's new start with each standard cell coloured by flavour (LVT red,
RVT green, SLVT blue) and the SRAMs grey, drawn by `scripts/flow/vt_picture.py` from its DEF.

![Scratchpad start, layout of commit df03a85](starts-reset-placement.png)
