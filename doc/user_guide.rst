recover_leakage user guide
==========================

``recover_leakage`` takes an ASAP7 block that the stock flow has placed, routed and extracted, and
hands back the same block with less standard-cell leakage. It swaps cells to a less leaky Vt variant
with the same layout, downsizes cells to a smaller drive of the same family and Vt, and removes
buffers and hold cells that routed delay has made pointless. Every move is judged in every mode at
the slow and fast corners with sign-off's derates, so the result keeps the start's timing within the
block's measured reroute noise, and its electrical limits, placement, router DRC count and area. This
guide is written for the owner of a block other than the router test block. The rules behind each
decision are in the specification, and the guide names its sections rather than repeating them.

What the tool does to a block
-----------------------------

A run has three phases, and every step of them runs in a fresh OpenROAD process.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Phase
     - What happens to the block
   * - 1
     - Buffers and hold cells are removed and cells are downsized. Each candidate is first tried
       alone with incremental timing on estimated parasitics (screening). Those that pass go in
       batches through legalization, an ECO route, a new extraction and a full retime. A batch that
       breaks a rule is not kept, and the moves blamed for it are dropped.
   * - 2
     - Cells go to the least leaky Vt variant that timing allows, on the parasitics of the kept
       database. No wire moves.
   * - 3
     - The result is loaded afresh, extracted and checked against the start in every view, for the
       electrical limits, the router DRC count, placement and area.

A swap or a downsize replaces the master of an instance and keeps its name. A removal connects the
loads of a buffer to the net that drives it and deletes the buffer and its output net. No cell with
signal pins is added, no instance is renamed and the standard-cell area never grows. Fill is removed
before a rerouted batch is legalized and placed again after its route. The input database is only
read.

What the tool needs from the block
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Input
     - What is needed
   * - Routed database
     - the block after detailed routing, as ``.odb`` (or DEF with its LEFs). It must be flat, and its
       top block must carry the configuration's ``design`` name.
   * - Netlist
     - the Verilog written with that database. Every instance with signal pins must be in it with the
       same master. Taps, fill and decap may be listed or left out.
   * - Constraints
     - one SDC per mode (a mode may have several files). Each must read cleanly at every corner and
       define at least one clock.
   * - Liberty
     - a set for each of the slow, fast and typical corners, holding every Vt flavour that the tool
       may choose and each macro's single Liberty file
   * - Extraction rules
     - the OpenRCX rules file that sign-off uses, and the via resistances that sign-off sets on the
       cut layers, because the ASAP7 technology LEF states none
   * - LEF
     - the technology LEF first, then the LEF of every cell flavour and of every macro. The routed
       database holds only the libraries that the flow read, so a flavour whose LEF is not listed
       cannot be chosen.
   * - Don't-use list
     - the flow's own list of cell patterns, whole. ASAP7 Liberty marks no cell dont_use, and without
       the list INVx1 would go to INVxp33. The router's file leaves out the four RVT XOR2 and XNOR2
       cells that its flow also bans; the tool never chooses them anyway, because their fast-corner arcs
       differ from the slow corner's, but a copied list is the safer habit (the scratchpad's file has
       them).
   * - Keep list
     - optional patterns of instances and nets to leave alone, in addition to dont_touch
   * - Noise figures
     - the block's reroute noise, measured once on its start (see `Reroute noise`_)

Parasitics are normally not given, and the tool extracts the start itself with the rules above, as
sign-off does. A cell whose timing arcs differ between the slow and fast Liberty cannot be timed in one
session. In the kit these are the RVT XOR, XNOR and half adder at the fast corner, so a start that
uses one of them is refused as bad input, and none of them is ever chosen as a target.

Each SDC is read once for every view, with ``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE``
set as global variables and in the environment. Every real clock is propagated. The tool ignores
``set_clock_latency`` on a pin, as sign-off does, and takes any SDC derate that is weaker than the
configuration's up to it.

Each mode is read with its own clocks, so a mode may define fewer clocks than another. A block whose
``test`` mode bypasses a clock divider through a mux under case analysis defines ``clk`` alone there,
and ``clk`` and ``clk_div2`` in ``func``. Port budgets set from a reference register (sign-off's
``at_mean_arrival``) are measured again once the whole SDC of a mode has been read, as sign-off measures
them when it times, so the SDC may set its environment before or after them. A reference pin that the
SDC names itself stays that pin. The scratchpad's host port, for instance, counts its budgets from the
clock's arrival at its own ``host_clk`` output (``-reference_pin [get_ports host_clk]``), and the tool
times them from there in every view and leaves the buffers between the clock tree and that port alone.

A generated clock is a clock of its own. The registers that it clocks are its reference set for port
budgets, and their mean arrival is its mean, never its master's. Its divider register, the cells
between the divider and the generated clock's source, and the loads of the nets between them are left
alone as clock network, because a change there moves every register behind the clock. A swap on the
divider's own leaf still moves the divided clock, and the tool follows that in its model of the port
budgets. Paths between ``clk`` and ``clk_div2`` are ordinary timed paths, and their registers are no
synchronizers unless the SDC declares the two clocks asynchronous.

The tool needs ``openroad`` and ``tclsh`` on the path, and ``FLOW_HOME`` and ``PDK_ROOT`` in the
environment when the configuration names them.

Configuration
-------------

The configuration is a Tcl file of ``set`` commands. It is read in a safe interpreter that knows only
``set NAME VALUE`` with a plain name and ``file join``. Every other command, ``list`` included, is bad
input (``invalid command name "list"``). Variables set earlier in the same file may be used, so helper
variables such as the router's ``lib`` and ``lef`` are fine, and ``$FLOW_HOME`` and ``$PDK_ROOT`` come
from the environment. A list that holds variables is therefore written in double quotes, which
substitute, and not in braces, which do not. Inside the quotes, braces only group, so the variables
within them are substituted too:

