# Test block RTL: queue rates and reset assertion

Four faults in the test blocks' RTL were mended together, so that every block is laid out once
more. Two are in the router (both revisions, since the dropped router shares the NI) and two in
the scratchpad. Each is shown by a run that fails on the RTL of commit 0b57219 and passes on the
mended RTL of commit 0c7d499, which is the RTL of the new starts.

## Injection and ejection rates

The injection buffer and the reorder buffer issued a read only while the output queue and the
read in flight held fewer than two entries, without counting the entry that the consumer popped in
the same cycle. With a pop every cycle, reads and pops ran two in three cycles, and in the
injection buffer the write then met the read on one bank every third cycle. Both output queues now
have three entries and read while fewer than three are held. We chose the third entry over
counting the pop, because the pop comes from `ej_ready` (an input with 20% of the period as input
delay) or from the NI's buffered handshake, and it would have reached the SRAM enables and, through
the bank conflict, `inj_ready`. It costs about 112 flip-flops in the full block and 32 in the
reduced one. A pop-counting version gave the same figures in the full router's `eject_rate` run.

The new runs `+test=inject_rate` and `+test=eject_rate` of the router bench, in Verilator 5.046 at
`+period_ns=1.3`:

| Run | Block | Before | After |
|---|---|---|---|
| `inject_rate` (equal clocks, `bringup`, network clock four times faster) | full, dropped | `inj_ready` low on 332 of 1,000 edges (1, 1, 0 repeating) | 0 of 1,000 |
| `inject_rate` | reduced | 500 of 1,000 | 500 of 1,000 (one bank, one flit every other edge) |
| `eject_rate`, stored packets | full, dropped | 800 flits in 1,199 cycles, 0.667 a cycle | 800 in 803, 0.996 |
| `eject_rate`, sustained | full, dropped | 5,976 in 8,963, 0.667 | 7,550 in 8,963, 0.842 |
| `eject_rate`, stored packets | reduced | 256 in 383, 0.668 | 256 in 257, 0.996 |
| `eject_rate`, sustained | reduced | 3,588 in 8,965, 0.400 | 3,264 in 8,965, 0.364 |

The sustained rate is set by the bank rule, not by the queue. In the full block the four VCs'
write offsets advance together, so 6 of every 32 writes meet a read on their bank and wait. In the
reduced block, whose single bank now reads back to back, no write goes while a packet is read, so
its sustained rate fell. The router specification (Network interface) states both figures as
built. On the old RTL `make router-bench` failed 9 of its 18 runs; on the mended RTL all 18 pass in
60 s.

## Core reset into the network side

`u_net_ni_rst_sync` was cleared at once by `net_rst_n & core_rst_n`, and its output is used as
data (`local_open`, the local output's credit counters, the NI's `fifo_open` and the injection
FIFO's read side). So a core reset moved, between network edges, the inputs of registers that only
the network reset clears: the input ports' pointers, counts, held routes and credits, the outputs'
busy flags and arbiter masks, and the NI's link credits and `local_in_valid`. The synchronizer now
is cleared at once by `net_rst_n` alone and samples `core_rst_n` in its first stage, so the NI's
network side enters a core reset on the second network edge.

That leaves the injection FIFO's core half cleared at the fall and its network half up to two edges
later. The write pointer's jump to 0 could then pass the two-flop pointer synchronizer one edge
before the reset synchronizer caught the fall, and be read as flits to send, so the write pointer
now crosses through three stages. One hazard remains, and is waived in the reset check with that
reason: if the fall meets a `core_clk` edge with a write, the clear moves the FIFO's write enable
and address within the setup window, and a word that the network side has yet to send can change.

## Bank reset in the scratchpad

The host side's `bank_up` came from `u_host_bank_rst_sync`, cleared at once by `rst_n`, and fed
`request` and `host_resp_valid` (reset by `host_rst_n` alone) and the unreset response registers.
A bank reset in the setup window of a host edge could clear `request` with no response, or set
`host_resp_valid` over the previous access's data. In the banks, `access_valid` was cleared at once,
so `ce_in` and `we_in` could fall against the macro's write edge. Every bank control register feeds
the banks' load logic, so no mend that keeps the bank side's asynchronous assertion keeps the macro
controls still between edges. The bank side now samples `rst_n` on `clk` and enters reset on edge 2
after the fall, and the host side samples it on `host_clk`. A write whose macro cycle is on edge 2 or
earlier takes effect and a later one does not, and a host access with no response by host edge 2
gets one error response. Sampling exposed one more fault in the bench: the bank side could leave
reset before the host had lowered the cut access's request and start it again. The bridge now
resets into its done state and starts nothing until it has seen `request` low.

`make scratchpad-bench` passes its four runs (3,000,000 cycles each, 69.5 s in all); the resets
runs cut 673 and 735 accesses in 971 and 1,025 bank resets, each ending in one error response.

## The reset-assertion check

A zero-delay simulation cannot show either reset fault, so `make reset-check` checks each block's
RTL structurally (`scripts/reset_check.py`, the rule in its usage text). Its verdicts:

| Block | RTL of commit 0b57219 | Mended RTL (commit 0c7d499) |
|---|---|---|
| Full router | FAIL, 247 breaks: `core_rst_n` 182 (134 registers, 44 SRAM pins, 4 memories), `net_rst_n` 65 | PASS, 112 breaks, all waived |
| Reduced router | FAIL, 123 breaks | PASS, 38 breaks, all waived |
| Dropped router | FAIL, 292 breaks | PASS, 112 breaks, all waived |
| Scratchpad | FAIL, 149 breaks: `rst_n` 144, `host_rst_n` 5 | PASS, 5 breaks, all waived |

Two lines of the report on the old RTL:

```
core_rst_n  register  u_ni.link_credits[0]  D[2:0]  no  -  core_rst_n -> u_net_ni_rst_sync.arst_n -> u_net_ni_rst_sync.rst_sync_ff2 (async) -> net_ni_rst_n -> u_ni.u_inject_fifo.rd_binary (async) -> u_ni.u_inject_fifo.rd_binary[0] -> u_ni.entry_vc[0] -> u_ni.link_credits[0].D
rst_n  macro  bank[0].u_bank.u_ram/ce_in  ce_in  no  -  rst_n -> u_bank_rst_sync.rst_sync_ff2 (async) -> bank_rst_n -> bank[0].u_bank.access_valid (async) -> bank[0].u_bank.u_ram/ce_in
```

The waived breaks are held data behind a valid bit or count that the same reset clears, and FIFO
and SRAM contents that the same reset discards, plus the injection FIFO's words under a core reset
above. The check sees structure only: it does not fold constants or exclusive conditions, leaves
clock pins out, and judges neither a synchronizer's depth nor reconvergence.

Not run: the benches model no metastability, so the one-edge disagreement between two samplers of
one reset, and the three-stage pointer's margin over the reset synchronizer, rest on reading.
