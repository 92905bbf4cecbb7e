Releases
========

Release 2.0 (in preparation)
----------------------------

Release 2.0 folds the change of release 1.1 into the RTL and recovers power by clock
gating, with the ports, registers, outline and pin order of release 1.1. The fold is commit
7399e2f (run record "Release 2.0 base: release 1.1 folded into the RTL"). With the fold, the
ECO of release 1.1 left the build of main: the configuration ``sse_eco1`` with its limits,
its views, its two faults, its make rules and its steps in the continuous integration. Its
patches and ECO scripts stay in ``eco/``, outside the build, as they were at 0424f66. Main
therefore cannot rebuild release 1.1, which is rebuilt from a clone of its release commit as
given under "Release 1.1", "Rebuilding".
The power breakdown of release 1.1, its idle figure and the savings planned from them are in
the run records "Power breakdown of release 1.1" and "Idle power of release 1.1" and in the
plan, "Power". The gated RTL (b6718b3, frozen since) and the flow through the gates are
judged in the run records "Clock gating trials" and "Release 2.0: first full pass".

The run record "Release 2.0: closure" closed a block of the RTL before the mends below:
with the flow of 8f474ec and the views of 8bdd33b, ``make -j3 THREADS=4
SIGNOFF_FLAGS=--record signoff`` gave ``SIGNOFF PASS sse: 29 passed`` with every own
script passing.

