Design review
=============

The architecture of ``recover_leakage`` was reviewed before any design work by working concrete
inputs through it, and each fault that could be shown was fixed in the plan. A second review of the
fixed plan found four more cases (S1 to S4), and a run of the tool found one more (P1), which was
fixed the same way. Each row gives the failing case, its severity, the fix
or the reason for none, and the test or run that covers it. Unit tests are named by file in
``tests/unit`` and test name. Where a test or run does not exist yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A hold endpoint sits 1 ps above the start's worst slack, under the floor. A batch elsewhere
       reroutes its capture clock trunk, the clock arrives 0.2 ps later and the batch is backed out.
       Nothing of the batch is in the endpoint's cones, so the same batch fails again.
     - serious
     - Incremental checks keep the strict rule. A rerouted batch is allowed the block's measured noise,
       every endpoint that met must still meet, and WNS and TNS per view stay within the noise.
     - ``acceptance.test``: ``acceptance-r1-noise-kept``, ``acceptance-r1-met-now-fails``. On the full
       router at commit 3b202cb one batch of 27 moves was judged and failed on hold: a bringup/fast
       endpoint that met at the start fell to -0.04 ps, and endpoints that no move reached lost up to
       2.33 ps (``runs/recover-full.md``).
   * - R2
     - A batch fails and the tool reads the checkpoint back. OpenROAD refuses a second database in a
       loaded session, and a router that stopped part way leaves a half-routed block in memory.
     - serious
     - Each step runs in a fresh OpenROAD process and state passes through files. A failed batch is
       simply not kept.
     - ``rounds.test``: ``rounds-r2-batch-fails``, ``rounds-r2-kept-unchanged``,
       ``rounds-r2-next-round``
   * - R3
     - ``extract_parasitics`` in the routing session reorders every net's wires and drops the
       router's patches, so a clean route shows shorts and spacing markers in every later database.
     - serious
     - The route step writes its database and DEF before any extraction. Extraction runs in its own
       process and its database is thrown away.
     - sign-off's routing check on the tool's result: passed on the reduced router
       (``runs/recover-reduced.md``, and in CI by ``make router-reduced-recover``) and on the full
       router's result at commit 3b202cb, which kept only Vt swaps (``runs/recover-full.md``)
   * - R4
     - BUFx5 (LVT) and BUFx4f (RVT) share size, function and pin names but not pin shapes, so a swap
       without reroute leaves a via on no pin. Without the don't-use list INVx1 would also go to
       INVxp33.
     - serious
     - A Vt variant needs LEF geometry identical apart from implant layers. The don't-use list is a
       required input.
     - ``families.test``: ``families-r4-groups-share-geometry``, ``families-r4-bufx4f-bufx5``,
       ``families-r4-dont-use-never-chosen``, ``families-r4-invx1-with-list``,
       ``families-r4-invx1-without-list``. Sign-off's routing check (opens) on the result: passed on
       the reduced router and on the full router's result at commit 3b202cb (``runs/recover-full.md``).
   * - R5
     - After a netlist drop, an old change list removes ``hold1873``, which exists again on another
       path, so the master check passes. A mismatch found late stops a replay half applied.
     - serious
     - The change list carries the start's fingerprint and each removal's nets, and replay checks
       every command before it applies any.
     - ``replay.test``: ``replay-r5-renamed-instance``, ``replay-r5-wrong-nets``,
       ``replay-r5-same-result``
   * - R6
     - A reset synchronizer's first D is tied high and its reset comes from the port. Neither flop
       captures data from another clock, so both would be swapped to RVT and resolve metastability
       more slowly.
     - serious
     - A flop whose asynchronous set or reset is reached from an input port or another clock starts a
       protected chain too.
     - ``untouched.test``: ``untouched-r6-synchronizers``, ``untouched-r6-plain-register``
   * - R7
     - Downsizing one load of a select net with fanout 40 reroutes the whole net. A sibling load's
       branch grows and its endpoint fails, but the move is in neither cone of that endpoint, so it is
       retried and fails again.
     - serious
     - Blame reaches every endpoint downstream of every net whose wires a move caused to be destroyed.
       With no move blamed, the batch is split by region around the failing endpoints.
     - ``blame.test``: ``blame-r7-reach``, ``blame-r7-sibling-load``, ``blame-split-by-region``,
       ``blame-drc-near``, ``blame-drc-far``. ``rounds.test``: ``rounds-r7-destroyed-nets``
   * - R8
     - An ECO ``detailed_route`` stops with DRT-1231 on nets that were not edited, and the batch
       neither finishes nor has a defined back-out.
     - serious
     - Those nets' wires are destroyed too and the router runs once more. A second stop fails the
       batch.
     - router stops and their recovery at full size: the one full-size reroute (27 moves, 1,330 s of
       detailed routing) had no router stop, so the recovery is still exercised only in a simulated case
       (``runs/recover-full.md``)
   * - R9
     - Three rounds of 22 minutes left 9 minutes spare, and one failed batch with halving after it gave
       160 to 204 minutes. Noise failures never shrank the queue.
     - serious
     - Phase 1 has at most three reroute rounds, retries included, and drops what remains as
       ``round_limit``. The budget counts a reload per round and comes to about 130 minutes.
     - time per step at full size: the end-to-end run at commit 3b202cb with one reroute round took
       5,050 s (84 minutes), with screening bounded at 10 minutes and detailed routing 22 minutes of
       the round; three rounds at that rate would come to about 152 minutes, over the two-hour aim
       (``runs/recover-full.md``)
   * - R10
     - The noise run rerouted only the nets that the tool touched, so the tolerance grew with the
       tool's edits and could not be fixed before the work.
     - serious
     - One noise run per block before the tool is tuned, with every signal net rerouted and no cell
       changed. Its committed figures are the bars' only tolerance.
     - the reduced router's noise run (``runs/router-noise.md``), made before the tool ran on it; the
       full-size router's, also made before any tool run on it. ``make bars-selftest`` shows the bar comparison taking its WNS
       and TNS tolerance from the noise file and failing on a missing row.
   * - R11
     - A 4,000-cell block through the flow, three reroute rounds, sign-off timing and faults that rerun
       the flow and the tool came to 35 to 45 minutes of CI.
     - serious
     - A reduced router of about 2,000 cells with one reroute round in CI. Tool faults are caught by
       unit tests and the flow-settings fault by a constraint check.
     - CI's time per step, printed by ``.ci/run``. Not met: the reduced router came to 5,590 cells
       rather than 2,000, and its flow alone takes about 35 minutes.
   * - R12
     - The input check stopped every ASAP7 block at load, because TAPCELL, FILLER and DECAP cells
       have no Liberty.
     - minor
     - Only instances with signal pins need Liberty in every corner.
     - ``formats.test``: ``formats-r12-physical-cells``
   * - R13
     - The plan quoted single-state leakage, about twice too high. The corrected flop figure then
       averaged in the Liberty's zero-valued ground-pin groups and came out at half of what OpenSTA,
       and so sign-off, reports.
     - minor
     - Figures are OpenSTA's for one clocked instance (DFFHQNx1 229.7, 2,223 and 22,540 pW). Each Vt
       step is still worth about ten times.
     - none needed. ``families.test`` holds the corrected figures to 1%
       (``families-leakage-inverter``, ``families-leakage-flop``).
   * - S1
     - The SRAMs have one Liberty file, so their clock-to-output is the same at every corner. A hold
       cell on a path leaving an SRAM can be removed on fast-corner margin that does not exist.
     - serious
     - The SRAM hold rule also covers paths that start at SRAM outputs. No move in either phase lowers
       their hold slack, and no hold cell on them is removed (``sram_path``).
     - ``acceptance.test``: ``acceptance-s1-sram-screening``, ``acceptance-s1-sram-batch``.
       ``sram.test``: ``sram-s1-buffers-kept``, ``sram-s1-reason``, ``sram-s1-hold-slack``
   * - S2
     - In the router block, resetting one clock domain alone corrupts the asynchronous FIFOs.
     - serious
     - Either reset clears both sides of every crossing FIFO, and ports stay closed until both sides
       are clear.
     - Router test block, section Resets, and the router testbench's network and core resets in
       mid-traffic and on the first edge after each (``tests/cases/router/tb``)
   * - S3
     - No step proves that the edited netlist still has the same logic.
     - serious
     - The final netlist is proved equivalent to the start netlist with a separate tool, in CI and on
       every full-size release run. An incomplete proof counts as a failure.
     - sign-off's ``equiv`` check proves the result's netlist equal to the synthesized netlist that the
       start was built from, and an undecided point fails it. The start's own netlist is not proved
       against it, since the start's sign-off runs timing and layout only. It runs in
       ``make router-reduced-recover`` (CI) and ``make router-recover``, and passed on the reduced
       router (``runs/recover-reduced.md``) and on the full router's result at commit 3b202cb
       (``runs/recover-full.md``).
   * - S4
     - Noise accepted after a reroute leaves an endpoint a little under its start slack, and every later
       Vt swap that retimes it then fails.
     - serious
     - For incremental checks the reference slack is the lowest of the start slack, the floor and the
       endpoint's slack in the kept database when the round or phase began. Endpoints that met still
       meet.
     - ``acceptance.test``: ``acceptance-s4-kept-slack``
   * - P1
     - Vt swaps of registers change the load on their leaf clock nets. Sign-off sets each port budget
       from the clock arrival at the register nearest the clock's mean arrival, so at a fresh load the
       pick and the budgets move, while the timer in the Vt phase keeps the budgets of its load. On the
       reduced router the result lost 0.07 ps of hold slack on an input path that the Vt phase never
       saw, beyond the 0.05 ps of WNS noise, and bar 2 failed.
     - serious
     - The cells on the clock nets of the reference registers are untouched (``port_reference``). The Vt
       phase sets every reference-pin port delay again before each full retime once a clocked cell has
       been swapped, and if repair then finds nothing to undo, it takes back every swap of a clocked cell.
     - ``ports.test`` (written with the code) and ``ports_spec.test`` (written apart from it, from the
       specification), and the reduced router's run in CI

