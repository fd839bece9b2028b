Scratchpad test block
=====================

``scratchpad`` is the second test block of ``recover_leakage``: a shared memory of 1,024 words of
64 bits in eight banks, reached by eight requester ports through a request crossbar. Word addresses
are interleaved across the banks by their low three bits, so that requesters that walk through
memory spread over all banks. Each bank is one fakeram7_128x64 with its own round-robin arbiter,
and a response crossbar returns every bank's read data or write acknowledge to the requester that
was granted. A host port on a divided clock reads and writes a few configuration registers, and
every word of the banks through a debug window.

The banks, the crossbars and the requester ports run on ``clk``. The host port's logic runs on
``host_clk``, which is ``clk`` divided by two in ``func`` mode and ``clk`` itself in ``test`` mode.
The two clocks are related, so the host side and the bank side exchange signals as synchronous
paths, with no synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Parameter
     - Value
   * - Requester ports ``PORTS``
     - 8
   * - Word address width ``ADDR_W`` (bits)
     - 10 (1,024 words)
   * - Tag width ``TAG_W`` (bits)
     - 4
   * - Request register per port (requests)
     - 1
   * - Response queue per port ``DEPTH`` (responses, in flip-flops)
     - 4
   * - fakeram7_128x64 macros
     - 8
   * - Cells after a quick Yosys synthesis (see below)
     - 23,584, of which 4,032 flip-flops

We took the cell count from Yosys 0.69 on the RTL of commit da5b972: ``read_slang`` of the
synthesizable files (every file in ``rtl/`` except the macro model), ``synth -flatten``, then
``dfflibmap`` and ``abc`` on the kit's LVT Liberty at the slow corner, with the kit cells of the
clock mux and the macro read as black boxes. That mapping uses the ``xp33`` cells, which the
flow's platform settings exclude, so the flow's own synthesis will give a different count, and the
flow adds buffers, hold cells and taps.

Ports
-----

Requester port ``p`` (0 to 7) owns bits ``p`` of the one-bit signals and slice ``p`` of the
vectors, for example ``req_addr[p*10 +: 10]`` and ``req_wdata[p*64 +: 64]``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - clock of the banks, the crossbars and the requester ports
   * - ``rst_n``
     - in
     - 1
     - reset of the bank side, active low, asynchronous to ``clk`` (see Resets)
   * - ``host_rst_n``
     - in
     - 1
     - reset of the host side, active low, asserted asynchronously
   * - ``test_mode``
     - in
     - 1
     - static mode select of the clock mux: 0 for ``func``, 1 for ``test``
   * - ``host_clk``
     - out
     - 1
     - the host side's clock, for the logic that drives the host port
   * - ``req_valid``, ``req_ready``
     - in, out
     - 8, 8
     - request handshake; a request moves on each rising ``clk`` edge where both are high
   * - ``req_write``
     - in
     - 8
     - 1 for a write, 0 for a read
   * - ``req_addr``
     - in
     - 8 x 10
     - word address
   * - ``req_wdata``
     - in
     - 8 x 64
     - write data
   * - ``req_be``
     - in
     - 8 x 8
     - byte enables of a write, bit ``i`` for ``req_wdata[i*8 +: 8]``
   * - ``req_tag``
     - in
     - 8 x 4
     - returned unchanged with the response
   * - ``resp_valid``, ``resp_ready``
     - out, in
     - 8, 8
     - response handshake on ``clk``
   * - ``resp_write``
     - out
     - 8
     - 1 for a write acknowledge, 0 for read data
   * - ``resp_tag``
     - out
     - 8 x 4
     - tag of the request
   * - ``resp_rdata``
     - out
     - 8 x 64
     - read data; undefined with a write acknowledge
   * - ``host_req_valid``, ``host_req_ready``
     - in, out
     - 1, 1
     - host request handshake on rising ``host_clk`` edges
   * - ``host_req_write``
     - in
     - 1
     - 1 for a write
   * - ``host_req_addr``
     - in
     - 12
     - host word address (32-bit words, see Host port)
   * - ``host_req_wdata``
     - in
     - 32
     - write data
   * - ``host_resp_valid``, ``host_resp_ready``
     - out, in
     - 1, 1
     - host response handshake on rising ``host_clk`` edges
   * - ``host_resp_rdata``
     - out
     - 32
     - read data, 0 with a write's response or an error
   * - ``host_resp_error``
     - out
     - 1
     - the access was to an unmapped address, or was cut short by a reset of the bank side