Two faults of that RTL were then mended in 34ca508, each with a bench case that fails
before the mend (run record "Release 2.0: head timer, FIFO flush and shift-mode timing").
The head timer now stands still while ``SESSION_ENABLE`` is clear, and each side of a
two-clock FIFO leaves its flush only once it has seen the other side's flush or its answer,
so that a core or link reset with the other clock stopped no longer lets old entries be read
again. The shift mode no longer holds ``scan_en`` at 1, so the registers behind the clock
gates are timed in it, and ``scan_en`` is bounded from the port by one core period. The
closure block therefore no longer stands for main. A new layout of the mended RTL, with an
ECO stage that resizes slow clock leaves, sizes ``scan_en``'s buffers to the shift mode's
bound and holds the fabric accept registers' clocks near the mean, was signed off on
fde3961, but a clean build does not give that block: its first ECO round fails on the clock
slew of one clock gate. The ECO stage now repeats its repair on its own result, up to three
rounds, and the block of a clean build passed its third round (run record "Release 2.0: ECO
rounds and the reset of the LOAD flag"). ``make -j3 THREADS=4 SIGNOFF_FLAGS=--record
signoff`` on a clean checkout of d4d063a with that build gave ``SIGNOFF PASS sse: 29
passed`` with every own script passing (setup +12.9 ps, hold +5.1 ps, 56.11 mW, 15.67 mW in
cells); ``views/``, ``runs/signoff.csv`` and the integration notes' "Release 2.0" are of
that block.

Release 2.0 is not yet released. Its release run is ``make -j3 THREADS=4 signoff`` from a
fresh clone of the release commit, with an empty ``build/`` and without ``--record``, and
then ``signoff run signoff/sse.toml --release`` alone on that build, which plants the
release faults: those of release 1.0.1 and the three of the gating
(``gate_reset_term_removed``, ``pipeline_gate_late``, ``macro_write_gate_read_enable``).
Power recovery by resizing and swaps to the R flavour was not run; the breakdown of the
closure block bounds its reach at a few tenths of a milliwatt. The placement stage did not
repeat in one of three runs from the same inputs (one cell's orientation, undone by the
tree stage; run record "Release 2.0: closure", "Repeatability of the placement"), so the
release build's stage databases are compared with those of the build that gave the
committed views and record before its sign-off is trusted to match them.

Release 1.1
-----------

Release 1.1 of ``sse_top`` is commit 0424f66. It adds the ``LOG_CONTROL`` register, through
which the tester empties the fail log within a session while the engine is idle. It also
fixes the fault of releases 1.0 and 1.0.1 in which a ring reset during a stalled
``LOG_DATA`` read makes the block answer the next core request with the old read (known
limits of release 1.0.1 below). The RTL frozen at 00aad90 is not edited. Both changes are
one patch applied to a copy of it, and they are made as one functional ECO, in which a
script edits the routed database of release 1.0.1. The result is signed off as its own
configuration, ``sse_eco1``. The interface specification describes release 1.1 and names
where release 1.0.1 differs.

The run record "Release run of 1.1" (``runs/18_release_1_1.rst``) signs it off: ``make
-j3 THREADS=4 signoff`` from a fresh clone of 0424f66 with an empty ``build/``, without
``--record``, then ``signoff run signoff/sse_eco1.toml --release`` on that build, alone.
Every figure below comes from that run or, where its row says so, from the first whole
sign-off of the ECO block (run record "Release 1.1: sign-off of the trial ECO block"),
whose final database the release run rebuilt byte for byte.

Sign-off
~~~~~~~~

.. code-block:: text

   make signoff:          SIGNOFF PASS sse: 30 passed; not applicable: frozen, antenna, levels, faults
                          SIGNOFF PASS sse_eco1: 31 passed; not applicable: antenna, levels, faults
   signoff run --release: SIGNOFF PASS sse_eco1: 32 passed; not applicable: antenna, levels

The first command rebuilt the block of release 1.0.1 with every stage database and the
final netlist equal by SHA-256 to those of its release run, so ``sse`` keeps its verdict
and figures. ``record`` compared the figures of each configuration with
``runs/signoff.csv``, where those of ``sse_eco1`` were committed from the first whole
sign-off of the ECO block. Both hand-off manifests read ``18 files, commit 0424f66, tree
clean``.

The release run plants the ECO's own faults in copies of the project and its build:

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Caught by
   * - ``eco1_clear_left_out``
     - the ``LOG_CONTROL`` clear cut out of the ECO block's netlist
       (``tests/faults/eco1_clear_left_out.tcl`` on a copy of its final database)
     - ``equiv``: 20 of 11,224 registers differ (``u_compare.u_log.log_count[0]`` and 19 more)
   * - ``eco1_read_not_dropped``
     - the C2 fix reverted in the patched copy (``tests/faults/eco1_read_not_dropped.patch``)
     - ``bench``: ``reset_link`` fails, ``RETURN_TILE reads 00000000 after a ring reset that met a waiting LOG_DATA read, 43 was written``

Rebuilding
~~~~~~~~~~

From a clone of the release commit, with the tools of the README:

.. code-block:: text

   make -j3 THREADS=4 signoff
   signoff run signoff/sse_eco1.toml --release

The first command builds the block of release 1.0.1 to its routed database, then signs it
off beside the ECO block's build (``build/sse_eco1``) and sign-off, runs every own check on
both blocks, and exits 0 only if all pass. It took 5 h 13 min at 4 threads, with 8 for
detailed routing and for the routing of both ECOs. The second command must run alone after
the first has ended: started beside the first command's sign-off of the ECO block, it was
killed for memory (48 GB, no swap). The stages repeat exactly at these thread counts; the
run record lists the SHA-256 of the databases.

Main after the fold of release 2.0 holds neither the patches nor ``signoff/sse_eco1.toml``,
so both commands must run in a clone checked out at 0424f66.

Hand-off contents
~~~~~~~~~~~~~~~~~

``build/handoff_eco1/`` holds the same 18 files as the hand-off of release 1.0.1 (table
below), written from the ECO block's final database. The abstract and the eight timing
models are committed under ``views_eco1/``; the sign-off's ``rebuilt`` item of
``sse_eco1`` compares them with the rebuilt ones, and ``views/`` keeps those of release
1.0.1. The integration notes, "Release 1.1", give what changes for the chip: the register,
the fault fixed, and the ports whose models moved against release 1.0.1's views.

Figures
~~~~~~~

The figures of release 1.0.1 stand unless a row here changes them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0.1
     - Release 1.1
   * - frozen start (ports, pins, pin order, outline, placement, clock tree)
     - unchanged
     - no ECO
     - 0 changes in each (``frozen``, 6 of 6)
   * - ECO size
     - at most 41 cells added and 171 nets rerouted; none removed, resized or moved
     - no ECO
     - 36 cells added, 114 nets rerouted, 0 removed, resized or moved
   * - equivalence
     - every register
     - equal to RTL
     - 11,224 of 11,224 against the patched copy's synthesis, 11,304 of 11,304 against
       the patched RTL
   * - bench, coverage, mutants (patched copy)
     - every run; 90%; mutant limits
     - 12 runs; 934 of 934 lines, 413 of 413 branches
     - 12 runs with the new cases; 938 of 938 lines, 416 of 416 branches; 30 of 30 and 20
       of 20 mutants
   * - setup, core_clk at SS
     - >= 0
     - +9.8 ps
     - +3.3 ps (``u_ring.word[33]`` to ``u_regs.ring_read_data[6]``)
   * - hold at FF, at SS
     - >= 0
     - +3.7 ps, +11.4 ps
     - +3.8 ps, +11.4 ps
   * - port skew at SS, core_clk and link_clk
     - 45.45 ps and 50 ps
     - 40.0 ps and 36.1 ps
     - 40.0 ps and 36.0 ps
   * - synthesized cells, cell area, wire length
     - reported
     - 59,819; 9,786.1 um2; 605,500 um
     - 60,135; 9,789.3 um2; 606,672 um
   * - final utilization
     - 48% starting, within 1%
     - 55.04%
     - 55.05%
   * - LVS nets
     - 0 open
     - 0 of 70,837
     - 0 of 70,873
   * - excepted endpoints (same 13 exceptions)
     - reported
     - 4,398
     - 4,478
   * - hand-off constraints read back
     - 0 lines differ
     - 2,870 (func), 2,900 (shift)
     - 2,869 (func), 2,900 (shift)
   * - timing views against the routed block
     - 3 ps
     - -2.36 ps (SS), -1.87 ps (FF)
     - -2.36 ps (SS), -1.87 ps (FF)
   * - ECO end gate
     - setup and hold met, 0 markers
     - setup +9.8 ps, hold +5.2 ps (FF)
     - setup +3.3 ps, hold +5.2 ps (FF), 0 markers; its hold reason seen failing alone
       (-24.8 ps with the hold uncertainty raised by 30 ps)
   * - release faults
     - each caught
     - 6 of 6
     - 2 of 2 caught

Known limits
~~~~~~~~~~~~

The known limits of release 1.0.1 (below) stand, but for the ring reset fault, which
release 1.1 fixes. These are added:

- Setup at SS has 3.3 ps of margin, against 9.8 ps in release 1.0.1, on a register read
  in the ring's request word that the ``LOG_CONTROL`` decode now also loads.
- The ECO's global-route step judges the margins of paths through new cells and through
  cells whose nets had pins moved. A path that is otherwise unchanged but whose driver
  gained loads is judged only after detailed routing, by the end gate.
- The guide and wire checks inside the ECO steps have been seen failing only when run
  alone on a database of an earlier trial.
- Equivalence of the ECO netlist with the patched copy's synthesis rests on the patch
  keeping the synthesis's memory widening and its choice of register copies (the ECO
  follows one slice's copy by moving 31 gate inputs).
- The same 13 timing exceptions cover 80 more endpoints than in release 1.0.1; those
  endpoints were not read one by one.
- The bench of the release commit passes the default mutant draw, but the draws ``--seed
  3`` and ``--seed 5`` fail the bar of the whole design (22 and 20 of 30), for both
  configurations, on logic that release 1.1 does not change. The bench after the release
  (1bcd9c8) catches 28 and 29 of 30 in them (run record "Mutant draws of other seeds").
- The SPEF and GDS of the rebuilt release 1.0.1 block differ by SHA-256 from those of its
  release run while every database is equal; they were not compared further.

After release 1.1
~~~~~~~~~~~~~~~~~

These changes landed on main after the release commit of 1.1 and before the fold. They
change no RTL, no flow stage and no view, and ``make signoff`` was not run on them.

- The bench has cases for the survivors of the mutant draws ``--seed 3``, ``4`` and ``5``
  (run record "Mutant draws of other seeds"): every slot, tag, tile and group swept where
  the runs drove only some, the ready outputs on the first four edges after a core or ring
  reset release, ring words for other nodes passing unchanged, a timeout that needs bit 14
  of the unload timer, the return FIFO full with its read pointer on a multiple of four,
  and others. On 1bcd9c8 every draw tried passes both bars on both configurations
  (``sse_eco1``: default 30 of 30 and 20 of 20, seed 3 28 and 20, seed 4 30 and 19, seed 5
  29 and 19; ``sse``: default 30 and 20, seed 3 28 and 20, seed 5 29 and 19). Coverage
  stays at 938 of 938 and 934 of 934 lines, the recorded bench figures are unchanged, and
  the bench passes on both blocks' netlists (gatesim 24 of 24 each). Five survivors are
  left that no port shows, each with its reason in the run record. The sign-off proved
  none of them equivalent.
- CI on a fresh clone of 25e6466 with an empty HOME: 8 passed, 0 failed, 15 min 7 s.

This bench, with the model and testbench patches of release 1.1 applied, is the locked
testbench of release 2.0.

Release 1.0.1
-------------

Release 1.0.1 of ``sse_top`` is commit 61b7dac, with the RTL frozen at 00aad90. The run
record "Release run of 1.0.1" (``runs/15_release_1_0_1.rst``) signs it off:
``make -j3 THREADS=4 signoff`` from a fresh clone of 61b7dac with an empty ``build/``,
without ``--record``, then ``signoff run signoff/sse.toml --release`` on that build. It
changes no RTL, no constraint and no layout against release 1.0: it adds an early timing
model beside each late one, judges the early clock-to-output of every output in ``make
check-views``, and shows the project's own checks failing on bad inputs. Every figure
below comes from that run unless its row names another.

Sign-off
~~~~~~~~

.. code-block:: text

   make signoff:          SIGNOFF PASS sse: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run --release: SIGNOFF PASS sse: 31 passed; not applicable: frozen, antenna, levels

``record`` compared the run's 17 recorded figures with ``runs/signoff.csv``, committed by
the release run of 1.0, and each was equal, so that file is this release's record too. The
hand-off manifest reads ``18 files, commit 61b7dac, tree clean``.

The release run plants the project's own faults in copies of the project and its build:

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Caught by
   * - ``head_every_second_cycle``
     - the head loop of ``u_rob`` takes at most every second cycle (patch of the RTL)
     - ``scripts/latency_check.sh``, ``latency_check FAIL``
   * - ``compare_stage_added``
     - one more pipeline stage between the take and the fail flag of ``u_compare`` (patch
       of the RTL)
     - ``scripts/latency_check.sh``, ``latency_check FAIL``
   * - ``scan_chain_cut``
     - chain 0 cut in its middle and one flop of chain 1 bypassed in ``6_final.v``
     - ``make check-scan``, ``failing_chains 2 of 16``
   * - ``committed_view_arc_dropped``
     - the first arc of ``fab_rx_flit[0]`` removed from the committed
       ``views/sse_top_func_ss.lib``
     - the sign-off's ``rebuilt`` item
   * - ``built_view_arc_dropped``
     - the same arc removed from the rebuilt ``build/sse/views/sse_top_func_ss.lib``
     - ``make check-views``, ``fab_rx_flit[0] has hold to core_clk``
   * - ``built_early_view_moved``
     - the first table of the first arc of ``phy_rx_ready`` moved by 6 ps, twice the
       tolerance, in the rebuilt ``build/sse/views/sse_top_func_ff_early.lib``
     - ``make check-views``, ``func_ff_early: phy_rx_ready clock-to-output``

Rebuilding
~~~~~~~~~~

From a clone of the release commit, with the tools of the README:

.. code-block:: text

   make -j3 THREADS=4 signoff
   signoff run signoff/sse.toml --release

The first command builds the block to GDS, the views and the hand-off, runs the sign-off
command and then every own check, and exits 0 only if all pass. It took 4 h 3 min at 4
threads, with 8 for detailed routing and for the ECO stage's routing. The stages repeat
exactly at these thread counts; the run record lists the SHA-256 of the stage databases.
Without ``--record`` the sign-off compares its figures with the committed
``runs/signoff.csv``, and the hand-off manifest names a clean tree. The second command runs
every check again with the faults above and allows nothing open.

The views land in ``build/sse/views/`` (abstract and the eight timing models) and the whole
hand-off in ``build/handoff/`` with its manifest. The abstract and the timing models are
also committed under ``views/``; the sign-off's ``rebuilt`` item compares them with the
rebuilt ones, and ``make update-views`` replaces them after a change of the layout.

Hand-off contents
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/``
     - Contents
     - Committed
   * - ``sse_top.gds``
     - routed layout in the seven-layer map, with the kit's cell layouts; the SRAM macros
       are empty cells of their own names
     - no
   * - ``sse_top.def``
     - routed DEF
     - no
   * - ``sse_top.lef``
     - abstract: outline, 1,244 pins, an obstruction over the whole die on M1 to M7
     - ``views/sse_top.lef``
   * - ``sse_top_func_ss.lib``, ``sse_top_func_ff.lib``
     - late timing models of the functional mode at SS and FF (``read_liberty -max``)
     - ``views/``
   * - ``sse_top_func_ss_early.lib``, ``sse_top_func_ff_early.lib``
     - early timing models of the functional mode at SS and FF (``read_liberty -min``):
       the late model with every clock-to-output table moved to the block's earliest
       arrival
     - ``views/``
   * - ``sse_top_shift_ss.lib``, ``sse_top_shift_ff.lib``
     - late timing models of the shift mode at SS and FF
     - ``views/``
   * - ``sse_top_shift_ss_early.lib``, ``sse_top_shift_ff_early.lib``
     - early timing models of the shift mode at SS and FF
     - ``views/``
   * - ``sse_top.v``
     - final netlist without tap, fill and decap cells and without supply ports
     - no
   * - ``sse_top.spef``
     - parasitics of the routed block, for SS, TT and FF (one set of extraction rules)
     - no
   * - ``sse_top_func.sdc``, ``sse_top_shift.sdc``
     - self-contained constraints of each mode, every figure expanded
     - no (written from ``constraints/``)
   * - ``sse_top_pins.txt``
     - every signal pin with its edge, order, layer and centre
     - no
   * - ``sse_top_scan_chains.txt``
     - the 16 chains with their clock and flops in shift order
     - no
   * - ``platform.tcl``
     - set-up script of the seven-layer platform, runnable on its own
     - ``flow/platform.tcl``
   * - ``sse_top_manifest.txt``
     - commit, tree state, SHA-256 and size of every other file
     - no

The integration notes give each view's use, corners and conditions (how the top reads the
late and the early model, and how it joins the block's parasitics when it times the block
flat), the placement and pin order, power, the clocks at the ports, resets, test pins and
chains.

