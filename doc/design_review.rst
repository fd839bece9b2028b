Design review
=============

The architecture of ``recover_leakage`` was reviewed before any design work by working concrete
inputs through it, and each fault that could be shown was fixed in the plan. A second review of the
fixed plan found four more cases (S1 to S4), and a run of the tool found one more (P1), which was
fixed the same way. Full-size runs then showed nine faults (F1 to F9). The changed plans for the
ECO route, batch choice and port budgets were reviewed by working concrete cases through them before
their code was written, and the faults that the reviews could show are rows B1 to B7, Q1 to Q4 and
E1 to E7. The plan for the second release, with the scratchpad, the router after a netlist drop and
a reproducible Vt pass, was reviewed in the same way (N1 to N5), and the new blocks and tests showed
four more faults (D1 to D4). Each row gives the failing case, its severity, the fix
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

   * - F1
     - Screening on the full router took about 2 s a trial, so its 10-minute budget timed 306 of 3,638
       moves. Each trial counted slew and capacitance violations over the whole block, in every scene.
     - serious
     - Violating pins are kept per net from the kept database's report, and a trial recounts only the
       nets that it can change, falling back to a whole-block count where a net's report cannot show
       the change. The timer's incremental update of the move's fan-out cone is then nearly all of a
       trial (260 to 380 ms on the reduced router), and that is not reduced, so the full router is
       still not screened within the budget.
     - ``screening.test``: ``screening-counts-local``, ``screening-counts-missing-violation``. Decisions
       on the reduced router identical before and after. The full-size screening count is in the
       full-size run record.
   * - F2
     - 27 moves took 1,330 s of detailed routing, and endpoints that no move reached lost up to 2.33 ps.
       The router's repair passes rip up any net near a marker anywhere on the die, and it sees spacing
       markers on the kept clock nets that ``check_drc`` does not, so every batch rerouted clock nets.
     - serious
     - ``detailed_route -droute_end_iter 2``, whose passes route only nets without wires. The route step
       compares every net's wires before and after, and any net that changed without being destroyed
       is recorded and reaches blame. A kept net whose only change is the router's rewrite of its
       non-default rule gets its kept wire back.
     - ``eco.test``: ``eco-only-destroyed-nets``, ``eco-empty-batch``, ``eco-record-keys``. On the reduced
       router's batch the untouched nets that changed went from 10 to 0. Pin access and passes 0 and 1
       still visit the whole die (94% of the reduced route), so route time does not follow batch size.
   * - F3
     - The start has hold endpoints within the noise of their view's worst slack (bringup/fast at
       0.48 ps on the first full start), and the batch rule allows a view's worst slack no loss beyond
       its WNS shift (0.00 to 0.09 ps). A batch whose moves reach such an endpoint fails on noise
       alone. Blame also resolved a worst-slack failure that stays positive to no endpoint.
     - serious
     - Batch bounds per endpoint. Moves whose rerouted nets reach an SRAM hold endpoint, or lie on a
       path to an endpoint with less room than the noise, are kept out of batches (``sram_path``,
       ``batch_margin``). A trial must leave its own estimate error above the bound. A worst-slack
       failure resolves to every endpoint below its bound, and every failing endpoint is explained.
     - ``batch.test`` (23 tests, among them ``blame-wns-positive``, ``batch-rule2-path-margin``,
       ``batch-rule4-estimate-margin``). On the reduced router three rounds passed and kept 19 moves.
   * - F4
     - On the full router 6,188 clocked candidates kept their start Vt and 1,808 register swaps were
       taken back, because a change of the port budgets' reference pick made repair take back every
       clocked swap.
     - serious
     - An exact model of sign-off's pick, updated on the leaves that a swap touches and verified at
       each batch's end. Every check sets the port delays that the predicted pick gives, and a budget
       failure is mended by steering: the clock's swaps are taken back one at a time until every moved
       budget passes. The block-wide take-back stays only as a last resort.
     - ``ports.test``: ``ports-model-matches-helper``, ``ports-model-verify-fails``,
       ``ports-steering-repair``, ``ports-round-limit-take-back``, ``ports-trial-sees-budget``.
       ``ports_pick_spec.test``, written apart from the code from the specification. On the reduced
       router 360 register swaps were kept and the cut by sign-off was 41.05% with every bar met.
   * - F5
     - Rounds 1 and 3 of the full router run at commit 4b5c227 failed on func/fast setup WNS at
       434.22 against 434.29 ps, with no WNS noise allowed. In round 1 no move reached the worst path,
       but downsizing ``place4082`` rerouted nets beside ``net5062`` on it, whose capacitance grew by
       0.032 fF, so the path lost 0.066 ps. Rule 2 fenced only the path nets that a move destroys.
     - serious
     - Rule 2 also keeps out a move whose reroute zone overlaps the pin box of a net on a path within
       the noise of an endpoint of ``N`` (``noise_region``). Round 3's loss is not covered: 0.064 ps
       of it came from the port budget's reference pick, which moved from a register at 182.484 ps to
       one at 182.548 ps when 18 of the 29 moves changed their coupling to clock leaf nets.
     - ``batch.test``: ``batch-rule2-noise-region``. On round 1's start it keeps out 69 of the 101
       moves, ``place4082`` among them, and 1,053 of the 1,846 screened moves beside the 658 that
       rules 1 and 2 kept out before. A phase 1 round on the reduced router at commit e9ff241 kept
       3 hold cell removals, where the clean-clone CI run at commit 8ed9014 kept 11, because the new
       half of rule 2 keeps out 182 of its 322 screened moves. No full-size round has run with it.
   * - F6
     - The full router's Vt phase spent over an hour steering its first batch and was stopped. Each
       take-back asked the worst slack of the whole design, copied the pick model's tables, passed over
       every cached reference arrival, sorted every scene's table of several thousand registers and
       checked all 37,264 port paths.
     - serious
     - Arrivals are brought up to date to the measured pin's level only, tables are written in place,
       the cache is kept by pin, a table is ranked when next read and only its tied registers are
       sorted, and the port path that failed the step before is checked first.
     - ``ports.test``, ``ports_spec.test`` and ``ports_pick_spec.test`` give the same results as
       before the change. A full-size Vt-only probe steered at 0.075 s a take-back, where the last
       slow probe took 0.15 s, and its Vt step took about 25 minutes (``runs/recover-full.md``).
   * - F7
     - Two pins that broke a slew limit at the start got worse in a full-size Vt batch, and neither
       their own nets nor the nets up to the search's depth held a swap, so the run stopped with an
       internal error after the block-wide take-back.
     - serious
     - A limit failure that the upstream search cannot place is blamed on every swap on the nets of
       its fan-in cone, the clock network above its registers included. The upstream search takes
       four levels above the failing net, as specified, where it took three.
     - ``limit_blame.test``, written apart from the code from the specification: the three cases of
       the fallback failed before the change and all eight tests pass with it. The full-size probe
       that found the fault finished its Vt step with the fallback (``runs/recover-full.md``).
   * - F8
     - The tool's slack tables held two decimals and its checks ignored changes below 0.005 ps. In the
       release run at commit b388d84 a pick move took 0.0018 ps of hold slack from the full router's
       worst bringup/fast endpoint, 0.687 to 0.685 ps in sign-off's tables, and with no WNS noise the
       bars refused it. At 0.00005 ps for every check, the next attempt's Vt phase stopped on 18 SRAM
       address endpoints that no swap explained.
     - serious
     - Tables print four decimals. Endpoints whose reference lies within 0.01 ps of the view's WNS
       bound, and the WNS and TNS rules, are held to 0.00005 ps, and the other checks keep 0.005 ps,
       because the bars judge individual endpoints only by their sign.
     - ``resolution.test``, written apart from the code from the specification. In the release run's
       third attempt (commit 4158859) bar 2 passed, but the cut fell to 14.68%, under bar 1
       (``runs/release.md``). The 18 unexplained losses were most likely below OpenSTA's own
       resolution: its times are single-precision floats, whose spacing near 1 ns is 0.00011 ps,
       more than the 0.00005 ps checked, so a swap anywhere upstream can move a slack by one step.
       This was worked out, not measured.
   * - F9
     - The Vt phase's one-at-a-time pass, which tries again every swap that batch repair undid, had
       900 s from the phase's start. On the full router the batches alone took that long, so it never
       ran (``retried 0`` in the Vt-only probe) and 18,262 candidates kept their batch verdicts. Once it
       ran, its first trial took over 15 minutes, because a pin's clocks asked after a swap make
       OpenSTA search every arrival again.
     - serious
     - The pass runs until the time left in ``total_minutes``, less the final step and a closing
       repair round. Which pins carry a clock is gathered before the first swap, and data cells are
       tried before clocked ones.
     - ``vt_pass.test``, written apart from the code from the specification, which found two more
       faults (the stop a second late, clocked cells tried after the last resort), both fixed. Release
       run at commit 1f5ce3b: 7,079 trials, 4,084 kept, all four bars met at 27.84%
       (``runs/release.md``).
   * - B1
     - The estimate-margin rule protected only endpoints above the floor. An endpoint at 3.00 ps
       with a bound of 1.55 ps could be estimated unchanged and come out 1.74 ps lower.
     - serious
     - The rule applies whichever way the estimate moved, with a per-move bound.
     - ``batch.test``: ``batch-rule4-estimate-margin``
   * - B2
     - The noise-path rule looked only at paths within the noise of an endpoint's worst, so a side
       path 1.55 ps above it could be taken below the endpoint's bound.
     - serious
     - The path window is the noise plus the estimate error.
     - ``batch.test``: ``batch-rule2-path-margin``
   * - B3
     - A reroute that moves the port budgets' reference pick fails port paths that no move reaches.
     - serious
     - Such a failure is explained as ``reference_pick`` with the old and new pick, blames no move and
       fences no region.
     - ``batch.test``: ``blame-reference-pick``, ``blame-moved-picks``
   * - B4
     - Fencing the region of every endpoint that lost room after a failed round would exclude about
       three quarters of the queue.
     - serious
     - Only unexplained failing endpoints are fenced, and never more than half the queue in a round.
     - ``batch.test``: ``batch-rule3-fence-limit``, ``blame-observed-unexplained``
   * - B5
     - Three full-size rounds come to about 152 minutes at the measured rates.
     - serious
     - A round starts only if it, the Vt phase and the final step fit in ``total_minutes`` (120).
       Waiting moves are then rejected as ``time_budget``.
     - ``batch.test``: ``budget-no-round``, ``budget-first-round``. ``screening.test``:
       ``budget-evaluate-no-round``
   * - B6
     - An exclusion made early stays even after a kept round raised the endpoint's slack.
     - minor
     - Exclusions are checked again at every evaluate, and their rows are written when phase 1 ends.
     - ``batch.test``: ``batch-rule2-lifted``, ``batch-rows-at-end``
   * - B7
     - A TNS failure spread as 0.01 ps losses over many endpoints resolved to none of them.
     - minor
     - A TNS failure resolves to every negative endpoint that lost one table step or more.
     - ``batch.test``: ``blame-tns-spread``
   * - Q1
     - Steering stopped once the failures already seen would pass, and predicted only the failing
       mode, so a new pick could mend input hold and break input setup or move bringup's pick.
     - serious
     - Steering predicts every scene that the undone swaps' clocks reach and stops only when every
       moved budget passes, and a last-resort take-back keeps a result.
     - ``ports.test``: ``ports-steering-repair``, ``ports-round-limit-take-back``
   * - Q2
     - Reordering hold blame had no effect, because repair undoes the whole blamed set at once.
     - minor
     - A port-path hold failure that a moved budget shares keeps the swaps on the capture register's
       clock net out of blame.
     - ``blame.test``: ``blame-hold-capture-leaf-kept``
   * - Q3
     - The model's cost was given for the reduced block only.
     - minor
     - Measured on the reduced router (verification 3.6 s, steering 0.44 s an undo) and scaled in the
       specification. The full-size figure comes from the full-size run.
     - the full-size run record
   * - Q4
     - A cell that samples a clock as data changes its leaf's load without marking the leaf.
     - minor
     - Every input pin that carries a clock marks its net.
     - ``ports.test``: ``ports-model-clock-as-data``
   * - E1
     - The judge compared only marker counts, so a batch that removed five old markers and added
       nine new ones (``place690`` on the reduced router) passed with new DRC violations.
     - serious
     - A batch fails on any marker that the kept database's report lacks.
     - ``reach.test``: ``reach-e1-swapped-marker``, ``reach-e1-same-markers``
   * - E2
     - Nets rerouted after a DRT-1231 stop belonged to no move, and a leaf clock net could be among
       them.
     - serious
     - Each retry net goes to the move nearest the pin that lost access. A retry net on the clock
       network fails the batch and blames that move.
     - ``reach.test``: ``reach-e2-clock-pin``, ``reach-e2-data-pin``. No real DRT-1231 stop has been seen.
   * - E3
     - 174 untouched nets changed coupling to the batch's new wires, and their endpoints were outside
       every move's reach.
     - serious
     - Untouched nets whose coupling to a move's rerouted nets changed by more than 0.02 fF join that
       move's reach, and the judge lists unreached endpoints that lost more than the noise.
     - ``reach.test``: ``reach-e3-coupling-victim``, ``reach-e3-coupling-values``
   * - E4
     - The pass limit does not bring three rounds within two hours, which leave 682 s per full-size
       ECO detailed route.
     - serious
     - Pin access and every pass are timed and recorded per round, and the specification states the
       limit. It is listed as not met.
     - ``reach.test``: ``reach-e4-router-times``, and the full-size run record
   * - E5
     - The wire comparison ignored patches, extensions, pin connections and rules.
     - minor
     - All are compared, a missing net is accepted only if the batch removed it, and every rerouted net
       with two or more pins must end with a wire.
     - ``reach.test``: ``reach-e5-patch-only``, ``reach-e5-extension``, ``reach-e5-rule``,
       ``reach-e5-missing-net``, ``reach-e5-unrouted``
   * - E6
     - DRC blame looked only within 5 um of a moved cell, and a merged net can run 30 um.
     - minor
     - A marker is blamed first on the moves whose nets it names, then by distance.
     - ``reach.test``: ``reach-e6-blame-by-source``, ``reach-e6-distance-fallback``
   * - E7
     - Nothing repaired markers on a rerouted net.
     - minor
     - The nets named by new markers are rerouted once with the same pass limit. On the reduced router
       the repair did not clear the nine markers of its one case.
     - ``eco.test``: ``eco-repair-named-nets``
   * - N1
     - On the scratchpad ``clk_div2`` clocks only the host port's registers, so each swap among them
       moves that clock's mean arrival, and with it sign-off's reference pick, more than on the router. A
       phase 1 drive change of a register would reroute its clock leaf net, which the noise run never
       measured.
     - serious
     - The pick model follows a generated clock with its own registers as the reference set, a divider
       and the cells up to the generated clock's source are clock network, and phase 1 gives no register
       a drive change.
     - ``divclk.test`` (written apart from the code): ``divclk-pick-model``,
       ``divclk-divider-clock-network``, ``divclk-generated-pick-leaf``, ``divclk-no-register-downsize``,
       ``divclk-small-no-register-downsize``. The scratchpad's host port budgets count from the
       ``host_clk`` port, so there the requester ports alone use the pick model. No tool result of the
       scratchpad has been judged by sign-off yet.
   * - N2
     - ``make release`` rebuilds each start, and a start that came out different would be judged with
       the noise of another layout.
     - serious
     - A rebuilt start must equal its committed sign-off figures and noise table, and the release stops
       otherwise. CI holds the rebuilt reduced start to its committed figures.
     - ``start_figures.test``: ``start-figures-noise-changed`` and the other cases; the router and
       reduced router builds of the release 1.0 run and CI's reduced build at 10 threads equal the
       committed figures. Two reduced router runs from one start database wrote the same change list
       (``runs/vt-reproducible.md``). The four-block release has not run.
   * - N3
     - An estimate filter held against slack would let almost every waiting swap through to a failing
       trial, and trying all 18,262 of the full router's at 0.38 s would take the pass to three hours.
     - serious
     - The pass refuses by estimate against room, ``s - min(s0, F)``, and is budgeted in trials from the
       measured cost, with the wall clock as a guard only.
     - ``vt_budget.test`` (written apart from the code): ``vt_budget-refused-by-room``,
       ``vt_budget-room-tried``, ``vt_budget-stops-at-count``. Four reduced router runs at 2 and 4
       threads wrote the same change list. The rule refuses swaps that would pass (523 of 961 on the
       reduced router), and the full router has not run with it.
   * - N4
     - A synchronizer rule that counted any other launching clock would hold the scratchpad's host and
       arbiter registers at LVT with the reason ``synchronizer``.
     - minor
     - A flip-flop is a synchronizer only between clocks that are asynchronous in that mode; a clock
       and its generated clocks are synchronous.
     - ``divclk.test``: ``divclk-no-synchronizer``, with ``divclk-async-synchronizer`` as its bad input.
       The scratchpad's own ``candidates.tsv`` has not been made yet.
   * - N5
     - After a drop a keep pattern that named a synthesized instance matches nothing, and the run went
       ahead.
     - minor
     - A keep pattern that matches nothing stops the run with exit code 2 and one message.
     - ``bad_keep.test``: ``bad-keep-instances-stale``, ``bad-keep-nets-stale``,
       ``bad-keep-exact-name``. The dropped router keeps the first start's ports, though 575 of its 631
       signal pins are placed elsewhere (``runs/router-drop-start.md``).
   * - D1
     - With ``-reference_pin``, a generated clock's source latency from its master was counted twice in
       the start's port budgets: on the divided-clock case an input path's setup slack was 131.95 ps off
       a fresh sign-off load, and an output's hold -60.49 ps against 54.95 ps.
     - serious
     - Inputs take the reference arrival whole, outputs the timer's own early and late source latency.
     - ``generated_model.test``: ``generated_model-start-port-slacks``; ``divclk.test``:
       ``divclk-pick-model``. The fast-corner output paths remain 1.1 to 1.7 ps off on both clocks
       (listed misses).
   * - D2
     - A session whose modes define different clock sets stopped with exit 2 in sign-off's helper
       (``invalid command name "NULL"``), and port budgets set before the SDC's later commands were
       2.65 to 2.92 ps off a fresh load.
     - serious
     - Each mode is read with its own scene's clocks, and each mode's reference-pin delays are set again
       once its whole SDC has been read.
     - ``ports_pick_spec.test``: ``ports_pick_spec-two-modes``, ``ports_pick_spec-two-modes-mux``,
       ``ports_pick_spec-start-budgets-late``, each a listed miss until the fix
   * - D3
     - The router's whole-die DRC check kept a checker for every 7 by 7 gcells until the die was done,
       and took the full router's start step to 36.3 GB against 14.9 GB for the flow's detailed route.
     - serious
     - The die is checked in parts with a margin of one checker, and each step records its peak memory.
     - ``drc_parts.test``, ``memory.test``. On the reduced router the start step fell from 6,372 to
       4,132 MB with the same change list; the full router after the fix has not been measured
       (``runs/tool-memory.md``).
   * - D4
     - The tool counted 378 router markers on the full router's start, where sign-off's routing check
       counts none.
     - minor
     - None in the tool. They are false markers at the router checker's 3.99 um tile edges, and the
       kit's deck on every window of the die judges the layout.
     - ``runs/drc-whole.md``: the start and the release result on all 180 windows (49,385 and 49,384
       markers, none at a new place), and ``make drc-compare-selftest``
   * - D5
     - On the scratchpad the tool's start slacks at the host port, whose budgets count from the
       ``host_clk`` output port, differ from sign-off's by up to 97.7 ps in test mode (setup, the tool
       higher) and 45.8 ps (hold, the tool lower), so the tool takes met endpoints for failing and
       sees setup room that sign-off does not.
     - serious
     - Two causes, both fixed. The tool replaced every reference pin with the register that
       ``at_mean_arrival`` would pick, so the host budgets counted from a bank register in place of
       ``host_clk``; a pin that the SDC names now stays, and the clock buffers that lead to it are left
       alone. The first timing update also reduced the fast corner's parasitics before that mode's SDC
       set the output loads, which put output port paths 1 to 12 ps off; the parasitics are read again
       once every SDC is in.
     - On a small block with a clock output port the start's port slacks equal single-mode loads' to
       0.0001 ps in all four views, where before they were 28 to 61 ps off; the three listed misses
       of the divided-clock case's fast output slacks pass (``divclk.test``,
       ``generated_model.test``). On the rebuilt scratchpad start the tool's start table equals
       sign-off's at all 43,568 endpoints to 0.001 ps, and its default run met all four bars
       (``runs/scratchpad-recover.md``).
   * - D6
     - A swap of any cell with a constant pin re-measured every register of the port-budget pick model,
       which kept the full router's Vt repair in Tcl for over half an hour.
     - serious
     - Only a cell whose constant output reaches a cell with a clock on an input re-measures every
       clock; other constant cells re-measure the generated clocks' registers.
     - The full router's Vt step run again with the fix (``runs/recover-full.md``), and ``refpin.test``
       for the mux select. No test checks the targeting on its own.
