recover_leakage specification
=============================

``recover_leakage`` cuts the standard-cell leakage of an ASAP7 block after detailed routing and
extraction. It times the block in every sign-off view at once and spends the slack that the routed
wires no longer need. Cells go to a higher-Vt variant or a smaller drive, and buffers and hold cells
that routed delay has made pointless are removed. It uses the timer, the database, the legalizer, the
router and OpenRCX of OpenROAD, and makes every decision itself. It knows no block by name and no cell
by name pattern.

Most of the saving comes from Vt swaps. Averaged over the leakage states of the kit's typical (TT)
Liberty, an INVx1 leaks 25.6 pW in RVT, 251.5 pW in LVT and 2,552 pW in SLVT, and a DFFHQNx1 229.7,
2,223 and 22,540 pW, so each Vt step is worth about ten times. These are the figures that OpenSTA's
power report gives for one clocked instance, which is how sign-off counts leakage. (A plain mean over
every leakage group of the flop's Liberty gives half as much, because its ground-pin groups are zero.) A Vt variant has the same layout apart
from its implant, so a swap needs no routing and is judged on exact parasitics. Downsizing and removal
move pins and change nets, so they go through an ECO reroute in batches, and each batch is judged again
after a new extraction.

Operation
---------

A run has three phases.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 48

   * - Phase
     - Moves
     - Reroute
     - How a move is judged
   * - 1
     - remove a buffer or hold cell, downsize to a smaller drive of the same family and Vt
     - yes
     - screened by incremental timing on estimated parasitics, then rerouted and judged in batches
       after re-extraction
   * - 2
     - swap to the least leaky Vt variant that timing allows
     - no
     - incremental timing on the final parasitics, which is exact
   * - 3
     - none
     - no
     - full retime of every view, electrical limits, router DRC count, placement, area and leakage

The rerouted moves come first because their timing is uncertain until re-extraction. The Vt swaps
come last, on exact parasitics, so no later reroute can take back the slack that they spent. A hold
buffer that phase 1 has to keep is still swapped to a less leaky Vt in phase 2.

Port budgets need care in phase 2. Sign-off sets each port delay from the clock arrival at a
reference register, the one whose rising clock arrival is nearest the clock's mean arrival over its
registers, and it makes that pick again whenever it loads the block, for each mode and corner on its
own. A register swapped to another Vt has another clock pin capacitance, so its leaf buffer and every
register on that net see their clock move by a few thousandths of a picosecond. That shifts the mean,
can hand the pick to another register, and moves every port budget of the clock by the difference
between the two registers' early or late arrivals. Two registers equally near the mean can have clock
paths of different spread, so that move can be far larger than the mean's own. OpenSTA keeps the
delays that were set at load, so without further care the timer would differ from a fresh load.

Phase 2 therefore keeps a model of the pick. A generated clock is a clock of its own there: its
reference set and mean arrival are those of the registers that it clocks, never its master's. A
divided clock with few registers moves its mean further with each swap among them, so the model is
what keeps its budgets. A swap on the clock net of the divider, or on the clock net that a generated
clock's path starts from, moves every register of the generated clock, so those registers are measured
again after it, and steering counts that net as a leaf of the generated clock. For every timed scene and every clock that a port delay
references, it holds the latency of each register as sign-off's helper measures it, in the helper's
order, and it ranks the registers with the helper's own arithmetic and name order. A swap of a clocked
cell marks the nets of its inputs that carry a clock. That covers a clock used as data as well as a
register's clock pin. A swap of a cell with a pin held constant by case analysis makes OpenSTA find
the clocks behind the constants again, and their latencies can come out up to 1e-4 ps apart. Such a
swap marks the registers of every generated clock, and when a constant output of the cell reaches a
cell with a clock on an input (a clock mux's select), the registers of every clock. Before every
timing check the registers on marked nets are measured again, and
the port delays whose predicted arrival has moved are set again. Registers within 1e-6 ps of the
nearest one count as tied with it, and each delay is then set from the tied register that leaves its
port path the least slack, so that either break of the tie passes. After each batch and before the
final retime the whole model is compared with a fresh measurement, and any difference in a latency,
a mean or a pick stops the run with an internal error. The cells on the clock nets of the start's
reference registers stay untouched (``port_reference``).

A one-at-a-time trial is thus judged with the budget that its own swap causes. A trial that fails at a
port path, and would have passed with that budget's earlier value, is refused with the reason
``port_reference``.

In the repair of a batch, each failing endpoint's worst path is taken in its view. If the path starts
at an input or ends at an output whose delay has moved since the batch began, and the endpoint would
pass without that move, the failure is a budget failure of the scene's clock. Repair then steers. It
takes back the batch's swaps on that clock's leaves one at a time, each to its start master, in this
order: the swaps on the predicted pick's own leaf, then the rest by least leakage saved per register
on their leaf, and last the swaps on the capture leaves of failing hold endpoints. After each undo the
model predicts the pick of every scene whose registers the undone leaves hold, and steering stops as
soon as the port paths of those scenes pass, setup and hold, with the predicted budgets. Only paths
that the budgets of the batch's start would pass are counted, because steering cannot mend the others,
and a path of another clock that fails already is left to that clock's own steering. The next repair
round checks the result with a full retime. If steering runs out of swaps, every batch swap on that
clock's leaves has been taken back, which restores its budgets, and this is counted as a fallback.

A hold failure at a port path that a moved budget takes part of, but not all of, is blamed as any other
failure, except that the swaps on the capture register's clock net are left in place. They moved that
clock early and so gave the path hold slack. If failures remain after 40 repair rounds, or nothing can
be blamed or steered, every swap of a clocked cell in the phase is taken back as a last resort. A swap
taken back by steering or by the last resort gets the reason ``port_reference``. A swap that steering
took back is not tried again within its batch, so the pick cannot swing back and forth, but the
one-at-a-time trials take it up once more, because each of them is judged with its own budget. After
the last resort no clocked cell is tried again.

The Vt step's log has one line per steering
(``vt: steering CLOCK in SCENE took back N of M swaps, mean moved by X ps``) and one per pick that a
batch has changed for good
(``vt: pick of CLOCK in SCENE moved from PIN to PIN, hold budget X ps, setup budget Y ps``). Its
``status.tcl`` counts ``picks_changed``, ``steering_undone``, ``fallbacks``,
``clocked_taken_back`` (1 after the last resort), ``port_delays_moved``, ``clocked_kept`` and
``clocked_saving_nw``, with the seconds spent in the model (``model_seconds``), its verification
(``model_verify_seconds``) and steering (``steering_seconds``).

Within a phase, candidates are tried in order of typical-corner leakage saved per picosecond of slack
consumed. Each trial is made in the database and timed incrementally in every scene, and a trial that
breaks the acceptance rule is undone on the spot. The tool never upsizes, so standard-cell area cannot
grow.

Phase 2 also swaps whole groups at once and then retimes the design. A failing endpoint is then
blamed on the swaps along its worst path, and a pin that breaks a slew or capacitance limit on the
swaps on its own net. If there are none, the nets that feed the net's driver are searched, up to four
levels and never through a clock input, because a slower cell upstream passes a worse slew on through
cells that are never swapped, such as port buffers. If that search finds no swap either, the pin is
blamed on every swap on the nets of its whole fan-in cone, clock network and sibling loads included,
because the slew can also come through a register's clock pin or from further upstream. The full
router start has 103 slew violations, and there a violating pin must not get worse either.

After the batches, every candidate that is not at its least leaky variant is tried once more on its
own, in order of priority, the data cells first and the clocked cells after them, and a swap that
repair undid comes back one variant at a time. A clocked trial moves the clock of every register on
its net, so the timer retimes all that they launch, which at full size costs far more than a data
cell's trial. Whether a pin carries a clock is asked once for every pin before the first swap,
because no swap changes it and, asked after one, OpenSTA first searches every arrival again. In the
first full-size probe of this pass that search took over 15 minutes for its first trial.

The pass is budgeted in trials, so that its result depends on the block and the settings and not on
the machine's load. Before a swap is tried, its estimated delay cost at the worst corner, times the
estimate factor 1.5, is held against its room. The cost is a quarter of the cell's delay for each Vt
step, and at least 1 ps. The room of a swap in view ``v`` is the smallest
``s(e,v) - min(s0(e,v), F(v))`` over the endpoints ``e`` that its cell reaches, where ``s`` is the
slack now, ``s0`` the start's slack and ``F(v)`` the view's floor of the acceptance rule. The endpoints
reached are the cell's own checks and the fan-out of its outputs, and the slacks are those of the
setup side (``max``), because a slower cell only adds hold slack on its own paths. A swap whose cost
exceeds its room in some view is refused without a trial, with the reason ``timing_estimate``. A cell
with two less leaky variants is tried only at those whose cost fits. Slack alone is not enough: an
endpoint at 70 ps with a floor of 66 ps has 4 ps of room, and a swap that costs 5 ps there would only
fail its trial. Every refusal is decided on the slacks with which the pass begins, before its first
trial. Refused swaps cost no trial, and the refusal is always safe because the swap is left at its
batch verdict.

Every other swap is a trial, and the pass stops after ``vt_trials`` of them (see `Inputs`_). The
default is set from the measured cost of a trial, which grows with the block. On the full router
(37,075 cells) a trial took 0.38 s in the release run, about 10.3 us per standard cell, and the rest
of the run took about 4,000 s, so 3,000 s are left for the pass within the two hours. The default is
therefore ``floor(3000 / (10.3e-6 * N))`` trials, where ``N`` counts the start's standard cells with
signal pins, which gives 7,856 on the full router. The release run's Vt log bears the cost out: 7,079
trials in the 2,704 s that the pass had, 0.382 s each. A candidate still waiting when the budget is
spent keeps the verdict of its batch and, if that verdict is a rejection, the reason
``trial_budget`` with the view and slack of the batch verdict. Trials go by priority, data cells
first and ties by instance name.

A wall-clock limit stays only as a guard against a machine far slower than the one that the cost was
measured on. It stops the pass when the time so far reaches ``total_minutes`` less the final step's 7
minutes and 5 minutes for its closing repair round, and never earlier than 15 minutes after the phase
began. Reaching it writes the warning ``vt: time guard reached after N of M trials`` to the log, where
``M`` is the number of trials that the pass would have made, and each candidate that was still waiting
with a rejection as its batch verdict gets the reason ``time_guard``. ``summary.txt`` then has a note
line too. With the guard unused, two runs from the same start database at the same commit write the
same change list.

The log's line ``vt: N swaps to try one at a time, R refused by estimate, budget B trials`` opens the
pass. ``N`` counts every swap waiting for the pass, the ``R`` refused by estimate among them.
The Vt step's ``status.tcl`` counts ``waiting`` (every candidate not at its least leaky variant when
the pass begins, ``N``), ``refused_estimate`` (``R``), ``retried`` (the trials made),
``recovered`` (the trials kept), ``budget_left`` and ``guard_left`` (the swaps left at the budget and
at the guard), so that ``waiting`` equals ``refused_estimate + retried + budget_left + guard_left``.
``summary.txt`` carries the same counts under the same names on its ``vt_pass`` line.

Invocation
----------

::

   recover_leakage -config FILE -out DIR [-rounds N] [-threads N] [-phases {1 2 3}] [-keep_work]
   replay_changes  -config FILE -changes DIR/changes.tcl -out DIR2

Both are executable Tcl scripts in ``tool/``. ``recover_leakage`` can also be sourced inside
OpenROAD (``source tool/recover_leakage.tcl``) and called with the same arguments.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Exit code
     - Meaning
   * - 0
     - success, every output is written
   * - 1
     - internal failure
   * - 2
     - bad or unsupported input. Nothing is written to ``DIR`` except ``error.txt``, which holds the
       one message.

Inputs
------

The block is described by a configuration file in Tcl syntax. It is read in a safe interpreter
that allows only ``set``, ``file join`` and variables set earlier in the same file. Paths are relative
to the file's folder unless absolute, and ``$FLOW_HOME`` and ``$PDK_ROOT`` are taken from the
environment. A missing required key is bad input, and a key marked optional takes its default.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Key
     - Content
   * - ``design``
     - the top module's name
   * - ``odb``
     - the routed database, which is never written to. ``lef`` and ``def`` can be given instead.
   * - ``verilog``
     - the netlist, which must match the database instance for instance
   * - ``modes``
     - each mode's name and SDC, for example ``func {sdc flow/func.sdc}``
   * - ``corners``
     - each corner's name, role (``slow``, ``fast`` or ``typical``) and Liberty files. A macro's
       single Liberty file is listed in every corner.
   * - ``spef``
     - optional SPEF per corner. Empty is the normal case, and the tool then extracts the start itself.
   * - ``extraction_rules``
     - the OpenRCX rules file, the same one that sign-off uses
   * - ``lef_files``
     - technology LEF first, then the cell and macro LEFs
   * - ``dont_use``
     - cell patterns that are never chosen. ASAP7 Liberty marks no cell dont_use, so the flow's list
       must be given.
   * - ``keep_instances``, ``keep_nets``
     - patterns kept in addition to dont_touch
   * - ``noise``
     - the block's noise file (see `Noise allowance`_)
   * - ``estimate_error``
     - the screening estimate's error in ps, per analysis, for example ``{max 5.0 min 2.0}``
   * - ``derate``
     - ``{cell 0.05 net 0.05 single_view 0.10}``
   * - ``rounds``
     - the most reroute rounds of phase 1, normally 3
   * - ``batch_fraction``
     - the share of the phase 1 queue tried in one round, normally 0.25
   * - ``screening_minutes``
     - optional, 10 if not given: the most minutes that phase 1 screening spends on its trials
   * - ``total_minutes``
     - optional, 120 if not given: the run time that phase 1 plans its rounds for (see `Batch loop`_),
       and the base of the Vt pass's time guard
   * - ``vt_trials``
     - optional: the most one-at-a-time trials of the Vt pass, a whole number. If not given it is set
       from the block's size (see `Operation`_).
   * - ``reroute_halo``
     - optional, 1.0 if not given: the um by which a rerouted net's pin box is grown to find the path
       branches that its new wires can couple to
   * - ``sram_masters``
     - optional. Empty means every macro (LEF class BLOCK) whose Liberty is the same file in every
       corner.
   * - ``via_resistance``
     - optional ``LAYER OHMS`` pairs for the cut layers, set before every extraction, for a technology
       LEF that states no via resistance
   * - ``activity``
     - optional. A file of pin activities in sign-off's annotation format, normally the
       ``activity/activity.tcl`` of sign-off's run on the start. Leakage at the typical corner is then
       counted at the workload's pin duties, as sign-off counts it (see `Leakage figures`_).

Every mode needs a slow and a fast corner, and every mode is timed at every slow and fast corner. The
typical corner is used for leakage only. Each mode is read with its own SDC and its own clocks, so a
mode can define fewer clocks than another (a test mode that bypasses a divider defines one clock where
the functional mode defines two). Port budgets are measured only after the whole SDC of a mode has been
read, because a later command of the SDC (a latency, an uncertainty, a case analysis) moves them. The
reference register is picked at that point too, where sign-off picks it as ``at_mean_arrival`` runs. A
generated clock's arrival at the reference register holds its source latency. An input's budget takes
that arrival whole, and an output's takes the clock's early source latency for setup and its late one
for hold, as OpenSTA times a port delay with a reference pin.

Only a reference register that ``at_mean_arrival`` picked is picked again in each view. A reference pin
that the SDC names itself, such as a clock output port that the logic outside the block is clocked from
(``-reference_pin [get_ports host_clk]``), stays the pin that the SDC names: its budgets count from the
clock's arrival at that pin in the view being timed, as a session of sign-off that holds one mode counts
them, and no change of the mean arrival moves them. The cells of the clock nets that lead to a reference
pin, and the other loads of those nets, are left alone with the reason ``port_reference``, whether the
pin was picked or named.

The run stops with one clear message, before anything is written, if any of these holds:

* a file is missing or unreadable,
* the netlist differs from the database,
* a given SPEF leaves loaded nets unannotated,
* an SDC fails to read,
* a mode has no slow or no fast corner,
* a ``keep_instances`` or ``keep_nets`` pattern matches nothing in the database (after a netlist drop,
  a pattern that named a synthesized instance would otherwise keep nothing without a word),
* an instance with signal pins has no Liberty view in some corner,
* the noise file lacks a row for some view and analysis.

Taps, fill and decap have no Liberty and need none, because they have no signal pins.

Leakage figures
---------------

The kit's Liberty gives each cell one leakage group per pin state, and its ground-pin groups are
zero. OpenSTA, and so sign-off, weighs each group by the probability of its ``when`` condition, with
the pins taken as independent at their duties. Because the output pin is part of the condition, a
combinational cell whose inputs switch at random counts about half of its mean state leakage, and a
cell whose pins sit still counts all of it. Sign-off takes the duties from its workload's simulation.

The tool counts the same way. Moves are ranked by the figure of a lone instance with every input at
a duty of 0.5 and a clock gate's output at the product of its clock and enable duties, which is
OpenSTA's figure within 0.1% for every cell of the kit's typical libraries. The totals in
``summary.txt`` are the timer's per-instance figures at the typical scene. Without ``activity`` the
timer uses its default duties, and the totals differ from sign-off's. On the reduced router start
the tool counted 7,784.4 nW where sign-off counts 8,197.7 nW (5.0% under), and on the full router's
first start 64,777.2 nW against 68,026.6 nW (4.8% under). Most of the gap lies in the flops with
asynchronous set and reset (281 on the reduced start), whose Liberty lists 20 of their 32 pin states.
Those states hold all of the probability only when set and reset stay inactive, as they do in the
workload. With sign-off's activity file of the reduced start the tool counted 8,195.1 nW. The last
2.5 nW arise because sign-off models the SRAMs' clocked outputs as combinational for its power
check. The release bars always use sign-off's figures.

Views and derates
-----------------

The tool builds one OpenSTA scene per mode and corner, named ``MODE_CORNER`` inside the timer and
written ``MODE/CORNER`` in every file. On the router block they are:

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - View
     - Corner
     - RC
     - Binding checks
   * - ``func/slow``, ``bringup/slow``
     - slow
     - max
     - setup, recovery, gating setup
   * - ``func/fast``, ``bringup/fast``
     - fast
     - min
     - hold, removal, gating hold
   * - ``func/typical``
     - typical
     -
     - leakage only

Every check is kept at every timing corner, since sign-off reports hold at slow and setup at fast too.
Each scene gets early and late derates of 5% on cell and net delays. Instances that have only one
timing view (the SRAMs) get 10%, as sign-off applies. In the files, ``max`` is the setup side (setup,
recovery, gating setup) and ``min`` the hold side (hold, removal, gating hold).

Untouched instances
-------------------

These sets are found once, on the start, in every mode. Each of their instances still appears in
``candidates.tsv`` with move ``none`` and its reason. Two clocks are asynchronous in a mode when the
SDC declares them so (``set_clock_groups -asynchronous``) or when they come from unrelated sources. A
clock and the clocks generated from it are synchronous, and the paths between them are timed, so a
register between ``clk`` and a divided ``clk_div2`` is no synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reason
     - Instances
   * - ``clock_network``
     - every cell on a path from a clock source to register clock pins, traced in each mode with case
       analysis lifted, so that a clock mux and both of its branches count. A generated clock's path
       counts from its master: a register that drives a clock (a divider), every cell between it
       and the generated clock's source, and every cell that loads a net between them are clock
       network, because a swap there moves the clock of every register behind it. The path is
       traced back from the source through the source cell and single-input cells to a register or
       to a pin that carries a clock.
   * - ``synchronizer``
     - each flip-flop that captures data launched by an asynchronous clock or an asynchronous input
       in some mode, each flip-flop whose asynchronous set or reset is reached from an input port or from
       another clock (a reset synchronizer, whose first D is often a tie), every flip-flop of the chain
       behind either, and any cell between its stages
   * - ``dont_touch``
     - the database flag and SDC ``set_dont_touch``
   * - ``keep_list``
     - ``keep_instances`` and cells on ``keep_nets``
   * - ``port_buffer``
     - the cell that drives an output port or is driven by an input port, because sign-off wants a
       buffer at each switching port
   * - ``port_reference``
     - every cell on the clock nets that lead to a port delay's reference register, found again in
       phase 2 on the database it loads
   * - ``physical``
     - tie cells, taps, fill and decap
   * - ``macro``
     - macros
   * - ``no_variant``
     - no less leaky variant and no smaller drive outside the don't-use list
   * - ``not_buffer``
     - for removal only, a cell that is not a single-input non-inverting cell

Cell families
-------------

Families come from Liberty and LEF. Cells with the same function and the same pin names form a
family. Two members are Vt variants only if their LEF geometry is identical (size, every pin
rectangle and every obstruction) apart from implant layers. Any other pair is a drive change and needs
a reroute, even at equal width. For example BUFx4f and BUFx5 have the same size, function and pins,
but their pin shapes differ, so a swap between them without a reroute would leave a via on no pin.
Members are ranked by typical-corner leakage, and a don't-use cell is never chosen.

Moves
-----

A removal candidate is any single-input non-inverting cell that is not excluded. Removing it connects
its input net's driver to its loads. At screening the merged net is estimated from the two extracted
nets. Their wire capacitances are added, their resistances are put in series, and the result is set as
a pi model with Elmore delays to each load. The estimate must pass every view with the guard band and every electrical
limit. Because every mode is timed, a hold cell that is idle in ``func`` but needed in ``bringup`` is
kept.

A downsize goes to a smaller drive of the same family and Vt. A register (any sequential cell) gets
no drive change, because its new pins would reroute its clock leaf net, whose coupling the reroute
noise never measured. A Vt swap goes to the least leaky variant that passes.

Acceptance rule
---------------

All slacks are in ps. For view ``v`` and analysis ``a`` (``max`` or ``min``):

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Symbol
     - Meaning
   * - ``s0(e)``
     - slack of endpoint ``e`` at the start, from the tool's own extraction of the start
   * - ``W0``
     - the start's worst slack, as signed
   * - ``TNS0``
     - the start's total negative slack
   * - ``n``
     - the block's endpoint noise (``endpoint_shift_ps`` of the noise file)
   * - ``g``
     - the guard band, ``n + estimate_error(a)``
   * - ``F``
     - the floor, ``max(W0, 0) + g``
   * - ``sk(e)``
     - slack of ``e`` in the kept database when the current round or phase began
   * - ``r(e)``
     - the reference slack, ``min(s0(e), F, sk(e))``

An incremental check (every Vt swap, and every phase 1 move at screening) passes when
``s(e) >= r(e)`` for every endpoint and every endpoint that met at the start (``s0 >= 0``) still
meets. An endpoint with room can drop to the floor. One below the floor, including every endpoint that
fails at the start, gets no worse.

A rerouted batch is judged after re-extraction with the noise allowed. It passes when
``s(e) >= min(s0(e), F) - n`` for every endpoint, every endpoint that met at the start still meets, the
view's worst slack is at least ``W0`` less the WNS noise and its TNS at least ``TNS0`` less the TNS
noise. Bar 2 of the requirements allows exactly that noise, and a stricter rule would back out every
batch for a 0.2 ps wobble on a hold wall.

The reference slack takes ``sk(e)`` into account so that noise accepted with one batch does not block
later moves. Without it, an endpoint that a reroute left slightly below its start slack would fail
every later incremental check that retimes it, although nothing near it changes.

Worked example
~~~~~~~~~~~~~~

The figures here are made up for the example. Take ``func/fast min`` with ``W0 = 1.5``, ``n = 0.3`` and
``estimate_error(min) = 2.0``. Then ``g = 2.3`` and ``F = 1.5 + 2.3 = 3.8``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 20 52

   * - Endpoint
     - ``s0``
     - ``r`` in round 1
     - What may happen
   * - A
     - 25.0
     - 3.8
     - a screened move may take A down to 3.8. After the reroute A must keep at least 3.5.
   * - B
     - 2.4
     - 2.4
     - no screened move may lower B. After the reroute B must keep at least 2.1.

Say the round 1 batch passes and leaves B at 2.2 through noise alone. In round 2,
``r(B) = min(2.4, 3.8, 2.2) = 2.2``, so a move elsewhere that leaves B at 2.2 passes screening. With
``r(B) = 2.4`` it would fail on B every time.

Guard band and noise
~~~~~~~~~~~~~~~~~~~~

The floor sits a guard band above the start's worst slack so that the estimate at screening and the
reroute noise together cannot take an endpoint below ``W0``. At screening an endpoint may reach
``F = max(W0, 0) + n + estimate_error``. After the reroute it can come out up to ``estimate_error``
lower because the estimate was wrong, and up to ``n`` lower through noise. That leaves it at or above
``max(W0, 0)``, so a view that meets keeps meeting and its worst slack stays within the noise. This
holds for the met and WNS limits only. The batch rule's endpoint limit is ``F - n``, so an estimate
error beyond the noise left unused fails the batch, and below the floor the batch rule allows only
``n`` while the estimate can still be off. Batch choice covers both (see `Batch choice`_).
``estimate_error`` is a configuration value. On the first phase 1 round of the reduced router (26
moves, 435 endpoints in their reach) the estimate was at most 13.46 ps optimistic for setup and 3.46 ps
for hold. The worst setup errors came from removing or downsizing repair buffers on nets with about
250 endpoints behind them. The router's configurations therefore use 14.0 ps for ``max`` and 3.5 ps
for ``min``.

SRAM paths
~~~~~~~~~~

The SRAMs have a single Liberty file for every corner, so their pin timing is the same at slow and
fast and their hold margin cannot be trusted as a cell's can. The rule applies at every SRAM data or
control input pin and on every path that starts at an SRAM output. No move in either phase may reduce
hold (``min``) slack there at all, and no hold cell or buffer whose fan-out or fan-in cone reaches such
a path's endpoint is removed. Such a move is rejected with the reason ``sram_path``.

"No move" means each trial that is timed incrementally, at screening and in the Vt phase. A rerouted
batch is judged after re-extraction, where wires near an SRAM can move without any move there, so an
SRAM endpoint gets the same noise allowance ``n`` as every other endpoint, measured from the lower of
its start and kept slack.

Electrical limits, placement and DRC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No net gains a max-transition, max-capacitance or max-fanout violation at any corner, by Liberty's
limit or the SDC's, whichever is tighter. A net that violates at the start gets no worse. After each
batch, ``check_placement`` must be clean, the router's DRC count must not exceed the start's, and
no marker may be new against the kept database (see `ECO route`_).

The router's checker judges the die in tiles of 7 by 7 gcells (3.99 um on the router) and reports
false markers where a tile edge parts a wire from the via or patch beside it. The full router's start
has 378 of them (end-of-line keep-out, metal spacing, corner spacing, end-of-line spacing and minimum
width on M2 to M4 signal wires, each within 0.05 um of a tile line). They vanish when the gcell grid is
shifted and are no violations of the start (``runs/drc-whole.md``). Unchanged wiring keeps them, so
they cancel between start and result, but a rerouted net that crosses a tile line can gain one, which
the batch rule counts as new. The layout itself is judged by the kit's DRC deck, and
``make router-drc-whole`` compares the deck's markers on every window of the die, start against
result, failing on any rule above the start's count or any marker at a new place.

Noise allowance
---------------

Each block's noise is measured once, before the tool is tuned on it. The start's signal wires are
destroyed and rerouted with no cell change, and sign-off judges the result against the start. For
each view and analysis we take the worst shift of any endpoint, the shift of the worst slack and the
shift of TNS. The same figures are the tolerance of the release bars, so they cannot widen as the tool
does more. The file needs a row for every view and analysis that the tool or sign-off times. Every
shift is a positive number meaning "may get worse by", and the first line names the run that measured
the figures. The figures in this example are made up:

::

   # run: runs/router-noise.md
   view	analysis	endpoint_shift_ps	wns_shift_ps	tns_shift_ps
   func/slow	max	1.80	0.50	3.20

A missing view or analysis row is bad input.

The router block's figures, copied from its committed noise file (``tests/cases/router/noise.tsv``,
measured on the layout built from commit df03a85), are these:

