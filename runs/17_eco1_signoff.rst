Release 1.1: sign-off of the trial ECO block
============================================

The ECO block of trial 4 (run record "Release 1.1 trial ECO") was signed off whole by the
configuration ``sse_eco1``, with ``--record``, and every own check was run on it. The block
lies in a build of the scripts of 16318eb on a copy of the rebuilt release 1.0.1 block
(``build/sse/6_final.odb``, SHA-256 ``add04ae6...``, as in the run record "Release run of
1.0.1"). The figures that the run wrote to ``runs/signoff.csv`` were committed in 0424f66.
This is not the release run: that is ``make signoff`` from a fresh clone with an empty
``build/``, followed by ``signoff run signoff/sse_eco1.toml --release``.

Sign-off command
----------------

``signoff run signoff/sse_eco1.toml --record``, 09:12 to 09:51 (38 min), beside the own
checks below and the fault trial:

.. code-block:: text

   SIGNOFF PASS sse_eco1: 30 passed; not applicable: antenna, levels, faults, record
   PASS  frozen       6 of 6 items passed    (ports, pins, pin_order, outline, placement,
                                              clock_tree: 0 changes each)
   PASS  goals        7 of 7 items passed    (cells_added 36 of at most 41, nets_rerouted
                                              114 of at most 171, cells_removed, _resized,
                                              _moved 0 of at most 0, die 31745 um2,
                                              969 beats per 1,000 cycles)
   PASS  equiv        6 of 6 items passed    (11224 of 11224 registers against the synthesis
                                              of the patched copy)
   PASS  rtl          6 of 6 items passed    (11304 of 11304 registers against the patched RTL)
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed    (938 of 938 lines, 416 of 416 branches)
   PASS  mutants      2 of 2 items passed    (30 of 30, 20 of 20)
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed    (258 rules, 0 violations)
   PASS  lvs          7 of 7 items passed    (0 shorts, 0 of 70,873 nets open)
   PASS  rebuilt      9 of 9 items passed    (views_eco1/ equal to the rebuilt views)
   figures: synth_cells=60135 cell_area_um2=9789.3 wire_length_um=6.0667e+05 power_mw=180.1
            setup_slack_ns=0.003251 hold_slack_ns=0.003761 timed_endpoints=49425
            excepted_endpoints=4478

Against the release 1.0.1 block (run record "Release run of 1.0.1"):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1
     - ECO block
   * - setup, SS (func and shift)
     - +9.8 ps
     - +3.3 ps, ``u_ring.word[33]`` to ``u_regs.ring_read_data[6]``
   * - hold, FF
     - +3.7 ps (``phy_rx_data[144]``)
     - +3.8 ps (``phy_rx_data[144]``)
   * - hold, SS
     - +11.4 ps
     - +11.4 ps (``phy_rx_data[251]``)
   * - port skew, core_clk at SS (limit 45.45 ps)
     - 40.0 ps
     - 40.0 ps (``fab_tx_flit[167]``), 0 of 925 port registers over
   * - port skew, link_clk at SS (limit 50 ps)
     - 36.1 ps
     - 36.0 ps
   * - worst slew, clock slew
     - 0.301 ns, 36.3 ps
     - 0.301 ns, 36.3 ps
   * - static IR drop
     - 1.53 % VDD, 1.54 % VSS
     - 1.53 % VDD, 1.54 % VSS
   * - synthesized cells, cell area
     - 59,819, 9,786.1 um2
     - 60,135, 9,789.3 um2
   * - wire length
     - 605,500 um
     - 606,672 um
   * - excepted endpoints
     - 4,398
     - 4,478

The setup path on ``u_regs.ring_read_data[6]`` is the one that trial 3 missed and trial 4
mended with a buffer beside ``u_regs.log_rd_req``; it is a register read in the ring's
request word, and the sign-off's +3.3 ps at SS equals the ECO end gate's figure with flow
extraction. The constraints hold the same 13 exceptions as before; the endpoints that they
cover rose by 80, and which endpoints those are was not read.

Own checks on the ECO block
---------------------------

``make eco1-do TARGET="check-xprop check-scan check-latency check-vt check-grid check-gds
check-pins check-util check-views check-abstract handoff clock-ports"`` with ``-k -j2``,
09:12 to 09:54, exit status 0:

.. code-block:: text

   xcheck rtl unknown_outputs 0 of 7 window_ns 1000 PASS
   xcheck build/sse_eco1/1_synth.v unknown_outputs 0 of 7 window_ns 1000 PASS
   xcheck build/sse_eco1/6_final.v unknown_outputs 0 of 7 window_ns 1000 PASS
   scan_shift failing_chains 0 of 16 bits_checked 3208 PASS
   latency_check PASS   (three times: patched RTL, 1_synth.v, 6_final.v)
   vt_mix slvt_pct 0.5 limit 25 PASS
   grid_share M6_pct 15.5 M7_pct 12.4 limit 30 PASS
   gds_layers shapes 0 (M8 0 M9 0 V7 0 V8 0) limit 0 PASS
   pin_order pins 1242 wrong_edge 0 out_of_order 0 other 0 PASS
   utilization starting_pct 48.33 final_pct 55.05 target 48 tolerance 1 PASS
   views: PASS 8 views (4 late and early pairs), 1242 ports, tolerance 3 ps
   abstract pins 1244 layers 7 shapes 2359474 uncovered 0 problems 0 PASS
   sdc_readback mode func lines 2869 differ 0 largest_ps 0.000 tolerance_ps 0.01 PASS
   sdc_readback mode shift lines 2900 differ 0 largest_ps 0.000 tolerance_ps 0.01 PASS
   handoff_manifest: 18 files, commit 16318eb, tree dirty

The four-state run and the latency check read the patched copy (``design_eco1.json``). The
views' largest difference is -2.36 ps at SS and -1.87 ps at FF (``phy_tx_data[190]``), as
in release 1.0.1. The constraints of the hand-off have one timing line fewer in the
functional mode (2,869 against 2,870). The manifest names a dirty tree, since the run's
figures had just been written to ``runs/signoff.csv``; the release run's manifest must name
a clean one.

The clock table (``make clock-ports``) equals that of release 1.0.1 but for 0.1 to 0.2 ps
on some rows of ``link_clk`` and ``ring_clk`` and one of ``core_clk``: the clock tree is
kept, and the rerouted neighbours change the extracted coupling of some clock wires.

ECO end gate on the ECO block
-----------------------------

``make eco1-do TARGET=check-eco-gate`` judged a copy of the ECO stage's database again
with the gate of the release's ECO stage and compared its figures with those that the
stage logged, and ``make eco1-do TARGET=check-eco-hold-bad`` judged another copy with the
constraints' hold uncertainty raised by 30 ps (09:57 to 11:36, at nice 5 beside the runs
below). Both ended with status 0:

