Router test block
=================

``noc_router`` is the first test block of ``recover_leakage``: a five-port mesh router (north, east,
south, west and local) with XY routing, virtual channels (VCs) and credit flow control, together with
the network interface (NI) that connects the local port to a core. The router and the NI's network
side run on the network clock. The NI's core side and its SRAMs run on ``core_clk``. The two sides
meet in two dual-clock FIFOs with Gray-coded pointers and two-flop synchronizers.

The same top module has two configurations. The full one is the release block. The reduced one, which
is selected by the Verilog define ``NOC_REDUCED``, goes through the flow in CI. Both have the same
ports (with narrower buses), the same clock mux, the same synchronizers and the same instance names.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Parameter
     - Full
     - ``NOC_REDUCED``
   * - Flit width ``FLIT_W`` (bits)
     - 56
     - 16
   * - VCs per port ``NUM_VC``
     - 4
     - 2
   * - Input buffer depth per VC ``DEPTH`` (flits, in flip-flops)
     - 4
     - 2
   * - Injection buffer (flits, 256 per bank)
     - 512 in 2 banks
     - 256 in 1 bank
   * - Reorder buffer (flits)
     - 1,024 in 4 banks, 256 per VC
     - 256 in 1 bank, 128 per VC
   * - fakeram7_256x32 macros
     - 12
     - 2
   * - Injection FIFO, ejection FIFO (entries)
     - 8, 8
     - 4, 4
   * - Cells after ORFS synthesis
     - 36,472
     - 5,549

We read the cell counts from ``synth_stat.txt`` of the ORFS synthesis step (``make synth``, asap7,
``CORNER = WC``, ``ASAP7_USE_VT = LVT RVT SLVT``, ``SYNTH_HIERARCHICAL = 0``, with the fakeram7_256x32
LEF and Liberty added) on the RTL of commit da31089. At that point the full block has 5,980
flip-flops without reset and 672 with an asynchronous reset. The flow adds buffers and hold cells, and the full block's
layout holds 38,017 placed cells without taps and fill, short of the 45,000 that the requirements
ask for. The reduced block is larger than the 2,000 cells planned for it,
because its 5-port router, NI, two crossings and SRAM control already hold about 950 flip-flops at a
16-bit flit.

Ports
-----

Each link port (``n``, ``e``, ``s``, ``w``) has the same set of signals, shown here for north. All
of them are in the network clock domain. ``VC_W`` is the number of bits that ``NUM_VC`` needs (2 in
the full block and 1 in the reduced one).

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``net_clk``
     - in
     - 1
     - network clock in ``func`` mode
   * - ``core_clk``
     - in
     - 1
     - core clock, and the network clock in ``bringup`` mode
   * - ``net_rst_n``
     - in
     - 1
     - network reset, active low, asserted asynchronously
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to both clocks and sampled by the NI (see Resets)
   * - ``bringup``
     - in
     - 1
     - static mode select of the clock mux: 0 for ``func``, 1 for ``bringup``
   * - ``node_x``, ``node_y``
     - in
     - 3 each
     - this router's coordinate in the mesh, timed as a network-domain input
   * - ``n_in_valid``
     - in
     - 1
     - a flit is offered on ``n_in_vc`` and ``n_in_flit``
   * - ``n_in_vc``
     - in
     - ``VC_W``
     - VC of the offered flit
   * - ``n_in_flit``
     - in
     - ``FLIT_W``
     - offered flit
   * - ``n_in_credit``
     - out
     - ``NUM_VC``
     - one pulse per VC for each input buffer slot freed
   * - ``n_out_valid``
     - out
     - 1
     - a flit is sent on ``n_out_vc`` and ``n_out_flit``
   * - ``n_out_vc``
     - out
     - ``VC_W``
     - VC of the sent flit
   * - ``n_out_flit``
     - out
     - ``FLIT_W``
     - sent flit
   * - ``n_out_credit``
     - in
     - ``NUM_VC``
     - one pulse per VC for each downstream buffer slot freed
   * - ``inj_valid``, ``inj_ready``
     - in, out
     - 1, 1
     - injection handshake in the core domain; a flit moves on each rising ``core_clk`` edge where
       both are high
   * - ``inj_flit``
     - in
     - ``FLIT_W``
     - injected flit, held while ``inj_valid`` is high and ``inj_ready`` low
   * - ``ej_valid``, ``ej_ready``
     - out, in
     - 1, 1
     - ejection handshake in the core domain; a flit moves on each rising ``core_clk`` edge where
       both are high
   * - ``ej_flit``
     - out
     - ``FLIT_W``
     - ejected flit, held while ``ej_valid`` is high and ``ej_ready`` low