Figures
~~~~~~~

The release run measured every figure of the table of release 1.0 below again, and each
came out the same. These rows are new or changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release run of 1.0.1
     - Judged by
   * - late timing views against the routed block
     - 3 ps
     - largest -2.36 ps (SS), -1.87 ps (FF)
     - make check-views
   * - early timing views against the routed block's earliest arrival
     - 3 ps
     - largest -2.35 ps (SS), -1.85 ps (FF); early below late by up to 178.54 ps (SS) and
       86.93 ps (FF) in the functional mode, 25.75 ps and 15.76 ps in the shift mode
     - make check-views
   * - committed views
     - equal to the rebuilt ones
     - 9 of 9, 0 entries differ
     - rebuilt
   * - hand-off
     - from the routed block, manifest of a clean commit
     - 18 files, commit 61b7dac, tree clean
     - make handoff
   * - release faults
     - each caught
     - 6 of 6 caught, ``built_early_view_moved`` among them
     - faults

Known limits
~~~~~~~~~~~~

- The three SRAM macros have a typical timing view only, read at every corner with a 10%
  derate. Slack on paths into and out of the macros, the macro clock arrivals, the macro
  power and the IR drop rest on that view and on the static power that the specification
  assumes, and are estimates.
- Hold at FF has 3.7 ps of margin. Flat timing of a block inside a chip can read hold a
  few picoseconds worse than the block alone, so a chip that uses these views for hold
  should also time the block flat (``sse_top.v``, ``sse_top.spef`` and the hand-off
  constraints), with its own nets that cross the block's edge extracted so that they end
  on the block's pins (integration notes, "Timing views").
