# Scratchpad start

The start is the `scratchpad` block (eight requester ports, eight fakeram7_128x64 banks behind a request crossbar, a host port on the divided clock) taken through the stock ORFS asap7 flow with every repair step on and power recovery at its strongest. `make scratchpad-start` builds it from the frozen files in `tests/cases/scratchpad/flow/`, and `make scratchpad-start-signoff` judges it in a fresh process. The tool reads it from `build/scratchpad/start/`.

The figures below come from `make scratchpad-start` at commit eb70e33 for synthesis to detailed routing and at commit 0779cb9 for the finishing stage, run on 2026-12-23 from 15:56 to 17:29 with 6 threads on a machine that other flows kept at a load of 15 to 19. The two commits differ only in the finishing stage's picture hook (below). Sign-off 1.6d judged the start with `--only timing,layout` in a fresh process (`make scratchpad-start-signoff`, `build/scratchpad/signoff-start`).

## Floorplan

The core is 105.0 by 103.7 um. The banks stand in two columns of four along the left and right core edges, spread over the core's height at a 25.92 um pitch (a gap of 4.32 um between banks, 2.16 um below and above the column), so that every pin stays on an M4 track. Every fakeram pin is on the left edge on M4, so the left column is mirrored and both columns face the crossbar between them (`macro_place.tcl`). The picture shows the placement with each standard cell coloured by flavour (LVT red, RVT green, SLVT blue) and the SRAMs grey, drawn by `scripts/flow/vt_picture.py` from the start's DEF.

![placement](scratchpad-start-placement.png)

## Clocks in the flow

`clk_div2` is a generated clock on the clock mux's output (`u_clocks.u_clk_mux/Y`, divide by 2 from `clk`). The tree builder crashes on a generated clock at the divider register's own output, and stops on two generated clocks at the mux, so `func` defines the one on the mux output and `test` defines none. Case analysis on `test_mode` disables the mux's other input in each mode, and the select is a port, so OpenSTA traces the divided clock's latency through the divider's clock-to-output arc and through no select register. The host port's delays count from the clock at the `host_clk` output port (`-reference_pin [get_ports host_clk]`), because the host is clocked from that port. Sign-off takes such a port as a forwarded clock's pin and times the budget from its edge.

Three things had to be added to the router's recipe:

