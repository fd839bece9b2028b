# Whole sign-off of the router starts

Sign-off 1.6d with every check (no `--only`), in a fresh process. Routine runs use `--only timing,layout`, so the function and logic checks and the DRC and LVS decks had not run on the router before.

## Reduced start

`signoff run signoff/router-reduced.toml -j 3 --out build/router-reduced/signoff-start-full`, 689 s, at commit 6a4784b. 25 checks passed, among them bench, coverage, mutants, gate simulation, equivalence, the RTL check, structure, DRC (0 judged markers; 9,477 markers in 13 rules that stock blocks break too, which sign-off does not judge) and LVS. Two failed:

```
FAIL  crossings    4 of 5 items passed
        fail unlisted/func: 988 crossings with no [[crossing]] entry: u_ni.u_eject_fifo.rd_binary[2] (core_clk) to u_ni.u_eject_fifo.rd_gray_sync_ff1[2] (net_clk), ...
ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for router-reduced: run once with --record, and commit it
```

The FIFO crossings were then listed in the sign-off configuration (the Gray pointers as synchronizers, the FIFO words as qualified by them), and `--only crossings` passed, 7 of 7. `record` stays failing: the project keeps no `runs/signoff.csv`, and one row per configuration would not serve both a start and a tool result judged with the same configuration.

## Full start

`signoff run signoff/router.toml -j 4 --out build/router/signoff-start-full`, 848 s, with the sign-off configuration of commit 0692e9e, on the second full start. 23 checks passed, DRC and LVS among them (DRC on 36 of the die's 180 windows, which is sign-off's own sampling; 13,154 markers in 16 rules that stock blocks break too). Four failed: electrical and clocks as in the start's routine sign-off (`runs/router-start.md`), `record` as above, and `crossings`:

```
fail unlisted/func: 3 crossings with no [[crossing]] entry: u_ni.u_eject_fifo.wr_binary[3] (net_clk) to u_ni.u_eject_fifo.wr_gray_sync_ff1[3] (core_clk), ...
fail synchroniser/u_ni.u_eject_fifo.rd_binary[2]: ... matches no crossing that an earlier entry has not taken
```

The full block's FIFO pointers are one bit wider, so its configuration now names bit 3, and `--only crossings` then passed, 7 of 7.

## Not run

The whole sign-off of a tool result on the full router has not run, because the three-round run has no result yet (`runs/recover-full.md`). `scripts/flow/signoff_diff.tcl` compares two whole runs check by check and the DRC markers rule by rule, and was seen to fail on a result with one extra M1.S.2 marker.
