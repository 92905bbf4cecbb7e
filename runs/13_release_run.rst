Release run
===========

``make -j3 THREADS=4 signoff SIGNOFF_FLAGS=--record`` ran once, from a fresh clone of
9aafe5b with an empty ``build/`` beside the project's checkout, 8 threads for detailed
routing and for the ECO stage's routing, started at 23:24 UTC. ``signoff run
signoff/sse.toml --release`` then ran on that build. The commit holds the frozen RTL
00aad90 and, against the closing run of a06e1df (``runs/12_closing_run.rst``), the ECO
stage in the chain with the port wire repair, the shift views with the clock gates' SE
taken as don't care, the abstract's obstructions widened to the die, the views committed
under ``views/`` and compared by the sign-off's ``rebuilt`` item, and five release faults.

Port wire repair, tried first
-----------------------------

In the closing run the views read the clock-to-output of ``fab_tx_flit[253]`` 6.7 to
9.3 ps early, against a tolerance of 3 ps. Its extracted net, from the output buffer
``output13015`` (BUFx2 at x = 136.6, y = 81.8 um) to the pin at x = 122.2 um on the north
edge, has 27 resistors in a chain with 2,025 ohm in all and 12.7 fF, routed 83 um round
to a pin 23 um away. The external load of the compared index point was 10.3 fF, and the
difference, 7 to 9 ps, is about 0.4 of the product of resistance and load, the wire delay
that a table lumped at the driver leaves out, less the wire's shielding. Of the 609 output
nets of that block, only four had more than 1 kOhm (median 236 ohm), and every other port
was within the 3 ps in that check.

The ECO stage now moves the driver of every output whose net has more than 1 kOhm in the
extraction that the stage starts from to its pin (clamped into the core), legalizes it
with every other old cell locked, routes its nets again and fails if any output is still
over 1 kOhm after its own extraction (integration notes, "Checking the views"). It was
tried on a copy of the closing run's ``6_route.odb`` and ``6_eco_start.spef`` before the
run (``make eco`` with the databases upstream of the stage marked as up to date, THREADS=4,
8 router threads, 41 minutes):

.. code-block:: text

   eco: start setup 9.8 ps at SS, hold 1.2 ps at FF and 6.2 ps at SS, 0 slew and 0 capacitance violations
   eco: start 4 output port wires over 1000 ohm
   eco: 12 cells added, 0 resized, 4 moved to their pins
   eco: 88 nets to route again
   eco: end setup 9.8 ps at SS, hold 5.2 ps at FF and 9.7 ps at SS, 0 slew and 0 capacitance violations, 0 router markers
   eco:   fab_tx_flit[233] 1000 ohm before, 117 ohm after
   eco:   fab_tx_flit[253] 2025 ohm before, 201 ohm after
   eco:   fab_tx_flit[255] 1131 ohm before, 228 ohm after
   eco:   phy_tx_data[24] 1022 ohm before, 173 ohm after
   eco: PASS

Router markers 307, 12, 9, 0. On that block ``make final views check-views`` gave
``views: PASS 4 views, 1242 ports, tolerance 3 ps`` with the largest difference -2.36 ps
(``phy_tx_data[190]``, 909 ohm), and a whole sign-off run on it passed every check but
``drc`` and ``lvs``, which found no GDS since none had been built; after ``make gds``,
``--only drc,lvs`` passed both. The views of that block were committed under ``views/``
in 9aafe5b. The release faults were tried on copies of that build and of the closing
run's build with ``release`` set to false in a scratch copy of the configuration. The
scan fault expected the text ``failing_chains``, which the clean run prints too, so the
command rejected it; with ``failing_chains 2 of 16`` it and the other four were caught.

Stages
------

The flow repeated the closing run where it was compared: ``5_cts.odb``, ``5_grt.odb`` and
``6_route.odb`` are byte for byte those of run 12, the ECO stage's start parasitics equal
them but for the date line, and ``6_eco.odb`` is byte for byte that of the trial above.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Figures
   * - synthesis
     - 23:28
     - 59,819 cells and 22 macros
   * - placement with scan
     - 23:43
     - as run 12
   * - clock trees
     - 23:54
     - as run 12: setup +10.1 ps, hold +3.1 ps
   * - global route
     - 00:19
     - overflow 0; +25.0 / +10.0 ps after the two repair rounds
   * - detailed route
     - 01:42
     - markers 31604, 6242, 5499, 320, 42, 11, 11, 0
   * - ECO stage
     - 02:20
     - 12 cells added, 4 output buffers moved, 88 nets routed again, markers 307, 12, 9, 0;
       flow extraction setup +9.8 ps at SS, hold +5.2 ps at FF and +9.7 ps at SS; output
       port wires of 1,000 to 2,025 ohm down to 117 to 228 ohm
   * - final, GDS
     - 02:28
     - flow extraction: core_clk setup +11.3 ps at SS, hold +5.2 ps at FF, link_clk +117.7
       ps, ring_clk +5.29 ns
   * - views
     - 02:32
     - four timing models and the abstract, each mode and corner in a session of its own

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sse: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  rebuilt      5 of 5 items passed, 4 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The sign-off command ran from 02:32 to 03:05. Against run 12, ``rebuilt`` now passes (the
committed views equal the rebuilt ones, 0 entries differ in each model) and these figures
moved: hold at FF +1.2 to +3.7 ps (now ``phy_rx_data[144]`` into ``u_ingress``, both
modes), hold at SS +6.1 to +11.4 ps, setup +9.813 to +9.839 ps at SS, worst slew 0.309
to 0.301 ns, placed cells 69,864 to 69,876, wire 605,764 to 605,500 um, 70,825 to 70,837
nets in LVS. Within 0.1 ps: clock slew 36.3 ps, port skew 40.0 ps (core) and 36.0 to 36.1 ps (link).
Unchanged: gatesim 24 of 24, DRC 0 violations over 258 rules, IR drop 1.53% and 1.54%, power 180.1
mW, die 31,744.74 um2 against the outline goal of at most 31,745. ``runs/signoff.csv`` was
written by this run.