A request must be held, unchanged, from the cycle in which ``req_valid`` rises until it is taken,
and the same holds for the host port. Every output comes from a flip-flop or from logic behind
flip-flops, and none depends on an input in the same cycle. ``req_ready`` is decoded from the
port's request register and from this cycle's arbitration, which reads only flip-flops, and the
response outputs come from the head of the response queue.

Requests and responses
----------------------

Word address ``a`` lies in bank ``a[2:0]`` at row ``a[9:3]``. For example, words 5, 13 and 21 all
lie in bank 5, at rows 0, 1 and 2.

Each port holds one request in its request register. The register takes a new request in the
cycle in which its current one is granted, so ``req_ready`` is high when the register is empty or
its request is being granted, the port is enabled (see Host port) and the bank side is out of
reset. A port that wins every cycle therefore sends one request a cycle, and a port that loses
holds its request in the register with ``req_ready`` low.

A request accepted on edge ``e`` goes through these steps when it is granted at once:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Step
   * - ``e``
     - the request enters the port's request register; its bank's arbiter sees it in the next cycle
   * - ``e+1``
     - the winner of each bank enters the bank's access register, whose outputs drive the macro
   * - ``e+2``
     - the macro reads or writes; the response stage takes the request's port, tag and kind
   * - ``e+3``
     - the response crossbar writes the response, with the macro's read data, into the port's queue
   * - ``e+4``
     - the earliest edge on which the response can be taken

Responses at each port come back in the order of its requests, at most one a cycle, with the tag
of each. Tags need not be unique. The order follows from the pipeline: a port is granted at most one
request a cycle, in the order of its requests, and every access answers a fixed three edges after
its grant. The response crossbar therefore never sees two banks answer one port in a cycle.

The macro has no write mask, so a write whose byte enables are not all set is a read-modify-write.
The macro reads the word on edge ``e+2``, the access register holds the write for a second cycle,
and the merged word is written on edge ``e+3``. The bank takes no new access on edge ``e+2``, so
the next access that reads the same word sees the write. A partial write answers on the same
schedule as any other access. A write with no byte enable set writes the word back unchanged.

Response queue
--------------

A port may be granted only while its queue has room for every response that it owes, that is
for every request granted and not yet taken at its response channel. The count of owed responses
is a register that rises with each grant and falls with each response taken, so a stalled
response channel holds back the port's requests and never loses a response.

The depth follows from the pipeline. A slot is taken by the grant that loads the access register
on edge ``e+1`` and freed when the response is taken, on edge ``e+4`` at the earliest. The freed
slot counts in the next cycle's arbitration, so its next access is loaded on edge ``e+5``. One slot
thus carries one response every four cycles, and four slots let a port that wins every cycle and
takes every response at once run at one request a cycle. A queue of three would hold such a port
to three requests in four cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Two or more ports want one bank in the same cycle
     - round-robin over ports 0 to 7, starting after the last port that this bank granted (port
       0 first after a reset); the others hold their requests
   * - Two or more ports want one word in the same cycle
     - as for one bank; the accesses are done in the order of their grants, so a read granted
       after a write to the word returns the written bytes, and one granted before returns the
       old ones
   * - A port wants a bank whose partial write needs its second cycle
     - the write goes first; no port is granted the bank for that cycle
   * - A host window access and ports on one bank in the same cycle
     - the host access goes first; the ports wait a cycle, and the arbiter's round-robin order does
       not move
   * - A host window access and a partial write's second cycle
     - the write goes first, and the host access takes the bank in the next cycle
   * - A host window write and a port's access to the same word in the same cycle
     - the host write is done first, so a port's read returns its bytes and a port's full write
       overwrites them

Every cycle in which some port that wants a bank is not granted it adds one to ``CONFLICTS``
for that bank, whatever the cause. A port that is waiting only for a response slot does not want
its bank.

Host port
---------