.. list-table::
   :header-rows: 1
   :widths: 20 12 22 22 22

   * - View
     - Analysis
     - Endpoint shift (ps)
     - WNS shift (ps)
     - TNS shift (ps)
   * - ``func/slow``
     - max
     - 4.30
     - 0.00
     - 0.00
   * - ``func/slow``
     - min
     - 12.80
     - 0.00
     - 0.00
   * - ``func/fast``
     - max
     - 4.66
     - 0.00
     - 0.00
   * - ``func/fast``
     - min
     - 9.47
     - 0.21
     - 0.00
   * - ``bringup/slow``
     - max
     - 4.06
     - 0.00
     - 0.00
   * - ``bringup/slow``
     - min
     - 12.80
     - 0.09
     - 0.00
   * - ``bringup/fast``
     - max
     - 4.53
     - 0.00
     - 0.00
   * - ``bringup/fast``
     - min
     - 9.47
     - 0.04
     - 0.00

With an endpoint noise of 4.30 ps and the estimate error of 14.0 ps, the setup floor of the full
router's func/slow view lies 18.30 ps above its start WNS of 120.24 ps, at 138.54 ps.

Batch loop
----------

Phase 1 works in reroute rounds.

1. Evaluate screens the queue and picks the next batch, a ``batch_fraction`` share of it spread over
   the die.
