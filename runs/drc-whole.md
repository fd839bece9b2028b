# Whole-die DRC of the full router, and the router checker's 378 markers

Sign-off's DRC check runs the flow's KLayout deck (`$FLOW_HOME/platforms/asap7/drc/asap7.lydrc`, the deck that sign-off names) on 36 of the full router's 180 windows, so the release's "markers equal rule by rule" (`runs/signoff-whole.md`) covered a fifth of the die. We ran the same deck on every window of the start and of the release result, and compared the two rule by rule and marker by marker. We also looked into the 378 markers that the tool's own `check_drc` counts on the start (`router_drc_start` in the tool's `summary.txt`), where sign-off's routing check finds none.

## Method

The deck was first run as shipped, in deep mode over the whole die in one KLayout call per layout (`klayout -b -r DECK -rd in_gds=6_final.gds -rd report_file=...`, the start and the result side by side, with the deck's `threads(8)` set to 2 in a copy so that the two kept to four threads). Both reached the latch-up rule `ACTIVE.LUP.1` (deck line 186, which sizes device active by 30 um) after about 9 minutes and were still in it after 25 minutes, when the start's run held 9.3 GB and we stopped both. A whole-die call therefore does not fit the 8 GB that a run may take on the shared machine, and we have no figure of its run time.

The die is checked window by window instead. `scripts/flow/drc_windows.py` cuts the GDS into 12 by 15 windows of 9.61 by 9.36 um. Each window file holds every shape that comes within 0.6 um of the window, whole, with pin shapes on metal and vias counted as drawn metal, and the nearest tap cell for the latch-up rule. This is sign-off's own cut, applied to every window instead of a sample. `scripts/flow/drc_deck.py` writes the deck as a flat, single-threaded script, and the copy equals sign-off's `deck.drc` line for line. Each window is then a plain `klayout -b -r deck.drc -rd in_gds=WINDOW.gds -rd report_file=WINDOW.lyrdb`, four at a time. `scripts/flow/drc_markers.py` keeps the markers that touch their window, counts a marker that two windows report with the same rule and box once, and sorts each marker into a kind:

| Kind | Rule |
|---|---|
| cell | the rule names only the cells' own layers (front end, V0, M1), the box lies inside one standard cell's outline, and no routing shape on M1 touches it |
| abutment | as a cell marker, but across two or more outlines |
| routing | the rule names V1 or a layer above, or a routing shape on M1 (a wire, or the M1 pad of a V1 via) touches the box |
| macro, other | the box touches an SRAM, or lies outside every cell outline |

As a check of the method we took sign-off's 36 windows of the start (from its whole run in the release) and selected our markers that touch them. They are the same 13,154 markers, with the same rule and box, as sign-off's `drc/violations.txt`.

The run is `make router-drc-whole`, with `DRC_START_GDS` and `DRC_RESULT_GDS` set to the release run's `build/router/start/6_final.gds` and `build/router/result/final.gds` (the result streamed from the tool's `final.def` by `scripts/flow/stream_gds.sh`). The start's GDS here differs from the release chain's copy only in the date fields of its 229 structures (1,374 bytes), since the DEF is the same file. Cutting took 20 s a layout. The start's windows took 946 s and the result's 1,071 s, at most 448 MB for a KLayout process, on a machine that was running another full-size job at the same time. Each layout's run is stamped by the content of its GDS, the deck, the scripts and KLayout's version, and a second `make router-drc-whole` only compared the tables again (1.3 s).

## Start

The start has 49,385 markers in 16 of the deck's 258 rules. These are the same 16 rules as in sign-off's sample, all of them rules that stock blocks break too.

| Rule | Markers | In cells | In the routing |
|---|---|---|---|
| GATE.ACTIVE.S.4 | 107 | 107 | 0 |
| LIG.LISD.S.7 | 2,892 | 2,892 | 0 |
| LIG.S.4-5 | 5,980 | 5,980 | 0 |
| LIG.SDT.S.8 | 672 | 672 | 0 |
| M1.S.2 | 834 | 81 | 753 |
| M1.S.4-5 | 1 | 0 | 1 |
| M1.S.6 | 43 | 0 | 43 |
| M4.S.3 | 25 | 0 | 25 |
| M4.S.4 | 13 | 0 | 13 |
| M4.S.5 | 612 | 0 | 612 |
| M5.S.5 | 110 | 0 | 110 |
| V0.S.1 | 1,395 | 1,395 | 0 |
| V1.S.4 | 7,349 | 0 | 7,349 |
| V2.M3.AUX.2 | 6,741 | 0 | 6,741 |
| V4.M5.AUX.2 | 18,102 | 0 | 18,102 |
| V5.M6.AUX.2 | 4,509 | 0 | 4,509 |
| Total | 49,385 | 11,127 | 38,258 |

No marker is an abutment, macro or other marker. The 11,127 cell markers come from seven of the kit's cells, in every instance: DFFHQx4 (all 5,980 of LIG.S.4-5), TIEHIx1 and TIELOx1 (LIG.LISD.S.7, and 723 of V0.S.1), DFFASRHQNx1 (LIG.SDT.S.8, and 672 of V0.S.1), AO211x2 (GATE.ACTIVE.S.4), and AND3x1 and OR3x1 (the 81 cell markers of M1.S.2). The routing markers are the vias onto the cells' M1 pins (V1.S.4, and M1.S.2 where a V1 pad meets cell metal), wire spacing rules on M4 and M5 that the technology LEF does not give the router, and the via arrays of the supply grid under its wide straps (the AUX rules on V2, V4 and V5).

