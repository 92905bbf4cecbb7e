make signoff from a fresh clone
===============================

A fresh clone of 2cc2ef1 with no ``build/`` ran ``make THREADS=4 signoff`` (8 threads for
detailed routing): platform copy, synthesis, floorplan, power grid, placement with scan,
clock trees, global route, detailed route, final views, GDS and hand-off views, with
nothing taken from another build. While it routed, the clone was brought to 57f84f9 by
``git pull``; the files that the running stages read did not change (the commits in
between touched the README, the ECO script, which is out of the chain, and the target
check). The sign-off step had started without ``--record`` and under the old list of
open items; it was stopped, the clone was brought to cf735ab (new ``signoff/pending``
and the ``SIGNOFF_FLAGS`` variable), and ``make THREADS=4 signoff SIGNOFF_FLAGS=--record``
found every stage up to date and ran ``signoff run signoff/sse.toml --record`` and the
own checks. The layout flow of cf735ab is that of 2cc2ef1.

The block is the frozen RTL 00aad90 with the gated ``scan_out`` ports (295bc22), the
split clock leaves (d99a3e8) and the 10% slew margin at global route (2cc2ef1).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Figures
   * - synthesis
     - 07:19
     - 59,819 cells
   * - placement with scan
     - 07:33
     - core_clk +0.2 ps, link_clk +105.6 ps (ideal clocks); 16 AND2 cells on ``scan_out``
   * - clock trees
     - 07:43
     - 10 leaf buffers added to split leaves wider than 60 um; setup +2.6 ps, hold +2.7 ps
   * - global route
     - 08:05
     - overflow 0; setup -98.3 ps and hold -13.7 ps on global-route parasitics, then
       +16.4 / +4.3 ps and +25.0 / +10.0 ps after the two repair rounds; 0 antenna
       violations
   * - detailed route
     - 09:35
     - 1 hour 20 minutes; markers 30956, 6277, 5152, 320, 31, 4, 1, 1, 0; 598,687 um
   * - final, GDS, views
     - 09:45
     - flow extraction: core_clk setup +9.2 ps at SS, hold +4.0 ps at FF

Sign-off run
------------

.. code-block:: text

   SIGNOFF OPEN sse (not signed off): 26 passed; open: electrical; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults, record

The run took 32 minutes. ``lock`` is not applicable in a clone outside the project's
folder, where the locked limits are not found; the same limits are in
``signoff/sse.limits.toml`` and the ``goals`` check passed on them. ``record`` wrote
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +9.2 ps at SS (func), +36.7 ps (shift); hold +4.0 ps at FF, +16.4 ps at SS
   * - clocks
     - pass: clock slew 38.1 ps at TT (limit 60); port skew at SS core 41.0 of 45.5 ps,
       link 26.0 of 50 ps
   * - electrical
     - open: 14 pins over 0.32 ns, worst 0.3474 ns at SS, 0.339 ns at TT, 0.3469 ns at FF
       (``_071482_/B1``), func and shift, every one a load of net7985
   * - gatesim
     - pass: 24 of 24 items, ``reset_link`` among them
   * - drc, lvs
     - pass: 0 markers over 258 rules; 0 shorts, 0 of 69,946 nets open
   * - ir, power
     - pass: 1.53% VDD, 1.54% VSS; 179.9 mW (152.7 mW in the macros)
   * - bench, coverage, mutants, equiv, rtl, crossings, sdc, constrained, exceptions,
       structure, placement, macros, grid, routing, parasitics, corners, size, goals,
       design
     - pass

Worst setup path at SS in the functional mode (sign-off's ``timing/func/SS/setup.rpt``,
clock tree lines left out):

.. code-block:: text

   Startpoint: u_rob.gen_slice[3].read_address[2]$_DFF_P_ (core_clk)
   Endpoint: u_egress.u_tags.tile_busy[41]$_SDFF_PN0_ (core_clk)
        0.3818 ^ u_rob.gen_slice[3].read_address[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        0.4541 v _081005_/Y (NOR2x1_ASAP7_75t_L)
        0.5206 v place8398/Y (BUFx2_ASAP7_75t_L)
        0.6291 v _081041_/Y (AO22x1_ASAP7_75t_L)
        0.7875 v _081074_/Y (AO22x2_ASAP7_75t_L)
        0.9079 v place7661/Y (BUFx5_ASAP7_75t_L)     fanout 37
        1.0215 v place7660/Y (BUFx2_ASAP7_75t_L)
        1.0762 ^ u_egress.u_tags.tile_busy[41]$_SDFF_PN0_/D
                 data required time 1.0854, slack +0.0092

The slew miss
-------------

net7985 is driven by ``place7986`` (BUFx6f, added by repair at placement) from the output
of ``_071383_`` (INVx5), and reaches 49 AO221, OAI22 and AO21 inputs in the upper half of
the core, about 37 um above its driver. Repair at global route with a 10% slew margin left
it, and the routed wire took its far pins from under the limit to 0.347 ns. On the block of
``runs/08_frozen_rtl_signoff.rst`` the same pins reached 0.3206 ns.

A repair by cells alone was tried on a copy of this routed block: the ECO script, changed
to swap cells for their SLVT twins only, so that no wire moves, gave the driver its SLVT
twin and the worst slew went from 0.347 to 0.344 ns (the wire sets the slew), with setup
and hold unchanged. That variant was not kept. The net needs a buffer, and so a route.

The ECO stage
-------------

On the routed block of RTL 9df9b45, ``flow/eco.tcl`` (repair, incremental global route,
wires of the changed nets destroyed, detailed route) reported 0 markers at 10% and 20% of
the router's first iteration and 1,051,607 at 30%, with the supplies of new cells and
fillers now joined before the route, as before without. The first iteration ended with
2,693,938 markers. A plain ``detailed_route`` on the same routed database, with no change,
kept 0 markers past 30%. Between the database before the ECO's route and the routed one,
69,700 nets have the same guides, 18 changed nets and 19 new ones have new guides, and the
fillers, the taps and the supplies are the same. The ECO process, unlike the plain one,
extracted parasitics before routing. A run with the extraction left out of the ECO process
was started to test that; its result is not in this record.

Own checks
----------

The own checks ran in the same ``make signoff`` after the sign-off command. These results
were read from their output before the machine that held the build was replaced:

- ``check-xprop``: 0 of 7 control outputs unknown after reset, on the RTL, on the
  synthesized netlist and on the final netlist.
- ``check-scan``: 0 of 16 chains failing, 3,208 bits shifted through the final netlist.
- ``check-latency``: PASS on the RTL and on the final netlist.

The results of ``check-vt``, ``check-grid``, ``check-gds``, ``check-pins``, ``check-util``
and ``check-views`` and the final status of ``make`` were not read before the build was
lost, so this record holds no figure for them.