2. Route applies the batch (``swapMaster`` and net reconnection), removes fill and legalizes with every
   unchanged cell locked, then runs ``check_placement``. It opens an incremental global route, destroys
   the wires of every net whose pins changed or moved, closes it, runs ``detailed_route`` with its
   incremental passes only, fill and ``global_connect``, and checks the layout with ``check_drc``
   against the kept database's own report. It writes the database and DEF before any extraction.
3. Extract writes a SPEF for every corner in a process of its own, whose database is thrown away.
4. Judge retimes every scene with the new SPEF and applies the batch rule, the electrical limits, the
   router markers and placement. A batch that passes becomes the kept database. A batch that fails is
   simply not kept.

Screening tries the candidates one by one, best score first, and stops when ``screening_minutes``
have passed since its first trial. Each move left then is rejected with the reason
``screening_budget``. On the full router a trial on detailed parasitics in all
eight views takes more than a second, so the budget, not the candidate count, bounds the step.

Batch bound
~~~~~~~~~~~

Screening judges a move by the incremental rule, but the batch is judged after the reroute by the
batch rule, which puts four lower limits on an endpoint. The highest of them is its batch bound
``b(e)``:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Limit
     - Lower limit on ``s(e)``
   * - endpoint
     - ``min(s0, F) - n``, or ``min(s0, sk) - n`` at an SRAM hold endpoint
   * - met
     - ``0`` when ``s0 >= 0``
   * - WNS
     - ``W0`` less the view's WNS noise, because an endpoint below it is the new worst slack
   * - TNS
     - ``s0`` less the view's TNS noise, at an endpoint that fails at the start

