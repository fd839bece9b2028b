# Router start

The start is the full `noc_router` block (64-bit flits, four virtual channels, twelve fakeram7_256x32 SRAMs in the injection and reorder buffers) taken through the stock ORFS asap7 flow with every repair step on, power recovery included. `make router-start` rebuilds it from the committed files in `tests/cases/router/flow/` and `make router-start-signoff` judges it in a fresh process. The tool reads it from `build/router/start/`.

The figures below come from `make router-start` on commit 6a4784b, run from a clean build folder on 2026-12-22 (15:40 to 17:31, 12 threads, on a machine shared with other work), and from `make router-start-signoff`, sign-off 1.6d with `--only timing,layout` in a fresh process (`build/router/signoff-start`). The first start on the same core, whose setup slack missed the requirements' window, is kept below as history.

## Floorplan

The core is 111 by 136 um. The twelve SRAMs stand in four columns of three, stacked at a 43.2 um pitch so that every SRAM pin lies on an M4 track and every SRAM on a row boundary. Every fakeram pin is on the left edge on M4, a horizontal layer, so the SRAMs stay upright: turned by 90 degrees their pins would need vertical access on M4. The outer columns sit on the left and right core edges, and the inner two stand back to back in the middle, each column mirrored so that its pins face the logic beside it (`macro_place.tcl`). The picture shows the start's placement with each standard cell coloured by flavour (LVT red, RVT green, SLVT blue) and the SRAMs grey, drawn by `scripts/flow/vt_picture.py` from its DEF.

![placement](router-start-placement.png)

## Flow settings

The settings are arranged by stage in `flow.mk`, and each was either needed to get through the flow or is the stock flow's own best.

| Stage | Setting | Why |
|---|---|---|
| all | `ASAP7_USE_VT = LVT RVT SLVT` | LVT first: flops, ties and clock buffers are LVT |
| all | scenes in `modes.tcl`, `CORNERS` unset | both modes at both corners in every stage (below) |
| all | `DONT_USE_CELLS` adds the RVT XOR2 and XNOR2 cells | their fast library cannot share a session with the slow one (below) |
| synthesis | LVT only, `ADDER_MAP_FILE` empty | ABC on all three flavours gave 63% RVT and 14% SLVT; FAx1 and HAxp5 cannot be sized |
| floorplan | `SETUP_SLACK_MARGIN = 140`, `HOLD_SLACK_MARGIN = 5` | a setup reserve through the stages (below), and hold past the extraction error |
| floorplan | `MACRO_PLACE_HALO = 2 2` | the macro placer runs after `macro_place.tcl` and stops on the platform's 10 um halo |
| clock tree | `SKIP_CTS_REPAIR_TIMING = 1`, `pre_cts.tcl`, `post_cts.tcl` | SRAM clocks off the tree builder, both SDCs read again on the built tree, then repair |
| clock tree | `set_wire_rc -clock -layer M5` | the platform estimates clock wires at 51 ohm/um, M5 has 19 |
| global route | `RECOVER_POWER = 100` | the strongest setting, and timing still met at sign-off |
| global route | `post_grt.tcl` | power recovery left slew violations that no later stage repairs |
| global route | `ROUTER_POST_RECOVERY_SETUP_MARGIN = 100` (full block only) | setup repaired back to 100 ps after power recovery, so that the start lands inside its slack window (below) |

The SRAM clock pins are disconnected before the tree is built, because the tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers. After the tree each SRAM gets a clock buffer beside its pin edge, driven from the branch net that feeds the nearest register leaf buffer, so the SRAMs are clocked at the registers' depth.

## Both modes in the flow's repair

OpenROAD 26Q2 repairs across modes. On ORFS's gcd, with a second mode whose SDC adds 45 ps of hold uncertainty, `repair_timing -hold` found the endpoints that failed in that mode only and inserted 21 hold buffers until both modes met. The flow therefore times func and bringup at the slow and fast corners from the clock tree on, so bringup's synchronous FIFO crossings get hold repair too.

Getting there took four workarounds, each found on the reduced block:

