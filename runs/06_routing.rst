Global and detailed routing
===========================

Global routing ran on the clock-tree database of ``runs/05_clock_tree.rst`` with M2 to
M7 for signals and M4 to M7 for clocks, layer adjustments of 0.25 on M2 and M3 and 0.15
on M4 to M7. It ended with no overflow after 12 extra iterations (7 minutes at 4
threads), and two rounds of repair on global-route parasitics followed.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              634560        233155           36.74%             0 /  0 /  0
   M3              861917        316763           36.75%             0 /  0 /  0
   M4              745342        194701           26.12%             0 /  0 /  0
   M5              802706        132730           16.54%             0 /  0 /  0
   M6              593068        182334           30.74%             0 /  0 /  0
   M7              598942         17931            2.99%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 741811 um

.. list-table::
   :header-rows: 1

   * - Step (SS and FF in one session)
     - Worst setup
     - Setup TNS
     - Worst hold
   * - global route, before repair
     - -126.2 ps
     - -16.9 ns
     - -31.9 ps
   * - after repair round 1
     - +1.9 ps
     - 0
     - -1.2 ps
   * - after repair round 2
     - +5.0 ps
     - 0
     - +5.0 ps

No antenna violation was found, since the kit's technology LEF has no antenna rules.

First detailed route
--------------------

The first detailed route ran in one script with global routing, at 4 threads. Pin access
took 16 minutes, the first iteration 41 minutes and the second 46. The run was stopped
in its third iteration, when the session ended, with no routed database written.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31249.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Corner Spacing      97    450      0   3417      0   1524      0    211      0     20
   EOL                  0   1554      0    282      0    157      0     24      0     16
   Metal Spacing        0    615      0    833      0    618      0    185      0    109
   Short                0   2500     96    386     19    558     49    218      8    132
   eolKeepOut           0   8502      0    934      0    637      0    111      0     54
   ...
   [INFO DRT-0199]   Number of violations = 5916.

Most markers lie on M2 and M3, where the cell pins are reached, while the upper layers
carry little (M7 at 3%). The run time, not congestion, was the problem. Global routing is
now a stage of its own (``flow/grt.tcl``) that writes ``5_grt.odb`` with its guides,
fillers and repaired netlist, and detailed routing (``flow/route.tcl``) restarts from
that database at 8 threads with at most 30 iterations. The ``5_grt.odb`` of the stopped
run was written by the same commands as ``flow/grt.tcl`` and was reused.

Detailed route at 8 threads
---------------------------

``make route`` (commit 084185c) ran ``flow/route.tcl`` on that ``5_grt.odb`` at 8
threads. Pin access took 7 minutes and the router 87 minutes, and it ended with no
markers after nine iterations.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Markers
     - 31,249
     - 5,916
     - 5,094
     - 306
     - 39
     - 10
     - 8
     - 8
     - 0
   * - Minutes
     - 22
     - 23
     - 22
     - 15
     - 2
     - 0.3
     - 0.1
     - 0.1
     - 2.7

.. code-block:: text

   Total wire length = 617890 um.
   Total wire length on LAYER M2 = 107953 um.
   Total wire length on LAYER M3 = 188962 um.
   Total wire length on LAYER M4 = 132397 um.
   Total wire length on LAYER M5 = 73532 um.
   Total wire length on LAYER M6 = 105134 um.
   Total wire length on LAYER M7 = 9910 um.
   route: detailed route violations 0
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The first three iterations repair the whole block and take most of the time. From the
fourth on, the router works only where markers remain.

Routed timing and the ECO attempt
---------------------------------

``flow/final.tcl`` extracted the routed block with the kit's rules and timed both corners
in one session (the flow's own figures, not sign-off's).

