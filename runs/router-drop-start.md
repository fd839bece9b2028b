# Router start after the netlist drop

The dropped start is the full `noc_router` block built from the second revision of its RTL, in which each switch output arbitrates least recently granted by a matrix arbiter instead of round-robin (`doc/router.rst`, section Netlist drop). Only `noc_switch.sv` changed and `noc_matrix_arbiter.sv` is new. Ports, SRAMs, floorplan, periods and every flow setting are the first start's: `tests/cases/router-drop/flow/config.mk` includes the router's frozen full configuration and replaces only the list of RTL files. `make router-drop-start` builds it in `build/router-drop`, `make router-drop-start-signoff` judges it in a fresh process and `make router-drop-noise` measures its own reroute noise. The first start and its records (`runs/router-start.md`, `runs/router-noise.md`) are unchanged.

The figures below come from `make router-drop-start NUM_CORES=8` on commit 7330660 (the drop's RTL, flow configuration and frozen list are unchanged since), run from an empty build folder on 2026-12-23 (15:24 to 17:21, on a machine shared with other work), and from `make router-drop-start-signoff NUM_CORES=8`, sign-off 1.6d with `--only timing,layout` in a fresh process (`build/router-drop/signoff-start`). Sign-off ran twice, at commit 52802e0 and again at commit 93da98a, whose change of the crossing list (below) the step's stamp counts, and every figure of its report and of the endpoint and leakage tables came out the same. The first start's figures are those of `runs/router-start.md`. `make router-drop-freeze` wrote `tests/cases/router-drop/frozen.sha256` before the flow started, and `make check-frozen`, which now checks both lists, passed after the flow and after sign-off. Run again after the noise step, `make router-drop-freeze` left the file unchanged. The check was seen to fail once, with one blank line added to the drop's `config.mk` (`tests/cases/router-drop/flow/config.mk: FAILED`, exit 2 from make).

## The change and its bench

The switch's five output arbiters are now `noc_matrix_arbiter` instances: one state bit per pair of input ports, ten per output, where the round-robin pointer had five. The input ports' VC arbiters and the reorder buffer's packet arbiter stay round-robin. The drop's bench is the first bench with one more test, `+test=arbitration`, in which rounds of packets from the four link inputs meet at the east output and every flit must leave in the order that a model of least-recently-granted arbitration gives (`doc/router.rst`, section Netlist drop).

| Run | Command | Result |
|---|---|---|
| the drop's eight runs on the new RTL | `signoff run signoff/router-drop.toml -j 2 --only design,bench --out build/router-drop/signoff-bench` | design 14 of 14 items, bench 12 of 12 items (the seven runs of the first bench and the arbitration run, with the clock and reset items), 30 s |
| the same bench on the first revision's RTL | the drop's `design.json` with the router's `noc_switch.sv` and without `noc_matrix_arbiter.sv`, written to `build/router-drop/old-rtl/design.json`, and `signoff run build/router-drop/old-rtl/old.toml -j 2 --only bench --out build/router-drop/old-rtl/signoff` | bench 11 of 12 items: the seven runs of the first bench pass, the arbitration run fails |
| twelve more seeds on the new RTL | `+test=arbitration` with seeds 9 to 14 in func and 15 to 18 in bringup, `+test=traffic +seed=19 +core_ns=0.9`, `+test=resets +seed=20 +bringup=1`, by the same kind of throwaway configuration (`build/router-drop/extra-seeds`), with the bench of commit 7314a8a, whose messages counted rounds from 0 | all twelve print BENCH PASS |

The first revision fails in the third round, the one built to tell the two policies apart. The east output had granted north and then west, and north and east then met there:

```
test arbitration seed 8 bringup 0 net 1.300 ns core 1.000 ns node (6,2)
ERROR 89050: round 3 flit 1: east output granted port 0, least recently granted is port 1
ERROR 90350: round 3 flit 2: east output granted port 1, least recently granted is port 0
```

On the new RTL the same run ends with:

```
arbitration rounds 200, east output flits checked 1456
packets 493, delivered 493 (0 cut), lost in resets 0, errors 0
BENCH PASS
```

The seven runs of the first bench gave the same kind of figures as on the first revision, every packet delivered or accounted to a reset and no error. The extra seeds' throwaway configuration names core periods other than 1.3 ns, so its own clock item failed; only its runs' verdicts are used here.

## Synthesis

The drop synthesizes to 36,592 cells where the first start's synthesis gave 36,223 (its `synth_stat.txt`; the 36,472 of `doc/router.rst` come from an earlier commit of the RTL), 369 more, of which 25 are flip-flops with an asynchronous reset (697 against 672): 50 matrix bits in place of 25 round-robin mask bits. Area at synthesis, SRAMs included, rose from 9,248.3 to 9,280.1 um2.

As expected, resynthesis renames most instances. Of the 6,654 named instances of the first netlist (registers and the clock mux) 6,626 keep their names. The 28 others are the 25 round-robin mask bits and three FIFO pointer flops: the top bit of a binary pointer equals the Gray one, synthesis keeps one of the two registers, and in three of the four pointers the drop's netlist keeps the other one. Sign-off's crossings check failed on the first router's list of synchronized registers (`1 crossings with no [[crossing]] entry: u_ni.u_eject_fifo.rd_binary[3] (core_clk) to u_ni.u_eject_fifo.rd_gray_sync_ff1[3] (net_clk)`), so `signoff/router-drop.toml` lists the registers that the drop keeps, and the check then passed (`signoff run signoff/router-drop.toml -j 2 --only crossings`, 7 of 7 items). The 29,557 numbered instances (`_NNNNN_`) are all new: none has the same name, master and connections in both netlists. A keep pattern that names a synthesized instance of the first start therefore matches nothing, or another cell, on the dropped start.

## Figures

| Figure | First start | Dropped start |
|---|---|---|
| Standard cells (placed, without taps and fill) | 37,075 | 38,093 |
| Standard-cell area | 5,430.8 um2 | 5,525.5 um2 |
| Core area, SRAM area | 15,100.8 um2, 4,213.4 um2 | the same |
| Utilization (cells, taps and SRAMs over the core) | 64.3% | 65.0% |
| Standard-cell leakage, typical corner, SRAMs left out | 68,319.8 nW | 71,162.3 nW |
| Router violations | 0 | 0 |
| Max-transition violations, pins at slow, typical and fast, both modes | 87, 65, 80 | 15, 9, 46 |
| Max-capacitance violations | 0 in every mode and corner | 0 in every mode and corner |
| Clock latency, skew, slew at the registers | 292 ps, 117 ps, 40 ps | 302 ps, 138 ps, 22 ps |
| Hold cells (`hold` prefix, all BUFx2 in RVT) | 1,202 | 1,750 |

| Mode | Corner | Setup WNS (ps), first | Setup WNS (ps), drop | Hold WNS (ps), first | Hold WNS (ps), drop |
|---|---|---|---|---|---|
| func | slow | 100.7 | 114.2 | 31.5 | 37.3 |
| func | typical | 323.4 | 339.0 | 18.1 | 22.3 |
| func | fast | 434.3 | 435.6 | 9.2 | 11.8 |
| bringup | slow | 106.8 | 115.9 | 15.4 | 19.9 |
| bringup | typical | 326.5 | 340.8 | 6.8 | 8.0 |
| bringup | fast | 435.6 | 437.3 | 0.7 | -0.5 |

The worst setup slack at the slow corner is 114.24 ps in func and 115.90 ps in bringup, 8.8% and 8.9% of the 1.3 ns period, inside the requirements' window of 65 to 130 ps. TNS is zero in every view but bringup at the fast corner, where one hold endpoint misses by 0.519 ps (below).

| Flavour | Cells | Share of cells | Leakage (nW) | Share of leakage |
|---|---|---|---|---|
| LVT | 29,114 | 76.4% | 52,641.8 | 74.0% |
| RVT | 7,932 | 20.8% | 796.1 | 1.1% |
| SLVT | 1,047 | 2.7% | 17,724.4 | 24.9% |

The leakage is sign-off's per-instance figure at the typical corner (`scripts/flow/leakage_summary.tcl`, `build/router-drop/start/leakage.tsv`). The dropped start leaks 4.2% more than the first. Most of the 1,018 extra placed cells are hold cells: the tree came out with 138 ps of skew instead of 117, and the clock tree stage's hold repair inserted 1,648 buffers where it inserted 1,153 on the first start. They are RVT BUFx2 and add only 38.7 nW. The leakage rise is mostly SLVT (183 more cells, 1,988.8 nW more) and LVT (925.0 nW more).

The flow went the same way as on the first start. The setup margin held the worst slack at 140 ps before power recovery, power recovery took it to 67.88 ps (6,690 cells resized in 1,942 s) and the repair after it brought it back to 100.23 ps with 12 Vt swaps and 6 hold buffers. Detailed routing then gained 14 ps, as it did on the reduced block (15 to 25 ps), where on the first full start it moved the worst slack by less than a picosecond.

The picture shows the dropped start's placement with each standard cell coloured by flavour (LVT red, RVT green, SLVT blue) and the SRAMs grey, drawn by `scripts/flow/vt_picture.py` from its DEF with the kit's three cell LEFs and the fakeram7_256x32 LEF.

![placement](router-drop-start-placement.png)

`scripts/flow/endpoint_slacks.tcl` and `scripts/flow/slack_check.tcl` ran as part of the sign-off target, and the single-session table strays from sign-off's as on the first start, most at bringup's ports:

| View | Analysis | Endpoints | WNS, table (ps) | WNS, sign-off (ps) | Largest endpoint difference (ps) |
|---|---|---|---|---|---|
| func/slow | max | 8,137 | 114.73 | 114.24 | 0.78 |
| func/slow | min | 8,115 | 37.77 | 37.34 | 0.75 |
| func/fast | max | 8,137 | 435.79 | 435.64 | 0.46 |
| func/fast | min | 8,115 | 11.76 | 11.76 | 0.83 |
| bringup/slow | max | 8,137 | 115.90 | 115.90 | 21.38 |
| bringup/slow | min | 8,131 | 19.87 | 19.87 | 15.61 |
| bringup/fast | max | 8,137 | 437.65 | 437.26 | 10.25 |
| bringup/fast | min | 8,131 | -0.95 | -0.52 | 9.11 |

## Pins

The dropped start has the first start's ports, and its pins are placed elsewhere. `make router-drop-pins ROUTER_FIRST_DEF=...` compared the two starts' DEFs with `scripts/flow/def_pins.sh`, against the first start's `build/router/start/6_final.def` from its run of 2026-12-22:

```
router-drop-pins: the same die and 633 ports as .../build/router/start/6_final.def
router-drop-pins: 575 pins have other layers, shapes or places (build/router-drop/pins-moved.txt)
make: *** [mk/router-drop.mk:34: router-drop-pins] Error 1
```

The die, the pin count (631 signal pins with VDD and VSS) and every pin's name, net, direction and use are equal, so the drop added or removed no pin. But 575 of the 631 signal pins moved, 196 of them to another edge, by 19 um at the median and 216 um at most, and the clock and reset pins moved from the top edge to the bottom. The cause is in the frozen flow: it fixes no pin places, so ORFS places the pins after the first global placement (`place_pins` in step 3_2), from where the logic behind them landed, and a changed netlist lands elsewhere. Keeping the places across a drop would need a pin placement as an input of the flow (for example the first start's `3_2_place_iop.tcl` through `FOOTPRINT_TCL`), which is a change of flow settings, so it was not made.

