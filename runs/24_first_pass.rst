Release 2.0: first full pass
============================

``make -j3 THREADS=4 signoff`` ran on commit ef1bf57 (the gated RTL of b6718b3 with the
flow of trial 4 of the run record "Clock gating trials"), continuing trial 4's build from
its global route. Detailed routing ended with 0 violations. The flow's ECO stage added 14
cells and moved 8 output buffers to their pins, routed to 0 markers, and its end gate then
failed on setup, so the make stopped:

.. code-block:: text

   eco: start setup -9.3 ps at SS, hold -1.2 ps at FF and 2.5 ps at SS, 3 slew and 0 capacitance violations
   eco: end setup -8.2 ps at SS, hold 5.3 ps at FF and 14.5 ps at SS, 0 slew and 0 capacitance violations, 0 router markers
   eco: FAIL, database kept as 6_eco_failed.odb

To see every other check on the gated block, the failed database was copied by hand to
``6_eco.odb`` in that build and ``make -j3 THREADS=4 signoff`` was run again, which made the
final database, stream and views and ran the sign-off command beside the own checks. This
block is not a candidate for release: it carries the setup miss that the end gate found.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF FAIL sse (not signed off): 26 passed; failed: slack, clocks, rebuilt, record;
   not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -8.2 ps at SS in the functional mode, 3 of 24,217 endpoints
       (``u_compare.u_log.log_rd_ack`` to ``u_regs.ring_read_data[24]``, and two paths
       between the fabric accept registers); hold +5.3 ps at FF, +14.5 ps at SS; every
       other item passes
   * - clocks
     - clock slew 83.9 ps at TT against 60 ps on 23 of 11,213 clock pins, the side column
       of the ingress FIFO behind its gate; port skew passes (core 37.4 of 45.5 ps at SS,
       link 14.2 of 50 ps)
   * - rebuilt
     - the committed views are those of release 1.0.1; they are replaced from the release
       block of 2.0
   * - record
     - ``runs/signoff.csv`` holds the figures of release 1.1 and lacks ``cell_power_mw``;
       it is recorded from the 2.0 block before the release run
   * - power, goals
     - 55.93 mW on the workload (goal at most 126.0 mW), 15.49 mW in the standard cells
       (goal at most 24.7 mW); macros 40.43 mW, 27.60 of it fixed figures
   * - equiv, rtl, gatesim, structure, crossings, bench, coverage, mutants
     - pass (gatesim 24 of 24 with the gated clocks; mutants 29 of 30 and 19 of 20)
   * - placement, grid, routing, drc, lvs, ir, electrical, corners, parasitics, sdc,
       constrained, exceptions, size, macros, design, lock
     - pass (IR drop 0.84% VDD and 0.91% VSS)

Own checks
----------

.. code-block:: text

   xcheck rtl / build/sse/1_synth.v / build/sse/6_final.v unknown_outputs 0 of 7 window_ns 1000 PASS
   scan_shift failing_chains 0 of 16 bits_checked 3203 PASS
   latency_check PASS   (RTL, 1_synth.v, 6_final.v)
   vt_mix slvt_pct 0.9 limit 25 PASS
   grid_share M6_pct 15.5 M7_pct 12.4 limit 30 PASS
   gds_layers shapes 0 (M8 0 M9 0 V7 0 V8 0) limit 0 PASS
   pin_order pins 1242 wrong_edge 0 out_of_order 0 other 0 PASS
   utilization starting_pct 47.11 final_pct 55.25 target 48 tolerance 1 PASS
   views: PASS 8 views (4 late and early pairs), 1242 ports, tolerance 3 ps
   abstract pins 1244 layers 7 shapes 2281032 uncovered 0 problems 0 PASS
   idle_power_mw 14.4297 bound 37.03 PASS
   sdc_readback mode func lines 2871 differ 0 / mode shift lines 1576 differ 0 PASS
   handoff_manifest: 18 files, commit ef1bf57, tree clean

Power against release 1.1
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - 1.1
     - this pass
   * - ``power_mw``
     - 180.10
     - 55.93
   * - macros (fixed figures included)
     - 152.67
     - 40.43
   * - clock / sequential / combinational
     - 12.47 / 12.79 / 2.16
     - 7.30 / 5.94 / 2.25
   * - standard cells
     - 27.43
     - 15.49
   * - idle, fixed macro figures not added
     - 148.12
     - 14.43

Summed by ``scripts/power_breakdown.py``, the clock tree draws 7.19 mW (3,025 cells), the
compare slices' flops 1.97 mW, the reorder buffer's macros 5.40 mW and the expect store's
5.94 mW. Hold buffers number 6,465 against 3,542 in release 1.1.

Causes and next steps
---------------------

- The setup miss into ``u_regs.ring_read_data`` runs through the log read select, which
  now also drives the enable of that bank's gate, and through a repair buffer of the
  HB1xp67 delay cell (87 to 99 ps) that the global route repair placed on the wire. The
  path was the binding one of release 1.1 (+3.3 ps). The ECO stage resized nothing.
- The miss between ``front_onehot`` and ``back_onehot`` comes from the extra buffer of
  trial 4, which the two banks do not share on every leaf.
- The clock slew miss is on a gate's output net, which the flow's leaf split (60 um) does
  not treat because its driver is a gate and no buffer.
- Hold buffers nearly doubled. Their paths were not read in this pass.

Not run: the release faults (planted only at a release), the clock table of the
integration notes and the comparison of the views with those of release 1.1.