The host port takes one access at a time. ``host_req_ready`` is high when the host side and the
bank side are both out of reset, no access is in progress, its response has been taken, and the
bank side has finished with the last access. Outside a reset, ``host_req_ready`` is high again no
later than the second ``clk`` edge after the ``host_clk`` edge that takes the response (the next
host edge in ``func``, the second in ``test``). Host word address ``h`` selects:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``host_req_addr``
     - Target
   * - ``0x000`` to ``0x7FF``
     - debug window: bits 31 to 0 (``h[0]`` = 0) or 63 to 32 (``h[0]`` = 1) of word ``h[10:1]``
   * - ``0x800`` to ``0x802``
     - registers
   * - ``0x803`` to ``0xFFF``
     - unmapped: the response has ``host_resp_error`` set, and nothing changes

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - ``0x800``
     - ``PORT_ENABLE``
     - read, write
     - ``0xFF``
     - bit ``p`` enables requester port ``p``; a disabled port holds ``req_ready`` low, and the
       request in its register and its responses still complete
   * - ``0x801``
     - ``PORT_BUSY``
     - read
     - 0
     - bit ``p`` is set while port ``p`` holds a request or owes a response; a write is ignored
   * - ``0x802``
     - ``CONFLICTS``
     - read, write
     - 0
     - count of bank cycles in which a port was held (see Where requests meet), saturating at
       ``0xFFFFFFFF``; a write clears it on the ``clk`` edge on which it takes effect, and the cycle
       that ends on that edge is not counted

The registers live on the bank side, so they follow ``rst_n``. Bits 31 to 8 of ``PORT_ENABLE``
read as 0.

A window read is one access to the bank. A window write is a partial write of four bytes, with
``host_req_wdata`` on both halves of the word, and takes the bank for two cycles. The bank side
starts an access on the second ``clk`` edge after the host clock edge that took it, or later while
its bank is writing back a partial write. A register read returns the value of the cycle before
that edge, and a register write takes effect on it, so a port disabled by a write has
``req_ready`` low from then on, which is before the write's response. The shortest time from
the edge that takes a window access to the edge that takes its response is 10 ``clk`` cycles in
``func`` and 8 in ``test`` (bench runs of commit 8866933). A window access that no partial write
delays, and whose response is taken at once, takes exactly this long. On the same measure a
register access takes 8 ``clk`` cycles in ``func`` and 6 in ``test``, and an unmapped access one
``host_clk`` cycle.

The host side hands each access to the bank side with a four-phase handshake. The host raises
``request`` with the access. The bank side runs it and raises ``done``, the host takes the result
and lowers ``request``, and the bank side lowers ``done`` and raises ``idle``. The host starts an
access only when it has seen ``idle``. This makes the two sides agree after a reset of either one
alone (see Resets).

Clocks and modes
----------------

``host_clk`` comes from a divider register and a clock mux in ``u_clocks``. The mux is built
from kit cells, so that the constraints of both modes can name its pins, and ``test_mode`` is held
by case analysis in either mode.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Instance
     - Cell
     - Pins
   * - ``u_clocks.div_q``
     - flip-flop
     - D = ``~div_q``, clocked by ``clk``, no reset
   * - ``u_clocks.u_clk_sel_inv``
     - INVx2_ASAP7_75t_R
     - A = ``test_mode``, Y = ``test_mode_n``
   * - ``u_clocks.u_clk_mux``
     - AO22x2_ASAP7_75t_R
     - A1 = ``div_q``, A2 = ``test_mode_n``, B1 = ``clk``, B2 = ``test_mode``, Y = ``host_clk``

In ``func`` (``test_mode`` = 0) ``host_clk`` is ``clk`` divided by two, rising on the ``clk`` edges
after which ``div_q`` is 1. In ``test`` (``test_mode`` = 1) it is ``clk``. ``test_mode`` may change
only while ``clk`` is stopped, and both resets must then be pulsed before traffic resumes, because a
change can make an edge on ``host_clk`` at the mux even with ``clk`` stopped. The divider has no
reset, so that ``host_clk`` keeps running through a
reset of the bank side. Its phase after power-up is free. A four-state simulator must start it
from a known value, because ``~div_q`` of an unknown value stays unknown.