Every output is driven from a flip-flop except ``inj_ready``, which is decoded from the injection
buffer's state, and ``ej_flit`` and ``ej_valid``, which come from the reorder buffer's output queue.
None depends on an input in the same cycle.

Clocks and modes
----------------

The network clock comes from a clock mux at the top level, built from kit cells because ASAP7 has no
MUX2, so that the constraints of both modes can name its pins.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Instance
     - Cell
     - Pins
   * - ``u_clk_sel_inv``
     - INVx2_ASAP7_75t_R
     - A = ``bringup``, Y = ``clk_sel_n``
   * - ``u_clk_mux``
     - AO22x2_ASAP7_75t_R
     - A1 = ``net_clk``, A2 = ``clk_sel_n``, B1 = ``core_clk``, B2 = ``bringup``,
       Y = ``net_domain_clk``

In ``func`` (``bringup`` = 0) the router and the NI's network side run on ``net_clk``, and the two
FIFO crossings are asynchronous. In ``bringup`` (``bringup`` = 1) they run on ``core_clk``, so the
crossings become synchronous paths that are timed, hold included. The RTL is the same in both modes.
``bringup`` may change only while both clocks are stopped, and both resets must then be pulsed before
traffic resumes, because a change can make an edge on the network clock at the mux even with the
clocks stopped.

Flits and packets
-----------------

A packet is a head flit, any number of body flits and a tail flit, so it has at least two flits. It
may be at most as long as one VC's share of the reorder buffer (256 flits in the full block and 128 in
the reduced one), because a longer packet that ends at this node could never complete there. The top
two bits of every flit give its kind.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Bits
     - Field
     - Meaning
   * - ``[FLIT_W-1:FLIT_W-2]``
     - kind
     - 01 head, 00 body, 10 tail, 11 cut tail
   * - ``[FLIT_W-3:FLIT_W-5]``
     - dest_x
     - destination column (head only)
   * - ``[FLIT_W-6:FLIT_W-8]``
     - dest_y
     - destination row (head only)
   * - ``[FLIT_W-9:0]``
     - payload
     - free for the core (head only)
   * - ``[FLIT_W-3:0]``
     - payload
     - free for the core (body and tail)

A cut tail ends a packet that a core reset cut short (see Resets). Its other bits are zero. A core
must treat a packet that ends with a cut tail as incomplete, and must never inject one itself. The NI
treats an injected cut tail as a tail.

Router
------

Each input port has one FIFO per VC, ``DEPTH`` flits deep, in flip-flops. A flit that arrives with
``in_valid`` is written into the FIFO of its VC. The sender must hold a credit for that VC, and a flit
that arrives on a full FIFO is dropped. When a flit leaves the FIFO, the port pulses the VC's bit of
``in_credit`` on the next cycle.

A head at the front of a VC FIFO is routed XY from its destination. If ``dest_x`` is greater than
``node_x`` the packet goes east, if it is smaller it goes west, and otherwise it goes north for a
greater ``dest_y``, south for a smaller one, and local for the same row. Body and tail flits follow
the route of their head. A router does not check that a route is sensible, so a head that arrives from
the east with a destination further east is sent back east.