- The early tables are judged at one load point for each output, the external load of the
  constraints plus the pin's own capacitance. At other loads they follow the late table's
  slope, which the check does not compare with the routed block.
- The models lump the load of each output at its driver. The check of the views allows
  3 ps between a table and the routed block, and the ECO stage keeps every output port
  wire at or below 1 kOhm so that the lumped table stays within it (integration notes,
  "Checking the views").
- The block uses all seven metal layers; no chip routing may cross it.
- The sign-off's DRC runs the kit's deck on a sample of the die's windows (70 of 350 in a
  run) and leaves aside the markers of 15 rules that the kit's own cells break; ASAP7 has
  no LVS deck, so LVS traces the layout's metal and vias to the cells' pins and extracts no
  device.
- Equivalence of RTL and netlists is proved with ``scan_en`` at 0; the scan paths are
  checked by shifting every chain of the final netlist (``make check-scan``).
- Power comes from an activity run without cell delays, so glitch power is left out.
- Continuous integration runs the flow through global placement; the routed block is built
  and judged only by ``make signoff``.
- The placement check of the release commit judges a macro's orientation only against a
  turn, and neither its tracks nor its keep-out; main after the release judges all three
  (README, "Between release 1.0.1 and 1.1"; part of release 1.1).
- A ring reset while a ``LOG_DATA`` read waits for a cycle without a record write leaves
  the read pending in the core domain. The first core request after the reset is answered
  by that old read and is not carried out. The fault shows when a ``LOG_DATA`` read is
  stalled by a record written in every cycle, ``ring_rst_n`` is asserted and released, and
  a core register is then written and read back. The write is lost and the read-back
  returns the old value. Release 1.0 has the same fault, and release 1.1 fixes it.