Every path between the two clocks is a synchronous path of one ``clk`` period, which is what a
timer assumes for a clock and a clock divided from it, and none needs a multicycle or false path.
The host side's ``request`` and access registers feed the bank side's ``request_q``, the access
registers and, through the host access's priority, the arbiters and ``req_ready``. The bank side's
``done``, ``idle``, ``result`` and its reset register ``bank_rst_n`` feed the host side. The bank
side changes ``done``, ``idle`` and ``bank_rst_n`` only on the ``clk`` edges on which ``host_clk``
does not rise (``host_quiet``), so those paths have a whole ``clk`` period of hold margin in
``func``. ``result`` is read only once ``done`` has been
seen. The host side samples ``done`` and ``idle`` with one register each, and the bank side
samples ``request`` with one, because ``host_rst_n`` changes ``request`` between ``clk`` edges.

Clock periods
-------------

``clk`` runs at 1.3 ns in both modes, so ``clk_div2`` runs at 2.6 ns in ``func``. The start's worst
setup slack at the slow corner must lie between 5 and 10% of the period in each mode, which is
65 to 130 ps.

We chose the period from a quick run of the flow's own synthesis and placement at 1.5 ns, on the
RTL of commit da5b972 (``build/estimate``), timed at the slow corner with ideal clocks and
placement parasitics. Synthesis gave 26,833 cells, 2,723 of them ABC's buffers, with 3,704.5 um2
of standard cells and 2,751.9 um2 of SRAMs. Two kinds of path came out worst in both modes:

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Path
     - Logic (ps)
     - Zero slack at
   * - a bank's ``access_valid`` through the arbiter to ``req_ready[4]``
     - 790.6
     - (790.6 + 25) / 0.7 = 1,165 ps, since the output has 30% of the period outside
   * - the host's ``request_addr[1]`` to the bridge's ``CONFLICTS`` count (``clk_div2`` to ``clk``)
     - 1,154.9
     - 1,154.9 + 25 + 7.5 = 1,187 ps, with the uncertainty and the register's setup time

The second path runs from the host side to the bank side in one ``clk`` period, as every path
between the clocks does, and in ``test`` it is an ordinary ``clk`` path, so both modes share the
limit and the period.

The flow repairs setup to a margin of 140 ps (``SETUP_SLACK_MARGIN``), power recovery then spends
about half of it, and a last repair brings setup back to 100 ps
(``SCRATCHPAD_POST_RECOVERY_SETUP_MARGIN``). On the router these steps went from 141 to 71 and
back to 100 ps, and detailed routing moved the result by less than 1 ps on its second start and by
-15 ps on its first. 100 ps is 7.7% of 1.3 ns and stays inside the window either way.

The period must leave the repair a reachable margin and must not leave so much slack that power
recovery ends above the window. At 1.3 ns the placement gives 94.4 ps on the first path and
112.6 ps on the second, so the repair has to gain about 46 ps to reach its margin, where the
router's repair gained 82 ps on its first full-size start. At 1.2 ns it would have to gain about
120 ps, more than the router's repair ever did. Power recovery leaves about half of what it finds,
so the start would land above 10% only if placement left more than 20% of the period, which
happens from about 1.48 ns on the second path.

The start built at commit eb70e33 met the window. The repair after power recovery ended at
107.96 ps, detailed routing took 17.3 ps from it, and sign-off measured 90.66 ps in ``func``
(7.0%) and 100.53 ps in ``test`` (7.7%). The worst paths were the host's request address into a
bank's access register in ``func`` and a requester's ``req_ready`` in ``test``.

Resets
------

``rst_n`` is sampled by a two-flop synchronizer on ``clk``, whose output the register
``bank_rst_n`` takes on quiet edges only. A quiet edge is a ``clk`` edge on which ``host_quiet`` is
high: in ``func`` one on which ``host_clk`` does not rise, every other edge, and in ``test`` every
edge. ``bank_rst_n`` resets the bank side, so the bank side's reset is both asserted and released on
clock edges, and the registers in front of the macros never change between edges. The host side
uses ``bank_rst_n`` directly, and like ``done`` and ``idle`` it changes only on quiet edges, so the
host side sees the bank side enter or leave reset on its first edge after the one on which that
happens. The host side's reset is asserted asynchronously
and released through a two-flop synchronizer. A reset must be held low for at least two
``host_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 20 32

   * - Synchronizer
     - Clock
     - Input
     - Asserted
     - Resets
   * - ``u_bank_rst_sync``, then ``bank_rst_n``
     - ``clk``
     - ``rst_n``
     - on the first quiet edge from edge 3
     - ports, arbiters, banks' control, bridge, registers; closes the host port
   * - ``u_host_rst_sync``
     - ``host_clk``
     - ``host_rst_n``
     - at once
     - host side

