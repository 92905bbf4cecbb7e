First full sign-off run
=======================

The routed block of ``runs/06_routing.rst`` (RTL 9df9b45, flow of 6c00438) went through
``make final gds views`` and then ``signoff run signoff/sse.toml --record`` with every
group, both modes and every corner. The run took 33 minutes. A first run with the open
items of the placed block failed only on pending rows under which nothing failed any
more. The list was then cut to the items below and the run was repeated, which wrote
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN sse (not signed off): 24 passed; open: gatesim, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size, goals
     - pass (12 runs, lines 934 of 934, branches 410 of 413, mutants 30 of 30 and 20 of 20, rate 969)
   * - equiv, rtl, structure, crossings
     - pass (final netlist against 1_synth.v and against the RTL, scan_en held at 0)
   * - placement, macros, grid, routing, antenna, parasitics, corners
     - pass (55.2% utilization, 68,755 placed cells, 617,891 um of wire, no router marker)
   * - drc, lvs
     - pass (258 rules, 0 violations; 0 shorts, 0 of 69,720 nets open)
   * - ir, power
     - pass (drop 1.53% on VDD and 1.54% on VSS, limit 3%; 179.9 mW, of which 152.7 mW in the macros)
   * - sdc, constrained, exceptions
     - pass (12 exceptions over 3,750 endpoints, 49,441 endpoints timed)
   * - slack
     - open: setup -16.1 ps at SS on 5 endpoints, hold -2.6 ps at FF on 8 endpoints
   * - electrical
     - open: 4 pins with a slew of up to 0.333 ns against 0.32 ns at SS
   * - clocks
     - open: clock slew of 71.5 ps against 60 ps at TT on 2 of 11,224 clock pins; port skew
       within its limits (core 40.1 of 45.5 ps, link 43.6 of 50 ps)
   * - gatesim
     - open: ``reset_link`` fails on the final netlist, 23 of 24 items pass
   * - frozen, rebuilt, levels, faults
     - not applicable

The timing misses are the same as the flow's own figures after extraction, to the
picosecond, and come from the small repair margins at global route. The slew and clock
slew misses would have gone to the ECO stage, whose detailed route did not converge.

The ``reset_link`` failure is a design fault. The ring node cleared its ready register
one edge after its synchronized reset fell, so a request could be taken at that edge and
lost. RTL simulation passed only because the testbench lowered the reset in the same time
step as a clock edge. The fault is fixed in 00aad90, which gates ``ring_in_ready`` and
``phy_rx_ready`` with the synchronized reset, and the testbench now moves every reset away
from the clock edges. That RTL is not yet routed.

The project's own checks ran on the same build (``make -k`` of the own checks):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, final netlist
     - pass, 16 of 16 chains, 3,208 bits
   * - head check and compare latency
     - pass on RTL, 1_synth.v and 6_final.v: 6 cycles from take to fail flag for every
       take, traces of both netlists equal to RTL
   * - four-state run
     - pass on RTL and 1_synth.v; fail on 6_final.v, where ``scan_out`` stays unknown
       because the last flop of each chain has no reset
   * - SLVT share, grid share, layers, pins, utilization
     - pass: 0.5%, M6 15.5% and M7 12.4%, nothing on M8, M9, V7 or V8, 1,242 pins in
       order, 48.4% starting and 54.6% final
   * - hand-off views
     - pass: LEF abstract and one Liberty model per corner, 1,242 ports, 609 outputs with a
       faster clock-to-output at FF than at SS

Worst setup path at SS (sign-off's ``timing/func/SS/setup.rpt``, clock tree lines left
out):

.. code-block:: text

   Startpoint: u_egress.fenced[97]$_SDFF_PN0_ (core_clk)
   Endpoint: u_egress.u_tags.slot_done[6]$_SDFFE_PN0P_ (core_clk)
        0.2792 ^ u_egress.fenced[97]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        0.3504 v u_egress.fenced[97]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        0.5225 ^ _070615_/Y (AND4x1_ASAP7_75t_L)
        0.5657 ^ _070619_/Y (AND5x1_ASAP7_75t_L)
        0.6034 ^ _070620_/Y (AND4x1_ASAP7_75t_L)
        0.7462 v _070729_/Y (NAND3x1_ASAP7_75t_L)
        0.8582 ^ place7663/Y (BUFx2_ASAP7_75t_L)
        0.9557 ^ _099539_/Y (AND2x2_ASAP7_75t_L)
        1.1065 ^ u_egress.u_tags.slot_done[6]$_SDFFE_PN0P_/D
                 data arrival time 1.1065, slack -0.0161

The path runs from the fence bits of the 144 tiles through a wide AND tree into the slot
free logic, 17 cells deep, with small LVT cells and one BUFx2 driving 4 loads at 0.155 ns
of slew. It is the kind of path that a margin at global route or the ECO stage can close
by sizing, without an RTL change.
