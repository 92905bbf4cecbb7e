Release run of 1.1
==================

``make -j3 THREADS=4 signoff``, without ``--record``, ran once from a fresh clone of
0424f66 with an empty ``build/`` (8 threads for detailed routing, for the ECO stage's
routing and for the ECO of release 1.1), 09:55 to 15:08 UTC (5 h 13 min), and ended with status
0. ``signoff run signoff/sse_eco1.toml --release`` was started on that build with a folder
of its own at 14:30, beside the sign-off and own checks of the ECO block in the first
command, and was killed for memory; run again alone on the same build the same day, 15:30
to 16:04, it passed (below). The
commit holds the frozen RTL 00aad90, the release 1.0.1 block's scripts unchanged, and the
release 1.1 patches, ECO scripts and configuration ``sse_eco1`` with the figures recorded
from trial 4's block (run record "Release 1.1: sign-off of the trial ECO block").

Release block
-------------

The stages ran as in release 1.0.1 (platform 09:55, synthesis to 09:58, placement to 10:15,
clock tree to 10:26, global route to 10:51, detailed route to 12:23, ECO stage to 13:11,
final to 13:16, GDS 13:17). Every database is equal byte for byte to that of the release
run of 1.0.1 (run record "Release run of 1.0.1"):

.. code-block:: text

   a0b8ffedf42cb1f946aba5f0e88aa3eeaaac15a620a52ce0669715b27d9a269b  4_place.odb
   dd9479578e0b1b818eb93f30c8dda31493eb587f3bf20ed40aeb4651ffd40ea0  5_cts.odb
   cf224252fcad6f63aa89d99e5bdc528a6afaea373d595fce9ad11109540b5037  5_grt.odb
   66e6f4e45421e5acaaf00d281681a8d6586ea6e521b8e2e84730fc9fa8cc45d7  6_route.odb
   add04ae6bc644c4dad0b2cf3f48296f701ee4f3a37d307b63e462aeedc1b398b  6_eco.odb
   add04ae6bc644c4dad0b2cf3f48296f701ee4f3a37d307b63e462aeedc1b398b  6_final.odb
   d36e195c27cd28bb80d59c8a14a0ee3511981e276016b3365ac54460c58bbc08  6_final.v