The host side's synchronizer is released on edge 2, and ``bank_rst_n`` on the first quiet edge from
edge 3. Each edge count below starts at the first rising edge of the named clock after the reset
input falls or rises (an edge within a setup time of the change may or may not count).

Bank side reset alone (``rst_n``). The bank side runs as usual up to the first quiet ``clk`` edge
from edge 3 after ``rst_n`` falls (edge 3 or 4 in ``func``, edge 3 in ``test``), called edge R
below, and enters reset on that edge. From then on ``req_ready`` and ``resp_valid`` are low, and
every request in a request register, every access in flight and every response in a queue is lost
and never answered, including requests taken on edges 1 to R. The banks keep their contents, except
for the writes that had not reached their macro cycle. A write whose macro cycle is on edge R or
earlier takes effect, and a later one does not, so a write takes effect whole or not at all. For
example, a partial write that reads its word on edge R is not written. After ``rst_n`` rises, the
bank side leaves reset on the first quiet ``clk`` edge from edge 3, and a request offered in the
first cycle that a port can take one is taken on the edge after it. ``PORT_ENABLE`` returns to
``0xFF``, ``CONFLICTS`` to 0 and the arbiters to port 0 first.

The host port can take an access on the ``host_clk`` edges up to edge R (in ``func`` R is not a
``host_clk`` edge, in ``test`` it is), takes none on the ``host_clk`` edges after it while the bank
side is in reset, and takes its first access again on the first ``host_clk`` edge after the ``clk``
edge on which the bank side leaves reset. A host access that has no response before the first
``host_clk`` edge after edge R gets exactly one response, with ``host_resp_error``, made on that
edge. A response made earlier is the access's normal response. A window write cut short follows the
rule for writes above. After its reset the bank side starts no access until it has seen
``request`` low, so an access cut short is never started again.

Host side reset alone (``host_rst_n``). ``host_req_ready`` and ``host_resp_valid`` are low from the
fall of ``host_rst_n``, and the host port takes its first access on ``host_clk`` edge 4, one edge
after its synchronizer releases, because the host side first samples the bank side's ``idle``. An
access in progress gets no response. If ``host_rst_n`` falls after the ``clk`` edge before the one
on which the bank side starts the access, the access completes there, so a window write or a
register write may take effect. Otherwise it is dropped. Requester traffic,
the banks and the registers are not touched.

Instance names
--------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Instances
     - Function
   * - ``u_clocks.div_q``, ``u_clocks.u_clk_sel_inv``, ``u_clocks.u_clk_mux``
     - clock divider and mux
   * - ``bank[B].u_bank.u_ram``, B = 0 to 7
     - fakeram7_128x64 of bank B
   * - ``u_bank_rst_sync.rst_sync_ff1``, ``…_ff2``
     - bank side reset synchronizer
   * - ``u_host_rst_sync.rst_sync_ff1``, ``…_ff2``
     - host side reset synchronizer
   * - ``bank_rst_n``
     - bank side's reset, taken from ``u_bank_rst_sync`` on quiet edges
   * - ``u_bridge.request_q``, ``u_bridge.done``, ``u_bridge.idle``, ``u_bridge.result``
     - bank side of the host handshake
   * - ``u_host.request``, ``u_host.request_*``, ``u_host.done_seen``, ``u_host.idle_seen``
     - host side of the host handshake

The reset synchronizers are the only synchronizers in the block.

Verification
------------

The testbench (``tests/cases/scratchpad/tb/scratchpad_tb.sv``) drives every port and checks the
block cycle by cycle against a reference model written from this specification. The model keeps
each port's request register, owed count and expected responses, each bank's round-robin order
and partial-write cycle, the host access's start on the bank side, the registers, and the memory
with a known flag per byte. In every cycle it computes the grants and checks ``req_ready`` and
``resp_valid`` of every port. It checks each response's kind, tag and read data (the known bytes),
every host response's data and error, and ``host_req_ready`` low while either reset holds the host
port closed.