The room of an endpoint is ``s(e) - b(e)``, where ``s(e)`` is its kept slack, or the slack that a
failed round observed there if that is lower and no round has been kept since. The WNS noise is often
0.00 ps, so every endpoint within the endpoint noise of its view's worst slack has less room than the
noise of a reroute of its own nets. On the full router start of ``runs/recover-full.md``,
``bringup/fast min`` has ``W0 = 0.48``, ``n = 1.45`` and no WNS noise. An endpoint at 0.90 ps there has ``b = max(0.90 - 1.45, 0, 0.48) = 0.48`` and a room of 0.42 ps.

Three sets of endpoints follow. ``N`` holds those whose room is less than ``n`` (by more than the
tables' 0.005 ps), ``S`` the SRAM hold endpoints, and ``O`` the endpoints whose failure a failed round
left unexplained. The path nets of an endpoint are the nets of every path to it (up to ten) whose
slack lies within a window of its worst, back to the launching clock leaf, together with the
capturing clock leaf. Each contributes a branch box, the box of its driving and its loading instance
on that path.

Batch choice
~~~~~~~~~~~~

For a move ``m``, ``D(m)`` is the set of nets whose wires the route step destroys, ``R(m)`` the
endpoints behind them with sibling loads included, and ``Z(m)`` the pin box of each net of ``D(m)``
grown by ``reroute_halo``. Four rules keep a move out of a batch:

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Rule
     - The move is kept out when
     - Reason
   * - 1. SRAM cone
     - ``R(m)`` holds an endpoint of ``S``
     - ``sram_path``
   * - 2. Noise path
     - ``D(m)`` holds a path net of an endpoint of ``N``, with a window of ``n + estimate_error``
       (``noise_path``), or a box of ``Z(m)`` overlaps the pin box of a path net of an endpoint of
       ``N`` (window ``n``) that the move does not reroute (``noise_region``)
     - ``batch_margin``
   * - 3. Observed region
     - a box of ``Z(m)`` overlaps a branch box of a path net of an endpoint of ``O`` (window ``n``) for
       a net that the move does not reroute
     - ``batch_margin``
   * - 4. Estimate margin
     - after its trial, an endpoint of ``R(m)`` keeps less than ``n + e(m)`` above ``b(e)``, whichever
       way its estimate moved
     - ``batch_margin``

The second half of rule 2 covers the path nets that no move destroys. A rerouted wire that runs
beside such a net changes its coupling, and with it the delay of a path that the move does not reach.
In the first round of the full router run at commit 4b5c227 (``runs/recover-full.md``), downsizing
``place4082`` rerouted two nets beside ``net5062``, a net of 16 loads on the worst func/fast setup
path, and was the only move whose nets changed their coupling to it by more than 0.02 fF. Its
capacitance grew from 32.342 to 32.374 fF, the wire delay to the path's load by 0.043 ps
and the next cell's delay by 0.025 ps, and the view's worst slack fell from 434.29 to 434.22 ps with
no WNS noise allowed. A coupling change is reroute noise, not an estimate, so the window is ``n``
alone. The pin box of the whole net counts, because the load of every branch reaches the driver's
delay. Evaluate counts the moves that each rule kept out (``excluded_noise_path``,
``excluded_noise_region`` and so on in its result file).

Rule 3 keeps out at most half of the queue in one round, and evaluate records how many moves it
fenced. Rules 1 to 3 need no trial. Screening checks them before each trial, so that a move they keep out
costs no screening time, and batch choice checks them again before each trial, because ``N`` and
``O`` change from round to round. Rule 4 is checked after a trial has passed the incremental rule.
A move that it keeps out alone on the kept database is noted with the endpoint that decided. With
other moves already in the batch, the move just waits for a later batch, as after a failed trial.

In rule 4, ``e(m)`` is the estimate error allowed for the move. It is the largest change of arrival
time that the trial made at the loads of the nets in ``D(m)``, capped at ``estimate_error``. The
estimate cannot be further off than the change that it estimates, and the reroute of the same wires
is covered by ``n``. With the whole ``estimate_error`` instead, rule 4 would keep out every move that
reaches an endpoint with less than ``n + estimate_error`` of room, which is most of the queue on the
router. Evaluate counts those moves as ``estimate_margin_flat`` in its result file.

A move kept out by a rule stays in the queue and is checked again in the next round, because a kept
round can raise an endpoint out of ``N``. The note of the last decision becomes its row
(``batch_margin`` or ``sram_path``, with the deciding endpoint's view and slack) only when phase 1
ends. A move that waited without a note ends as ``round_limit`` or ``time_budget``.

Blame
~~~~~

A WNS failure is resolved to every endpoint below the failed bound, even when they all still meet, and
a TNS failure to every negative endpoint that lost one table step (0.0001 ps) or more, largest loss
first. Each failing endpoint is then explained by the first of these that applies:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Explanation
     - Condition
   * - ``cone``
     - the endpoint is in ``R(m)``
   * - ``path``
     - a net of ``D(m)`` is a path net of the endpoint in the routed database (window
       ``n + estimate_error``)
   * - ``region``
     - a box of ``Z(m)`` overlaps a branch box of one of those path nets
   * - ``changed``
     - one of those nets was changed by the router although no move destroyed it, and lies within a
       move's ``Z(m)``. The route step lists such nets in ``changed_nets.txt``. Without that file
       the changed nets are unknown, and this explanation is not used.
   * - ``reference_pick``
     - the endpoint is on a path from or to a port, and the reference register of some port budget of
       its scene differs between the kept and the routed database. The old and new picks are logged.
   * - ``unexplained``
     - none of the above

The moves that an explanation names are dropped as ``backed_out``, as are moves behind a new limit
violation (``electrical``) and moves within 5 um of a new DRC marker (``drc``, measured from the
moved cell's origin to the marker's box). An unexplained endpoint joins ``O`` with its slack
(``observed.tsv`` in the work folder). A port budget that moved is no place to fence, so a
``reference_pick`` endpoint does not.

The survivors go back to the front of the queue. If every failing endpoint was explained, the next
round holds the survivors alone, so that a pass keeps them all. Otherwise, or if no move was blamed,
they are split by region around the unexplained endpoints: the half farther away goes to the front,
the nearer half to the back, and the next batch holds at most half as many moves as the failed one.
``explained.tsv`` in the round's folder lists every failing endpoint with its rule and explanation.

Rounds and run time
~~~~~~~~~~~~~~~~~~~

Phase 1 has at most ``rounds`` reroute rounds (3 on the router), retries included. Moves still waiting
after the last round are dropped with the reason ``round_limit``.

A round starts only if the run time so far, the round's expected cost, the Vt phase and the final
step still fit in ``total_minutes``. The expected cost is the measured time of the last round, and
for the first round the 29 minutes of a full-size round in `Run time`_. The Vt phase and the final
step are taken as 23 and 7 minutes, from the same table. If the round does not fit, phase 1 ends and
the waiting moves are rejected with the reason ``time_budget``. On the full router this allows two
rounds (10 + 15 + 29 + 5 + 29 + 23 + 7 = 118 minutes), not three.

ECO route
~~~~~~~~~

The route step rewires exactly the nets that the batch destroyed. ``detailed_route`` runs with
``-droute_end_iter 2``, because its passes 0 to 2 route only nets without wires and never rip up a
routed one, while its later repair passes rip up any net near a marker anywhere on the die. The
router also sees spacing markers on the kept clock nets (they carry the flow's non-default rule) that
``check_drc`` does not, so with its default schedule a batch can reroute clock trunks that no move
touched. The step compares every signal and clock net's wires before and after the batch, as merged
spans per layer and track together with vias, patches, end extensions, pin connections and rules. Any
net that changed without being destroyed is recorded and joins the reach of blame of every move. A
net may be missing afterwards only if the batch removed it, and every rerouted net with two or more
pins must carry a wire, or the batch fails.

Note that the router writes a net's non-default rule onto every path it writes back, also onto the M1
and M2 paths that the flow left at default width (``TAPER`` in DEF), and so widens those wires of
clock nets that no move touched. On the reduced router's first batch at commit 509b4cb the six clock
roots changed in that way only, and on the small block nine clock nets, with an empty batch too. The
step therefore copies the wires of every net with a non-default rule before the route, and gives an
untouched net its kept wire back when nothing but those rules changed. With that, the same batch at
commit 9a8343c changed its 26 destroyed nets and no other.

When ``detailed_route`` stops with DRT-1231, each net named in the stop is given to the move whose cell
lies nearest the pin that lost access. Its wires are destroyed, it joins that move's nets, and the
router runs once more. A second stop fails the batch. A net of the untouched clock network is never
rerouted this way, because every register behind it would see its clock move. The batch fails
instead and the nearest move is dropped as ``backed_out``.

After fill the step runs ``check_drc`` over the whole block, part by part (section Memory), and
compares its markers with the kept database's report (the start's, or the report of the last kept
round). Two markers are the same when their rule, layer and
box agree. If a new marker names a net of the batch, those nets are destroyed and routed again once,
with the same pass limit, and the layout is checked again. That repair is all the router gets. On the
reduced router's first batch at commit 509b4cb it rerouted the merged net of one removed buffer, which
carried all nine new markers, and left the same nine. It took 427 s, because the router again
visited every pin and the whole die. A batch whose final report holds any marker that the kept report
lacks fails, even at an unchanged count, and so does one whose count is above the start's.

Blame
~~~~~

Blame for a failed batch goes to every move whose nets lie upstream of a failing endpoint. A move's
nets are the nets it destroyed, its retry nets and the sibling loads of each. Its reach also holds the
endpoints behind every untouched net whose coupling capacitance to one of its rerouted or removed nets
changed by more than 0.02 fF between the kept and the new SPEF, in any corner. That threshold is the
largest change that extraction of an unchanged layout gives. Only the sections of the batch's own nets
are read from the two SPEF files. On the reduced router's first batch at commit 509b4cb (15 moves)
194 nets joined the reach that way, in 2.6 s for three corners. A new router marker is blamed on the
moves whose nets it names as its sources, and only when it names none on every move within 5 um of it
(measured from the moved cell's origin to the marker's box). Blamed moves are dropped with the reason
``backed_out`` (or ``drc``), and the rest go back to the queue. If no move is blamed, the batch is split
by region around the failing endpoints.

Round records
~~~~~~~~~~~~~

The route step leaves these in its round folder:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Record
     - Content
   * - ``destroyed_nets``
     - nets whose wires the batch destroyed (names in ``destroyed_nets.txt``)
   * - ``retry_nets``
     - nets destroyed after a DRT-1231 stop (names in ``retry_nets.txt``)
   * - ``changed_nets``
     - nets whose wires differ from the kept database (names in ``changed_nets.txt``, one per line,
       and with the destroyed flag and wire length before and after in ``changed_nets.tsv``)
   * - ``changed_nets_not_destroyed``
     - changed nets that are neither destroyed nor retry nets, which must be 0
   * - ``repair_nets``
     - batch nets routed again because a new marker named them
   * - ``pin_access_seconds``, ``router_passes``
     - pin access of each router run, and ``{run pass seconds violations}`` for each of its passes, from
       the router's log
   * - ``legalize_seconds``, ``global_route_seconds``, ``detailed_route_seconds``, ``fill_seconds``,
       ``check_drc_seconds``, ``repair_seconds``, ``compare_seconds``, ``route_seconds``
     - time of each part, and of the whole ECO route
   * - ``router_drc``, ``router_drc_kept``, ``new_markers``
     - ``check_drc`` markers on the written layout, the kept database's count, and the markers that the
       kept report lacks
   * - ``restored_nets``
     - untouched nets with a non-default rule that got their kept wires back
   * - ``router_stops``, ``blamed``
     - DRT-1231 stops, and the moves that the step itself blamed

The two-hour aim leaves 682 s per ECO detailed route at full size. Three rounds come to 5,153 s before
any detailed route, by the step times of the full router's run at commit 3b202cb. That run's one
detailed route took 1,330 s, so the aim is not met. The pass limit is not expected to bring it
there, because pin access and passes 0 and 1 visit the whole die whatever the batch. On the reduced
router's first batch at commit 509b4cb they took 73, 156 and 141 s of the 395 s detailed route (94%),
and pass 2 took 21 s. The limit has not been measured at full size.

Processes
---------

An OpenROAD process cannot load a second database, and ``extract_parasitics`` rewrites the wire order
of every net, which loses the router's patches. So the driver runs each step as a fresh process,

::

   openroad -no_splash -no_init -exit -threads N tool/steps/STEP.tcl

with ``RL_CONFIG``, ``RL_WORK``, ``RL_STEP_IN`` and ``RL_STEP_OUT`` in its environment. State passes
through files. Every step writes ``status.tcl`` in its own folder last, holding ``set status ok`` or
``set status fail`` with a message. A step that exits non-zero or leaves no status stops the run with
one message.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Step
     - Reads
     - Writes
   * - start
     - configuration, database, netlist, SDCs, Liberty
     - own extraction of the start, endpoint slacks, untouched sets, families, fingerprint
   * - evaluate
     - kept database and its SPEF
     - screened candidates, the next batch
   * - route
     - kept database, batch
     - routed database and DEF
   * - extract
     - routed database
     - SPEF per corner
   * - judge
     - routed database, new SPEF
     - verdict, blamed moves, endpoint slacks
   * - vt
     - kept database and its SPEF
     - final database, DEF and netlist
   * - final
     - final database
     - full retime, limits, DRC count, placement, area, leakage, summary

The work folder ``DIR/work`` holds one folder per step (``start``, ``round1`` and on, ``vt``,
``final``), the file ``kept`` naming the folder of the last kept database, the waiting queue
``queue.tsv``, the running ``candidates.tsv`` and ``steps.tsv`` with each step's time, exit code and
peak memory in MB (``-`` when the step left no status).
It is removed at the end unless ``-keep_work`` is given.

Outputs
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``changes.tcl``
     - the kept changes in the order applied, headed by the start's fingerprint
   * - ``final.odb``, ``final.def``, ``final.v``
     - the edited block, written before its last extraction
   * - ``parasitics/CORNER.spef``
     - the last extraction
   * - ``candidates.tsv``
     - one row per instance and move considered
   * - ``summary.txt``
     - the before-and-after figures and run time

Times in every file are in ps, leakage in nW, capacitance in fF and lengths in um. The tool's own slack
tables (``slacks.tsv`` of each step) print 4 decimals, one finer than sign-off's, because a loss that
sign-off can show must not vanish in the tool's rounding. Other slacks print with 2 decimals and
leakage with 4.

A check against a reference treats a change of less than 0.005 ps as none, except where the reference
lies within 0.01 ps of the view's WNS bound (the start's WNS less the WNS noise), and for the WNS and
TNS rules themselves. There the resolution is 0.00005 ps, half a table step, because the bars judge WNS
and TNS on sign-off's three-decimal tables with no tolerance beyond the measured noise, which is 0.00 ps
in every view of the router.

Endpoint slack table
~~~~~~~~~~~~~~~~~~~~

``slacks.tsv`` is tab-separated with a header, and has one row per constrained endpoint, view and
analysis. An endpoint with no constrained path in a view has no row there.

::

   view	analysis	endpoint	slack_ps
   func/slow	max	u_x/u_reg_3_/D	123.45

Candidate table
~~~~~~~~~~~~~~~

``candidates.tsv`` is tab-separated with a header. Every instance that has signal pins appears at
least once.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Column
     - Content
   * - ``instance``
     - instance name
   * - ``master``
     - its master at the start
   * - ``move``
     - ``vt``, ``downsize``, ``remove``, or ``none`` where it was excluded before any move
   * - ``target``
     - the new master of a ``vt`` or ``downsize`` move, else ``-``
   * - ``outcome``
     - ``kept``, ``rejected`` or ``untouched``
   * - ``reason``
     - one code of the table below
   * - ``view``
     - the view (for ``electrical``, the corner) that decided, else ``-``
   * - ``slack_ps``
     - the endpoint slack that decided, else ``-``
   * - ``saving_nw``
     - typical-corner leakage saved (kept) or that would have been saved (rejected), else ``-``

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Outcome
     - Reason
     - Meaning
   * - kept
     - ``applied``
     - the move is in the result
   * - untouched
     - see `Untouched instances`_
     - excluded before any move
   * - rejected
     - ``timing``
     - an incremental or screening check failed
   * - rejected
     - ``sram_path``
     - the move would lower hold slack on an SRAM path, remove a cell that guards one, or reroute a net
       that reaches an SRAM hold endpoint
   * - rejected
     - ``batch_margin``
     - the move would reroute a net on or beside a path to an endpoint that has less room under the
       batch bound than the reroute noise, or a net near the path of an endpoint that a failed round left
       unexplained, or its estimate leaves an endpoint less than the noise and the estimate error
       above its batch bound (see `Batch choice`_)
   * - rejected
     - ``electrical``
     - a transition, capacitance or fanout limit
   * - rejected
     - ``backed_out``
     - in a failed batch and blamed
   * - rejected
     - ``round_limit``
     - still waiting after the last reroute round
   * - rejected
     - ``time_budget``
     - still waiting when the next round no longer fitted in ``total_minutes``
   * - rejected
     - ``screening_budget``
     - not screened, because the screening budget (``screening_minutes``) ran out first
   * - rejected
     - ``placement``
     - the legalizer could not place it
   * - rejected
     - ``drc``
     - blamed for a new router DRC marker
   * - rejected
     - ``superseded``
     - the instance was removed by another move
   * - rejected
     - ``port_reference``
     - a Vt swap of a clocked cell, refused in its trial or taken back in repair because it moved a
       port budget through the reference pick (see `Operation`_)
   * - rejected
     - ``timing_estimate``
     - a Vt swap refused by estimate before the one-at-a-time pass, because its estimated cost exceeds
       its room in the view given, at the endpoint slack given
   * - rejected
     - ``trial_budget``
     - a Vt swap still waiting when the one-at-a-time pass had made ``vt_trials`` trials, with its
       batch verdict's view and slack
   * - rejected
     - ``time_guard``
     - a Vt swap still waiting when the one-at-a-time pass reached its time guard, with its batch
       verdict's view and slack

Change list
~~~~~~~~~~~

``changes.tcl`` holds only kept changes, grouped by batch, with ``eco_route`` closing each batch that
needs a reroute (legalize, ECO route, fill and ``global_connect``, as in the route step).

::

   # recover_leakage change list
   fingerprint sha256:HEX
   batch 1 eco
   replace_master INSTANCE EXPECTED_MASTER NEW_MASTER
   remove_buffer INSTANCE EXPECTED_MASTER INPUT_NET OUTPUT_NET
   eco_route
   batch 2 vt
   replace_master INSTANCE EXPECTED_MASTER NEW_MASTER

The fingerprint is the SHA-256 of a canonical text of the start database. For each instance, sorted by
name, the text holds ``name master x y orient status`` and then ``pin net`` for each of its pins,
sorted by pin name. The die area comes last.

Summary
~~~~~~~

``summary.txt`` has fixed labels, one figure or group per line, so that a script can read it:
``design``, ``start_fingerprint``, ``leakage_start_nw``, ``leakage_final_nw``,
``leakage_saving_pct``, ``std_cell_area_start_um2``, ``std_cell_area_final_um2``, one ``view`` line
per view and analysis (``wns_start_ps``, ``wns_final_ps``, ``tns_start_ps``, ``tns_final_ps``,
``failing_start``, ``failing_final``), ``max_transition_start``, ``max_capacitance_start``,
``max_fanout_start``, ``router_drc_start`` (each with its ``final`` count), ``check_placement``,
``moves``, ``rounds`` with ``backed_out`` and ``router_stops``, ``vt_pass`` with the one-at-a-time
pass's counts under the names of the Vt step's ``status.tcl`` (``vt_pass waiting N refused_estimate N
retried N recovered N budget_left N guard_left N``), one ``step``
line per step with its seconds and ``peak_mb``, a ``peak_mb`` line with the largest of them,
``total_seconds``, and any ``note`` lines. A step's
``peak_mb`` is its process's peak resident memory (``VmHWM``) in MB, which the step reads as it ends
and writes to its ``status.tcl``. A step without that figure stops the summary.

Memory
------

No step should need more memory than the flow's own detailed route of the same block, which peaks at
14.9 GB on the full router (12 threads). The router's DRC check keeps a checker for every 7 by 7
gcells of its box until the box is done, about 0.7 MB a gcell, so one check of the whole die took the
full router's start step to 36.3 GB. The tool therefore checks the block in parts of at most 56 gcells
a side, with edges on checker edges. Each part is checked with a margin of one checker on every side,
because a checker also reports markers just past its own edge, and keeps the markers whose lower left
corner lies in it. The joined report rebuilds the block's ``recover_leakage`` marker category. On the
reduced router and the small block it held exactly the markers of one whole-die check.

The figures below are each step's ``peak_mb`` on the reduced router with one round, before and after
that change (``runs/tool-memory.md``, 4 threads). The two runs gave the same change list and candidate
table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Before (MB)
     - After (MB)
   * - start
     - 6,372
     - 4,132
   * - route
     - 5,633
     - 3,414
   * - final
     - 6,346
     - 4,005
   * - evaluate, extract, judge, vt
     - 128 to 1,356
     - 129 to 1,356

On the full router before the change, the start step alone peaked at 36,336 MB (same record, 4
threads), and the release run's attempts showed 35.7 to 36.4 GB in the start and route steps and
about 3 GB in the Vt step (the machine's memory sampled every 30 s). The full router after the change
was not measured. By the check's scaling its start and final steps should need 6 to 9 GB, and a route
step is bounded by its own ``detailed_route``, which peaked at 15.0 to 15.1 GB in the release run's
rounds (12 threads). The parts make the check about 2.5 times slower.

Replay
------

``replay_changes`` checks the fingerprint and every command against the database before it applies
any. A removal is checked against its instance's master and both of its nets, so that a change list
cannot be replayed on a rebuilt block whose instance of the same name sits on another path. Any
mismatch stops the replay with exit code 2 and leaves the design untouched. The changes are then
applied with the same legalization and ECO route. The replayed netlist and placement must equal the
tool's. The routing may differ, because the router is not deterministic, so a replayed result is judged
again.

Release bars
------------

A result is judged by sign-off in a fresh process, against a sign-off run of the start. The bars are
those of the requirements:

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Bar
     - Rule
   * - 1
     - standard-cell leakage at the typical corner at least 15% below the start's, macros left out
   * - 2
     - no endpoint that met setup or hold at the start fails in any sign-off view, and each view's worst
       slack and TNS are no worse than the start's less the block's WNS and TNS noise
   * - 3
     - max-transition, max-capacitance and routing DRC counts no higher than the start's
   * - 4
     - standard-cell area no larger than the start's

``scripts/compare_bars.tcl`` checks them from the two sign-off run folders (each holding
``report.json``) and from a slack table of each run in the format above. ``make bars`` runs it on the
router's start and result.

Leakage is taken from sign-off's per-instance power table when both runs have one at their typical
corner. Sign-off measures clock slew only at the typical corner, so a clock slew item at the power
corner confirms it. Macros are the instances whose LEF class is BLOCK in sign-off's layout survey.
Otherwise the flow's leakage tables are used, either with every instance in nW and a macro flag
(``instance master leakage_nw is_macro``) or with standard cells only in pW
(``instance master flavour area_um2 leakage_pw``). The output says which source was taken.

The slack tables must be written from the sign-off run's own parasitics and constraints. Their worst
slack in each view and analysis must agree with sign-off's within 0.01 ps, which allows for the tables'
two decimals, and they must cover every view and analysis that sign-off times. Sign-off names corners
as the kit does (SS, TT and FF on ASAP7), while the tables and the noise file use the tool's names, so
``-corners`` maps one to the other (``make bars`` gives ``slow SS fast FF``). The router's sign-off
modes name no corners, so sign-off times each mode at TT as well, and the tables and the noise file
need rows for those views too. An endpoint that met at
the start and fails in the result fails the bar, and so does any endpoint of the start that has no row
in the result. WNS is the view's worst slack as signed, so a view that meets must also keep its margin
to within the noise. TNS is the sum of the negative slacks.

Max-transition and max-capacitance counts are compared per view. The routing counts are the router's
DRC markers, shorts and opens. Standard-cell area is sign-off's ``cell_area_um2``, which leaves out
macros, taps, fill and decap.

Every release run also proves the final netlist equivalent to the start netlist with a tool other than
``recover_leakage``, and an incomplete proof counts as a failure.

A missing file, section or figure, an unparsed line or a sign-off check that could not run fails the
bar that needed it. ``make bars-selftest`` runs the script on edited copies of small hand-written
runs and requires each bar's expected verdict.

Run time
--------

The aim is a full pass on the router block in about two hours on 15 cores. The figures below were
measured on the full router at commit 3b202cb with one reroute round (``runs/recover-full.md``), on a
machine shared with other runs. The estimates that they replace are in the last column.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Minutes, measured
     - Minutes, estimated
   * - load, link, own extraction of the start, six scenes timed
     - 10
     - 10
   * - evaluate: reload 4, candidates 0.4, screening 10 (its budget), batch choice 1
     - 15
     - 10
   * - one reroute round: route 25 (detailed route 22, DRC count 3), extraction 0.4, judge 4
     - 29
     - 27
   * - Vt phase, with its own reload
     - 23
     - 20
   * - final check and writes
     - 7
     - 8
   * - total, one reroute round
     - 84
     - 76
   * - total, three reroute rounds at the same rate (each later round adds an evaluate of 5 minutes
       without screening and a round of 29)
     - about 152
     - about 130

A router stop with DRT-1231 adds about 10 minutes to its round.

The three-round run on the second full start at commit 4b5c227 (``runs/recover-full.md``, 12 threads,
on a machine shared with a CI run) measured 4.4 minutes for the start step, 14.0 for the first
evaluate (screening of every candidate 10.1, batch choice 2.1), and 19.2, 11.8 and 10.8 minutes for
its three rounds with their evaluates. Each round's detailed route took 7 minutes whatever the batch
(29 to 101 moves), and the first round's repair of two new markers 8 more. Its Vt phase had not
finished after 30 minutes, because each step of steering asked the timer for the worst slack of the
whole design. With that and four more costs removed (table copies, a pass over cached arrivals, a
full sort of every scene's table and a check of all 37,264 port paths per step), a Vt-only probe
steered at 0.075 s a take-back and its Vt step took 25 minutes: 2.8 minutes to load, 22.5 for the
batches and their 29 repair rounds, 14.5 of them steering.

The release run's first attempt on the second full start (commit b388d84, 12 threads, with the
reduced router's chain running beside it, ``runs/release.md``) took 63 minutes for the whole pass:
3.7 for the start step, 12.5, 11.9 and 12.2 for its three rounds with their evaluates (each detailed
route 7.5 to 8.1 minutes, for 48, 7 and 1 moves), 19.4 for the Vt phase and 3.7 for the final step.
That is inside the two-hour aim, though each round's route still costs the same whatever its size.

Before the one-at-a-time pass was budgeted in trials, it got what was left of ``total_minutes``, so
the Vt phase took up the rest of the two hours. In the release run's fourth attempt (``runs/release.md``) the whole pass took
112 minutes: 4.3 for the start step, 15.6, 13.2 and 12.2 for the rounds, 63.3 for the Vt phase
(1.5 to load, 15 for the batches and their repair, 46 for 7,303 trials one at a time, the first
hundreds at about 0.8 s each and the later ones at 0.3 to 0.5 s) and 3.8 for the final step.