`scripts/flow/def_pins.sh` was seen to fail on two bad inputs: the first start's DEF with the `n_in_valid` pin removed and the pin count left (`no die, no pins, or a pin count that does not match`, exit 1), and a copy with that pin's x moved to 1 nm, which the comparison reported as one changed line.

## Stage times

| Stage | Seconds, first start (12 threads) | Seconds, dropped start (8 threads) |
|---|---|---|
| synthesis | 54 | 56 |
| floorplan | 112 | 119 |
| placement | 454 | 427 |
| clock tree | 838 | 1,844 |
| global route, power recovery and the repair after it included | 3,561 | 2,774 |
| detailed route | 1,489 | 1,680 |
| finishing | 121 | 105 |
| total | 6,629 (1 h 50 min) | 7,005 (1 h 57 min) |

Power recovery alone took 1,942 s of the dropped start's global route stage. The clock tree stage ran while the machine's load stood at 17 to 20 on 15 cores, so the two columns compare the flows only roughly.

## Sign-off's verdict

Timing (corners, parasitics, SDC, constrained, exceptions), placement, grid, macros, power, IR drop and routing passed. Three checks failed, two as on the first start and one new:

```
electrical fail slew/func/SS: 15 pins over; worst _59120_/B 0.3274 ns (at most 0.32), _58992_/B 0.3273 ns (at most 0.32)
clocks fail port_skew/bringup/SS/core_clk: 0.1101 ns (at most 0.065), u_ni.u_reorder_buffer.queue[1][26]$_DFFE_PP_/CLK at 0.1923, mean 0.3024; 119 of 4420 port registers over
slack fail hold/bringup/FF: -0.000519 ns (at least 0), w_in_flit[44] to u_switch.input_port[3].u_input.buffer[6][44]$_DFFE_PP_/D; 1 of 7130 endpoints miss, by 0.000519 ns in all
```