Requests go to random words, 30% of them to eight words of which five lie in bank 5, so that
banks and words are met often. Half are writes, and 60% of the writes are partial. Every few
hundred cycles each port's request rate changes, and each response channel is held open, taken at
50% or 15%, or stalled for the whole phase. The host reads and writes the window and the
registers, disables ports for a while, reads ``CONFLICTS`` and clears it, and tries unmapped
addresses.

In the ``resets`` runs, rounds of 500 to 2,500 cycles of traffic each end with one reset alone, of
``rst_n`` or ``host_rst_n``, held for 2 to 9 ``host_clk`` cycles in ``func`` and 4 to 18 in ``test``,
and every fourth round first
drains the block. While a reset holds a port closed, every port offers a request and the host
offers an access. The bench checks that none is taken, and that each is taken in the first cycle
after the reset ends. After a bank side reset the model keeps the bank side running up to edge R,
forgets the writes whose macro cycle comes later, drops every request and response, checks that
the host port takes no access on the ``host_clk`` edges after edge R until the bank side leaves
reset, and requires exactly one response, with ``host_resp_error``, for a host access that had none
before the first of those edges. The bench measures the shortest window access but not the register and
unmapped access latencies or when ``host_req_ready`` returns.

The banks are simulated with ``rtl/fakeram7_128x64_model.sv``, a model written from the macro's
Liberty view, since the kit gives the macro no model. Its ``rd_out`` is unknown after a write or an
idle edge, so that the design must take read data in the cycle after the read.

``make scratchpad-bench`` builds the bench with Verilator and runs:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Mode
   * - ``+test=traffic +seed=1``
     - ``func``
   * - ``+test=traffic +seed=2 +test_mode=1``
     - ``test``
   * - ``+test=resets +seed=3``
     - ``func``
   * - ``+test=resets +seed=4 +test_mode=1``
     - ``test``

Each run prints its counts of responses, reads of known data, lost arbitrations, same-word and
host meetings, partial writes, resets and first-cycle accesses. ``+cycles=N`` sets the length of
traffic, 12,000 cycles by default and 3,000,000 in the make target (``SPM_CYCLES``). At commit
61f4403 the target took 67 s from an empty build folder, and all four runs passed. Each run of
3,000,000 cycles checked over 5.4 million responses, about half of them reads of known data, with
over 950,000 same-word meetings and 47,000 host meetings, and each ``resets`` run had about 980 resets
of each side. A further 160 runs of 200,000 cycles (seeds 100 to 139, both tests, both modes)
passed as well. On the RTL of commit df03a85, with the bank side's reset taken on quiet edges, the
four runs and the 160 further ones passed again, and the two ``resets`` runs had 994 and 966 bank
side resets, with 675 host accesses cut short in each.

Sign-off's function checks were run on these files at commit 61f4403, with the four runs at
12,000 cycles and a configuration of their own that is not kept in the repository. The design and
bench checks passed. Coverage reached 100% of the RTL's lines (201) and 99 of its 100 branches,
where the one missed is the saturation of ``CONFLICTS``. The runs caught 28 of 30 mutants over all
modules and 18 of 20 in control logic. The four survivors change nothing at the ports. Two are in
the response crossbar (a host answer, which carries port 0, taken for port 4, and a tag bit of a
second bank answering port 7 in the same cycle, which never happens). Two remove the reset of a
register (``done_valid`` of a bank and ``u_bridge.request_q``) that the first ``clk`` edge of any
reset rewrites while the logic behind it is still held in reset.

The bench does not model metastability, so a synchronizer always takes exactly two edges. It
cannot see the rule that ``done`` and ``idle`` change only on quiet edges: a copy of the RTL that
changed them on any edge passed every run, because in simulation the host side then only sees
them earlier. It does not check read data that is undefined (write acknowledges and bytes never
written), that a write cut short by a reset is whole or absent, or ``CONFLICTS`` at its saturation
value, which no run reaches.

The four runs, at 30,000 cycles, also passed on a netlist from the quick synthesis above mapped to
the kit's RVT cells at commit 151db75, simulated without delays, with the kit's Verilog models of
the logic cells and plain models of the two flip-flop cells (the kit's use UDP tables, which
Verilator does not read). The flow's netlist has not been simulated.
