make signoff passes
===================

The slew miss of ``runs/09_make_signoff.rst`` (49 loads of one net behind one BUFx6f,
0.347 ns at SS against 0.32 ns) came from the bound of the placement's fanout trees:
nets of up to 64 loads were left to the resizer, which drove this one from a single
buffer over about 40 um. Two fixes were built side by side from the placement on, each
from its own clone with an empty ``build/``, ``make THREADS=4 signoff
SIGNOFF_FLAGS=--record`` (8 threads for detailed routing, the two routes on the machine
at once):

- A, commit e7504ed: nets of more than 32 loads (twice the group size) get the
  geometric tree of ``flow/place.tcl``. This is the commit on the main line.
- B, a trial branch on 9ba1995, not kept: the resizer's fanout limit set to 24 in the
  placement, tree and global route stages (``set_max_fanout`` in the flow, not in the
  sign-off constraints).

Both clones sat beside the project's checkout, so the ``lock`` check read the locked
limits this time.

Stages of A
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Figures
   * - synthesis
     - 10:47
     - 59,819 cells
   * - placement with scan
     - 11:01
     - 283 nets get a fanout tree; core_clk -0.04 ps on one endpoint, link_clk +111.3 ps
       (ideal clocks)
   * - clock trees
     - 11:11
     - 28 leaf buffers added to split leaves wider than 60 um; setup +10.1 ps, hold +3.1 ps
   * - global route
     - 11:36
     - overflow 0; -32.4 / -12.5 ps on global-route parasitics, then -1.6 / +8.3 ps and
       +25.0 / +10.0 ps after the two repair rounds; 0 antenna violations
   * - detailed route
     - 13:39
     - 2 hours 3 minutes beside B's route; markers 31604, 6242, 5499, 320, 42, 11, 11, 0;
       605,764 um
   * - final, GDS, views
     - 13:47
     - flow extraction: core_clk setup +11.3 ps at SS, hold +1.2 ps at FF; no slew,
       capacitance or fanout violator in ``6_final_checks.txt``

B reached the same global-route slack (+25.4 / +10.0 ps) and routed clean (markers
31052, 6032, 5057, 327, 48, 3, 1, 1, 0; 603,228 um), but its final stage read setup
+6.2 ps and hold +3.5 ps and three slew violators, the worst at ``_075852_/A1`` with
0.3289 ns. B was stopped there; its routed database served the ECO test below.

Sign-off of A
-------------

.. code-block:: text

   SIGNOFF PASS sse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took about 39 minutes; ``record`` wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +9.8 ps at SS (func and shift, the ring to core ``max_delay`` path
       ``u_ring.word[33]`` to ``u_regs.ring_read_data[6]``); hold +1.2 ps at FF
       (``u_compare.u_log.port_data[22]`` into a log macro), +6.1 ps at SS
   * - electrical
     - 0 pins over; worst slew 0.3092 ns at SS (``_058272_/Y``), capacitance 16.4 of
       23.0 fF
   * - clocks
     - clock slew 36.3 ps at TT (limit 60); port skew at SS core 40.0 of 45.5 ps, link
       36.0 of 50 ps
   * - gatesim
     - 24 of 24 items, the synthesized and the final netlist
   * - drc, lvs
     - 0 markers over 258 rules; 0 shorts, 0 of 70,825 nets open
   * - ir, power
     - 1.53% VDD, 1.54% VSS; 180.1 mW (152.7 mW in the macros)
   * - lock, design, bench, coverage, mutants, equiv, rtl, crossings, sdc, constrained,
       exceptions, structure, placement, macros, grid, routing, parasitics, corners, size,
       goals
     - pass

Hold at FF has 1.2 ps to spare. It is met, but it is the thinnest figure of the run.

Worst setup path at SS (``timing/func/SS/setup.rpt``):

.. code-block:: text

   Startpoint: u_ring.word[33]$_DFFE_PP_ (ring_clk)
   Endpoint: u_regs.ring_read_data[6]$_DFFE_PP_ (core_clk)
   Path Group: path delay
        0.0837 v u_ring.word[33]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)
        0.1623 ^ place8789/Y (BUFx6f_ASAP7_75t_L)
        0.4568 ^ tree_buffer_641/Y (BUFx4_ASAP7_75t_L)     fanout 16
        0.6370 v place7922/Y (BUFx5_ASAP7_75t_L)
        0.8691 ^ u_regs.ring_read_data[6]$_DFFE_PP_/D
                 max_delay 0.9090, library setup 0.0301, slack +0.0098

The ECO stage
-------------

``flow/eco.tcl`` was run by hand, at 8 threads, on B's routed database, which has three
slew violators; the stage is still out of the chain. The parasitics of the routed block
now come from ``flow/eco_extract.tcl`` in a process of its own, and ``eco.tcl`` reads
them from the SPEF.

- With the split, the repair found the 3 slew violations, 8 nets lost their wires, and
  the router's first iteration had 32 markers at 30% and 40%, against 1,051,607 at 30%
  with the extraction in the same process (``runs/09_make_signoff.rst``). So the in-process
  extraction was the cause of the million markers.
- At 40% the router stopped with ``[ERROR DRT-1231] Pin
  u_compare.gen_slice[2].u_slice.fail_bits[59]$_DFF_P_/SE does not have access point``,
  on a flop that the repair had not touched.
- A second run routed again, besides the 8 nets, the nets of every cell within 1 um of
  the 5 new, moved or resized cells (196 nets, 204 in all). The first iteration had 296
  markers at 30%, and the router stopped at 40% with the same DRT-1231 on the same pin.
  That change was taken out again.

The ECO stage therefore stays out of the chain, with its row in ``signoff/pending``. Not
tried: destroying every wire and keeping the guides, and a padding around the new cells
in the ECO's legalization.

Own checks of A
---------------

The own checks ran in the same ``make signoff`` after the sign-off command:

.. code-block:: text

   xcheck rtl unknown_outputs 0 of 7 window_ns 1000 PASS
   xcheck build/sse/1_synth.v unknown_outputs 0 of 7 window_ns 1000 PASS
   xcheck build/sse/6_final.v unknown_outputs 0 of 7 window_ns 1000 PASS
   scan_shift failing_chains 0 of 16 bits_checked 3208 PASS
   latency_check PASS            (RTL, 1_synth.v and 6_final.v: 6 cycles for every take)
   vt_mix slvt_pct 0.5 limit 25 PASS
   grid_share M6_pct 15.5 M7_pct 12.4 limit 30 PASS
   gds_layers shapes 0 (M8 0 M9 0 V7 0 V8 0) limit 0 PASS
   pin_order pins 1242 wrong_edge 0 out_of_order 0 other 0 PASS
   utilization starting_pct 48.33 final_pct 55.03 target 48 tolerance 1 PASS
   views ports 1242 compared_outputs 593 problems 32 FAIL

The views check fails because ``scan_out[0]`` to ``[15]`` have no arc in the SS and FF
Liberty views. The views are written under the functional constraints, where
``test_mode`` is held at 0 and the AND cell that gates each ``scan_out`` (added at
295bc22) holds the port at 0, so the timing model has no path to it. Before the gating
the last flop drove the port and the functional view carried the arc. The remedy is a
view written under the shift constraints, with the check reading the scan ports there;
it is not written yet. ``make signoff`` ended with status 1 because of this check.

A second run of ``signoff run signoff/sse.toml --record`` on the same build, with the
pending list of eeb2811 (the ECO row reworded and the views row added), gave the same
verdict, ``SIGNOFF PASS sse: 28 passed``, and the same ``runs/signoff.csv``.