- With `define_corners`, the second mode read by `read_sdc -mode` had no paths and the first took its constraints. `modes.tcl` defines the scenes with `define_scene` instead, in place of the platform's `setRC.tcl`.
- `read_sdc -mode` fills the mode of the command scene, whatever `-mode` says, so every read is preceded by `sta::set_cmd_scene` on a scene of its mode.
- Scenes added after the first `set_layer_rc` crash it (a table sized by the scene count), and a library read after the database has no masters, which stopped the tree builder with CTS-0118. `libraries.tcl` reads the fast libraries before the database, and `modes.tcl` defines the scenes before `setRC.tcl`.
- ORFS's `report_power` ahead of power recovery needs `-scene` once there are several scenes (`pre_grt.tcl`). The sign-off helper `sdc.tcl` keeps one table of referenced port delays for the whole session, so it is cleared before the second mode's SDC.

The bringup mode stays empty until the tree exists, so that the tree is built for func alone, and `post_cts.tcl` writes its constraints for the later stages.

The kit's RVT fast-corner SIMPLE library is a later revision (2025) whose XOR2 and XNOR2 arcs have other `when` conditions than the slow corner's. With both corners in one session OpenSTA keeps one set of arcs (STA-1111), and an XNOR2x2_ASAP7_75t_R on the reduced block came out at 19 ps at the slow corner where sign-off, with one corner a session, gives 50 ps. The flow keeps those cells out, and `endpoint_slacks.tcl` refuses a layout that holds one.

## Choosing the period

Both clocks run at 1.3 ns in both modes. We chose it in four steps and then froze it, and a fifth step placed the start inside its window.

1. A first synthesis of the reduced block gave about 1.04 ns for the reorder buffer's completion logic at the slow corner, with ideal clocks and unbuffered fan-outs, so the first full-size run used 900 ps. Its floorplan repair ran 30 minutes from -140 ps to -88 ps, and we stopped it.
2. At 1.1 ns with 30% input budgets, setup was -173 ps after the clock tree and -91 ps after 45 minutes of repair. The worst paths ran from `node_x` into the input ports' credit counters: 330 ps of input delay and 905 ps of logic at placement. A mesh neighbour drives its outputs from registers over a short link, so inputs now have 20% of the period and outputs keep 30%.
3. At 1.2 ns the reduced block came out of global route at +0.2 ps. Every repair stops once slack reaches its margin, so the critical path grows to fill whatever period it is given, and power recovery then spends half of what is left: on the reduced block's tree database timed at 1.3 ns it took setup from 140 ps to 70 ps, resizing 1,114 cells for 9% of the slow-corner cell leakage.
4. `SETUP_SLACK_MARGIN = 140` ps keeps a reserve through floorplan, tree and global route. Power recovery halves it and detailed routing gains 15 to 25 ps over the global-route estimate, which gives about 90 ps, 7% of 1.3 ns. 1.3 ns leaves room for the margin on the full block.

The first full start reached +141.4 ps at global route before power recovery and +70.7 ps after it (7,414 cells resized in 76 minutes). Detailed routing then lost 15 ps instead of gaining, and sign-off measured +55.6 ps, 4.3% of the period, under the requirements' window of 5 to 10%.

5. For the second attempt we kept the period, the margin, 65% utilization and every repair at its strongest, and changed only what happens after power recovery. `post_grt.tcl` now repairs setup back to `ROUTER_POST_RECOVERY_SETUP_MARGIN` and hold back to its own margin, before the slew repair's placement and incremental route. The window runs from 65 to 130 ps. We aimed at 100 ps, because detailed routing moved the worst slack by -15 ps on the first full start and by +15 to +25 ps on the reduced block, and 100 ps stays inside the window either way.

On this start power recovery took setup from 141.4 ps (the margin held as before) to 70.82 ps in 2,458 s. The repair after it brought setup to 100.13 ps by resizing 26 cells (25 Vt swaps back and one upsize) and inserted one hold buffer, in 84 s with the slew repair. Detailed routing then moved the worst setup slack by less than a picosecond, and sign-off measures 100.73 ps in func and 106.84 ps in bringup, 7.7% and 8.2% of the period.

