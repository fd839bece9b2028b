# Test block RTL: core reset into the injection FIFO, bank reset into the host port

Two reset faults in the test blocks' RTL were mended together at commit df03a85, so that every
block is laid out once more: one in the router's NI (full, dropped and reduced router) and one in
the scratchpad. The RTL before the mend is that of commit 9de9fd1 (the RTL of commit 0c7d499, whose
starts are described in `starts-mended.md`).

## Core reset into the injection FIFO (router)

`u_core_ni_rst_sync` was cleared at once by `core_rst_n & net_rst_n`. Its output clears the FIFO's
write half (`wr_binary`, the synchronized read pointer behind `wr_full`), the injection buffer's
queue count behind `buffered_valid`, and `inject_open`, `next_vc` and `packet_vc`, so a core reset
moved the injection FIFO's write enable, address and data between `core_clk` edges. The network
half reads the FIFO until it enters the core reset on network edge 2, so a fall within the setup
window of a `core_clk` edge with a write could change a word that the network side had yet to send.
The reset check listed the path, and a waiver row (`core_rst_n`, `u_ni.u_inject_fifo.storage`)
passed it.

The core-side synchronizer now samples `core_rst_n` in its first stage, as the network side's
already did, and is cleared at once by `net_rst_n` alone. The NI's core side enters a core reset on
`core_clk` edge 2 after the fall, and no register on the core side moves between clock edges for a
core reset. A word written on core edge 1 or 2 reaches the network half through the three-stage
write pointer no earlier than network edge 3, after the network side's reset, so it is never sent.
The core ports close on core edge 2 instead of at the fall.

`make reset-check` (Yosys 0.69 with its built-in read_slang):

| RTL | Waivers | Full router | Reduced | Dropped | Scratchpad |
|---|---|---|---|---|---|
| commit 9de9fd1 | committed rows less every `core_rst_n` row | FAIL, 47 `core_rst_n` breaks not waived | FAIL, 10 | FAIL, 47 | PASS |
| commit df03a85 | committed rows (no `core_rst_n` row) | PASS, 65 breaks, all waived | PASS, 28 | PASS, 65 | PASS, 5 |

The 47 breaks on the earlier RTL include `u_ni.u_inject_fifo.storage` (ADDR, DATA, EN), the two
queues' write ports and the injection and reorder buffers' SRAM pins. The other four `core_rst_n`
rows (the SRAM contents and the queues) matched nothing after the mend and were removed, since the
check fails on a row that matches nothing.

The bench's core reset now keeps its fall clear of both clocks' rising edges, and fails the run if
it finds no such point (seen once with a 0.15 ns core clock). It treats flits passed on core edges
1 and 2 after the fall as lost, and requires `inj_ready` and `ej_valid` low from core edge 3. On the mended RTL, `make router-bench` passed all 18 runs, and so did the `resets` run of
each configuration at seeds 20 to 60 (`+core_ns=1.23`), and of the full router at seeds 20 to 23
with `+core_ns` 0.9, 2.9 and 4.1. With the bench of commit 9de9fd1 the mended RTL fails the three
`resets` runs ("ej_valid high in reset"), as it should, since that bench closed the ports at the
fall.

What the router bench cannot see. Two copies of the mended RTL were run through 43 resets runs
each (seeds 5, 6 in bringup and 7 at 0.83 ns, and 20 to 59 at 1.23 ns): one whose network side
enters a core reset on network edge 3 instead of 2 failed one run (seed 38, "unexpected or reordered
head"), and one whose injection write pointer crosses in two stages instead of three passed all 43.
After a core reset the bench lets every packet to or from the core that was in flight arrive whole,
cut or not at all, so it does not hold the NI to its two-flit limit. The three-stage pointer rests
on the edge counts in the router specification alone.

Runs with seeds 100 to 130 (traffic and resets, core periods from 0.55 to 1.8 ns, every third seed
in bringup) passed on the full and reduced router, and on the dropped router all but the resets run
at seed 126 (core period 1.633 ns). There a network reset fell exactly on a network clock rising
edge (1,833.650 ns), and the bench, which keeps only a core reset clear of edges, saw the link
outputs still active in that time step. The RTL and bench of commit 9de9fd1 fail that run the same
way.

## Bank reset into the host port (scratchpad)

The host port's `host_req_ready` used `bank_up` from `u_host_bank_rst_sync`, which samples `rst_n`
on `host_clk` and falls after host edge 2, while `u_bank_rst_sync` put the bank side in reset on
`clk` edge 2. In func, host edge 2 comes one or two `clk` cycles later, so the host port could take
an access after the bank side had entered reset.

The host side must see the bank side's reset on its first edge after the bank side enters it, and,
like `done` and `idle`, from a register that changes only on quiet edges (where `host_clk` does not
rise), since in simulation the host side sees a `clk` register's new value on a shared edge. A
register taking the synchronizer's first stage on quiet edges meets both with the bank side's
timing unchanged (a trial copy passed both resets runs), but it is a second synchronizer stage
behind a multiplexer, which the tool's synchronizer rule follows through single-input cells only. So the bank side's
reset is now the two-flop synchronizer's output taken on quiet edges (`bank_rst_n`), and the host
side reads that register. The bank side enters and leaves reset one or two `clk` edges later than
before (edge 3 or 4 in func, 3 in test), and `u_host_bank_rst_sync` is gone.

The bench's model follows: the bank side enters and leaves reset on the first quiet edge from edge 3,
the host port must be closed on every host edge after the bank side's entry edge until it leaves
reset, and an access cut short gets its error response on the next host edge.

| RTL | Bench | `+test=resets +seed=3` (func) | `+test=resets +seed=4 +test_mode=1` |
|---|---|---|---|
| commit 9de9fd1 | commit 9de9fd1 | pass (clean-clone CI at commit 41d346c, same RTL and bench) | pass |
| commit 9de9fd1 | host model only changed (bank side at edge 2, host closed from the first host edge after it) | FAIL: first error "host port ready while in reset", 3 cycles after a bank reset | pass (in test, host edge 2 is `clk` edge 2) |
| commit 9de9fd1 | commit df03a85 | FAIL at the power-on release ("port 0 ready while the bank side is in reset", from the bank side's new timing) | FAIL |
| commit df03a85 with the host still on `u_host_bank_rst_sync` | commit df03a85 | FAIL ("host port did not take an access in the first cycle after reset", "cut short ... got no response") | FAIL, with "host port ready while in reset" |
| commit df03a85 | commit df03a85 | pass, 994 bank resets, 675 host accesses cut short | pass, 966 bank resets, 675 cut short |

The second row shows the fault itself with the bench's earlier view of the bank side's timing; the
fourth shows that with the new timing the host side's own synchronizer is still too late. On the
mended RTL `make scratchpad-bench` passed all four runs, and the resets runs at seeds 7 and 8 passed
as well.
