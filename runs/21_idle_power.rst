Idle power script
=================

``scripts/idle_power.sh NETLIST SPEF BOUND_MW`` measures the idle power of a final netlist.
It simulates the netlist in Icarus under ``tests/cases/idle_tb.sv`` with the kit's cell
models and the macro and clock gate models of ``tb/models`` (zero delay), takes the
activity of every net from the dump of a 2 us window, and reports power in OpenSTA at TT
(LVT, RVT and SLVT Liberty and the macros' Liberty) with the SPEF and the port drivers and
loads of ``constraints/func.sdc``. Glitches are not counted. The fixed macro figures of
``[power.macro_mw]`` are not added, so the figure is the idle power less those figures.
``make check-idle`` runs it on the final block against ``IDLE_BOUND_MW``, which stays
unset until the idle figure of the release 1.1 block is entered, and ``make
check-idle-bad`` shows it failing.

Idle stimulus
-------------

.. list-table::
   :header-rows: 1

   * - Input
     - Value
   * - ``core_clk``, ``link_clk``, ``ring_clk``
     - 909 ps, 1,000 ps and 10 ns, first rising edges at 454.5 ps, 637 ps and 7,310 ps
   * - ``core_rst_n``, ``link_rst_n``, ``ring_rst_n``
     - low from time 0, released at 100.25, 130.25 and 152.50 ns
   * - ``phy_rx_valid``, ``fab_rx_send``, ``fab_cr_valid``, ``ring_in_valid``
     - 0, with every data, tag, source and tile input at 0
   * - ``phy_tx_ready``, ``fab_tx_accept``, ``ring_out_ready``
     - 1, 2'b11 and 1 (the tester, the fabric and the next node are ready)
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 0

``CONTROL`` is never written, so ``SESSION_ENABLE`` keeps its reset value 0. The window
runs from 1,200 to 3,200 ns, about 1,000 ns after the last release. In it the testbench
checks that ``fab_tx_send``, ``phy_tx_valid``, ``ring_out_valid`` and ``scan_out`` stay
low and ``fab_rx_accept`` and ``phy_rx_ready`` stay high, and the script stops on any
miss.

Trials
------

The routed block was not available while the script was written. It was tried on the
synthesized netlist of this commit with a SPEF that holds one net, and on the clock tree
database of a build of the release 1.1 commit (``5_cts.odb``, written out by
``write_verilog`` with ``estimate_parasitics -placement -spef_file``).

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - synthesized netlist, no parasitics
     - 1.1 build, clock tree, placement parasitics
   * - pins annotated
     - 203,091 of 203,091
     - 240,580 of 240,580
   * - total
     - 38.72
     - 148.29
   * - internal / switching / leakage
     - 35.81 / 0 / 2.91
     - 139.62 / 5.73 / 2.93
   * - sequential / combinational / clock / macro
     - 12.78 / 0.04 / 0.03 / 25.87
     - 10.62 / 0.06 / 12.65 / 124.96
   * - run time
     - 222 s
     - 272 s

On the clock tree database each 128x64 macro draws 5.918 mW at its two clock pins, each
64x64 macro 5.649 mW and each log macro 2.959 mW, plus 0.129 mW of leakage, which is the
split of the sign-off power check of release 1.1 (71.0, 45.2 and 5.9 mW). Without a clock
tree the clock port's slew caps the clock pins' transition rate, so the synthesized
netlist gives no usable figure.

Weaknesses
----------

- 42,666 of 69,877 nets are unknown in the window, behind flops without a reset and
  macro outputs that are never read. They count as low. The clock pin energy of an ASAP7
  flop depends on ``D``, and with every such flop started at 1 instead the trial gives
  149.64 mW (+1.35 mW, all in the flops).
- Sign-off simulates in Verilator from a random start, and reads the layout database with
  its own extraction, which sets via resistances that the flow's extraction leaves out.
  The script reads the netlist and the flow's SPEF, so its figure can differ from what the
  power check would give on the same stimulus.
- One phase of the three clocks and one order of the reset releases is simulated.