## Figures

| Figure | Value |
|---|---|
| Standard cells (placed, without taps and fill) | 37,075 |
| Standard-cell area | 5,430.8 um2 |
| Core area, SRAM area | 15,100.8 um2, 4,213.4 um2 |
| Utilization (cells, taps and SRAMs over the core) | 64.3% |
| Standard-cell leakage, typical corner, SRAMs left out | 68,319.8 nW |
| Router violations | 0 |
| Max-transition violations | 87 pins at slow, 65 at typical, 80 at fast, the same in both modes |
| Max-capacitance violations | 0 in every mode and corner |
| Clock latency, skew, slew at the registers | 292 ps, 117 ps, 40 ps |

| Mode | Corner | Setup WNS (ps) | Hold WNS (ps) |
|---|---|---|---|
| func | slow | 100.7 | 31.5 |
| func | typical | 323.4 | 18.1 |
| func | fast | 434.3 | 9.2 |
| bringup | slow | 106.8 | 15.4 |
| bringup | typical | 326.5 | 6.8 |
| bringup | fast | 435.6 | 0.7 |

TNS is zero in every view. The worst setup slack at the slow corner is 7.7% of the 1.3 ns period in func and 8.2% in bringup, inside the requirements' window of 5 to 10%.

| Flavour | Cells | Share of cells | Leakage (nW) | Share of leakage |
|---|---|---|---|---|
| LVT | 27,926 | 75.3% | 51,716.8 | 75.7% |
| RVT | 8,285 | 22.3% | 867.4 | 1.3% |
| SLVT | 864 | 2.3% | 15,735.6 | 23.0% |

The leakage is sign-off's per-instance figure at the typical corner (`scripts/flow/leakage_summary.tcl`, `build/router/start/leakage.tsv`).

## Buffers and hold cells

`scripts/flow/buffer_inventory.tcl` sorts the start's buffers into the hold cells that the flow's hold repair inserted (named `hold` by the resizer), the clock buffers found by tracing back from every register and SRAM clock pin, and the rest, with sign-off's typical-corner leakage.

| Kind | Count | Leakage (nW) | Share of the start's leakage | Masters |
|---|---|---|---|---|
| hold cells | 1,202 | 90.6 | 0.13% | every one a BUFx2 in RVT |
| clock buffers | 516 | 3,037.8 | 4.4% | 410 BUFx24 in LVT (2,887.8 nW) |
| other buffers | 1,908 | 8,759.7 | 12.8% | 697 BUFx6f in LVT (2,166.6 nW), 84 BUFx6f and 29 BUFx12f in SLVT (5,083.1 nW) |

The hold repair already used the least leaky flavour, so removing every hold cell would save 0.13% of the start's leakage. The other buffers are where phase 1 can gain: 1,090 of them come from placement's repair (`place` prefix, 7,076.3 nW), 318 and 310 are port buffers, which the tool keeps, and 52 come from setup repair (`rebuffer`).

## Stage times

| Stage | Seconds |
|---|---|
| synthesis | 54 |
| floorplan | 112 |
| placement | 454 |
| clock tree | 838 |
| global route, power recovery and the repair after it included | 3,561 |
| detailed route | 1,489 |
| finishing | 121 |
| total | 6,629 (1 h 50 min) |

Power recovery alone took 2,458 s of the global route stage.

## Endpoint table against sign-off

`scripts/flow/endpoint_slacks.tcl` times the start in one OpenROAD session with four scenes, and `scripts/flow/slack_check.tcl` holds its table to sign-off's sessions. The bars read sign-off's own endpoint slacks (`build/router/start/signoff_slacks.tsv`, by `scripts/flow/signoff_slacks.tcl`), so this table only shows how far a single session strays.