The slew misses appear after detailed routing, as on the first start, though fewer. The bringup port skew is worse than on the first start (110 ps against 86 ps at the slow corner) and now also fails at the typical (84 ps) and fast (70 ps) corners, because the tree's skew rose from 117 to 138 ps.

The hold miss follows from the same skew. In bringup every register runs on core_clk, and sign-off takes the input budget's reference from the port registers' clock. The report's reference register (`u_switch.input_port[4].u_input.buffer[13][5]`) is clocked at 175.5 ps at the fast corner and the capturing register at 221.1 ps, so 45.6 ps of skew comes off the input's hold margin:

```
    0.0000    0.1755 v input external delay
    0.0006    0.1761 v w_in_flit[44] (in)
    0.0119    0.1880 v hold6156/Y (BUFx2_ASAP7_75t_R)
    0.0095    0.1975 v input1042/Y (BUFx2_ASAP7_75t_L)
    0.0219    0.2194 v hold6157/Y (BUFx2_ASAP7_75t_R)
    ...
              0.2415   data arrival time
              0.2420   data required time
```

The flow's last hold repair (`post_grt.tcl`, 5 ps of margin) runs on global-route parasitics, and the stock flow has none after detailed routing, which here took the rest of the margin. `endpoint_slacks.tcl` also sees the endpoint fail, at -0.95 ps. The first start had 0.69 ps left at the same view. We changed no flow setting for it, since the settings are frozen and they are the first start's. For the tool's bars the endpoint already fails at the start, so it is not among the endpoints that must keep meeting hold, but bringup/FF's hold WNS and TNS must stay at the start's -0.519 ps within the noise.

