# Router: sustained ejection rate against the arrivals' phase

The router specification gave the full block's sustained ejection rate, with 8-flit packets arriving
on every VC from the four link inputs and `ej_ready` high, as 32 flits in 38 cycles (0.842), with 6
of every 32 writes waiting for a read on their bank. That is the steady state of the bench's
`+test=eject_rate +seed=12 +core_ns=1.3` run, whose four link partners start together. Since a write
that meets a read on its bank waits, the steady state depends on how the arrivals fall against the
reads, so we measured it over many start phases.

We used a copy of the bench (not committed) in which each partner starts its packets for the NI a
given number of network cycles after the sustained phase begins, set by plusargs. The change to
`tests/cases/router/tb/noc_router_tb.sv`, and the same lines in the dropped router's bench:

```
   bit    eject_feed;
+  int    feed_edges = 0;
+  int    feed_delay [0:3] = '{0, 0, 0, 0};
+  initial begin
+    void'($value$plusargs("delay_n=%d", feed_delay[0]));
+    void'($value$plusargs("delay_e=%d", feed_delay[1]));
+    void'($value$plusargs("delay_s=%d", feed_delay[2]));
+    void'($value$plusargs("delay_w=%d", feed_delay[3]));
+  end
...
+    if (eject_feed) feed_edges = feed_edges + 1; else feed_edges = 0;
     if (eject_feed)
       for (int port = 0; port < 4; port = port + 1) begin
         vc = port % NUM_VC;
-        if (sender_packet[port][vc] < 0) begin
+        if (sender_packet[port][vc] < 0 && feed_edges > feed_delay[port]) begin
```

Each run was `+test=eject_rate +seed=12 +core_ns=1.3 +period_ns=1.3 +delay_n=N +delay_e=E
+delay_s=S +delay_w=0` with N, E and S from 0 to 11 (1,728 phases), on the RTL of commit df03a85 in
Verilator 5.046, for the full router and the dropped router. The rate is the run's own sustained
figure, flits over 9,000 cycles from the first.

| Sustained rate | Cycles for 32 flits | Phases, full router | Phases, dropped router |
|---|---|---|---|
| 0.7279 | 44 | 6 | 12 |
| 0.7445 | 43 | 83 | 126 |
| 0.762 | 42 | 197 | 410 |
| 0.781 | 41 | 130 | 114 |
| 0.800 | 40 | 174 | 219 |
| 0.821 | 39 | 189 | 163 |
| 0.842 | 38 | 145 | 137 |
| 0.865 | 37 | 310 | 236 |
| 0.889 | 36 | 494 | 311 |

The lowest, 6,526 flits in 8,965 cycles, came for example from N = 10, E = 2, S = 9 on the full
router and N = 11, E = 3, S = 9 on the dropped one, and the highest was 7,968 in 8,963. With all
four partners together both blocks gave 7,550 in 8,963 (0.842), the bench's own figure. Every packet
arrived whole, and the runs that fell below the bench's 32-in-38 check failed only that check.

The router specification (Network interface) now gives the full block's rate as between 32 flits
in 44 cycles and 32 in 36, depending on the phase, and no longer gives a share of waiting writes.
The phases tried are a sample: a phase outside them could be slower, and the steady state of a
phase was not separated from the run's start. The bench keeps its own check of 32 in 38 for the
phase in which all four partners start together.