.. code-block:: text

   check-eco-gate:      eco: end setup 3.3 ps at SS, hold 5.2 ps at FF and 9.7 ps at SS,
                        0 slew and 0 capacitance violations, 0 router markers
                        eco: end 0 output port wires over 1000 ohm
                        eco: PASS            (figures equal to the stage's log)
   check-eco-hold-bad:  eco: fails on hold -24.8 ps
                        eco: FAIL, database kept as 6_eco_failed.odb
                        (no other reason named)

So the gate's hold reason fails alone on the ECO block too. The -24.8 ps is the block's
+5.2 ps at FF less the 30 ps, and the same figure as on the release's own ECO database,
whose worst hold at FF was also +5.2 ps; the gate names no path, so whether it is the same
path was not read.

Release faults, tried before the release run
--------------------------------------------

The two faults of ``sse_eco1`` are planted only by ``--release``. They were tried with
``signoff run --only faults`` on a scratch copy of the configuration in which each has
``release = false`` (the copy was deleted after the run), 09:23 to 09:29, ``PASS faults 2
of 2 items passed``:

.. code-block:: text

   eco1_read_not_dropped: caught by bench:run/test=reset_link: ERROR 11547700 ns:
       RETURN_TILE reads 00000000 after a ring reset that met a waiting LOG_DATA read,
       43 was written
   eco1_clear_left_out: caught by equiv:registers: 20 of 11224 registers' next states
       differ from the synthesised netlist: u_compare.u_log.log_count[0] ... and 15 more

A first try of the same run failed with ``SIGNOFF ERROR`` in both faults, because the
scratch configuration was deleted while the fault copies still needed it; that says
nothing about the faults.

Make rules found on the way
---------------------------

Reading the ECO block's rules for a fresh clone showed that ``signoff-block`` in ECO mode
did not depend on the patched copy (``build/eco1``) or its synthesis
(``build/sse_eco1/1_synth.v``); the block above had them from ``make eco1-src`` and ``make
eco1-synth`` run by hand. The sign-off and the four-state and latency checks of the ECO
block now depend on both (0424f66). The same commit runs the release block's sign-off
beside the ECO block's build once the release block is routed, and each block's sign-off
beside its own checks, which shortens ``make signoff`` by about an hour.

Rehearsal of ``make signoff`` with the release block prebuilt
--------------------------------------------------------------

To see the changed make rules work from a fresh clone before the release run ended, a
second fresh clone of 0424f66 got a ``build/`` holding only copies of ``platform/`` and
``sse/`` of the rebuilt release 1.0.1 block (the start above), and ran ``make -j3
THREADS=4 signoff`` at nice 10 beside the release run, 09:55 to 12:12 (2 h 17 min), exit
status 0. The release block's stages were all found up to date, so this ran the release
block's sign-off and own checks, and the whole ECO block from the patched copy to its
sign-off and own checks:

.. code-block:: text

   SIGNOFF PASS sse_eco1: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS sse: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   eco: end setup 3.3 ps at SS, hold 5.2 ps at FF and 9.7 ps at SS, 0 slew and 0
        capacitance violations, 0 router markers
   eco: PASS
   handoff_manifest: 18 files, commit 0424f66, tree clean      (both blocks)

Every own check passed on both blocks (the same lines as above for the ECO block, and as
in release 1.0.1 for the release block), and ``record`` compared both runs with
``runs/signoff.csv``. ``lock`` had nothing to compare in that folder, since the
specification's lock was not reachable from it. The ECO block's ``6_final.odb`` was equal
byte for byte to that of trial 4's block above; its GDS differed in 906 bytes, every one of
them in the date fields of the library and structure headers (151 such records).