::

   set lib $FLOW_HOME/platforms/asap7/lib/NLDM
   set slow "
       $lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
       $lib/fakeram7_256x32.lib
   "
   set corners "
       slow    {role slow liberty {$slow}}
       fast    {role fast liberty {$fast}}
       typical {role typical liberty {$typical}}
   "

Relative paths are taken from the configuration file's folder, and the SDCs are read with that folder
as the working directory. The router's ``tests/cases/router/recover.cfg`` is a complete example for a
block with two modes, three Vt flavours and SRAMs. The unit tests' ``tests/cases/small/block.cfg``
gives LVT and RVT only and leaves ``spef``, ``via_resistance``, ``activity``, ``sram_masters`` and
``screening_minutes`` at their defaults. We find it easiest to copy the router's file and change the
design, database, netlist, modes, macro files and noise file. We also name the corners ``slow``,
``fast`` and ``typical`` as the router does, because the bar comparison names its views that way and one
noise file then serves both (see `Noise file`_).

.. list-table::
   :header-rows: 1
   :widths: 17 35 14 34

   * - Key
     - Meaning
     - Default
     - Check
   * - ``design``
     - the top block's name
     - required
     - a plain name, equal to the database's block name
   * - ``odb``
     - the routed database, never written to
     - empty
     - either ``odb`` or ``def`` must be given, not both. The file must be readable and hold a flat
       block.
   * - ``def``
     - the routed DEF, read after ``lef_files``, instead of ``odb``
     - empty
     - as for ``odb``
   * - ``verilog``
     - the netlist
     - required
     - readable, has a module named ``design``, and matches the database instance for instance
   * - ``modes``
     - each mode as ``NAME {sdc FILES}``, for example ``func {sdc flow/func.sdc}``
     - required
     - at least one mode, plain names, every SDC readable. At load each SDC must read at every
       corner and define a clock, and it must not change while the tool runs. Each mode keeps its
       own clocks, so a test mode may define fewer than ``func``.
   * - ``corners``
     - each corner as ``NAME {role ROLE liberty FILES}``, the role being ``slow``, ``fast`` or
       ``typical``
     - required
     - plain names, at least one slow and one fast corner, exactly one typical corner, every file
       readable. Every instance with signal pins needs a Liberty view in every corner.
   * - ``spef``
     - given parasitics as ``CORNER FILE`` pairs
     - empty (the tool extracts)
     - if given, a file for every slow and fast corner, readable, and no loaded net left unannotated
   * - ``extraction_rules``
     - the OpenRCX rules file
     - required
     - readable
   * - ``activity``
     - pin activities in sign-off's annotation format, normally ``activity/activity.tcl`` of
       sign-off's run on the start, so that the tool counts leakage at the workload's duties as
       sign-off does
     - empty (the timer's default duties, about 5% under sign-off's figure on the router)
     - readable
   * - ``via_resistance``
     - resistance per cut layer as ``LAYER OHMS`` pairs, set before every extraction
     - empty
     - numbers of zero or more, each layer a cut layer of the technology
   * - ``lef_files``
     - technology LEF first, then cell and macro LEFs
     - required
     - not empty, every file readable
   * - ``dont_use``
     - glob patterns of masters that are never chosen
     - required
     - present. An empty list is accepted, so the flow's list must be copied in.
   * - ``keep_instances``
     - glob patterns of instance names to leave alone
     - empty
     - every pattern matches some instance of the database
   * - ``keep_nets``
     - glob patterns of net names whose every connected cell is left alone
     - empty
     - every pattern matches some net of the database
   * - ``sram_masters``
     - masters that the SRAM hold rule covers and that get the single-view derate
     - empty, meaning every macro (LEF class BLOCK) with one Liberty file for all corners
     - none
   * - ``noise``
     - the block's noise file
     - required
     - readable, the exact header, five tab-separated fields a row, analysis ``max`` or ``min``,
       shifts of zero or more, and a row for every view of a slow or fast corner in both analyses
   * - ``estimate_error``
     - the screening estimate's error in ps, as ``{max PS min PS}``
     - required
     - both numbers of zero or more
   * - ``derate``
     - early and late derates as ``{cell F net F single_view F}``
     - ``{cell 0.05 net 0.05 single_view 0.10}``
     - none below the default, which is sign-off's. An SDC derate can make timing harder, never easier.
   * - ``rounds``
     - the most phase 1 reroute rounds, overridden by ``-rounds``
     - 3
     - a whole number of zero or more
   * - ``batch_fraction``
     - the share of the first screened queue tried in one round
     - 0.25
     - above 0 and at most 1
   * - ``screening_minutes``
     - the time that phase 1 screening may spend on its trials
     - 10
     - above 0
   * - ``total_minutes``
     - the run time that the tool plans against: a reroute round starts only if it, the Vt phase and
       the final step still fit, and the Vt phase's one-at-a-time swaps stop at a time guard set from it
     - 120
     - above 0
   * - ``vt_trials``
     - the most trials of the Vt phase's one-at-a-time pass
     - ``floor(3000 / (10.3e-6 * N))`` for ``N`` standard cells with signal pins at the start
     - zero or more
   * - ``reroute_halo``
     - um by which a rerouted net's pin box is grown to find the paths that its reroute can disturb
     - 1.0
     - zero or more