Release 1.0
-----------

Release 1.0 of ``sse_top`` is commit 9aafe5b, with the RTL frozen at 00aad90. The run
record "Release run" (``runs/13_release_run.rst``) signs it off:
``make -j3 THREADS=4 signoff SIGNOFF_FLAGS=--record`` from a fresh clone of 9aafe5b with
an empty ``build/``, then ``signoff run signoff/sse.toml --release`` on that build. Every
figure below comes from that run unless its row names another.

Sign-off
~~~~~~~~

.. code-block:: text

   make signoff:          SIGNOFF PASS sse: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff run --release: SIGNOFF PASS sse: 31 passed; not applicable: frozen, antenna, levels

The release run plants the project's own faults in copies of the project and its build,
and each turned a passing item into a failing one:

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Caught by
   * - ``head_every_second_cycle``
     - the head loop of ``u_rob`` takes at most every second cycle (patch of the RTL)
     - ``scripts/latency_check.sh``, ``latency_check FAIL``
   * - ``compare_stage_added``
     - one more pipeline stage between the take and the fail flag of ``u_compare`` (patch
       of the RTL)
     - ``scripts/latency_check.sh``, ``latency_check FAIL``
   * - ``scan_chain_cut``
     - chain 0 cut in its middle and one flop of chain 1 bypassed in ``6_final.v``
     - ``make check-scan``, ``failing_chains 2 of 16``
   * - ``committed_view_arc_dropped``
     - the first arc of ``fab_rx_flit[0]`` removed from the committed
       ``views/sse_top_func_ss.lib``
     - the sign-off's ``rebuilt`` item
   * - ``built_view_arc_dropped``
     - the same arc removed from the rebuilt ``build/sse/views/sse_top_func_ss.lib``
     - ``make check-views``, ``fab_rx_flit[0] has hold to core_clk``