## Reroute noise

`make router-drop-noise NUM_CORES=8` measured the dropped start's own reroute noise with the scripts and rules of `runs/router-noise.md`: every signal and clock net destroyed and routed again with no cell change, the reroute signed off in a fresh process (`--only timing,routing`), and each endpoint compared with the start's own sign-off run. The detailed route took 24 min 37 s with 8 threads and peaked at 13.9 GB. It went from 9,662 violations after its first pass to none after the eighth, never stopped with DRT-1231, and left the instance count unchanged. Sign-off's routing check passed on the rerouted layout, and its slack, clocks and electrical checks failed as on the start (the same hold endpoint at -0.519 ps, the same port skew and the same 15, 9 and 46 slew pins).

| View | Analysis | Endpoint shift (ps) | WNS shift (ps) | TNS shift (ps) |
|---|---|---|---|---|
| func/slow | max | 3.55 | 0.00 | 0.00 |
| func/slow | min | 1.07 | 0.00 | 0.00 |
| func/fast | max | 6.59 | 0.00 | 0.00 |
| func/fast | min | 3.87 | 0.31 | 0.00 |
| bringup/slow | max | 3.78 | 0.00 | 0.00 |
| bringup/slow | min | 3.97 | 0.03 | 0.00 |
| bringup/fast | max | 6.24 | 0.00 | 0.00 |
| bringup/fast | min | 3.57 | 0.00 | 0.00 |

The worst setup slacks improved a little (func from 114.24 to 114.89 ps, bringup from 115.90 to 116.32 ps). Func's hold WNS at the fast corner fell from 11.76 to 11.46 ps and bringup's at the slow corner from 19.87 to 19.85 ps, the only WNS losses. The one negative endpoint kept its slack, so every TNS shift is zero. The figures differ from the first start's (`tests/cases/router/noise.tsv`, up to 12.24 ps at an endpoint and no WNS loss), as expected of another layout. They were committed as `tests/cases/router-drop/noise.tsv`, before any tool run on this start, until the new layout's replaced them (below).

The step ran a second time at commit 93da98a, after the crossing list's change had made its stamp stale (25 min 43 s of detailed routing, with the same violation count after each of its eight passes). Every figure of `noise.tsv` came out the same to the last printed digit, and so did sign-off's figures of the rerouted layout (setup WNS 114.89 ps, the same slew counts and the same hold miss).