- ORFS buffers the `host_clk` output at the floorplan, and the tree builder skips a clock net that already feeds a buffer (CTS-0105), so `clk_div2` got no tree. `pre_cts.tcl` takes the port buffer off the mux output, and `post_cts.tcl` hangs it on the branch of the built `clk_div2` tree nearest to it.
- The divided clock reaches its registers through the divider, the mux and its own tree. After the tree the flow measured the host registers at 375.9 ps against 238.2 ps for the bank registers. `post_cts.tcl` moves the divider's clock pin and the mux's `clk` input up the `clk` tree, which brought the estimate to 272.4 ps against 238.2 ps. Sign-off, on the routed layout, measured 351.2 ps against 228.8 ps in func at the slow corner, so the correction was far smaller than estimated (see Sign-off's verdict).
- The sign-off helper looks up every clock of a register's arrivals in the command scene's mode, and the func scenes' arrivals name `clk_div2`, which the test mode lacks ("invalid command name NULL"). While the test constraints are read, `post_cts.tcl` finds such a clock in the func mode. `scripts/flow/endpoint_slacks.tcl` does the same. The final report's clock pictures draw every func clock in every scene and stopped on the test scenes (GUI-0074), so `final_report.tcl` limits them to the func scenes.

Each SDC names the host port's reference pin only once the tree is built, because the flow reads the stage's SDC twice before the tree and the sign-off helper refuses to replace a delay with a reference pin. Sign-off's early run on the floorplan (`signoff run signoff/scratchpad.toml --early`) passed sdc, constrained and exceptions in both modes before the start was built.

## Choosing the period

`clk` runs at 1.3 ns in both modes. The choice and its arithmetic are in the section Clock periods of the scratchpad specification. In short, the flow's own synthesis and placement at 1.5 ns put the worst paths at 790.6 ps of logic into `req_ready` (zero slack at 1,165 ps) and 1,154.9 ps from the host's request address into the bridge (zero slack at 1,187 ps). At 1.3 ns the repair needs about 46 ps to reach the 140 ps setup margin, and the last repair after power recovery aims at 100 ps, the middle of the 65 to 130 ps window.

## Stage figures

Setup slack as the flow's repair saw it, the worst over both modes at the slow corner:

| Step | Setup WNS (ps) | Changes |
|---|---|---|
| floorplan repair (wire load) | 11.7 to 193.0 | 2 cells resized |
| clock tree, after the tree and the host clock's hang | 57.3 | |
| clock tree repair | 142.1 | 8 cells resized, 2,455 hold buffers |
| global route repair | 116.3 to 140.5 | 3 cells resized, 1 buffer, 250 hold buffers |
| power recovery | 140.5 to 64.4 | 3,763 cells resized in 853 s |
| repair after recovery | 107.96 | 69 buffers on 64 slew nets, 56 cells resized (54 Vt swaps back), 47 hold buffers |
| sign-off after detailed routing | 90.66 (func), 100.53 (test) | |

Detailed routing took 17.3 ps from func's worst slack, as on the router's first start (15 ps).

| Stage | Seconds |
|---|---|
| synthesis | 60 |
| floorplan | 66 |
| placement | 309 |
| clock tree | 225 |
| global route, power recovery and the repair after it included | 1,250 |
| detailed route | 2,576 |
| finishing | 98 |
| total | 4,584 (1 h 16 min) |

The first finishing run stopped after 95 s on GUI-0074, before the picture hook existed.

## Figures

| Figure | Value |
|---|---|
| Standard cells (placed, without taps and fill) | 29,360 |
| Standard-cell area | 4,028.9 um2 |
| Core area, SRAM area | 10,883.9 um2, 2,889.2 um2 |
| Utilization (cells, taps and SRAMs over the core) | 63.9% |
| Hold buffers inserted by the flow | 2,752 |
| Standard-cell leakage, typical corner, SRAMs left out | 39,435.5 nW |
| Router violations | 0 |
| Max-transition violations | 295 pins at slow, 157 at typical, 212 at fast, the same in both modes |
| Max-capacitance violations | 0 in every mode and corner |
| Mean clock arrival at the slow corner | clk 228.8 ps, clk_div2 351.2 ps (func) |
| Clock skew, slew at the registers | 212 ps, 26.4 ps |

| Mode | Corner | Setup WNS (ps) | Hold WNS (ps) |
|---|---|---|---|
| func | slow | 90.66 | 19.54 |
| func | typical | 331.85 | 9.70 |
| func | fast | 453.52 | -0.78 |
| test | slow | 100.53 | 21.13 |
| test | typical | 340.07 | 10.96 |
| test | fast | 448.03 | -0.14 |

The worst setup slack at the slow corner is 7.0% of the 1.3 ns period in func and 7.7% in test, inside the requirements' window of 5 to 10%. Setup TNS is zero in every view. Hold TNS is -1.08 ps at func/fast (2 endpoints) and -0.14 ps at test/fast (1 endpoint).

```
func/SS setup  0.0907  u_host.request_addr[1]$_DFFE_PP_ (clk_div2) to bank[2].u_bank.access_data[39]$_DFFE_PP_ (clk)
test/SS setup  0.1005  port[3].u_port.head_valid$_DFFE_PN0P_ to req_ready[0] (output port clocked by clk)
func/FF hold  -0.0008  req_valid[6] (input port clocked by clk) to port[6].u_port.head_wdata[59]$_DFFE_PP_
```

| Flavour | Cells | Share of cells | Leakage (nW) | Share of leakage |
|---|---|---|---|---|
| LVT | 23,238 | 79.1% | 37,711.7 | 95.6% |
| RVT | 6,037 | 20.6% | 605.6 | 1.5% |
| SLVT | 85 | 0.3% | 1,118.2 | 2.8% |

The leakage is sign-off's per-instance figure at the typical corner (`scripts/flow/leakage_summary.tcl`, `build/scratchpad/start/leakage.tsv`).

## Endpoint table against sign-off

`scripts/flow/endpoint_slacks.tcl` times the start in one OpenROAD session with four scenes, and `scripts/flow/slack_check.tcl` holds its table to sign-off's sessions (`MODES="func test"`). The bars read sign-off's own endpoint slacks (`build/scratchpad/start/signoff_slacks.tsv`), so this table only shows how far a single session strays.

| View | Analysis | Endpoints | WNS, table (ps) | WNS, sign-off (ps) | Largest endpoint difference (ps) |
|---|---|---|---|---|---|
| func/slow | max | 5,449 | 90.66 | 90.66 | 124.54 |
| func/slow | min | 5,443 | 19.05 | 19.54 | 124.54 |
| func/fast | max | 5,449 | 312.22 | 453.52 | 141.55 |
| func/fast | min | 5,443 | -1.04 | -0.78 | 141.55 |
| test/slow | max | 5,449 | 103.77 | 100.53 | 21.44 |
| test/slow | min | 5,443 | 20.06 | 21.12 | 16.65 |
| test/fast | max | 5,449 | 449.76 | 448.03 | 10.31 |
| test/fast | min | 5,443 | -0.35 | -0.14 | 10.52 |

The large func differences are at `clk_div2` registers. With several corners in one session OpenSTA mixes the corners in a generated clock's latency, as the closing notes of sign-off warn, and the flow's own sessions do the same. The flow therefore repaired hold on paths into the host side against a latency that sign-off, one corner a session, does not see.

## Sign-off's verdict

Placement, grid, macros, parasitics, corners, power, routing, IR drop, sdc, constrained and exceptions passed. Three checks failed:

```
electrical fail slew/func/SS: 295 pins over; worst _43609_/A2 0.3667 ns (at most 0.32), _43617_/A2 0.3665 ns (at most 0.32)
slack      fail hold/func/FF: -0.000775 ns (at least 0), req_valid[6] to port[6].u_port.head_wdata[59]$_DFFE_PP_/D; 2 of 4613 endpoints miss, by 0.001081 ns in all
clocks     fail port_skew/test/SS/clk: 0.089031 ns (at most 0.065), u_host_rst_sync.rst_n$_DFF_PN0_/CLK at 0.3197, mean 0.2306; 84 of 3159 port registers over
```

The slew misses appear after detailed routing, as on the router, where the flow's last slew repair runs on global-route parasitics. The hold misses are below a picosecond, at requester inputs whose budgets sign-off measures from a register picked per corner. The port skew is test mode's: there the host registers run on `clk` through the mux, and they are clocked up to 89 ps after the mean. The hang of the divider and the mux input in `post_cts.tcl` was judged on placement parasitics at the tree step, and it targeted the mux input at the divided clock's arrival at the mux output without taking off the 34 ps that the divider's own hang had left. The routed clock wires then added about 90 ps more. The tool's bar 3 and bar 2 compare with the start's own figures, so these misses are the start's and are carried as they are.

## Reroute noise

`make scratchpad-noise` routed every signal and clock net of the start again with no cell change (`scripts/flow/noise_reroute.tcl`, 6 threads, beside the whole sign-off) and had sign-off time the result with `--only timing,routing` (`build/scratchpad/signoff-noise`). The step took 42 minutes from 17:50, most of it in detailed routing, which went from 15,367 violations after its first pass to none after the sixth. It never stopped with DRT-1231, and the instance count did not change. Sign-off's routing check passed on the rerouted layout, and its electrical, slack and clocks checks failed as on the start (245, 85 and 151 slew pins, hold at func/fast -1.03 ps on 3 endpoints, the same test-mode port skew).

| View | Analysis | Endpoint shift (ps) | WNS shift (ps) | TNS shift (ps) |
|---|---|---|---|---|
| func/slow | max | 13.23 | 9.17 | 0.00 |
| func/slow | min | 2.59 | 0.71 | 0.00 |
| func/fast | max | 15.01 | 0.00 | 0.00 |
| func/fast | min | 2.72 | 0.25 | 0.83 |
| test/slow | max | 13.27 | 0.00 | 0.00 |
| test/slow | min | 2.76 | 0.88 | 0.00 |
| test/fast | max | 15.00 | 0.00 | 0.00 |
| test/fast | min | 2.72 | 0.00 | 0.00 |

func/slow setup went from 90.66 to 81.49 ps, still 6.3% of the period, and test/slow from 100.53 to 101.84 ps. The only TNS shift is at func/fast hold, where the start already missed by 1.08 ps in all and the reroute by 1.91 ps. The figures were committed as `tests/cases/scratchpad/noise.tsv`, before any tool run on this start, until the new layout's replaced them (below). Unlike the router's, the scratchpad's setup WNS moves by 9 ps on a reroute with no edit, so the tolerance that the bars allow it is wider.

## Reroute noise of the layout of commit 0c7d499

The scratchpad was laid out again from the mended RTL of commit 0c7d499 (`runs/starts-mended.md`). `make scratchpad-noise NUM_CORES=4` measured that start's noise on 2026-12-24 with the same scripts, beside the full router's and the dropped router's noise runs (6 and 5 threads). The step took 7,218 s. The detailed route took 100 min 23 s and went from 12,210 violations after its first pass to none after the sixth (3,939, 3,336, 105, 4, 0), peaking at 10.9 GB. It never stopped with DRT-1231, and the instance count did not change. Sign-off's routing check passed on the rerouted layout, and its electrical and clocks checks failed as on the start: 196, 94 and 116 slew pins at SS, TT and FF (the start's 243, 139 and 178), and test mode's clk port skew of 103.9, 82.2 and 68.9 ps (the start's 102.6, 81.0 and 67.8 ps).

| View | Analysis | Endpoint shift (ps) | WNS shift (ps) | TNS shift (ps) |
|---|---|---|---|---|
| func/slow | max | 15.64 | 2.58 | 0.00 |
| func/slow | min | 3.48 | 0.27 | 0.00 |
| func/fast | max | 19.19 | 0.00 | 0.00 |
| func/fast | min | 2.44 | 0.45 | 0.00 |
| test/slow | max | 16.12 | 3.26 | 0.00 |
| test/slow | min | 3.24 | 0.04 | 0.00 |
| test/fast | max | 19.53 | 4.48 | 0.00 |
| test/fast | min | 2.92 | 0.45 | 0.00 |

Neither layout has negative slack, so every TNS shift is zero. func/slow setup went from 92.02 to 89.44 ps and test/slow from 96.00 to 92.74 ps, both still inside the window of 5 to 10% of the period, and the fast-corner hold WNS of both modes from 1.88 to 1.42 ps. The setup WNS shifts are smaller than the earlier layout's 9.17 ps, and the endpoint shifts a little larger (up to 19.5 ps against 15.0 ps). The figures are committed as `tests/cases/scratchpad/noise.tsv`, before any tool run on this start.

## Whole sign-off

`signoff run signoff/scratchpad.toml -j 2 --out build/scratchpad/signoff-start-full`, every check in a fresh process, took 1,754 s beside the reroute-noise run. 23 checks passed, among them design, bench, coverage, mutants (three survivors noted, within the bar), gate simulation, equivalence, the RTL check, structure, crossings (5 of 5, with no entry for the paths between `clk` and `clk_div2`), DRC (on 36 of the die's 121 windows; 17,023 markers in 14 rules that stock blocks break too, which sign-off does not judge) and LVS (the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins). Electrical, slack and clocks failed as above. `record` failed because `runs/signoff.csv` has no row for `scratchpad-start` yet:

```
ERROR record  error run: runs/signoff.csv has no row for scratchpad-start: run once with --record, and commit it
```

## Failed or unchecked

- Sign-off's electrical, slack (hold below 1 ps) and clocks (test-mode port skew) checks fail on the start, as above.
- No run with `--record` has been made, so `runs/signoff.csv` has no scratchpad row and the whole sign-off's `record` check fails.
- The paths between `clk` and `clk_div2` carry no exception, so none needs a proof. The flow's own hold repair on paths into the host side worked against corner-mixed latencies (above), which costs hold buffers that sign-off does not ask for.