Rebuilding
~~~~~~~~~~

From a clone of the release commit, with the tools of the README:

.. code-block:: text

   make -j3 THREADS=4 signoff SIGNOFF_FLAGS=--record
   signoff run signoff/sse.toml --release

The first command builds the block to GDS, the views and the hand-off, runs the sign-off
command and then every own check, and exits 0 only if all pass. It took 4 h 5 min at 4
threads, with 8 for detailed routing and for the ECO stage's routing. The stages repeat
exactly at these thread counts. The second command runs every check again with the faults
above and allows nothing open.

The views land in ``build/sse/views/`` (abstract and the four timing models) and the whole
hand-off in ``build/handoff/`` with its manifest. The abstract and the timing models are
also committed under ``views/``; the sign-off's ``rebuilt`` item compares them with the
rebuilt ones, and ``make update-views`` replaces them after a change of the layout.

Hand-off contents
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/``
     - Contents
     - Committed
   * - ``sse_top.gds``
     - routed layout in the seven-layer map, with the kit's cell layouts; the SRAM macros
       are empty cells of their own names
     - no
   * - ``sse_top.def``
     - routed DEF
     - no
   * - ``sse_top.lef``
     - abstract: outline, 1,244 pins, an obstruction over the whole die on M1 to M7
     - ``views/sse_top.lef``
   * - ``sse_top_func_ss.lib``, ``sse_top_func_ff.lib``
     - timing models of the functional mode at SS and FF
     - ``views/``
   * - ``sse_top_shift_ss.lib``, ``sse_top_shift_ff.lib``
     - timing models of the shift mode at SS and FF
     - ``views/``
   * - ``sse_top.v``
     - final netlist without tap, fill and decap cells and without supply ports
     - no
   * - ``sse_top.spef``
     - parasitics of the routed block, for SS, TT and FF (one set of extraction rules)
     - no
   * - ``sse_top_func.sdc``, ``sse_top_shift.sdc``
     - self-contained constraints of each mode, every figure expanded
     - no (written from ``constraints/``)
   * - ``sse_top_pins.txt``
     - every signal pin with its edge, order, layer and centre
     - no
   * - ``sse_top_scan_chains.txt``
     - the 16 chains with their clock and flops in shift order
     - no
   * - ``platform.tcl``
     - set-up script of the seven-layer platform, runnable on its own
     - ``flow/platform.tcl``
   * - ``sse_top_manifest.txt``
     - commit, tree state, SHA-256 and size of every other file
     - no