## Result against the start

| Rule | Start | Result | Result markers where the start has none |
|---|---|---|---|
| M1.S.2 | 834 | 833 | 0 |
| every other rule | as in the start | equal | 0 |
| Total | 49,385 | 49,384 | 0 |

```
total 49385 -> 49384 markers in 258 rules
verdict: PASS, no rule above the start and no marker at a new place
```

The one marker that is gone is an M1.S.2 routing marker at (13.077, 125.876) um, between an AND3x1 and the routing's M1. The cell is the same AND3x1 in both layouts, so the routing there changed. Every other marker of the result has a start marker of the same rule at the same box, so the tool added no DRC marker anywhere on the die. `scripts/flow/drc_compare.py` fails (exit 1) when a rule of the result has more markers than the start's or when a result marker has no start marker of the same rule and box. Given the result as the start and the start as the result, it failed as it must:

```
FAIL M1.S.2 has 834 markers against 833 at the start
FAIL M1.S.2 has 1 markers where the start has none, first at (13.0770, 125.8760) - (13.1010, 125.8960) um
verdict: FAIL
```

`make drc-compare-selftest` runs it on written tables in `tests/cases/drc/`: the start against itself passes, one marker more and one marker moved fail with 1, and a table with a wrong head fails with 2.

## The router checker's 378 markers

The tool's start step runs `drt::check_drc` on the start database as it was read, and its report holds 378 markers. Six start steps of the tool on this database, from 2026-12-22 and 2026-12-23, left byte-identical reports (five of them still hold their copy of the database, equal to the start's), and we read one of them rather than running the whole-die check again (it peaks near 36 GB). The markers are all on signal wires of M2 (226), M3 (138) and M4 (14): 249 `Lef58EolKeepOut`, 56 `Metal Spacing`, 41 `Corner Spacing`, 21 `Lef58SpacingEndOfLine` and 11 `Min Width`. 328 of them name a single net, which is a net against itself. None names a supply net, and none lies within 2 um of an SRAM, so they are not at the SRAM pins, the taps or the power grid.

The checker judges the die in tiles of 7 by 7 GCells, and the database's GCell is 0.57 um, so its tiles are 3.99 um from the die's corner. `scripts/flow/drc_tile_edges.py` shows that every one of the 378 boxes comes within 0.05 um of a tile line, most of them 0.004 to 0.012 um from it. For tiles of 3.7, 4.2 and 5.13 um, the same test places only 11, 18 and 17 markers on a line. Examples:

| Type | Layer | Nets | Box (um) | Tile line |
|---|---|---|---|---|
| Metal Spacing | M2 | `_00099_` | (13.055, 39.870) - (13.063, 39.888) | y = 39.90, 0.012 um away |
| Min Width | M3 | `net6366` | (17.100, 47.884) - (17.118, 47.893) | y = 47.88, 0.004 um away |
| Corner Spacing | M3 | `net5016`, `u_ni.u_inject_fifo.storage[3][46]` | (31.914, 10.589) - (31.932, 10.597) | x = 31.92, on it |
| Lef58SpacingEndOfLine | M2 | `net4830` | (20.291, 75.780) - (20.299, 75.798) | y = 75.81, 0.012 um away |

We then ran the checker on boxes of the start database with `scripts/flow/router_drc_probe.tcl` (one thread, 3.3 GB and 38 s at most), keeping the wires as they are and changing only the GCell grid:

| Box (um) | GCell grid | Markers | Note |
|---|---|---|---|
| 20 to 40, 60 to 80 | the database's, 0.57 um | 48 | the same 48 as the tool's report in that box |
| same | 2.428 um (17 um tiles, sign-off's first size) | 0 | |
| same | 0.57 um, moved by 1.995 um | 2 | two new Corner Spacing markers, both on the moved tile lines |
| 20 to 40, 20 to 40 | the database's | 22 | the tool's report has 37 there; the 15 on the line y = 39.90 vanish when the box ends at 40 |
| same | 2.428 um | 0 | |
| same | 0.57 um, moved by 1.995 um | 0 | |

The markers follow the tile lines and disappear with them, so they belong to the checker's tiling and not to the layout. They are not violations of the start. The flow's detailed route ended with no violation on the same grid, and sign-off's routing check finds none because it reads the wires afresh and keeps only markers that appear at all of its tile sizes of 17, 21.3 and 13.1 um (on the start its 17 um run reported 43 and the 21.3 um run 13, none at the same place). We did not read the checker's source, so the exact way in which a tile edge parts a wire from the via or patch beside it is not known. The tool compares its counts and boxes against the start's own report on the same grid, so unchanged wiring gives the same 378 markers (378 at the start and at the end of the release run), but a rerouted net that crosses a tile line could give a new marker of this kind, which the tool would count as new.

## Not checked

- The deck's deep mode over the whole die did not finish within 8 GB, so no single whole-die call was made. A window sees its neighbours' shapes within 0.6 um, more than the deck's largest spacing (0.5 um, on M8 and M9), and every shape whole, but the latch-up rule (30 um to a tap) sees only the window's nearest tap, as in sign-off.
- The SRAMs are empty in the GDS, and their LEF pins were not drawn into the windows, as sign-off does for black boxes. No marker touched an SRAM.
- Only the full router's start and release result were checked. The reduced router and the result of any later tool run were not.
- The router checker was not run on the whole die, with sign-off's wire reading or at full size. Its 378 markers come from the tool's own reports, and the tile probes cover two boxes of 20 by 20 um holding 70 of them.