``6_final.spef`` and ``6_final.gds`` differ from that run's files; the SPEF and the stream
were not compared beyond their SHA-256 here (the stream of the ECO block differs from an
earlier build of it only in the date fields of its headers, run record "Release 1.1:
sign-off of the trial ECO block").

The release block's sign-off and own checks, 13:17 to 14:04, beside the ECO block's build:

.. code-block:: text

   SIGNOFF PASS sse: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock, rebuilt, record (each figure within the bar of runs/signoff.csv)
   figures: synth_cells=59819 cell_area_um2=9786.1 wire_length_um=6.055e+05 power_mw=180.1
            setup_slack_ns=0.009839 hold_slack_ns=0.003738 excepted_endpoints=4398
   xcheck rtl / build/sse/1_synth.v / build/sse/6_final.v unknown_outputs 0 of 7 PASS
   scan_shift failing_chains 0 of 16 bits_checked 3208 PASS
   latency_check PASS   (three times)
   vt_mix slvt_pct 0.5 limit 25 PASS
   grid_share M6_pct 15.5 M7_pct 12.4 limit 30 PASS
   gds_layers shapes 0 (M8 0 M9 0 V7 0 V8 0) limit 0 PASS
   pin_order pins 1242 wrong_edge 0 out_of_order 0 other 0 PASS
   utilization starting_pct 48.33 final_pct 55.04 target 48 tolerance 1 PASS
   views: PASS 8 views (4 late and early pairs), 1242 ports, tolerance 3 ps
   abstract pins 1244 layers 7 shapes 2355960 uncovered 0 problems 0 PASS
   sdc_readback mode func lines 2870 differ 0 largest_ps 0.000 tolerance_ps 0.01 PASS
   sdc_readback mode shift lines 2900 differ 0 largest_ps 0.000 tolerance_ps 0.01 PASS
   handoff_manifest: 18 files, commit 0424f66, tree clean

The sign-off verdict and figures of ``sse`` are those of release 1.0.1.

ECO block
---------

The ECO block was built from the release block's ``6_final.odb`` beside the release
block's sign-off: patched copy and its synthesis 13:16 to 13:19, ``flow/eco1.tcl`` to
13:17, incremental global route to 13:27, fill, detailed route and end gate to 14:19,
final and GDS to 14:24, views to 14:29. The end gate:

.. code-block:: text

   eco: end setup 3.3 ps at SS, hold 5.2 ps at FF and 9.7 ps at SS, 0 slew and 0
        capacitance violations, 0 router markers
   eco: PASS

Its ``6_final.odb`` has the SHA-256 ``1872396c766e6e1e...``, equal to that of trial 4's
block and of the rehearsal (run record "Release 1.1: sign-off of the trial ECO block").

The ECO block's sign-off and own checks, 14:29 to 15:08; the command then ended with status 0:

.. code-block:: text

   SIGNOFF PASS sse_eco1: 31 passed; not applicable: antenna, levels, faults
   PASS  lock, rebuilt, frozen, goals, record (each figure within the bar of runs/signoff.csv)
   figures: synth_cells=60135 cell_area_um2=9789.3 wire_length_um=6.0667e+05 power_mw=180.1
            setup_slack_ns=0.003251 hold_slack_ns=0.003761 excepted_endpoints=4478
   xcheck rtl / build/sse_eco1/1_synth.v / build/sse_eco1/6_final.v unknown_outputs 0 of 7 PASS
   scan_shift failing_chains 0 of 16 bits_checked 3208 PASS
   latency_check PASS   (three times)
   vt_mix slvt_pct 0.5 limit 25 PASS
   grid_share M6_pct 15.5 M7_pct 12.4 limit 30 PASS
   gds_layers shapes 0 (M8 0 M9 0 V7 0 V8 0) limit 0 PASS
   pin_order pins 1242 wrong_edge 0 out_of_order 0 other 0 PASS
   utilization starting_pct 48.33 final_pct 55.05 target 48 tolerance 1 PASS
   views: PASS 8 views (4 late and early pairs), 1242 ports, tolerance 3 ps
   abstract pins 1244 layers 7 shapes 2359474 uncovered 0 problems 0 PASS
   sdc_readback mode func lines 2869 differ 0 largest_ps 0.000 tolerance_ps 0.01 PASS
   sdc_readback mode shift lines 2900 differ 0 largest_ps 0.000 tolerance_ps 0.01 PASS
   handoff_manifest: 18 files, commit 0424f66, tree clean

``signoff run signoff/sse_eco1.toml --release`` started at 14:30 beside them and was
killed by the kernel's out-of-memory killer at 14:39 (exit status 137, a Python process of
9.8 GB resident; the machine has 48 GB and no swap), after ``lock``, ``rebuilt``,
``design``, ``placement``, ``size``, ``bench``, ``structure``, ``grid``, ``coverage`` and
``equiv`` had passed. Two sign-off runs of this block and its own checks do not fit in
memory side by side: the release run is to be made alone on this build, after the first
command has ended. It was made alone after the first command had ended (next section).

Release run of ``sse_eco1``
---------------------------

``signoff run signoff/sse_eco1.toml --release`` on the same build, in the same clone, with
a folder of its own and nothing else running, 15:30 to 16:04 UTC (34 min), exit status 0:

.. code-block:: text

   signoff 1.6d: sse_eco1 (block, asap7)
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       17 of 17 items passed
   figures: synth_cells=60135 cell_area_um2=9789.3 wire_length_um=6.0667e+05 power_mw=180.1
            setup_slack_ns=0.003251 hold_slack_ns=0.003761 timed_endpoints=49425
            excepted_endpoints=4478
   SIGNOFF PASS sse_eco1: 32 passed; not applicable: antenna, levels

(32 checks passed; the lines above are those named in the run records of the ECO, the
others are design, placement, size, grid, structure, macros, crossings, parasitics,
electrical, corners, power, routing, ir, exceptions, clocks, constrained and sdc.) The
report reads ``release: true`` and names no check not run. The faults:

.. code-block:: text

   eco1_read_not_dropped  caught by bench:run/test=reset_link: BENCH FAIL: 1 errors, after:
                          ERROR 11547700 ns: RETURN_TILE reads 00000000 after a ring reset
                          that met a waiting LOG_DATA read, 43 was written
   eco1_clear_left_out    caught by equiv:registers: 20 of 11224 registers' next states
                          differ from the synthesised netlist: u_compare.u_log.log_count[0],
                          ... and 15 more

The figures equal those of the first command's sign-off of the ECO block and those
recorded in ``runs/signoff.csv``. With this run, release 1.1 is declared on 0424f66.