The integration notes give each view's use, corners and conditions, the placement and pin
order, power, the clocks at the ports, resets, test pins and chains.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release run
     - Judged by
   * - compare rate, sustained, R = 128
     - at least 950 beats per 1,000 cycles
     - 969
     - goals (bench on RTL)
   * - bench runs, coverage
     - every run passes; 90% lines and branches
     - 12 of 12; 934 of 934 lines, 413 of 413 branches
     - bench, coverage
   * - mutants
     - 85% of all, 70% of control
     - 30 of 30, 20 of 20
     - mutants
   * - bench on the synthesized and final netlists
     - every run
     - 24 of 24
     - gatesim
   * - equivalence
     - RTL, synthesized and final netlist
     - 593 of 593 outputs; every register, 11,224 against the synthesized netlist and 11,304 against the RTL (``scan_en`` at 0)
     - equiv, rtl
   * - setup, core_clk 909 ps at SS
     - at least 0
     - +9.8 ps, func and shift
     - slack
   * - hold, FF and SS
     - at least 0
     - +3.7 ps at FF, +11.4 ps at SS
     - slack
   * - slew, capacitance
     - 0.32 ns; Liberty limits
     - worst 0.301 ns at SS; worst 16.4 fF of 23.04
     - electrical
   * - clock slew
     - 60 ps
     - 36.3 ps at TT
     - clocks
   * - port skew
     - 45.5 ps core, 50 ps link
     - 40.0 ps, 36.1 ps at SS
     - clocks
   * - die area
     - at most 31,745 um2 (goal)
     - 31,744.74 um2 (349.92 x 90.72 um)
     - goals
   * - utilization
     - 48% starting, within 1 point
     - 48.33% starting, 55.04% final
     - make check-util
   * - cells
     - at most 100,000 planned
     - 59,819 synthesized, 69,876 placed, 55,247 logic
     - size
   * - DRC
     - no violation
     - 0 over 258 rules
     - drc
   * - LVS
     - no short or open
     - 0 shorts, 0 of 70,837 nets open
     - lvs
   * - static IR drop
     - 3% per rail
     - 1.53% VDD, 1.54% VSS
     - ir
   * - power in the workload
     - reported
     - 180.1 mW, 152.7 mW of it in the macros
     - power
   * - grid share of M6 and M7
     - at most 30%
     - 15.5%, 12.4%
     - make check-grid
   * - SLVT share
     - at most 25%
     - 0.5%
     - make check-vt
   * - layers above M7
     - none
     - no shape on M8, M9, V7, V8
     - make check-gds, routing
   * - scan
     - 16 chains, at most 1,024 flops each
     - 3,208 bits through all 16 chains of the final netlist
     - make check-scan
   * - fail flag after the take
     - at most 8 core cycles
     - 6 cycles for every take, RTL and both netlists
     - make check-latency
   * - four-state run
     - no control output unknown after reset
     - 0 of 7, RTL and both netlists
     - make check-xprop
   * - pins
     - committed order
     - 1,242 in order
     - make check-pins
   * - timing views against the routed block
     - 3 ps
     - largest -2.36 ps (SS), -1.87 ps (FF)
     - make check-views
   * - committed views
     - equal to the rebuilt ones
     - 5 of 5, 0 entries differ
     - rebuilt
   * - abstract against the routed DEF
     - every pin and obstruction
     - 1,244 pins, 7 layers, none uncovered
     - make check-abstract
   * - hand-off constraints read back
     - 0.01 ps
     - 0 of 2,870 (func) and 0 of 2,900 (shift) lines differ
     - make handoff

