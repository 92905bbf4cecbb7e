Release 2.0: ECO rounds and the reset of the LOAD flag
======================================================

``make signoff`` on a clean checkout of 3437f67 stopped in the ECO stage, whose end gate
failed on the clock slew of one clock gate, and a one-line fault of the RTL passed every
test. The block was built again here from an empty ``build/``, the ECO stage now repeats
its repair on its own result when its end gate fails, and the bench has a case for the
fault.

Clean build
-----------

``make -j3 THREADS=4 signoff`` on a clone of 3437f67 (the flow inputs up to routing are
unchanged since) ran the stages below. Routing took 78 minutes at eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 55,303 cells
   * - placement
     - setup +2.46 ps
   * - clock tree
     - setup +5.24 ps, hold +2.82 ps
   * - global route
     - setup +21.62 ps, hold +9.39 ps, overflow 0
   * - detailed route
     - 0 violations

The first round of the ECO stage gave the figures of the failed checkout exactly:

.. code-block:: text

   eco: start setup 4.3 ps at SS, hold -0.2 ps at FF and 15.5 ps at SS, 0 slew and 0 capacitance violations
   eco: start scan_en -206.5 ps within the repair bound at SS, fabric accept registers 47.0 ps from the mean at SS
   eco: clock leaf clknet_leaf_0_core_clk: clkbuf_leaf_0_core_clk BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, worst clock pin 55.1 to 46.5 ps at SS
   eco: end setup 6.2 ps at SS, hold 3.8 ps at FF and 18.0 ps at SS, 0 slew and 0 capacitance violations, 0 router markers
   eco: fails on clock slew 62.2 ps at SS on u_compare.u_sticky_icg.u_cell/CLK

The build signed off on fde3961 had not come from such a clean build. Its ECO stage started
from ``scan_en`` at -204.9 ps, not -206.5 ps, so its routed block differed from the one that
these flow inputs give. Which stage differed was not traced, since that build is gone with
its machine.

Cause
-----

``clkbuf_leaf_0_core_clk`` drives two pins: ``delaybuf_43_core_clk`` beside it and the clock
pin of ``u_compare.u_sticky_icg``, 48 um away. The stage resized the buffer to BUFx12f on the
routed wire (55.1 to 46.5 ps). Legalization moved the larger cell up one row, and the stage
removes and routes again every net whose cells changed. The net came back with twice the
resistance, read from the two extractions:

.. list-table::
   :header-rows: 1

   * - ``clknet_leaf_0_core_clk``
     - Routed block
     - After the first round
   * - resistance
     - 1,360 ohm in 13 resistors
     - 2,583 ohm in 56 resistors
   * - capacitance
     - 13.6 fF
     - 14.9 fF
   * - slew at the clock gate, SS
     - 55.1 ps (BUFx8)
     - 62.2 ps (BUFx12f)

The stage judges the nets that it changes on their old wires or on none, so one pass cannot
see what its own route does to them.

Fix
---

When a round's end gate fails, the Makefile moves the failed database and its extraction
aside (``6_eco_roundN.odb`` and ``.spef``) and runs the stage again on them, up to three
rounds (8338a98 for two, 0371cd9 for three). A later round never passes its database
through without the end gate, numbers its split buffers after those already placed and
skips a leaf size equal to the driver's own. The ECO gate checks read the last round's log
and start extraction.

The second round read the first round's extraction. BUFx24 would have left the clock gate's
pin at 58.4 ps, over the 55 ps of the repair, so the leaf was split and the clock gate moved
to a new BUFx12f beside it; two hold buffers were added and 55 nets routed again:

.. code-block:: text

   eco: end setup 12.9 ps at SS, hold -1.0 ps at FF and 8.2 ps at SS, 0 slew and 0 capacitance violations, 0 router markers
   eco: end 0 clock pins over 60 ps of clock slew at SS
   eco: fails on hold -1.0 ps

The split's new nets have no parasitics in that session (``EST-0027``), the weakness that
``flow/eco.tcl`` names beside the split, so its hold repair misjudged the clock behind them.
The third round reads them routed.

The third round read the second round's extraction, added 28 hold buffers and routed 104
nets again, and its end gate passed:

.. code-block:: text

   eco: end setup 12.9 ps at SS, hold 5.1 ps at FF and 18.0 ps at SS, 0 slew and 0 capacitance violations, 0 router markers
   eco: end 0 clock pins over 60 ps of clock slew at SS
   eco: end scan_en 44.2 ps within the shift mode's bound at SS, fabric accept registers 38.8 ps from the mean at SS
   eco: end 0 output port wires over 1000 ohm
   eco: PASS

The first two rounds ran under the two-round recipe of 8338a98. The third ran by hand with
the command of the three-round recipe, on the files that the recipe would have left, and the
stage's stamp was then brought up to date. A build of 0371cd9 from an empty ``build/`` was
not run.

Reset of the LOAD flag
----------------------

With the reset of ``load_header_sent`` removed from ``rtl/sse_egress.sv`` every bench run
passed. The flag registers a LOAD header take. One cycle later it steps ``COUNT_LOADS`` and
takes the channel 0 credits of the LOAD's tiles. Without its reset it survives a core reset
that arrives in the cycle after a take, and on the first edge after the reset ``COUNT_LOADS``
steps to 1 with no LOAD sent. The core reset cases of the bench dropped ``core_rst_n`` more
than a cycle after they saw a flit, when the flag had already cleared.

