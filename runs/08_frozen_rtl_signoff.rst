Frozen RTL: routed block and full sign-off run
==============================================

The block of the frozen RTL 00aad90, built with the flow of 6097c82 (global route of
``runs/06_routing.rst``, repair margins of 25 ps setup and 10 ps hold), was routed in
detail, taken through ``make final gds views`` and judged by the full
``signoff run signoff/sse.toml`` (every group, both modes, every corner), without
``--record``. It is a preview: the block that ``make signoff`` builds from 2cc2ef1 on
differs from it by the gated ``scan_out`` ports, the split clock leaves and the slew
margin at global route.

Detailed route (8 threads, ``flow/route.tcl``)
----------------------------------------------

Pin access 7.5 minutes; the router as a whole 1 hour 19 minutes. Markers after each of
the 9 iterations:

.. code-block:: text

   30760  5909  5190  313  68  9  6  6  0

Wire length 599,541 um (617,891 um on the block of RTL 9df9b45).

The flow's own extraction (``flow/final.tcl``) gave, at SS, core_clk setup +7.3 ps,
link_clk +102.7 ps, ring_clk +5,245 ps, and hold at FF of +2.4 ps (core), +6.4 ps (link)
and +10.5 ps (ring). Detailed routing took 18 ps of setup and 7.6 ps of hold from the
figures at global route (+25.4 ps, +10.0 ps), within the margins.

Sign-off run
------------

.. code-block:: text

   SIGNOFF FAIL sse (not signed off): 24 passed; failed: gatesim, slack, clocks, record;
   open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

What failed in gatesim, slack and clocks is only their rows in ``signoff/pending``,
under which nothing failed any more ("nothing fails under the pending row: remove the
row"). The record check failed because ``runs/signoff.csv`` holds the figures of the
block of RTL 9df9b45 (setup -16.1 ps, 12 exceptions, 617,891 um).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - every item passes: setup +7.3 ps at SS (u_egress.fab_tx_flit[6] to
       u_rob.tag_fenced[8]), hold +2.4 ps at FF, +11.7 ps at SS, both modes
   * - gatesim
     - every bench run passes on the final netlist, ``reset_link`` among them
   * - clocks
     - clock slew 41.5 ps at TT (limit 60), port skew at SS core 34.3 of 45.5 ps,
       link 30.1 of 50 ps
   * - electrical
     - open: 6 pins over 0.32 ns at SS, worst 0.3206 ns (``_071549_/B1``), func and
       shift; TT and FF pass
   * - drc, lvs, ir, power, equiv, rtl, crossings, sdc, constrained, exceptions
     - pass; power 179.9 mW

The own checks were not run on this block.

Changes that followed
---------------------

- The slew misses are 0.2% over the limit after routing: 2cc2ef1 repairs slew and
  capacitance at global route with a 10% margin.
- The clock slew that failed on the block of RTL 9df9b45 (71.5 ps on a 71 um leaf) passed
  here at 41.5 ps; d99a3e8 splits leaves wider than 60 um anyway, since the wide leaf
  came from the tree builder's clustering and may come back.
- 295bc22 gates each ``scan_out`` with ``test_mode``, for the four-state run.