Known limits
~~~~~~~~~~~~

- The three SRAM macros have a typical timing view only, read at every corner with a 10%
  derate. Slack on paths into and out of the macros, the macro clock arrivals, the macro
  power and the IR drop rest on that view and on the static power that the specification
  assumes, and are estimates.
- Hold at FF has 3.7 ps of margin. Flat timing of a block inside a chip can read hold a
  few picoseconds worse than the block alone, so a chip that uses these views for hold
  should also time the block flat (``sse_top.v``, ``sse_top.spef`` and the hand-off
  constraints).
- The timing models carry the late clock-to-output only. The block's early
  clock-to-output lies up to 178.5 ps (SS) and 86.9 ps (FF) below the tables in the
  functional mode, so a hold check at the top on paths from the block's outputs must keep
  that margin or time the block flat.
- The models lump the load of each output at its driver. The check of the views allows
  3 ps between a table and the routed block, and the ECO stage keeps every output port
  wire at or below 1 kOhm so that the lumped table stays within it (integration notes,
  "Checking the views").
- The block uses all seven metal layers; no chip routing may cross it.
- The sign-off's DRC runs the kit's deck on a sample of the die's windows (70 of 350 in a
  run) and leaves aside the markers of 15 rules that the kit's own cells break; ASAP7 has
  no LVS deck, so LVS traces the layout's metal and vias to the cells' pins and extracts no
  device.
- Equivalence of RTL and netlists is proved with ``scan_en`` at 0; the scan paths are
  checked by shifting every chain of the final netlist (``make check-scan``).
- Power comes from an activity run without cell delays, so glitch power is left out.
- Continuous integration runs the flow through global placement; the routed block is built
  and judged only by ``make signoff``.
- Not seen failing on a bad input: the ECO stage's end gate as a whole (its port wire part
  reported the four long wires on the parasitics before the repair), the placement check's
  macro cases other than an overlap, and the bench's check of the core reset assertion.
  After the release all three were seen failing (run record "Early timing models"); the
  placement check still cannot see a macro off the grid, inside its halo or mirrored.
- A ring reset during a stalled ``LOG_DATA`` read makes the block answer the next core
  request with the old read and not carry it out (known limits of release 1.0.1).