Run ``reset_core`` now holds channel 0's accept low until a LOAD waits, raises it, and drops
``core_rst_n`` one cycle before, in and one cycle after the cycle of the take, reading
``COUNT_LOADS`` after each reset. It also fails if no header left on ``fab_tx`` after
``core_rst_n`` fell, so that a change of the reset timing cannot leave the case outside its
window. With the fault it fails, and every other run passes:

.. code-block:: text

   ERROR 26251680 ns: COUNT_LOADS after a core reset at offset 0 from the LOAD header take
   (header on fab_tx after core_rst_n fell), no LOAD sent since (register 018) reads
   00000001, expected 00000000

On the RTL as it stands ``signoff run --only design,bench`` passes 17 of 17 items; coverage
is 973 of 973 lines and 412 of 412 branches, and the mutant draw 28 of 30 and 19 of 20 with
the three survivors of run record "Release 2.0: head timer, FIFO flush and shift-mode
timing".

The lost credits cannot be seen at any port. Every credit counter is loaded from
``CREDIT_INIT`` when a session starts, and nothing is sent after a reset before a session
starts. Two weaknesses were found on the way and not mended. The resets of other one-cycle
flags (``pbuf_release``, ``load_counted`` and ``unload_counted`` of the credit unit, the
registered event steps of the counters) are probably not tested either, since no case resets
the block in the cycle of their event; this was reasoned, not tried. The bench prints its
error times in picoseconds with the unit "ns".

Sign-off
--------

The final, layout stream and views stages ran on that database, and the views were
committed (d4d063a). The abstract LEF is unchanged. Against the views of fde3961, three to
five ports of each Liberty view moved by more than 1 ps, none in the shape of its arcs
(``scripts/views_diff.py --floor 1``); the largest is ``fab_tx_flit[231]``, +5.1 ps at SS,
whose output buffer the ECO stage moves to its pin. ``make -j3 THREADS=4
SIGNOFF_FLAGS=--record signoff`` on a clean checkout of d4d063a with that build (no stage ran
again):

.. code-block:: text

   SIGNOFF PASS sse: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_compare_beats_per_kcycle=969 bench_cycles=22575 synth_cells=55281 die_area_um2=31745 core_area_um2=29860 cell_area_um2=9922.6 wire_length_um=6.0115e+05 power_mw=56.11 period_ns=0.909 setup_slack_ns=0.012896 hold_slack_ns=0.005054 timed_endpoints=61020 exceptions=14 excepted_endpoints=26718 max_delays_ns=0.909 cell_power_mw=15.669

.. list-table::
   :header-rows: 1

   * - Figure
     - fde3961 (earlier build)
     - d4d063a (clean build)
   * - setup at SS
     - +5.7 ps
     - +12.9 ps
   * - hold at FF
     - +3.8 ps
     - +5.1 ps
   * - port skew, ``core_clk`` at SS (limit 45.45 ps)
     - 44.8 ps
     - 42.3 ps
   * - clock slew at TT (limit 60 ps)
     - 46.8 ps
     - 46.8 ps
   * - ``scan_en`` inside the shift bound at SS (ECO end gate)
     - 40.1 ps
     - 44.2 ps
   * - power on the workload, in the cells
     - 56.10 mW, 15.66 mW
     - 56.11 mW, 15.67 mW
   * - idle power
     - 14.55 mW
     - 14.56 mW
   * - final utilization
     - 55.48%
     - 55.49%

From its report: IR drop 1.19% on ``VDD`` and 1.04% on ``VSS``, DRC 0 over 258 rules, LVS 7
of 7, ``slack`` 36 of 36 items, gatesim 24 of 24, bench 17 of 17, coverage 973 of 973
lines and 412 of 412 branches, mutants 28 of 30 and 19 of 20. Own scripts, all PASS: xcheck
0 of 7 on the RTL and both netlists; scan shift 0 of 16 chains failing, 3,195 bits; latency;
SLVT 1.2%; grid 15.5 / 12.4%; GDS layers 0; pin order 1,242 pins; utilization 47.11 /
55.49%; views 8 views, 1,242 ports within 3 ps; abstract 1,244 pins; idle 14.56 mW (bound
37.03); constraints read back 0 differ in both modes; hand-off manifest 18 files, commit
d4d063a, tree clean. ``runs/signoff.csv`` holds the run's figures and no longer the rows of
``sse_eco1``, the ECO block of release 1.1 that main does not build.

Not done
--------

``make check-eco-gate`` on this block passed: the end gate alone, on a copy of the third
round's database with the extraction that round started from, printed the figures of the
third round's log. Not run: a build of main from an empty ``build/`` end to end, since the
first two rounds ran under the two-round recipe and the third by hand, and the bad-input
checks of the ECO gate on this block. The end gate's items for ``scan_en`` and the fabric accept
registers' clocks have still not been seen failing on a bad input, and no third round has
been seen failing its own end gate. The release run, its faults and the power recovery.
