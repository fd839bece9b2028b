# Reduced router start

The reduced configuration is the same `noc_router` top with `NOC_REDUCED` set (32-bit flits, two virtual channels, two-deep buffers, one SRAM in each of the injection and reorder buffers). It goes through the same flow settings and SDCs as the full block, only its floorplan is smaller (`tests/cases/router/flow/config-reduced.mk`), and CI runs the tool on it. The two SRAMs stand at the left and right core edges with their pins facing the logic.

The figures below come from `make router-reduced-start` on commit 7f317a3 (2026-12-21, 5 threads on a shared machine; synthesis is that of commit 1297a25, whose inputs were the same) and `make router-reduced-start-signoff`, sign-off 1.6d in a fresh process with `--only timing,layout` (`build/router-reduced/signoff-start`). Every timing and layout check passed there, power and IR drop included. Antenna rules do not apply to ASAP7.

## Figures

| Figure | Value |
|---|---|
| Standard cells (placed, without taps and fill) | 6,268 |
| Standard-cell area | 869.6 um2 |
| Core area, SRAM area | 2,437.8 um2, 702.2 um2 |
| Utilization (cells, taps and SRAMs over the core) | 65.0% |
| Standard-cell leakage, typical corner, SRAMs left out | 8,197.7 nW |
| Router violations | 0 |
| Max-transition and max-capacitance violations | 0 and 0 in every mode and corner |
| Clock latency, skew, slew at the registers | 180 ps, 63 ps, 20 ps |

| Mode | Corner | Setup WNS (ps) | Hold WNS (ps) |
|---|---|---|---|
| func | slow | 99.5 | 35.1 |
| func | typical | 385.2 | 20.3 |
| func | fast | 539.3 | 6.5 |
| bringup | slow | 94.6 | 23.3 |
| bringup | typical | 382.6 | 12.1 |
| bringup | fast | 538.4 | 4.3 |

TNS is zero in every view. The worst setup slack at the slow corner is 7.7% of the 1.3 ns period in func and 7.3% in bringup.

| Flavour | Cells | Share of cells | Leakage (nW) | Share of leakage |
|---|---|---|---|---|
| LVT | 4,888 | 78.0% | 7,325.3 | 89.4% |
| RVT | 1,334 | 21.3% | 150.5 | 1.8% |
| SLVT | 46 | 0.7% | 721.8 | 8.8% |

The leakage is sign-off's per-instance figure, which weighs each Liberty state by the bench's workload (`scripts/flow/leakage_summary.tcl`). On an earlier reduced start OpenSTA without activity gave 7,904 nW where sign-off gave 8,338 nW, and an RVT INVx1 at 49 pW where sign-off gave 26 pW, so we use sign-off's figure.

## Stage times

| Stage | Seconds |
|---|---|
| synthesis | 68 |
| floorplan | 113 |
| placement | 207 |
| clock tree | 122 |
| global route, power recovery included | 644 |
| detailed route | 880 |
| finishing | 90 |
| total | 2,124 (35 min) |

Power recovery takes about 460 s of the global route stage. Detailed routing and power recovery together are two thirds of the run, so the reduced block does not fit CI's five minutes for the flow. It synthesizes to 5,590 cells, 2.8 times the planned 2,000, which is where most of the gap comes from.

## Endpoint table against sign-off

`scripts/flow/endpoint_slacks.tcl` times the start in one OpenROAD session with four scenes, as the tool does, and `scripts/flow/slack_check.tcl` holds its table to sign-off's sessions, one per mode and corner.

| View | Analysis | Endpoints | WNS, table (ps) | WNS, sign-off (ps) | Largest endpoint difference (ps) |
|---|---|---|---|---|---|
| func/slow | max | 1,431 | 99.50 | 99.52 | 0.62 |
| func/slow | min | 1,413 | 34.70 | 35.09 | 0.40 |
| func/fast | max | 1,431 | 539.39 | 539.34 | 0.58 |
| func/fast | min | 1,413 | 6.49 | 6.49 | 0.33 |
| bringup/slow | max | 1,431 | 94.57 | 94.57 | 12.92 |
| bringup/slow | min | 1,425 | 23.28 | 23.28 | 9.31 |
| bringup/fast | max | 1,431 | 538.07 | 538.44 | 5.97 |
| bringup/fast | min | 1,425 | 4.33 | 4.27 | 5.34 |

Both tables hold the same endpoints, and TNS is zero in both. Inside the block the two agree within 0.7 ps. The larger differences in bringup are all at ports. `at_mean_arrival` picks each port budget's reference register by the mean arrival over every scene in the session, and with both modes loaded the func scenes take part in bringup's choice, so the table's reference register differs from sign-off's.

## Earlier reduced starts

A reduced start on commit 1297a25 (core 54 um wide, 61.7% utilization) came to 93.8 ps of setup and 2.0 ps of hold slack and passed every check but those that waited on design-reduced.json's clock periods. The core was then narrowed to reach 65%, and the SRAM clock hookup was corrected, which made this start.

The reroute noise of this start is in `runs/router-noise.md`.
