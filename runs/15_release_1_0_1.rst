Release run of 1.0.1
====================

``make -j3 THREADS=4 signoff``, without ``--record``, ran once from a fresh clone of
61b7dac with an empty ``build/`` (8 threads for detailed routing and for the ECO stage's
routing), 21:00 to 01:03 UTC. ``signoff run signoff/sse.toml --release`` then ran
on that build with a folder of its own, 00:30 to 01:20, beside the own checks of the
first command. The commit holds the frozen RTL 00aad90 and, against release 1.0 (9aafe5b,
``runs/13_release_run.rst``), the early timing models and their check (run record "Early
timing models"), the ECO stage's end gate in a file of its own, the bad inputs of the
placement check, the bench's core reset check and the ECO end gate, and the release fault
``built_early_view_moved``. It changes no RTL, no flow stage before the ECO stage's end
gate, and no constraint.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Figures
   * - synthesis
     - 21:02
     - 59,819 cells and 22 macros
   * - placement with scan
     - 21:12
     - placement check 0 misses
   * - clock trees
     - 21:20
     -
   * - global route
     - 21:41
     - overflow 0 after both repair rounds
   * - detailed route
     - 23:13
     - markers 31604, 6242, 5499, 320, 42, 11, 11, 0, as in the release run of 1.0
   * - ECO stage
     - 23:55
     - 12 cells added, 4 output buffers moved to their pins, 56 nets with a cut end and 88
       nets routed again, markers 307, 12, 9, 0; flow extraction setup +9.8 ps at SS,
       hold +5.2 ps at FF and +9.7 ps at SS; port wires 1,000 to 2,025 ohm before, 117 to
       228 ohm after, the lines of release 1.0
   * - final, GDS
     - 00:04
     - flow extraction hold +5.2 ps (core_clk) and +5.3 ps (link_clk) at FF
   * - views
     - 00:08
     - eight timing models and the abstract, each mode and corner in a session of its own

The nine files that ``make update-views`` would copy are byte for byte those committed under
``views/`` (``cmp``): the abstract and the four late models of release 1.0 (9aafe5b) and the
four early models written on the block rebuilt from bd353f2 (3cff0e8). The databases of
release 1.0's build are not on this machine, so the stage databases could not be compared
byte for byte with them; the ECO stage's lines, the router's marker counts, the nine views
and every sign-off figure below equal those of release 1.0. SHA-256 of this build's
databases, for the next rebuild to compare with:

.. code-block:: text

   a0b8ffedf42cb1f946aba5f0e88aa3eeaaac15a620a52ce0669715b27d9a269b  4_place.odb
   dd9479578e0b1b818eb93f30c8dda31493eb587f3bf20ed40aeb4651ffd40ea0  5_cts.odb
   cf224252fcad6f63aa89d99e5bdc528a6afaea373d595fce9ad11109540b5037  5_grt.odb
   66e6f4e45421e5acaaf00d281681a8d6586ea6e521b8e2e84730fc9fa8cc45d7  6_route.odb
   add04ae6bc644c4dad0b2cf3f48296f701ee4f3a37d307b63e462aeedc1b398b  6_eco.odb
   add04ae6bc644c4dad0b2cf3f48296f701ee4f3a37d307b63e462aeedc1b398b  6_final.odb
   c984f7d5b60d3060adb46f5dc955069c71974647ad2cb46e4c9ff1f7882cf4cb  6_final.gds
   b9ac3742e01c4953e29a711bc0416e8f6aee30e9c0893e3113c164850acf28ee  6_final.spef
   d36e195c27cd28bb80d59c8a14a0ee3511981e276016b3365ac54460c58bbc08  6_final.v

Sign-off
--------

The sign-off command ran from 00:10 to 00:38:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 8 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       6 faults are planted only at a release; no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sse: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` compares the nine committed views with the rebuilt ones, 0 entries differ in
each model and the abstract is equal. ``record`` compares the run's figures with the
committed ``runs/signoff.csv`` of release 1.0, and each of the 17 equals its recorded value
(setup 0.009839 ns, hold 0.003738 ns, power 180.1 mW, wire 6.055e+05 um, 59,819 cells,
die 31,745 um2 and the rest), so that file stands as this run's record and was not
rewritten. Setup +9.839 ps at SS in both modes, hold +3.738 ps at FF (``phy_rx_data[144]``
into ``u_ingress``) and +11.412 ps at SS, worst slew 0.301 ns, worst capacitance 16.43 fF of
23.04, clock slew 36.32 ps, port skew 39.98 ps (core) and 36.05 ps (link) at SS, IR drop
1.528% (VDD) and 1.544% (VSS), 180.1 mW, 0 DRC violations over 258 rules, 0 shorts and 0
of 70,837 nets open, 55,247 logic cells, gatesim 24 of 24: each as in release 1.0.

Own checks
----------

The own checks ran in the same ``make signoff`` after the sign-off command, 00:38 to 01:03:

.. code-block:: text

   xcheck rtl unknown_outputs 0 of 7 window_ns 1000 PASS
   xcheck build/sse/1_synth.v unknown_outputs 0 of 7 window_ns 1000 PASS
   xcheck build/sse/6_final.v unknown_outputs 0 of 7 window_ns 1000 PASS
   scan_shift failing_chains 0 of 16 bits_checked 3208 PASS
   latency_check PASS   (RTL, 1_synth.v and 6_final.v, 6 cycles for every take, 4570 back to back in the workload)
   vt_mix slvt_pct 0.5 limit 25 PASS
   grid_share M6_pct 15.5 M7_pct 12.4 limit 30 PASS
   gds_layers shapes 0 (M8 0 M9 0 V7 0 V8 0) limit 0 PASS
   pin_order pins 1242 wrong_edge 0 out_of_order 0 other 0 PASS
   utilization starting_pct 48.33 final_pct 55.04 target 48 tolerance 1 PASS
   func_ss_early: 3692 values compared, ... largest difference -2.35 ps at phy_tx_data[190] clock-to-output from link_clk rise, rise, 11.52 fF
   func_ff_early: 3692 values compared, ... largest difference -1.85 ps at phy_tx_data[190] clock-to-output from link_clk rise, fall, 11.52 fF
   views: PASS 8 views (4 late and early pairs), 1242 ports, tolerance 3 ps
   abstract pins 1244 layers 7 shapes 2355960 uncovered 0 problems 0 PASS
   sdc_readback mode func lines 2870 differ 0 largest_ps 0.000 tolerance_ps 0.01 PASS
   sdc_readback mode shift lines 2900 differ 0 largest_ps 0.000 tolerance_ps 0.01 PASS
   handoff_manifest: 18 files, commit 61b7dac, tree clean
   clock_ports: 1553 clock pins in build/sse/reports/clock_ports_ss.txt (and tt, ff)

The late models' largest differences are -2.36 ps (SS) and -1.87 ps (FF), and the early
clock-to-output lies below the late table by up to 178.54 ps (func SS), 86.93 ps (func FF),
25.75 ps (shift SS) and 15.76 ps (shift FF): the figures of the run record "Early timing
models". The reference sessions took 631 to 647 s. ``make signoff`` ended at 01:02:54 with
status 0, 4 h 3 min after its start. The manifest names the release commit and a clean tree,
since without ``--record`` nothing in the checkout was rewritten.

Top-level example
-----------------

The offset that the run record "Early timing models" left open was found on this build.
``make top-hold-example`` of 61b7dac reads the flat block with ``read_spef -path u_block
sse_top.spef``. ``report_parasitic_annotation -report_unannotated`` in that session lists
two partially annotated drivers among others: the top port ``link_clk`` (loads
``u_block/clkbuf_0_link_clk/A`` and ``u_capture/CLK``) and ``u_block/output13103/Y``
(load ``u_capture/D``). The block's parasitics of each port net end on the block's port,
a hierarchical pin at the top, and OpenSTA joins them to the top's part of the net only
when that part has parasitics of its own ending on the same pin. Without them
``report_net ready`` showed the wire capacitance but no wire delay (``u_capture/D`` at the
driver's time, 217.67 ps), and ``link_clk`` had no wire at all (0.000 fF). The flat reading
therefore left out the block's clock input wire and output port wire, which the models
carry.

With a SPEF of the top's two nets (1 mOhm, no capacitance, ending on ``u_block:link_clk``
and ``u_block:phy_rx_ready``), read before the block's, the same session reports neither
net as partially annotated and reads:

.. code-block:: text

   example: models ff, phy_rx_ready: earliest arrival at u_capture/D 222.92 ps, latest 310.59 ps, hold slack 214.77 ps
   example: late ff, phy_rx_ready: earliest arrival at u_capture/D 310.51 ps, latest 310.59 ps, hold slack 302.35 ps
   example: flat ff, phy_rx_ready: earliest arrival at u_capture/D 223.08 ps, latest 310.78 ps, hold slack 215.04 ps
   top_hold_compare: ff phy_rx_ready earliest arrival, models 222.92 ps, flat 223.08 ps, difference -0.16 ps, within 3 ps
   top_hold_compare: ff phy_rx_ready latest arrival, models 310.59 ps, flat 310.78 ps, difference -0.19 ps, within 3 ps
   top_hold_compare: PASS

The models and the late model alone read as in run 14. This is ``make top-hold-example``
of 35eaac3 on a copy of this build (after the release commit; README, "Between release
1.0.1 and 1.1"). The example now writes that SPEF itself, fails if either net stays partially
annotated, and ``scripts/top_hold_compare.py`` fails when the models lie more than the
views' 3 ps from the flat reading. Each was seen failing on a bad input on this build: the
example with the top SPEF left out (``link_clk is on a partially annotated net``, exit 1),
the comparison on the log with the flat reading moved 6 ps earlier (``difference +5.84 ps,
outside 3 ps``, exit 1) and on an unreadable log (exit 2). These three are lines of ``make
check-own-bad`` on main; they were first run by hand, and then through that target on a
second copy of this build (Checks beside the run).

Placement check
---------------

The placement check of ea46028 (after the release commit) was run on this build's
``4_place.odb`` with ``CHECK_STAGE=place``: 0 misses. Its bad inputs each failed there with
their own message:

.. code-block:: text

   CHECK_MACRO_OFF_TRACK:  u_compare.u_log.gen_half\[0\].u_mem.u_macro has 139 of 139 pin shapes off the tracks, first rd_out[0] at 46596.0 on M4
   CHECK_MACRO_IN_KEEPOUT: row ROW_158_5 reaches into the 1.08 um keep-out of u_compare.u_log.gen_half\[0\].u_mem.u_macro (and ROW_159_5)
   CHECK_MACRO_FLIPPED:    u_compare.u_log.gen_half\[0\].u_mem.u_macro is flipped MX, R0 or MY expected (and its pins off the tracks)
   CHECK_MACRO_FACING:     u_rob.gen_slice\[1\].u_mem.u_macro faces u_expect.gen_slice\[0\].u_mask.u_macro with its pins, less than 2 um away
   CHECK_MACRO_ON_ROWS:    DPL-0033, stands on row ROW_157_5, rows in the keep-out

Before the change, every signal pin of the 22 macros was found on an M4 track and every
row 1.08 um or more from each macro (the tap cells' halo) in ``2_floorplan.odb`` of CI's
flow, so the new rules describe the floorplan as built.

Release run
-----------

``signoff run signoff/sse.toml --release --out`` (a folder of its own) on the same build,
00:30 to 01:20, beside the own checks of ``make signoff``:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  faults       6 of 6 items passed, 924 s
           pass committed_view_arc_dropped: caught by rebuilt:views/sse_top_func_ss.lib: 1 entries differ
           pass head_every_second_cycle: the command exited with 1 and printed 'latency_check FAIL'
           pass compare_stage_added: the command exited with 1 and printed 'latency_check FAIL'
           pass scan_chain_cut: the command exited with 2 and printed 'failing_chains 2 of 16'
           pass built_view_arc_dropped: the command exited with 2 and printed 'fab_rx_flit[0] has hold to core_clk'
           pass built_early_view_moved: the command exited with 2 and printed 'func_ff_early: phy_rx_ready clock-to-output'
   PASS  record       17 of 17 items passed
   SIGNOFF PASS sse: 31 passed; not applicable: frozen, antenna, levels

The new fault ``built_early_view_moved`` ran for the first time here and was caught. Every
figure equalled the committed record. Exit status 2 of the ``make`` commands is make's own
status for a failed recipe. Release 1.0.1 is declared on 61b7dac.

Checks beside the run
---------------------

- CI (``.ci/run``) on fresh clones with an empty HOME: ea46028, 21:35 to 21:50 beside this
  run's detailed routing, 6 passed, 0 failed, 15 min 28 s; 35eaac3, 01:25 to 01:39 beside
  ``make check-own-bad`` on a copy of this build, 6 passed, 0 failed, 13 min 23 s.
- The floorplan picture drawn by ``scripts/floorplan_picture.py`` from this build's
  ``6_final.odb`` is byte for byte the committed ``runs/floorplan.png`` of run 13.
- ``make check-own-bad`` with the scripts of 61b7dac on a copy of this build (the build
  copied after ``make signoff`` ended), 01:04 to 01:52 beside the release run: ``check-own-bad
  PASS``. Every own check failed on its bad input as listed in the target, among them the
  early table moved and removed and the early model missing, the bench's core reset
  (``reset_check FAIL ... phy_rx_ready high on link edge 7 after core_rst_n fell``) and the
  ECO end gate on a damaged copy (``check-eco-bad``). ``make check-own-bad`` of main after the
  release (35eaac3, with the example's three new lines) on a second copy of this build,
  01:38 to 02:23: ``check-own-bad PASS``; the example passed (``top_hold_compare: PASS``),
  failed with the top's nets left out (``link_clk is on a partially annotated net``), failed
  on the flat reading moved 6 ps (``top_hold_compare: FAIL``) and ended with exit 2 on an
  unreadable log.

Not done
--------

- The databases of release 1.0's build were not on this machine, so the stage databases
  were not compared byte for byte with them; the run record gives this build's SHA-256.
- The early tables are judged at one load point for each output.
- The ECO end gate's hold reason has not been exercised on its own (the bad input of
  ``make check-eco-bad`` breaks setup, capacitance, the router's rules and a port wire).