## Reroute noise of the layout of commit 0c7d499

The dropped router was laid out again from the mended RTL of commit 0c7d499 (`runs/starts-mended.md`). `make router-drop-noise NUM_CORES=5` measured that start's noise on 2026-12-24 with the same scripts, beside the full router's and the scratchpad's noise runs (6 and 4 threads). The step took 4,777 s. The detailed route took 60 min 35 s and went from 7,719 violations after its first pass to none after the fifth (1,072, 728, 44, 0), peaking at 13.6 GB. It never stopped with DRT-1231, and the instance count did not change. Sign-off's routing check passed on the rerouted layout, and its electrical and clocks checks failed as on the start (124, 111 and 120 slew pins at SS, TT and FF against the start's 123 at SS, and bringup's core_clk port skew of 75.7 ps).

| View | Analysis | Endpoint shift (ps) | WNS shift (ps) | TNS shift (ps) |
|---|---|---|---|---|
| func/slow | max | 14.64 | 0.00 | 0.00 |
| func/slow | min | 3.28 | 0.25 | 0.00 |
| func/fast | max | 18.34 | 0.10 | 0.00 |
| func/fast | min | 1.68 | 0.00 | 0.00 |
| bringup/slow | max | 14.68 | 0.00 | 0.00 |
| bringup/slow | min | 3.28 | 0.00 | 0.00 |
| bringup/fast | max | 18.37 | 0.13 | 0.00 |
| bringup/fast | min | 1.68 | 0.00 | 0.00 |

Neither layout has negative slack, so every TNS shift is zero. The worst slacks barely moved (func setup at the slow corner from 118.10 to 118.47 ps, func hold at the slow corner from 44.19 to 43.94 ps, bringup hold at the fast corner from 5.30 to 5.34 ps), but single endpoints moved by up to 14.7 ps at the slow corner and 18.4 ps at the fast one, three to five times the earlier layout's shifts. The endpoints that moved most are all behind input port `e_in_vc[0]`, whose net was routed again another way: the worst, `u_switch.input_port[1].u_input.buffer[2][1]$_DFFE_PP_/D`, lost 18.34 ps at func's fast corner from 622.6 ps of slack, and at the slow corner the largest loss, 14.65 ps, fell on `write_pointer[2]` of the same input from 654.6 ps (from the two sign-off runs' `sta.tsv` files). The figures are committed as `tests/cases/router-drop/noise.tsv`, before any tool run on this start.

## Failed or unchecked

- Sign-off fails the dropped start on slew after detailed routing, on bringup's core_clk port skew at all three corners and on one hold endpoint in bringup at the fast corner, by 0.519 ps (above). The first two fail on the first start too. No flow setting was changed for them.
- `make router-drop-pins` fails: the ports are the first start's, but 575 pins stand elsewhere (above).
- Of sign-off's function and logic checks only design, bench and crossings ran on the drop. Gate-level simulation, coverage, mutants, equivalence and structure were not run, nor DRC and LVS on its layout.
- The arbitration test checks the order at the east output only, with the four link inputs as requesters. The other four outputs use the same arbiter module, and their order is not checked. The local input takes part in no directed round.
- Only the full configuration is built from the drop, and its arbitration test stops with an error on the reduced configuration, which has two VCs for four link inputs.
- `make release` does not build or judge the dropped router yet, and the tool has not run on it.

## The first start's change list on the dropped start

The release run's change list of the first start (release 1.0, commit 1f5ce3b) was replayed on the dropped start with the drop's configuration at commit 3bd569f merged into main:

```
tool/replay_changes -config tests/cases/router-drop/recover.cfg \
    -changes build/router/result/changes.tcl -out build/replay-drop -threads 2
```

It stopped with exit code 2 after 33 s, wrote only `error.txt` and left the database untouched:

```
recover_leakage: the change list was made on another database: its fingerprint is sha256:da399057662b3c8ab88a25caf4bea0830578409d62b209fa320e791bd41539ec, the database's is sha256:5e30e902f47c60037655f2482ba39b15bcb1c8318b6ff6aac7bf3d65c24a21e9, and it first differs at batch 1, remove_buffer input970: the instance sits between net6931 and net969, the list names net5562 and net969
```

The instance `input970` exists in both netlists, since the flow names port buffers after their ports, but resynthesis moved the net behind it, which the removal's check of both nets catches.
