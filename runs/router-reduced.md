# Reduced router start

The reduced configuration is the same `noc_router` top with `NOC_REDUCED` set (32-bit flits, two virtual channels, two-deep buffers, one SRAM in each of the injection and reorder buffers). It goes through the same flow settings and SDCs as the full block, only its floorplan is smaller (`tests/cases/router/flow/config-reduced.mk`), and CI runs the tool on it. The two SRAMs stand at the left and right core edges with their pins facing the logic.

The figures below come from `make router-reduced-start` on commit 1297a25 (2026-12-21, 5 threads on a shared machine) and `make router-reduced-start-signoff`, sign-off 1.6d in a fresh process with `--only timing,layout` (`build/router-reduced/signoff-start`). Every timing and layout check passed there, power and IR drop included. Antenna rules do not apply to ASAP7.

## Figures

| Figure | Value |
|---|---|
| Standard cells (placed, without taps and fill) | 6,268 |
| Standard-cell area | 868.1 um2 |
| Core area, SRAM area | 2,566.1 um2, 702.2 um2 |
| Utilization (cells, taps and SRAMs over the core) | 61.7% |
| Standard-cell leakage, typical corner, SRAMs left out | 8,338.0 nW |
| Router violations | 0 |
| Max-transition and max-capacitance violations | 0 and 0 in every mode and corner |
| Clock latency, skew, slew at the registers | 175 ps, 64 ps, 20 ps |

| Mode | Corner | Setup WNS (ps) | Hold WNS (ps) |
|---|---|---|---|
| func | slow | 98.0 | 35.4 |
| func | typical | 370.7 | 21.6 |
| func | fast | 523.3 | 5.7 |
| bringup | slow | 93.8 | 19.5 |
| bringup | typical | 368.5 | 10.6 |
| bringup | fast | 522.6 | 2.0 |

TNS is zero in every view. The worst setup slack at the slow corner is 7.5% of the 1.3 ns period in func and 7.2% in bringup.

| Flavour | Cells | Share of cells | Leakage (nW) | Share of leakage |
|---|---|---|---|---|
| LVT | 4,861 | 77.6% | 7,316.7 | 87.8% |
| RVT | 1,344 | 21.4% | 148.2 | 1.8% |
| SLVT | 63 | 1.0% | 873.1 | 10.5% |

The leakage is sign-off's per-instance figure, which weighs each Liberty state by the bench's workload (`scripts/flow/leakage_summary.tcl`). OpenSTA without activity gave 7,903.7 nW for the same layout, with an RVT INVx1 at 49 pW instead of 26 pW.

## Stage times

| Stage | Seconds |
|---|---|
| synthesis | 68 |
| floorplan | 119 |
| placement | 243 |
| clock tree | 150 |
| global route, power recovery included | 649 |
| detailed route | 908 |
| finishing | 94 |
| total | 2,231 (37 min) |

Power recovery took 461 s of the global route stage and resized 1,096 cells. Detailed routing and power recovery together are two thirds of the run, so the reduced block does not fit CI's five minutes for the flow. It synthesizes to 5,590 cells, 2.8 times the planned 2,000, which is where most of the gap comes from.

## Endpoint table against sign-off

`scripts/flow/endpoint_slacks.tcl` times the start in one OpenROAD session with four scenes, as the tool does, and `scripts/flow/slack_check.tcl` holds its table to sign-off's sessions, one per mode and corner.

| View | Analysis | Endpoints | WNS, table (ps) | WNS, sign-off (ps) | Largest endpoint difference (ps) |
|---|---|---|---|---|---|
| func/slow | max | 1,431 | 98.12 | 98.04 | 0.48 |
| func/slow | min | 1,413 | 35.39 | 35.35 | 0.28 |
| func/fast | max | 1,431 | 523.23 | 523.26 | 0.42 |
| func/fast | min | 1,413 | 5.71 | 5.71 | 0.35 |
| bringup/slow | max | 1,431 | 93.82 | 93.82 | 13.62 |
| bringup/slow | min | 1,425 | 19.46 | 19.46 | 9.81 |
| bringup/fast | max | 1,431 | 522.53 | 522.62 | 6.01 |
| bringup/fast | min | 1,425 | 1.98 | 1.98 | 5.52 |

Both tables hold the same endpoints, and TNS is zero in both. Inside the block the two agree within 0.5 ps. The larger differences in bringup are all at ports. `at_mean_arrival` picks each port budget's reference register by the mean arrival over every scene in the session, and with both modes loaded the func scenes take part in bringup's choice, so the table's reference register differs from sign-off's.

The reroute noise of this start is in `runs/router-noise.md`.