Own checks
----------

The own checks ran in the same ``make signoff`` after the sign-off command, 03:05 to 03:29:

.. code-block:: text

   xcheck rtl unknown_outputs 0 of 7 window_ns 1000 PASS
   xcheck build/sse/1_synth.v unknown_outputs 0 of 7 window_ns 1000 PASS
   xcheck build/sse/6_final.v unknown_outputs 0 of 7 window_ns 1000 PASS
   scan_shift failing_chains 0 of 16 bits_checked 3208 PASS
   latency_check PASS   (RTL, 1_synth.v and 6_final.v, 6 cycles for every take)
   vt_mix slvt_pct 0.5 limit 25 PASS
   grid_share M6_pct 15.5 M7_pct 12.4 limit 30 PASS
   gds_layers shapes 0 (M8 0 M9 0 V7 0 V8 0) limit 0 PASS
   pin_order pins 1242 wrong_edge 0 out_of_order 0 other 0 PASS
   utilization starting_pct 48.33 final_pct 55.04 target 48 tolerance 1 PASS
   views: PASS 4 views, 1242 ports, tolerance 3 ps
   abstract pins 1244 layers 7 shapes 2355960 uncovered 0 problems 0 PASS
   sdc_readback mode func lines 2870 differ 0 largest_ps 0.000 tolerance_ps 0.01 PASS
   sdc_readback mode shift lines 2900 differ 0 largest_ps 0.000 tolerance_ps 0.01 PASS
   handoff_manifest: 14 files, commit 9aafe5b, tree dirty
   clock_ports: 1553 clock pins in build/sse/reports/clock_ports_ff.txt

``check-views``, which failed in run 12 on ``fab_tx_flit[253]``, passes: the largest
difference is -2.36 ps at SS and -1.87 ps at FF, on ``phy_tx_data[190]`` (909 ohm of port
wire), and every scan port has an arc in both shift views. The hand-off's platform copy
equalled the flow's platform file for file. The manifest records the tree as dirty because
``--record`` of the same run had rewritten ``runs/signoff.csv`` before the hand-off was
written; no other file differed from the commit. The clock table of ``make clock-ports``
is in the integration notes (Clocks at the ports); it moved by at most 0.3 ps against run 12.

``make signoff`` ended at 03:29:36 without an error from make, that is with status 0,
4 h 5 min after its start. The block is signed off.

Release run
-----------

``signoff run signoff/sse.toml --release --out`` (a folder of its own) on the same build,
03:05 to 03:54, beside the own checks of ``make signoff``:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  faults       5 of 5 items passed, 830 s
           pass committed_view_arc_dropped: caught by rebuilt:views/sse_top_func_ss.lib: 1 entries differ
           pass compare_stage_added: the command exited with 1 and printed 'latency_check FAIL'
           pass head_every_second_cycle: the command exited with 1 and printed 'latency_check FAIL'
           pass scan_chain_cut: the command exited with 2 and printed 'failing_chains 2 of 16'
           pass built_view_arc_dropped: the command exited with 2 and printed 'fab_rx_flit[0] has hold to core_clk'
   PASS  record       17 of 17 items passed
   SIGNOFF PASS sse: 31 passed; not applicable: frozen, antenna, levels

Every figure equalled the record that the first run had written. Exit status 2 of the
two ``make`` commands is make's own status for a failed recipe. Release 1.0 is declared on
9aafe5b.

Checks beside the run
---------------------

- CI (``.ci/run``) on a fresh clone of 9aafe5b with an empty HOME, 23:44 to 23:58 beside
  this run's placement and clock trees and a sign-off run of the trial block: 6 passed,
  0 failed, 14 min 2 s.
- ``make check-own-bad`` on the closing run's build (run 12) with the check scripts of
  3230ce1, which 9aafe5b leaves unchanged: PASS, every own check failing on its bad input.
  It was not run on this build.

Not done
--------

- The ECO stage's end gate as a whole has not been seen failing on a bad input; its port
  wire part reported the four long wires on the parasitics before the repair.
- The placement check's macro cases other than an overlap, and the bench's check of the
  core reset assertion, have not been seen failing on a bad input.