Patterns are matched with Tcl's ``string match`` on names without escapes, so a literal bracket in a
pattern must be written ``\[``. Any command other than ``set`` and ``file join``, a missing required
key or a failed check stops the run as bad input.

Liberty and LEF files on ASAP7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's Liberty files are in ``$FLOW_HOME/platforms/asap7/lib/NLDM``. Each corner takes five files
per Vt flavour, one per cell group, and the single Liberty file of each macro, which is the same file in
every corner. For LVT at the slow corner the files are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Group
     - File
   * - AO
     - ``asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz``
   * - INVBUF
     - ``asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz``
   * - OA
     - ``asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz``
   * - SEQ
     - ``asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib``
   * - SIMPLE
     - ``asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz``
   * - macro
     - ``fakeram7_256x32.lib`` on the router, in all three corners

RVT and SLVT replace ``LVT`` in the name, and the fast and typical corners replace ``SS`` with ``FF``
and ``TT``. The LEFs are in ``$FLOW_HOME/platforms/asap7/lef``, and ``lef_files`` lists them in this
order:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Content
     - File
   * - technology
     - ``asap7_tech_1x_201209.lef``
   * - LVT cells
     - ``asap7sc7p5t_28_L_1x_220121a.lef``
   * - RVT cells
     - ``asap7sc7p5t_28_R_1x_220121a.lef``
   * - SLVT cells
     - ``asap7sc7p5t_28_SL_1x_220121a.lef``
   * - macro
     - ``fakeram7_256x32.lef`` on the router

A flavour that the start uses must be given in all three corners, or the run stops as bad input. Any
other flavour may be left out, and the tool then never chooses it. SLVT leaks about ten times as much
as LVT, so a start without SLVT cells loses nothing when SLVT is left out, while RVT is where the Vt
swaps of an LVT start go. The tool recognizes a Vt variant by its layout, so a swap needs the LEF of
both masters as well as the typical Liberty of both. A flavour whose Liberty is given and whose LEF is
not gives no warning. Every cell that could have gone to it is reported as ``no_variant``, and the run
simply saves less. On the small block, leaving out the RVT LEF gave 324 ``no_variant`` rows and no
move at all (hand run at commit b30a899). We count the ``no_variant`` rows after every first run on a
new block.

Extraction and via resistance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tool sets ``via_resistance`` on the technology's cut layers before each of its extractions, as
sign-off does before its own, because neither the ASAP7 technology LEF nor the OpenRCX rules file
states a via resistance. The router's configuration gives sign-off's figures in ohms:

::

   set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

The key is optional. Without it the extraction uses whatever the database holds. A database written by
the stock flow holds V1 to V8 at the figures above, which the platform's ``setRC.tcl`` sets, and V9 at
zero (read from the small block's start). A block read from DEF with the kit's LEFs holds none, so we
always copy the router's line. A layer that is not a cut layer is bad input.

Don't-use list
~~~~~~~~~~~~~~

The flow's list is ``DONT_USE_CELLS`` in ``$FLOW_HOME/platforms/asap7/config.mk``, and a block's own
flow settings may add to it:

::

   set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

The router's configuration gives exactly these four patterns. The router's flow also keeps the RVT
XOR2 and XNOR2 cells out (``tests/cases/router/flow/flow.mk``), but the tool needs no pattern for them,
because it never chooses a cell whose timing arcs differ between the slow and fast Liberty (see
`What the tool needs from the block`_). Patterns wider than the flow's only cost moves.

Estimate error
~~~~~~~~~~~~~~

``estimate_error`` has no measured figure for a new block until its first phase 1 round. We start
with the router's figures, ``{max 14.0 min 3.5}``, which come from the reduced router's first round
(specification, section Guard band and noise), and make the first run with ``-rounds 1 -keep_work``.
If the round's batch was routed, the judge step writes ``work/round1/estimate_error.tsv``, with two
rows for each view and analysis:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Content
   * - ``view``, ``analysis``
     - as in the noise file
   * - ``group``
     - ``reached``, the endpoints downstream of some move of the batch, or ``unreached``, the rest
   * - ``endpoints``
     - the number of endpoints in the group
   * - ``worst_loss_ps``
     - for ``reached``, the largest amount by which the screening estimate was above the slack after
       the reroute and new extraction. For ``unreached``, the largest loss against the kept database,
       which is reroute noise alone.
   * - ``mean_loss_ps``
     - the mean of the same differences. A negative mean means that the estimate was pessimistic on
       average.

The estimate's error for each analysis is the largest ``worst_loss_ps`` of the ``reached`` rows over
every view, and the ``unreached`` rows should lie within the noise file's endpoint shifts. On the small
block the first round gave 2.67 ps for ``max`` and 1.22 ps for ``min`` on 47 reached endpoints, and up
to 0.42 ps on the unreached ones (hand run at commit b30a899). One round is one sample, so a later batch
can do worse. Note that the figure raises the floor of both phases, so a larger one than needed costs
moves. It does not widen the batch rule, which lets an endpoint fall only the endpoint noise below
``min(s0, F)`` after a reroute (specification, section Acceptance rule).

Sign-off of the block
---------------------

The noise run and the release bars both use sign-off, so a block other than the router needs its own
sign-off configuration. The router's is ``signoff/router.toml`` with ``signoff/router.limits.toml`` and
``tests/cases/router/design.json``, and ``signoff help block``, ``signoff help timing`` and ``signoff help
function`` describe every key. Modelled on the router's files, a block needs at least:

* ``kind = "block"``, ``kit = "asap7"`` and ``cells``, the clock periods and uncertainties
  (``[[timing.clock]]``), the port budgets with their driver and load (``[[timing.port]]``),
  ``[timing] max_delay_ns``, a ``[[macro]]`` for each of the kit's macros, and a ``[[mode]]`` with its
  SDCs for each mode of the tool's configuration,
* a ``design.json`` with the top, its RTL files, clocks, resets, macros, the flow's configuration and
  SDCs, and a ``bench``,
* ``[files]`` with the synthesized netlist, the database and the GDS, named through a variable ``final``
  under ``[vars]``, so that ``-D final=DIR/final`` points sign-off at a reroute or at the tool's result,
* ``[power] workload``, the bench run whose activity gives power.

``signoff validate FILE`` reads such a file without running anything. The bench matters for leakage.
Sign-off's power check runs the workload on the final netlist, so without a bench it cannot run. Then
sign-off measures no leakage, bar 1 cannot be judged, and the tool's ``activity`` key has no file to
take. Sign-off also requires the SDCs to set its derates (see `summary.txt`_).

Reroute noise
-------------

A rerouted batch moves wires that no move touched, so the tool allows every endpoint of such a batch
to lose up to the block's reroute noise, and the release bars allow the same figures. We measure them
once per start, on the start's own layout and before the tool is tuned on it, so that they cannot grow
with what the tool does (specification, section Noise allowance). The measurement routes every
signal and clock net of the start again with no cell change, and compares sign-off's timing of that
layout with sign-off's timing of the start. For the router these are the steps of ``make
router-noise`` in ``mk/router.mk``:

1. Sign the start off in a fresh process:
   ``signoff run CONFIG --only timing,layout --out START_RUN`` (``make router-start-signoff``).
2. Route it again:
   ``ODB=START.odb OUT=NOISE_DIR openroad -threads N -no_init -exit scripts/flow/noise_reroute.tcl``.
   The script opens an incremental global route, destroys the wires of every signal and clock net,
   closes the global route and runs ``detailed_route`` on the whole block, once more if it stops. It
   checks that the instance count has not changed and writes ``final.odb`` and ``final.def`` before
   any extraction. It uses the ASAP7 platform's routing layers (M2 to M7, clocks on M4 to M7).
3. Sign the rerouted layout off:
   ``signoff run CONFIG -D final=NOISE_DIR/final --only timing,routing --out NOISE_RUN``. Sign-off's
   exit code 1, for a failed check that the start may fail as well, does not stop the measurement,
   and exit code 2 does.
4. Compare: ``tclsh scripts/flow/noise_shift.tcl START_RUN NOISE_RUN noise.tsv "RUN NAME"``. It reads
   both runs' ``sta.tsv`` files endpoint by endpoint and writes the noise file, whose first line
   names the run (see `Noise file`_).

``noise_shift.tcl`` lists the router's views (modes ``func`` and ``bringup``, with sign-off's corner
names SS and FF for the tool's ``slow`` and ``fast``), so that list must be given the block's own
views first. The script stops with an error when a timing file is missing or cut off, or when the two
runs differ in their endpoints. Each figure is a loss from start to reroute, and a gain counts as no
loss.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Meaning and use
   * - ``endpoint_shift_ps``
     - the largest slack loss of any endpoint in the view and analysis. It is ``n`` of the acceptance
       rule, the allowance of every endpoint after a reroute, and part of the floor.
   * - ``wns_shift_ps``
     - the loss of the view's worst slack. After a reroute, and in phase 3, the view's worst slack
       may fall by no more than this.
   * - ``tns_shift_ps``
     - the loss of the view's total negative slack, used the same way for TNS

A view whose worst slack did not move in the noise run has a WNS shift of 0.00 ps, and then a batch
may not lower that view's worst slack at all. On the reduced router a batch failed for that reason
on 0.31 ps of func/slow setup (run at commit 97e2ebc, ``runs/recover-reduced.md``). The full router's
noise run of 2026-12-22 spent 39 minutes in detailed routing at 8 threads, and the reduced router's of
2026-12-21 spent 12 minutes 23 seconds at 5 threads (``runs/router-noise.md``).

Noise file
~~~~~~~~~~

The noise file is tab-separated. It begins with a line that names the run, then the exact header and
one row for each view and analysis:

::

   # run: runs/router-noise.md
   view	analysis	endpoint_shift_ps	wns_shift_ps	tns_shift_ps
   func/slow	max	4.98	0.06	0.00

A view is ``MODE/CORNER``, with the mode names and the names of the configuration's slow and fast
corners, so a configuration whose corners are ``SS`` and ``FF`` needs rows such as ``func/SS``. Every
shift is zero or more, and both analyses of every such view must be there. The tool skips comment
lines, but ``scripts/compare_bars.tcl`` refuses a file whose first line names no run. That line must
either begin with ``# run:`` followed by some text, or be a comment that holds the path of a run record,
``runs/NAME.md``. ``noise_shift.tcl`` writes ``# reroute noise of RUN NAME, by ...``, so its RUN NAME
must hold such a path, as the router's targets give ``the full router start (runs/router-noise.md)``.
Otherwise the first line is written by hand. The bar comparison looks the figures up under the view
names of the slack tables, which always use ``slow`` and ``fast``.

Checking the reroute
~~~~~~~~~~~~~~~~~~~~

A reroute that rebuilds exactly the start's wires measures no noise at all. Before the figures are
used, we compare sign-off's ``wire_length_um`` and ``vias`` in the routing check of the two runs'
``report.json``, or the NETS sections of the two DEFs:

::

   diff <(sed -n '/^NETS/,/^END NETS/p' START.def) <(sed -n '/^NETS/,/^END NETS/p' NOISE_DIR/final.def)

On the small block the reroute gave the start's NETS section unchanged (893.465 um of wire and 2,843
vias in both runs) in two reroutes, and every figure of its noise file came out 0.00 ps
(hand run at commit b30a899). Such a file allows no loss at any endpoint after a reroute and no change
of WNS or TNS, while the ECO route of a batch also moves wires that no move touched. Phase 1 can then
keep no batch on that block. This is a known limit, with no remedy yet. On the small block the one batch
of 10 removals failed because endpoints that no move reached lost up to 0.42 ps.

Running the tool
----------------

::

   tool/recover_leakage -config BLOCK.cfg -out DIR [-rounds N] [-threads N] [-phases {1 2 3}] [-keep_work]

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Option
     - Effect
   * - ``-config FILE``
     - the block's configuration (required)
   * - ``-out DIR``
     - the result folder (required). Earlier results in it are deleted once the command line has been
       read, even when the configuration or the design then turns out to be bad input.
   * - ``-rounds N``
     - the most phase 1 reroute rounds, instead of the configuration's ``rounds``. ``-rounds 0`` skips
       phase 1.
   * - ``-threads N``
     - passed to every OpenROAD process as ``-threads N``. The default is every core of the machine.
   * - ``-phases LIST``
     - the phases to run, a list of 1, 2 and 3. Without 2 the kept database passes through unchanged.
       Without 3 there is no final check and no ``summary.txt``, and the parasitics come from a plain
       extraction of the result.
   * - ``-keep_work``
     - keeps ``DIR/work``, with a folder per step holding its log, batch, verdict and slack tables.
       Without it the folder is removed at the end of a finished run. It stays after an internal
       failure and is removed after bad input.

Several runs can share a machine. The start and final steps check the whole die's routing and the
route step routes, and these three hold the most memory (a route step about 15 GB on the full router at
12 threads). Runs side by side should therefore name the same lock files in the environment variable
``RL_STEP_SLOTS``, a list of paths. Each of those steps then waits for a free file and holds it while it
runs, so no more of them run at once than the list has files. The wait is printed, and it is left out of
the step's seconds in ``steps.tsv``. ``make release`` runs its three full-size passes this way with two
files.

Phase 1 stops early when no batch can be formed or the queue runs empty. Each round after the first
takes its batch from the queue without screening again. The router's configuration allows three
rounds, and CI runs one. Every round that a full-size run adds costs about 34 minutes at the rate of
the run below (specification, section Run time).

The tool prints nothing while it runs, and ``DIR/work`` is where a run can be followed, since it exists
until the end of every run. ``work/steps.tsv`` gains a line with the step's folder and name, its seconds,
its exit code and its peak resident memory in MB as each step ends. Each step writes its OpenROAD output to ``work/FOLDER/STEP.log``:
``work/start/start.log``, then ``evaluate.log``, ``route.log``, ``extract.log`` and ``judge.log`` in
``work/round1`` and on, ``work/vt/vt.log`` and ``work/final/final.log``. The evaluate step prints how many
candidates it found and screened, and the vt step prints each batch and repair round, so ``tail -f`` on
the newest log shows where a step stands. A step's ``status.tcl`` appears when it ends. At the end of a
run, every step's log, ``status.tcl``, result file and verdict and ``steps.tsv`` are copied to ``DIR/logs`` as
``FOLDER.NAME`` (``round1.route.log``, ``vt.status.tcl``), so they outlive the work folder.

A finished run leaves these files in ``DIR``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``changes.tcl``
     - the kept changes in order, headed by the start's fingerprint, for ``replay_changes``
   * - ``final.odb``, ``final.def``, ``final.v``
     - the edited block, written before its last extraction
   * - ``parasitics/CORNER.spef``
     - the last extraction
   * - ``candidates.tsv``
     - every candidate with its move, outcome and reason
   * - ``summary.txt``
     - the before-and-after figures and the time of every step
   * - ``logs/``
     - every step's log and ``status.tcl``, and ``steps.tsv``

The tool's own phase 3 check is not the release judgement. The result is signed off in a fresh process
and compared with the start's sign-off run, with the noise file as the only tolerance (specification,
section Release bars). ``make router-recover`` runs this for the router (``mk/recover.mk`` and
``mk/bars.mk``), and for another block the commands are these:

::

   signoff run BLOCK.toml -D final=DIR/final --only timing,layout,equiv --out RESULT_RUN
   tclsh scripts/flow/signoff_slacks.tcl START_RUN START_SLACKS.tsv
   tclsh scripts/flow/signoff_slacks.tcl RESULT_RUN RESULT_SLACKS.tsv
   tclsh scripts/compare_bars.tcl -start START_RUN -result RESULT_RUN \
       -start_slacks START_SLACKS.tsv -result_slacks RESULT_SLACKS.tsv \
       -noise NOISE.tsv -corners "slow SS fast FF"

``START_RUN`` is the start's sign-off run of the noise measurement. Sign-off's exit code 1 does not stop
the sequence, and exit code 2 does. ``signoff_slacks.tcl`` copies sign-off's own endpoint slacks at SS
and FF into the tool's table format, with the corners named ``slow`` and ``fast``. ``-corners "slow SS
fast FF"`` maps those names back to sign-off's, so that each table's worst slack can be held to
sign-off's figure within 0.01 ps. It also limits the judged views to SS and FF, and sign-off's TT slacks
are printed as notes. Without it the script looks for sign-off figures named after ``slow`` and
``fast`` and stops.

Bar 1 takes the leakage from the power table of both sign-off runs (``power/instances.tsv``), so both
need the power check. ``-start_leakage`` and ``-result_leakage`` are read only when a run has no power
table. ``mk/recover.mk`` passes the table that ``scripts/flow/leakage_summary.tcl`` writes from the
start's sign-off in ``make router-start-signoff``, but that table gives leakage by Vt flavour, in a form
that ``compare_bars.tcl`` does not read, so it cannot stand in for a missing power check.