| View | Analysis | Endpoints | WNS, table (ps) | WNS, sign-off (ps) | Largest endpoint difference (ps) |
|---|---|---|---|---|---|
| func/slow | max | 8,087 | 100.70 | 100.73 | 1.09 |
| func/slow | min | 8,065 | 31.50 | 31.48 | 2.05 |
| func/fast | max | 8,087 | 434.23 | 434.29 | 1.90 |
| func/fast | min | 8,065 | 9.16 | 9.16 | 1.46 |
| bringup/slow | max | 8,087 | 104.36 | 106.84 | 22.28 |
| bringup/slow | min | 8,081 | 17.15 | 15.36 | 15.79 |
| bringup/fast | max | 8,087 | 438.04 | 435.58 | 6.88 |
| bringup/fast | min | 8,081 | -1.22 | 0.69 | 6.95 |

As on the reduced block, the large differences are at bringup's ports, whose budgets the helper measures from a register picked over every scene of the session.

## Sign-off's verdict

Timing, slack, corners, SDC, exceptions, placement, grid, macros, parasitics, power, IR drop and routing passed. Two checks failed, as on the first start:

```
electrical fail slew/func/SS: 87 pins over; worst _44593_/A1 0.358 ns (at most 0.32), _44595_/A1 0.3579 ns (at most 0.32)
clocks fail port_skew/bringup/SS/core_clk: 0.085814 ns (at most 0.065), u_ni.u_inject_buffer.queue_count[1]$_DFF_PN0_/CLK at 0.2062, mean 0.292; 23 of 4395 port registers over
```

The slew misses appear after detailed routing. The flow's last repair of slew runs on global-route parasitics (`post_grt.tcl`), and the stock flow has no repair after detailed routing. The port skew is bringup's: in that mode every register runs on core_clk, and the network side's registers are clocked up to 86 ps ahead of the mean. The tool's bar 3 compares violation counts with the start's, so these misses are the start's own and are carried as they are.

## Earlier full-size starts

The first full-size start used a 120 by 136 um core. It came to 38,502 cells at 60.2% utilization, +82.1 ps of setup slack (6.3%) and +3.4 ps of hold slack, with 66,620.9 nW of cell leakage, and failed the same two checks (28 slew pins, bringup port skew of 103 ps). Its core was then narrowed to 111 um to approach 65% utilization, which cost 27 ps of setup slack. Its database was not kept.

The second, on the 111 um core without the repair after power recovery, was built at commit 7b0be35 and carried the tool's first full-size run (`runs/recover-full.md`). It missed the window at 4.3% of the period. Its database was lost with the build folder, and its figures follow.

### Figures

| Figure | Value |
|---|---|
| Standard cells (placed, without taps and fill) | 37,074 |
| Standard-cell area | 5,430.7 um2 |
| Core area, SRAM area | 15,100.8 um2, 4,213.4 um2 |
| Utilization (cells, taps and SRAMs over the core) | 64.3% |
| Standard-cell leakage, typical corner, SRAMs left out | 68,026.6 nW |
| Router violations | 0 |
| Max-transition violations | 88 pins at slow, 71 at typical, 102 at fast, the same in both modes |
| Max-capacitance violations | 0 in every mode and corner |
| Clock latency, skew, slew at the registers | 292 ps, 117 ps, 40 ps |

| Mode | Corner | Setup WNS (ps) | Hold WNS (ps) |
|---|---|---|---|
| func | slow | 55.6 | 30.8 |
| func | typical | 281.5 | 17.7 |
| func | fast | 400.8 | 8.1 |
| bringup | slow | 61.7 | 14.7 |
| bringup | typical | 284.6 | 6.3 |
| bringup | fast | 402.2 | 0.5 |

TNS is zero in every view. The worst setup slack at the slow corner is 4.3% of the 1.3 ns period in func and 4.7% in bringup.

| Flavour | Cells | Share of cells | Leakage (nW) | Share of leakage |
|---|---|---|---|---|
| LVT | 27,928 | 75.3% | 51,718.1 | 76.0% |
| RVT | 8,306 | 22.4% | 870.2 | 1.3% |
| SLVT | 840 | 2.3% | 15,438.3 | 22.7% |

