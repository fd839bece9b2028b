# Whole sign-off of the router starts and the release result

Sign-off 1.6d with every check (no `--only`), in a fresh process. Routine runs use `--only timing,layout`, so the function and logic checks and the DRC and LVS decks had not run on the router before.

## Reduced start

`signoff run signoff/router-reduced.toml -j 3 --out build/router-reduced/signoff-start-full`, 689 s, at commit 6a4784b. 25 checks passed, among them bench, coverage, mutants, gate simulation, equivalence, the RTL check, structure, DRC (0 judged markers; 9,477 markers in 13 rules that stock blocks break too, which sign-off does not judge) and LVS. Two failed:

```
FAIL  crossings    4 of 5 items passed
        fail unlisted/func: 988 crossings with no [[crossing]] entry: u_ni.u_eject_fifo.rd_binary[2] (core_clk) to u_ni.u_eject_fifo.rd_gray_sync_ff1[2] (net_clk), ...
ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for router-reduced: run once with --record, and commit it
```

The FIFO crossings were then listed in the sign-off configuration (the Gray pointers as synchronizers, the FIFO words as qualified by them), and `--only crossings` passed, 7 of 7. `record` failed there because the project kept no `runs/signoff.csv`. Runs are now named by layout (`router-reduced-start`, `router-reduced-result`), and the file holds rows for the full router only, so a whole run of the reduced router would still fail `record`.

## Full start

`signoff run signoff/router.toml -j 4 --out build/router/signoff-start-full`, 848 s, with the sign-off configuration of commit 0692e9e, on the second full start. 23 checks passed, DRC and LVS among them (DRC on 36 of the die's 180 windows, which is sign-off's own sampling; 13,154 markers in 16 rules that stock blocks break too). Four failed: electrical and clocks as in the start's routine sign-off (`runs/router-start.md`), `record` as above, and `crossings`:

```
fail unlisted/func: 3 crossings with no [[crossing]] entry: u_ni.u_eject_fifo.wr_binary[3] (net_clk) to u_ni.u_eject_fifo.wr_gray_sync_ff1[3] (core_clk), ...
fail synchroniser/u_ni.u_eject_fifo.rd_binary[2]: ... matches no crossing that an earlier entry has not taken
```

The full block's FIFO pointers are one bit wider, so its configuration now names bit 3, and `--only crossings` then passed, 7 of 7.

## Full start and tool result in the release run

`make release-full-signoff` in the release run's fourth and fifth attempts (`runs/release.md`), the fifth at the release commit 1f5ce3b, whose comparison came out line for line the same: `signoff run signoff/router.toml -j 12 --record` on the start and on the tool's result, whose GDS `scripts/flow/stream_gds.sh` streamed from `final.def` as the flow streams the start's. The two runs took 788 s together in the fourth attempt and 648 s in the fifth, and `--record` wrote both rows of `runs/signoff.csv` (`router-start`, `router-result`). Each passed 24 checks, crossings, DRC and LVS among them, and `record` was not applicable because the runs were recording. Both failed the same two checks, which are the start's own misses:

| Check | Start | Result |
|---|---|---|
| clocks, port skew of core_clk in bringup at SS | 85.814 ps (at most 65) | 85.811 ps |
| electrical, pins over the 320 ps slew limit at SS, TT, FF in each mode | 87, 65, 80 | 81, 53, 74 |

`scripts/flow/signoff_diff.tcl` found the DRC deck's markers equal rule by rule (16 rules, from 1 marker of M1.S.4-5 to 4,082 of V4.M5.AUX.2, all in rules that stock blocks break too), so the tool added no DRC marker. LVS passed on both, with the caveat that sign-off prints: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted.

```
result clocks fail port_skew/bringup/SS/core_clk: 0.085811 ns (at most 0.065), u_ni.u_inject_buffer.queue_count[1]$_DFF_PN0_/CLK at 0.2062, mean 0.292; 23 of 4395 port registers over
result electrical fail slew/func/SS: 81 pins over; worst _44593_/A1 0.3499 ns (at most 0.32), _44595_/A1 0.3498 ns (at most 0.32)
verdict: start FAIL, result FAIL
```