Cost
~~~~

The table gives the time of every step in two recorded runs, each on a machine shared with other runs.
The full router (37,075 cells) ran with its default three reroute rounds and 12 threads in the
release run's fourth attempt (``runs/release.md``), beside the reduced router's chain. The reduced
router ran with ``-rounds 1 -threads 10`` in the clean-clone CI run at commit 2f8d02e
(``runs/recover-reduced.md``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Full router (s)
     - Reduced router (s)
   * - start: load, checks, own extraction, every scene timed
     - 257
     - 59
   * - evaluate: reload, candidates, screening, batch choice, per round
     - 159, 150, 143
     - 38
   * - route, per round
     - 610, 507, 474
     - 103
   * - extract, per round
     - 14, 13, 11
     - 1
   * - judge, per round
     - 152, 123, 101
     - 28
   * - vt
     - 3,800
     - 454
   * - final
     - 226
     - 43
   * - total
     - 6,741
     - 727

A round's route costs about the same whatever the batch's size (48, 7 and 1 moves in the full
router's three rounds), because the router's pin access and first passes visit the whole die. The
Vt phase's one-at-a-time pass makes at most ``vt_trials`` trials, by default as many as fit in
3,000 s at the trial cost measured on the full router, so its result does not follow the machine's
speed and load. In the release run, before the pass had that budget, it ran until the time left in
``total_minutes`` and tried 7,303 of 18,262 waiting swaps in its 46 minutes, keeping 4,217. On the
full router the default budget is 7,856 trials. A smaller block's budget is larger than its waiting
swaps (the reduced router's pass tried all 1,770). Raise ``vt_trials`` to let the pass try more.

Each step's peak memory is on its line of ``summary.txt`` and in ``work/steps.tsv``. On the reduced
router with one round the start and final steps need about 4.1 GB, a route step 3.4 GB and the other
steps 1.4 GB at most (``runs/tool-memory.md``, 4 threads). The router's DRC check is run in parts of
the die, because one check of the whole full router took 36 GB. At full size a route step is then
bounded by its own detailed route, about 15 GB with 12 threads as in the flow, and the start and final
steps should need 6 to 9 GB, an estimate that no full-size run has confirmed yet. The Vt step needed
about 3 GB there in the release run.


Reading the results
-------------------

summary.txt
~~~~~~~~~~~

``summary.txt`` has one figure or group per line after a fixed label, so that a script can read it.
It is written by phase 3 and holds the tool's own figures, not sign-off's. A line that broke the
phase 3 rule ends in ``FAIL``, and the run then exits with code 1.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Line
     - Content
   * - ``design``, ``start_fingerprint``
     - the block and the fingerprint of its start database
   * - ``leakage_start_nw``, ``leakage_final_nw``, ``leakage_saving_pct``
     - standard-cell leakage at the typical corner by the tool's timer, macros left out
   * - ``std_cell_area_start_um2``, ``std_cell_area_final_um2``
     - standard-cell area, without macros, taps, fill and decap. Fails if it grew.
   * - ``view V A wns_start_ps ... failing_final N``
     - one line per view and analysis with the worst slack, TNS and failing endpoint count at the
       start and in the result. Fails if the result breaks the batch rule against the start, with the
       noise allowed (specification, section Acceptance rule).
   * - ``max_transition_start N final N``, likewise ``max_capacitance``, ``max_fanout``
     - pins that violate the limit in some view. Fails if a pin gained a violation or got worse, or if
       the count rose.
   * - ``router_drc_start N final N``
     - markers of the tool's own router DRC check. Fails if the count rose.
   * - ``check_placement``
     - ``clean``, or the number of report lines, which fails
   * - ``moves vt N downsize N remove N``
     - kept moves by kind
   * - ``rounds N  backed_out N  router_stops N``
     - reroute rounds run, moves dropped as ``backed_out``, and router stops with DRT-1231. A failed
       batch on which no move was blamed adds nothing to ``backed_out`` (see below).
   * - ``step NAME SECONDS peak_mb N``
     - one line per step process, in order, with the process's peak resident memory in MB
   * - ``peak_mb N``
     - the largest step peak, which is what the run needs of the machine
   * - ``total_seconds``
     - the whole run
   * - ``note TEXT``
     - for example the number of instances with variants that were never considered because a phase
       was left out

Each round's own verdict is in ``work/roundN/verdict.tcl``, which ``-keep_work`` keeps. It sets
``verdict`` (``pass`` or ``fail``), the number of ``failures`` and the first ten of them as
``first_failures``, ``blamed`` (each blamed move's position in the batch with its reason), ``requeued``
and ``electrical_noise``. Only blamed moves count as ``backed_out``, and the moves of a failed batch that
no failure was blamed on go back to the queue. After the last round they become ``round_limit``, so
``rounds 1 backed_out 0`` can hide a failed batch. On the small block the one batch of 10 removals
failed with 55 failures, ``blamed {}`` and ``requeued 10``, and the summary read ``rounds 1
backed_out 0`` (hand run at commit b30a899).

The ``view`` lines are the tool's own timing, with the configuration's derates (5% early and late on
cells and nets, and 10% on single-view instances, by default) in every view. An SDC derate that is
weaker is raised to them. Sign-off applies only what the SDC sets, so for an SDC without derates the
two differ, and sign-off's sdc check fails. The small block's SDCs set none, and sign-off gave func/SS
a setup WNS of 14.6 ps where the tool gave func/slow -13.55 ps (hand run at commit b30a899).

The tool's leakage and marker counts are not sign-off's. On the full router the tool gave 64,777.2 nW
before and 50,362.0 nW after (22.25%), where sign-off measured 68,026.6 and 53,407.6 nW (21.49%), in
the run at commit 3b202cb. Its own check counted 310 router markers on the full start, where
sign-off's routing check found none (``runs/recover-full.md``). The bars use sign-off's figures.

candidates.tsv
~~~~~~~~~~~~~~

``candidates.tsv`` is tab-separated with a header. Every instance with signal pins appears at least
once in a run with phase 3, and an instance appears once for each move that was considered for it,
so a buffer can have a rejected ``remove`` row and a kept ``vt`` row.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Column
     - Content
   * - ``instance``
     - the instance name
   * - ``master``
     - its master at the start
   * - ``move``
     - ``vt``, ``downsize``, ``remove``, or ``none`` for an instance left out before any move
   * - ``target``
     - the new master of a ``vt`` or ``downsize`` move, else ``-``. For a kept Vt swap it is the variant
       kept, which need not be the least leaky one.
   * - ``outcome``
     - ``kept``, ``rejected`` or ``untouched``
   * - ``reason``
     - one code of the table below
   * - ``view``
     - the view that decided, as ``MODE/CORNER``. A phase 1 limit failure gives the corner only, and
       ``-`` means no single view.
   * - ``slack_ps``
     - the slack that decided, in ps with two decimals. It is the failing endpoint's slack, or the
       worst slack through the cell where the move was refused before any trial. Otherwise ``-``.
   * - ``saving_nw``
     - typical-corner leakage that the move saved, or would have saved, in nW. ``-`` for untouched
       rows.

.. list-table::
   :header-rows: 1
   :widths: 10 17 38 35

   * - Outcome
     - Reason
     - Meaning
     - What the block owner can do
   * - kept
     - ``applied``
     - the move is in the result
     -
   * - untouched
     - ``clock_network``
     - the cell lies on a path from a clock source to a register or macro clock pin in some mode, with
       case analysis lifted, or is a dummy load on a clock net. A generated clock adds its divider
       register, the cells between the divider and the clock's source, and every load of the nets
       between them.
     - nothing. Check the SDC's clock sources if a data cell shows up here.
   * - untouched
     - ``synchronizer``
     - a flop that captures data from an asynchronous clock or an unclocked input port, or whose
       asynchronous set or reset comes from an input port or an asynchronous clock, every flop chained
       behind it through single-input cells, and the cells between them. Clocks are asynchronous when
       the SDC says so (``set_clock_groups -asynchronous``) or when they come from different sources.
       A clock and the clocks generated from it are synchronous.
     - give every synchronous input port an input delay on the capturing clock (or on a virtual
       clock of the same period and waveform), since a port without one counts as asynchronous. A
       flop whose set or reset is driven from an input port, through any logic, is always kept.
   * - untouched
     - ``dont_touch``
     - the database's dont_touch flag on the instance or on a net that it connects to
     - clear the flag in the flow if the protection is not meant
   * - untouched
     - ``keep_list``
     - matched by ``keep_instances``, or connected to a net of ``keep_nets``
     - narrow the patterns
   * - untouched
     - ``port_buffer``
     - the cell drives an output port or loads an input port
     - nothing, sign-off wants a buffer at each port
   * - untouched
     - ``port_reference``
     - the cell is on the clock nets that lead to a register from which the SDC sets port delays
       (specification, section Operation)
     - nothing. It occurs only with port delays set from a reference register, such as those of
       sign-off's ``at_mean_arrival``.
   * - untouched
     - ``physical``
     - a tie cell, tap, fill, decap or other cell without logic
     -
   * - untouched
     - ``macro``
     - a macro (LEF class BLOCK)
     -
   * - untouched
     - ``no_variant``
     - no less leaky Vt variant and no smaller drive that the tool may choose. That is the case for a
       cell already at its least leaky flavour and smallest drive, for a target on the don't-use list,
       for a flavour whose LEF or typical Liberty is not given, and where the only less leaky variant
       is one of the kit's RVT XOR2, XNOR2 and half adder cells, whose fast Liberty has other timing
       arcs than the slow one.
     - check that every flavour's Liberty (in every corner) and LEF are given, since a missing LEF
       gives no warning, and that the don't-use patterns are not wider than the flow's
   * - rejected
     - ``timing``
     - an endpoint would fall below its reference slack, or one that met at the start would fail. In
       phase 2 also a candidate left for want of slack through it before any trial.
     - nothing directly. An endpoint may fall only to the floor, which lies ``estimate_error`` plus the
       endpoint noise above the start's worst slack, so an ``estimate_error`` larger than measured
       costs moves.
   * - rejected
     - ``sram_path``
     - the move would lower hold slack at an SRAM input pin or on a path from an SRAM output, or
       remove a cell in such a path's cone
     - nothing. Set ``sram_masters`` if a macro is taken for an SRAM by mistake.
   * - rejected
     - ``electrical``
     - a pin would gain a slew, capacitance or fanout violation or get worse, or the design's count of
       violations would rise
     - repair the start's limit violations in the flow, which leaves more room
   * - rejected
     - ``backed_out``
     - the move was in a rerouted batch that failed, and its rerouted nets lie upstream of a failing
       endpoint or of a new limit violation
     - nothing. The ``first_failures`` of ``work/roundN/verdict.tcl`` show what failed.
   * - rejected
     - ``round_limit``
     - the move still waited when the last reroute round ended. This includes the moves of a failed
       batch that no failure was blamed on.
     - allow more rounds, at about 34 minutes each at full size. ``work/roundN/verdict.tcl`` shows
       whether the moves came from a failed batch.
   * - rejected
     - ``screening_budget``
     - the move was never screened because ``screening_minutes`` ran out first
     - raise ``screening_minutes``
   * - rejected
     - ``placement``
     - a downsize in a batch that legalization or ``check_placement`` refused
     -
   * - rejected
     - ``drc``
     - the moved cell lies within 5 um of a new router DRC marker
     -
   * - rejected
     - ``superseded``
     - the instance was removed by another move first
     -
   * - rejected
     - ``port_reference``
     - a Vt swap of a clocked cell that moved the register from which sign-off sets the port budgets,
       so that a port path failed. Repair takes such swaps back one at a time, the moved clock's
       first, until every moved budget passes, and a one-at-a-time trial is refused for the same cause.
     - nothing
   * - rejected
     - ``batch_margin``
     - the move would reroute a net on a path to an endpoint with less room under the batch rule than
       the reroute noise and the estimate error, or beside a net of such a path, whose coupling it
       would change, or near the path of an endpoint that a failed round
       showed sensitive, or its estimate leaves an endpoint too close to its batch bound
     - nothing. A start with more slack at its near-critical endpoints leaves more moves.
   * - rejected
     - ``time_budget``
     - the next reroute round did not fit in ``total_minutes`` with the Vt phase and the final step
     - raise ``total_minutes``
   * - rejected
     - ``timing_estimate``
     - a Vt swap that the one-at-a-time pass refused without a trial, because its estimated delay cost
       times 1.5 exceeds the room above the floor at an endpoint that the cell reaches. The view and
       slack are that endpoint's.
     - nothing. The room follows the floor, as for ``timing``.
   * - rejected
     - ``trial_budget``
     - a Vt swap still waiting when the one-at-a-time pass had made ``vt_trials`` trials. The view
       and slack are those of its batch verdict.
     - raise ``vt_trials``, which adds run time at about 10 us per trial and standard cell
   * - rejected
     - ``time_guard``
     - a Vt swap still waiting when the one-at-a-time pass reached its time guard, which happens only on
       a machine far slower than expected. The log has a warning and the summary a note.
     - raise ``total_minutes`` or run on a less loaded machine

The ``saving_nw`` of a row is the difference between the two masters' leakage for a lone instance
with every input at a duty of 0.5, which is the figure that ranks the moves. The summary's leakage is
the timer's figure for each instance at its own pin duties (the workload's, given ``activity``). The
savings of the kept rows therefore do not add up to the summary's difference. On the small block they
summed to 190.8 nW against a difference of 196.2 nW (hand run at commit b30a899).

Replay after a netlist drop
---------------------------

::

   tool/replay_changes -config BLOCK.cfg -changes DIR/changes.tcl -out DIR2 [-threads N]

``replay_changes`` applies a change list to the database named by the configuration. Before it applies
anything it computes that database's fingerprint, a SHA-256 hash of every instance with its master,
placement and connections and of the die area, and checks it against the list's first line. The
configuration's database and netlist are checked as in a tool run, and so is every command. Its
instance must exist with the expected master, a new master must be of the same family, off the
don't-use list and no larger (and share the layout in a Vt batch), and a removed buffer must still sit
between the two nets that the list names. A mismatch of any kind stops the replay with exit code 2 and
one message in ``DIR2/error.txt``, before anything is applied. Otherwise the changes are applied batch
by batch with the same legalization and ECO route as the tool's, and ``final.odb``, ``final.def``,
``final.v``, ``replay.log`` and the step's ``work`` folder are written to ``DIR2``. Replay neither
extracts nor times the result. The router is not deterministic, so the replayed routing can differ from
the tool's and the result must be signed off again.

A netlist drop changes the start, so its fingerprint changes too, and the old change list is refused
with a message that names both fingerprints and, where there is one, the first command that no
longer fits. A change list
therefore serves only the database that it was made on.

After a drop the block owner starts again from the new layout, in three steps:

1. Build the new start with the frozen flow, sign it off in a fresh process, and record its figures
   (``scripts/flow/start_figures.tcl write``).
2. Measure the new start's reroute noise and write a noise file of its own. The old noise file was
   measured on another layout, and a rebuilt placement and routing can couple differently, so the
   old figures are no tolerance for the new start.
3. Run the tool on the new start with the block's configuration, with only its paths changed, and
   check every ``keep_instances`` and ``keep_nets`` pattern against the new netlist first. Resynthesis
   renames most instances, and a pattern that matches nothing stops the run (exit code 2).

Exit codes
----------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Code
     - ``recover_leakage``
     - ``replay_changes``
   * - 0
     - success. Every output is written, and phase 3 (if run) found no rule broken.
     - success, and the replayed block is written
   * - 1
     - an internal failure, with the message in ``DIR/error.txt`` and ``DIR/work`` kept. Also a run
       whose phase 3 found a rule broken, with every output written and ``FAIL`` marks in
       ``summary.txt``.
     - an internal failure, such as a batch that fails to route on replay, with ``DIR2/error.txt``
   * - 2
     - bad or unsupported input, found before any step edits the design. Nothing but ``error.txt``,
       with one message, is written to ``DIR``.
     - bad input, or a change list that does not match the database, with ``DIR2/error.txt`` alone.
       A wrong command line only prints the usage.

What the tool does not do
-------------------------

The tool never upsizes and never adds a cell with signal pins. It leaves alone the clock network,
synchronizers, dont_touch and keep-list objects, port buffers, the cells on the clock nets of port
reference registers, tie cells, taps, fill, decap and macros (specification, section Untouched
instances). Phase 1 also leaves every cell with a pin on a clock net to the Vt phase, and gives no
register (any sequential cell) a drive change, so registers can change Vt but are never downsized. The
tool does not repair anything. An endpoint, limit violation or router marker that fails at the start is
carried over and may get no worse, and no setup, hold, slew or capacitance violation is fixed. No trial
may lower hold slack at an SRAM input pin or on a path from an SRAM output.

The known issues in the README add these limits:

* Phase 1 keeps few moves. Moves whose rerouted nets reach an SRAM hold endpoint, or a path to an
  endpoint within the reroute noise of its bound, are kept out of batches, and on the reduced router
  three rounds kept 19 moves. Each full-size round costs about half an hour of detailed routing
  whatever its size, because the router's pin access and first passes visit the whole die.
* The block's reroute noise is measured by rerouting every net of the start. On a block where that
  reroute rebuilds exactly the same wires, as on the small test block, the noise is zero and no batch
  can be kept.
* Only the slow and fast corners are guarded. The typical corner is timed by sign-off but not by the
  tool.
* The tool's timing of port paths differs from sign-off's, by up to 5.6 ps on the reduced router's
  start at commit b685bb2. Internal endpoints agree within 0.005 ps.
* At screening the fanout limit is checked only on the nets near a move, because OpenSTA's fanout
  violation count crashes. The judge and phase 3 check it at every pin.
* The retry after a DRT-1231 router stop has been exercised only in a simulated case.
* The synchronizer rule protects more flops than it must, such as read-side FIFO flops that capture
  the other domain's data through logic.
* A full-size run has used one reroute round only. Three rounds have not been run.

Runs on the small block showed two more:

* On a block whose noise run measured 0.00 ps everywhere, phase 1 can keep no batch (see `Checking the
  reroute`_).
* A run that keeps no move can still fail phase 3 by 0.01 ps of TNS in a view with no TNS noise. The
  start's TNS is summed from its slack table, which held two decimals then and holds four now, and
  the result's from the timer's own figures. On the small block, ``-rounds 0 -phases 3`` ended with exit code 1 on
  bringup/slow hold TNS, -400.97 ps at the start and -400.98 ps in the result. The three failing
  endpoints had the same slacks in both tables, and the two extractions differed only in their date
  line (hand run at commit 5429156).