A packet keeps its VC from input to output. The head takes the output VC when it is granted, and
the VC is free for another head in the cycle after the grant of the tail (or a cut tail). Each
output keeps one credit counter per VC. It starts at ``DEPTH`` for a link port and at 2 for the
local port (the ejection FIFO's 8 entries shared by 4 VCs, or 4 by 2 in the reduced block). A flit
is sent only on a credit, and each ``out_credit`` pulse gives one back.

Switch allocation takes one cycle and is separable, input first. Each input port picks one of its
eligible VCs round-robin. A VC is eligible when it holds a flit, its output has a credit for the VC,
and (for a head) the output VC is free. Each output then grants one of the input ports that picked
it, round-robin, and registers the flit, so a flit leaves on the edge after its grant. An input
whose pick loses at the output offers nothing else in that cycle.

With the credit returned one cycle after a flit leaves a neighbour's buffer, a link credit comes back
four cycles after it was spent (grant, write at the neighbour, the neighbour's grant, the credit
pulse). So the four credits of a full-block VC keep one VC streaming at one flit a cycle, and the
reduced block needs both of its VCs to fill a link.

Network interface
-----------------

Injection. Flits from the core are written into the injection buffer, a FIFO in SRAM banks whose
consecutive entries lie in consecutive banks. A read runs one cycle ahead into a three-entry output
queue, and it is issued whenever the queue and the read in flight leave an entry free. So the reads
keep pace with a consumer that takes a flit every cycle, and that cycle's pop never reaches the SRAM
enables. Each bank has one port, so a write and a read that fall on the same bank in one cycle cannot
both proceed. The read goes first, and ``inj_ready`` is low for that cycle. With two banks the writes
and reads fall on opposite banks, and each time the read has waited for room in the queue, one cycle
is lost when it resumes. The reduced block's single bank takes at most one write or read a cycle, so
there every flit costs two cycles.

Each packet then gets a VC in turn (0, 1, 2, 3, 0 and so on, restarting at 0 after either reset), and
its flits enter the injection FIFO with that VC. A body or tail flit that comes with no head before
it is dropped. On the network side the NI holds one credit counter per VC of the router's local input
and sends the flit at the head of the FIFO when its VC has a credit. The FIFO is in order, so a flit
whose VC has no credit holds up the flits behind it.

Ejection. Flits from the router's local output enter the ejection FIFO with their VC. For each
entry that the core side frees, the network side pulses the local output's credit for that entry's
VC, one entry a cycle. The core side writes each flit into its VC's region of the reorder buffer. A
flit whose VC's region is full waits at the head of the ejection FIFO and holds up the flits behind
it. A packet becomes complete when its tail is stored. The read side sends complete packets to the
core whole, and its reads run one cycle ahead into a three-entry output queue. It picks the next
packet in the cycle after the last flit of the previous one comes out of the SRAM, or in the cycle
after a tail is stored while it is idle, round-robin among the VCs that then hold a complete packet,
whether or not the core is taking flits. A body or tail flit whose VC has no open packet (the rest
of a packet whose head a core reset removed) is dropped. Reads and writes on one bank follow the same rule as in the injection buffer.

At equal clock rates an ejection credit comes back about nine cycles after it was spent (two
synchronizer stages each way, the FIFO write and read, and the credit pulse), so one VC alone carries
only two flits in nine cycles, and a high rate needs packets on several VCs. When packets arrive on
every VC while others are being read, the writes that wait for a read on their bank set the pace.
In the full block how many writes wait, and so the rate, depends on how the arrivals fall against the
reads. In the reduced block no write can go while a
packet is read, so the ejection FIFO fills and the local output runs out of credits while each packet
leaves.

These are the rates at equal clock rates, with the link partners returning every credit in the next
cycle:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Traffic
     - Full
     - ``NOC_REDUCED``
   * - ``inj_valid`` held high from edge 3 after the resets
     - ``inj_ready`` low on at most one edge
     - ``inj_ready`` high on every other edge, and low on at most one more
   * - Complete packets waiting, ``ej_ready`` high
     - L flits in L + 1 cycles for each packet
     - L flits in L + 1 cycles for each packet
   * - 8-flit packets arriving on every VC from the four link inputs, ``ej_ready`` high
     - between 32 flits in 44 cycles (0.727 a cycle) and 32 in 36 (0.889), depending on how the
       arrivals fall against the reads
     - 16 flits in 44 cycles (0.364 a cycle)

The injection figures hold in ``bringup`` and with the network clock up to four times faster. The runs
``+test=inject_rate`` and ``+test=eject_rate`` of the testbench check the first two rows. In the last
row the reduced block's figure is the steady state that ``+test=eject_rate +seed=12 +core_ns=1.3``
reached (Verilator 5.046, 9,000 cycles), and the run checks it. The full block's range was measured
on both revisions over 1,728 phases of that run's link partners, in which the north, east and south
partners each started 0 to 11 network cycles after the west one. The run itself starts all four
together, reaches 32 in 38 (0.842) and checks that figure.

Resets
------

``net_rst_n`` is asserted asynchronously and released through two-flop synchronizers. ``core_rst_n``
is sampled by the NI's two synchronizers, one on ``core_clk`` and one on the network clock, so a core
reset is asserted on each side of the NI on the second edge of that side's clock after its fall, and
released on the second edge after its rise. We do this because each side's state is read on clock
edges by logic that the core reset does not clear at that moment: the router's registers, which only
the network reset clears, read the NI's network side, and the network side reads the injection FIFO
words that the core side writes. So a core reset changes that state only on a clock edge. A reset
must be held low for at least two cycles of the slower clock, and ``core_rst_n`` also for at least
three cycles of each clock, so that each side of the NI is in reset before the other is released.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 16 24

   * - Synchronizer
     - Clock
     - Cleared at once by
     - Sampled reset
     - Resets
   * - ``u_router_rst_sync``
     - network clock
     - ``net_rst_n``
     - none
     - router, local link state of the NI
   * - ``u_net_ni_rst_sync``
     - network clock
     - ``net_rst_n``
     - ``core_rst_n``
     - NI network side, local output credits
   * - ``u_core_ni_rst_sync``
     - ``core_clk``
     - ``net_rst_n``
     - ``core_rst_n``
     - NI core side

Either reset clears both halves of each crossing FIFO. If each half were cleared by its own domain
alone, a network reset in mid-traffic would return the injection FIFO's read pointer to 0 while the
core side's write pointer stayed at, say, 5, and the five old entries would be sent again. A core
reset would leave the network side's write pointer at, say, 11 against a read pointer of 0, which the
core side reads as 11 entries in a FIFO of 8. So we clear the NI's state on both sides with either
reset, while the router and the state that describes the router's buffers follow the network reset
alone.

A port is closed while the logic behind it is in reset. ``inj_ready`` and ``ej_valid`` are low from
the moment ``net_rst_n`` falls, and from ``core_clk`` edge 2 after a fall of ``core_rst_n``, the edge
on which the NI's core side enters reset (see Core reset alone). The first rising ``core_clk`` edge after both resets are high is
edge 1 (an edge within a setup time of the release may or may not count), and the injection port can
take its first flit on edge 3. Likewise the link ports ignore ``in_valid`` and ``out_credit`` and
hold ``out_valid`` and ``in_credit`` low from the fall of ``net_rst_n`` to edge 2 of the network
clock after its rise, and take their first flit on edge 3. During a core reset the router's local
output is closed as well, from the second network edge after the fall, and flits for the core wait
in the router.

Network reset alone. Every flit inside the block is lost, including the flits that the core had
injected and the packets waiting in the reorder buffer. The credit counters on both sides of every
link restart full and every buffer restarts empty, so the network reset must reach every router and
link partner of the mesh at the same time. On the core side a packet being ejected stops part way,
and the core sees the next head without a tail before it. If the core was part way through injecting
a packet, the flits it offers after the reset, up to its next head, are taken and dropped.

Core reset alone. Traffic between the link ports goes on unchanged. The NI's core side enters reset
on ``core_clk`` edge 2 and its network side on network edge 2, where edge 1 is the first rising edge
of each clock after the fall (an edge within a setup time of the fall may or may not count). Up to
its edge 2 each side runs on:

- The core side takes and sends flits at the core ports on ``core_clk`` edges 1 and 2 as usual, and
  all it holds is lost on edge 2. The flits that it takes on these edges are still in the injection
  buffer then, and a packet that it is sending to the core stops part way.
- The network side sends flits from the injection FIFO on network edges 1 and 2 as credits allow, at
  most two flits, all of them written before the fall.
- The router's local output stays open. The flits that it sends up to edge 2 go into the ejection
  FIFO's network half, which edge 2 clears, so they are lost.

Every other flit in the NI is lost. For a packet from the core whose head has reached the router by
edge 2, the NI then sends a cut tail on the packet's VC when its credit allows, so that the output
VC that the head holds is released. The destination then receives the head, the flits that passed
the NI by edge 2, and the cut tail. For a packet to the core whose head the router sent by edge 2,
any flit that follows after the release has no head before it and is dropped, so that packet is
lost whole. A packet whose head the router sends after the release is delivered whole. No credit is
lost or counted twice: the local output's credits are reset on edge 2 together with the ejection
FIFO that they count, and the NI's credits for the router's local input are kept together with the
router buffers that they count.

The injection FIFO's write pointer reaches the network half through three stages, so a word written
on ``core_clk`` edge 1 or 2 after the fall is seen there no earlier than network edge 3, after the
network side has entered reset, and the write pointer's jump to 0 arrives no earlier than that reset.
The core side's reset moves the FIFO's write enable, address and data only just after ``core_clk``
edge 2, and never writes a word that the network side has yet to send.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Two input ports pick one output in the same cycle
     - round-robin over the input ports (north, east, south, west, local), starting after the last
       port that this output granted
   * - Two VCs of one input port are eligible
     - round-robin over the VCs, starting after the last VC that this port sent (VC 0 first after a
       network reset)
   * - Two heads want the same free output VC
     - only one can win the output in that cycle; it holds the VC until its tail and the other waits
   * - A cut tail and a FIFO flit are both ready at the NI
     - the cut tail goes first
   * - A write and a read fall on one bank of the injection or reorder buffer
     - the read goes first, and the write waits a cycle
   * - Several VCs hold complete packets in the reorder buffer
     - round-robin over the VCs, one whole packet each

Packets that enter on one input VC and leave on one output keep their order, and so do the packets
of one input VC that are ejected to the core. Any other order is free.

Instance names
--------------

These flat names were read from the synthesized netlist (``1_2_yosys.v``) of the run that gave the
cell counts above. Flip-flop instances carry the suffix that Yosys appends, as in
``u_router_rst_sync.rst_sync_ff1$_DFF_PN0_``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Instances
     - Function
   * - ``u_clk_sel_inv``, ``u_clk_mux``
     - clock mux
   * - ``u_ni.u_inject_buffer.bank[B].u_bank.slice[S].u_ram``
     - injection buffer SRAMs, B = 0 to 1 and S = 0 to 1 (reduced: B = 0, S = 0)
   * - ``u_ni.u_reorder_buffer.bank[B].u_bank.slice[S].u_ram``
     - reorder buffer SRAMs, B = 0 to 3 and S = 0 to 1 (reduced: B = 0, S = 0)
   * - ``u_router_rst_sync.rst_sync_ff1``, ``…_ff2``
     - network reset synchronizer
   * - ``u_net_ni_rst_sync.rst_sync_ff1``, ``…_ff2``
     - NI network-side reset synchronizer
   * - ``u_core_ni_rst_sync.rst_sync_ff1``, ``…_ff2``
     - NI core-side reset synchronizer
   * - ``u_ni.u_inject_fifo.wr_gray_sync_ff1[i]``, ``…_ff2[i]``
     - injection write pointer into the network domain
   * - ``u_ni.u_inject_fifo.rd_gray_sync_ff1[i]``, ``…_ff2[i]``
     - injection read pointer into the core domain
   * - ``u_ni.u_eject_fifo.wr_gray_sync_ff1[i]``, ``…_ff2[i]``
     - ejection write pointer into the core domain
   * - ``u_ni.u_eject_fifo.rd_gray_sync_ff1[i]``, ``…_ff2[i]``
     - ejection read pointer into the network domain

The pointer synchronizers are 4 bits wide (i = 0 to 3) in the full block and 3 bits in the reduced
one. The FIFO storage (``u_ni.u_inject_fifo.storage``, ``u_ni.u_eject_fifo.storage``) is written in
the writing domain and read in the other, through the read pointer, so its paths are crossings that
the synchronized pointers qualify. Note that the kit's only flip-flop with an asynchronous reset has
an inverted output, so in the netlist an inverter sits between the two stages of each synchronizer.

Verification
------------

The testbench (``tests/cases/router/tb/noc_router_tb.sv``) drives all five ports and checks them
against a reference model of the packets. Four neighbour models send packets on random VCs, within
their credits and with random gaps, and take flits on the four link outputs, returning credits at a
rate that changes every few hundred cycles and is sometimes zero. A core model injects with random
gaps and ejects with ``ej_ready`` sometimes held low. A quarter of the packets are addressed to the
node itself. The model tracks every packet by its source, VC and output, and checks each flit, the
order within each stream, that every packet arrives whole and once, that no output sends without a
credit and that no input returns a credit it never took.

In the runs named ``resets``, each reset is pulsed alone in mid-traffic, and every packet sent after
it must arrive before the next reset. While ``net_rst_n`` is low and up to edge 2 after its release,
the bench offers a flit on every link input and on the injection port, and checks that none is taken
and that no output is active. While ``core_rst_n`` is low and up to edge 2 after its release, it
offers a flit on the injection port and checks that ``inj_ready`` and ``ej_valid`` are low from
``core_clk`` edge 3 after the fall, and flits that the core ports pass on edges 1 and 2 count as
lost. On edge 3 it checks that the injection port and each link input take
a new packet, which must then be delivered. After a core reset, every packet to or from the core that
was in flight at the fall may arrive whole, end in a cut tail or be lost, and every flit that
arrives is checked. The bench does not check the network side's entry edge, or that at most two
flits, all written before the fall, are sent. After a network reset it expects
none of the earlier packets again.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Clocks
   * - ``+test=traffic +seed=1 +core_ns=1.3``
     - ``func``, equal periods
   * - ``+test=traffic +seed=2 +core_ns=1.37``
     - ``func``, slower core
   * - ``+test=traffic +seed=3 +core_ns=0.71``
     - ``func``, faster core
   * - ``+test=traffic +seed=4 +bringup=1``
     - ``bringup``
   * - ``+test=resets +seed=5 +core_ns=1.23``
     - ``func``
   * - ``+test=resets +seed=6 +bringup=1``
     - ``bringup``
   * - ``+test=resets +seed=7 +core_ns=0.83``
     - ``func``
   * - ``+test=inject_rate +seed=9 +core_ns=1.3``
     - ``func``, equal periods
   * - ``+test=inject_rate +seed=10 +bringup=1 +core_ns=1.3``
     - ``bringup``
   * - ``+test=inject_rate +seed=11 +core_ns=5.2``
     - ``func``, network clock four times faster
   * - ``+test=eject_rate +seed=12 +core_ns=1.3``
     - ``func``, equal periods

The ``inject_rate`` and ``eject_rate`` runs hold the rates of the table in Network interface, for
the block that they run on. In the ``resets`` runs a core reset falls clear of both clocks' rising
edges, so that the core side's entry edge is exact, and the run fails if no such point is found. The network clock period comes
from ``+period_ns``. On the RTL of commit df03a85 the seven traffic and resets runs pass on both
configurations in ``signoff run --only design,bench`` with Verilator 5.046, and so did 124 further
runs with seeds 100 to 130 (both tests, both configurations, core periods from 0.55 to 1.8 ns, every
third seed in ``bringup``). The same 62 runs of the dropped router passed but one, a resets run in
which the network reset fell exactly on a network clock edge, which the bench does not avoid for
that reset. On the RTL of commit 87524d5, before the NI's core side sampled its reset, copies with
one planted fault each were seen to fail: a single-stage reset synchronizer, ``inj_ready`` high in
reset, one credit too many per link VC, the crossing FIFOs cleared by their own domain's reset only,
no cut tail, and no dropping of headless flits in the reorder buffer. A local output left open
during the NI's reset failed only one of six runs. These copies were not run again.

The bench does not model metastability, so a synchronizer always takes exactly two edges. It does
not check the fairness of arbitration, the rates at other clock ratios, or the four-state behaviour
of the RTL. Reset assertion between clock edges, which a zero-delay bench cannot show, is checked on
the RTL's structure by ``make reset-check``. Line and branch coverage, mutants and gate-level runs have not been measured yet.

Netlist drop
------------

The second revision of the RTL, in ``tests/cases/router-drop``, changes how each output of the
switch chooses among the input ports that request it. Its ``rtl`` folder holds only the changed
switch (``noc_switch.sv``) and the new arbiter (``noc_matrix_arbiter.sv``), and its ``design.json``
takes every other module from the first revision. Ports, SRAMs, floorplan, periods and flow settings
are those of the first revision, and only the full configuration is built from it.

Each output has a matrix arbiter in place of its round-robin arbiter. The arbiter holds one bit for
each pair of input ports, which says which of the two ranks ahead. In a cycle the output grants the
requesting port that no other requesting port ranks ahead of, and the winner then drops behind the
other four. So an output always grants the requesting port that it granted least recently. After a
network reset the ports rank in port order (north, east, south, west, local), the same order in
which the round-robin arbiter started. An output holds 10 state bits where the round-robin pointer
held 5, so the block has 25 more flip-flops with an asynchronous reset.

A requester sees the same bound as before: a port that keeps requesting an output is granted
within four grants of that output, and the grant still takes one cycle. The order differs when the
set of requesters changes. For example, take an output that since reset has granted north and then
west:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Requests that follow those two grants
     - Round-robin (first revision)
     - Least recently granted (drop)
   * - north and east, one flit each
     - north, then east (the first port after west)
     - east (never granted), then north
   * - west and south, one flit each
     - south, then west
     - south, then west

In the drop, the first row of the table in "Where requests meet" therefore reads: the input port
that this output granted least recently wins, and ports not granted since the network reset rank in
port order ahead of all others. The choice among the VCs of one input port stays round-robin, and
the NI is unchanged.

No pin changes, because the arbiter's state is internal to each output and its request and grant
signals are those of the round-robin arbiter.

The drop's bench (``tests/cases/router-drop/tb/noc_router_tb.sv``) is the first revision's with one
more test. In the run ``+test=arbitration +seed=8`` the four neighbour models send rounds of packets
to the east output, each link input on its own VC (north on VC 0, east on VC 1, south on VC 2 and
west on VC 3), with every head of a round offered on the same edge. A model of the least recently
granted order follows every flit that the east output sends after the reset, and each flit of a
round must come from the input that the model expects. The first three rounds are the example
above (north, then west, then north against east), and 197 random rounds of two to four flits from
up to four inputs follow. The first revision fails this run in its third round. The test needs a
VC for each link input, so it stops with an error on the reduced configuration.