.. code-block:: text

   final: setup ss core_clk  wns    -16.1 ps  tns      -26.2 ps  failing endpoints 5
   final: setup ss link_clk  wns     96.8 ps  tns        0.0 ps  failing endpoints 0
   final: setup ss ring_clk  wns   5233.3 ps  tns        0.0 ps  failing endpoints 0
   final: hold  ss core_clk  wns      1.1 ps  tns        0.0 ps  failing endpoints 0
   final: hold  ff core_clk  wns     -2.6 ps  tns       -9.5 ps  failing endpoints 8
   final: hold  ff link_clk  wns      4.9 ps  tns        0.0 ps  failing endpoints 0
   final: hold  ff ring_clk  wns     10.1 ps  tns        0.0 ps  failing endpoints 0

Detailed routing cost 21 ps of setup against the global-route estimate (+5.0 ps), and the
repair margins of 5 ps at global route were too small to cover it.

``flow/eco.tcl`` took the routed database, found the same misses, and repaired them with
5 resized cells and 12 hold buffers (setup +6.3 ps and hold +2.1 ps on its own estimate),
leaving 41 nets to route again. Its incremental global route first failed with GRT-0703
on a database read from disk, and with the global routes made again from scratch the
detailed router then reported 1,051,600 markers at 30% of its first iteration. The run
was stopped. The routed database therefore goes to the final views without repair, and
the misses stand in the sign-off run. The next attempt will keep the stored guides
(incremental route without the full global route) and give the repair at global route a
margin of at least 25 ps of setup.

A second ECO attempt kept the stored guides: ``global_route -start_incremental`` on the
routed database read from disk now worked (with the extracted parasitics loaded), the
repair was the same (41 nets to route again), and the detailed router again reported
1,051,600 markers at 30% of its first iteration. The count does not depend on the
guides, so the cause lies in how the router takes up a routed database. The next step is
to destroy the wires of every net and keep the guides, which is a full detailed route.

Global route of RTL 00aad90
---------------------------

The block of RTL 00aad90 (gated ready outputs, constraints of 643d646) was built from an
empty cache folder through placement (core_clk +0.6 ps) and clock trees (setup +10.6 ps,
hold +3.2 ps). Its global route failed after 50 extra iterations with 22 overflowing
edges, where the first block had needed 12 and ended with none.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              634595        226908           35.76%             1 /  0 /  1
   M4              745342        216743           29.08%             1 /  0 /  7
   M6              593068        168902           28.48%             1 /  0 / 14
   M7              598942         16860            2.81%             0 /  0 /  0
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing edge is horizontal and has a capacity of 6 tracks against a usage of 7.
They lie in two bands at y = 34.8 um, at x = 147 to 153 um and 207 to 213 um, along the
top edge of the lower macro row, and in two spots at y = 69 to 72 um. The horizontal
layers above the pins (M4 and M6) now keep an adjustment of 0.05 instead of 0.15, about
12% more capacity there, while overall use of those layers stays under 30%.

With 0.05 on M4 and M6 (commit e4e9004) the same clock-tree database routed globally with
no overflow after 7 extra iterations, in 3 minutes, and with 7% less wire.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              634595        225066           35.47%             0 /  0 /  0
   M3              861917        304799           35.36%             0 /  0 /  0
   M4              822289        189699           23.07%             0 /  0 /  0
   M5              802706        118895           14.81%             0 /  0 /  0
   M6              673034        199954           29.71%             0 /  0 /  0
   M7              598942          7837            1.31%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 716781 um

.. list-table::
   :header-rows: 1

   * - Step (SS and FF in one session)
     - Worst setup
     - Setup TNS
     - Worst hold
   * - global route, before repair
     - -62.8 ps
     - -1.8 ns
     - -29.3 ps
   * - after repair round 1
     - -6.2 ps
     - -6.2 ps
     - +5.0 ps
   * - after repair round 2 (margins 25 ps and 10 ps)
     - +25.4 ps
     - 0
     - +10.0 ps

Detailed routing of that database (8 threads) started and was stopped at the end of the
session, after three iterations in about 70 minutes, with no routed database written.
Its first iterations follow the first block's closely.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
   * - Markers, RTL 00aad90
     - 30,760
     - 5,909
     - 5,190
   * - Markers, RTL 9df9b45
     - 31,249
     - 5,916
     - 5,094