The leakage is sign-off's per-instance figure at the typical corner (`scripts/flow/leakage_summary.tcl`, `build/router/start/leakage.tsv`).

### Stage times

| Stage | Seconds |
|---|---|
| synthesis | 147 |
| floorplan | 254 |
| placement | 714 |
| clock tree | 2,061 |
| global route, power recovery included | 5,967 |
| detailed route | 1,754 |
| finishing | 166 |
| total | 11,063 (3 h 4 min) |

Power recovery alone took 4,573 s of the global route stage.

### Endpoint table against sign-off

`scripts/flow/endpoint_slacks.tcl` times the start in one OpenROAD session with four scenes, and `scripts/flow/slack_check.tcl` holds its table to sign-off's sessions. The bars read sign-off's own endpoint slacks (`build/router/start/signoff_slacks.tsv`, by `scripts/flow/signoff_slacks.tcl`), so this table only shows how far a single session strays.

| View | Analysis | Endpoints | WNS, table (ps) | WNS, sign-off (ps) | Largest endpoint difference (ps) |
|---|---|---|---|---|---|
| func/slow | max | 8,087 | 55.40 | 55.57 | 1.18 |
| func/slow | min | 8,065 | 30.69 | 30.83 | 1.97 |
| func/fast | max | 8,087 | 400.75 | 400.81 | 1.79 |
| func/fast | min | 8,065 | 8.07 | 8.07 | 1.50 |
| bringup/slow | max | 8,087 | 59.09 | 61.73 | 23.58 |
| bringup/slow | min | 8,081 | 16.36 | 14.71 | 16.87 |
| bringup/fast | max | 8,087 | 404.57 | 402.23 | 7.77 |
| bringup/fast | min | 8,081 | -1.41 | 0.48 | 7.13 |

As on the reduced block, the large differences are at bringup's ports, whose budgets the helper measures from a register picked over every scene of the session.

### Sign-off's verdict

Timing, slack, corners, SDC, exceptions, placement, grid, macros, parasitics, power, IR drop and routing passed. Two checks failed:

```
electrical fail slew/func/SS 88 pins over; worst _45219_/A1 0.3582 ns (at most 0.32), _45362_/A1 0.3581 ns (at most 0.32)
clocks fail port_skew/bringup/SS/core_clk 0.085567 ns (at most 0.065), u_ni.u_inject_buffer.queue_count[1]$_DFF_PN0_/CLK at 0.2066, mean 0.2921; 23 of 4395 port registers over
```

The slew misses appear after detailed routing. The flow's last repair of slew runs on global-route parasitics (`post_grt.tcl`, 95 nets repaired), and the stock flow has no repair after detailed routing. The port skew is bringup's: in that mode every register runs on core_clk, and the network side's registers are clocked up to 86 ps ahead of the mean. The tool's bar 3 compares violation counts with the start's, so these misses are the start's own and are carried as they are.

## Checks seen to fail

Each check that the router flow adds was run once on a bad input (`build/router-reduced/check-demos` for the first four), and each failed:

| Check | Bad input | Message |
|---|---|---|
| `slack_check.tcl` | the endpoint table with its last row removed | `(1 endpoints in one table only)` |
| `noise_shift.tcl` | a sign-off `sta.tsv` without its closing line | `... bringup/FF/sta.tsv is cut off` |
| `leakage_summary.tcl` | a sign-off run without the power check | `... power/instances.tsv cannot be read` |
| `endpoint_slacks.tcl` | the reduced start with one XNOR2x1 swapped to RVT | `_5579_ is a XNOR2x1_ASAP7_75t_R, whose corners cannot share a session` |
| `make check-frozen` | `func.sdc` with one comment line added after `make router-freeze` | `tests/cases/router/flow/func.sdc: FAILED` (exit 2 from make) |

## Failed or unchecked

- Sign-off's electrical and clocks checks fail on the start, as above.
- Sign-off's function and logic checks and the decks (DRC, LVS) were not run on this start with `--only timing,layout`. Their run is recorded with the release.
