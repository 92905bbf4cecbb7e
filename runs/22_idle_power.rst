Idle power of release 1.1
========================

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

Release 1.1 block
-----------------

A build of the release 1.1 commit 0424f66 in a folder of its own (``REL11`` below) wrote
the final database of the ECO block ``sse_eco1``, the release 1.1 block, at 23:32 UTC, and
that of the release block ``sse`` at 23:09 UTC (its ``6_final.v`` is the netlist of the
release runs of 1.0.1 and 1.1, SHA-256 ``d36e195c...``).

.. code-block:: text

   $ make check-idle OUT_DIR=$REL11/sse_eco1 IDLE_BOUND_MW=1000
   idle_power: simulation 93.48 s, 446 MB
   idle_activity: 70871 nets, 4833671 value changes, window 1200 to 3200 ns (2000 ns), 43362 nets held unknown
   idle_power: sta constraints session 51.63 s, 866 MB
   idle_power: sta power session 40.14 s, 1172 MB
   idle_power: 242609 of 242609 pins annotated from the dump (100.00%)
   idle_power: total 148.1177 mW, internal 139.6184, switching 5.5643, leakage 2.9350
   idle_power: groups sequential 10.6238, combinational 0.0587, clock 12.4734, macro 124.9618 mW (22 macros)
   idle_power_mw 148.1177 bound 1000 PASS

The idle figure of release 1.1, less the fixed macro figures, is therefore 148.12 mW, and
the bound of release 2.0 a quarter of it, 37.03 mW. The release block ``sse`` of the same
build gives 148.1174 mW (242,496 pins, all annotated).

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Each (mW)
     - Sum (mW)
   * - ``fakeregfile_128x64`` (expect store, reorder buffer)
     - 12
     - 5.918 clock pins, 0.129 leakage
     - 72.56
   * - ``fakeregfile_64x64`` (ingress and return FIFOs)
     - 8
     - 5.649 clock pins, 0.129 leakage
     - 46.22
   * - ``fakeram_256x64`` (fail log)
     - 2
     - 2.959 clock pin, 0.129 leakage
     - 6.18
   * - clock tree buffers and inverters
     -
     -
     - 12.47
   * - flops and other cells
     -
     -
     - 10.68

The 20 largest instances are the 12 macros of 128x64 and the 8 of 64x64. The clock pin
figures are those of the sign-off power check of release 1.1 on its workload (71.0, 45.2
and 5.9 mW), because the fakeram Liberty charges every clock edge whatever the enables
do. With the fixed macro figures (27.6 mW) the block would draw 175.7 mW at idle.

.. code-block:: text

   $ make check-idle-bad OUT_DIR=$REL11/sse_eco1 IDLE_BAD_BOUND_MW=37.03
   idle_power_mw 148.1177 bound 37.03 FAIL
   idle_power ERROR no parasitics build/checks/bad/missing.spef
   idle_power ERROR iverilog failed, see build/checks/idle_power/build.log: build/checks/bad/unreadable.v:1: syntax error
   check-idle-bad PASS

The bound of release 2.0 fails on the 1.1 block with exit 1, and a missing SPEF and a
netlist that does not build stop with exit 2.

Trials
------

Before the routed blocks were built the script was tried on the synthesized netlist of this
commit with a SPEF that holds one net, and on the clock tree database of the same 1.1
build (``5_cts.odb``, written out by ``write_verilog`` and ``estimate_parasitics
-placement -spef_file``).

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - synthesized netlist, no parasitics
     - clock tree, placement parasitics
     - release 1.1 block
   * - pins annotated
     - 203,091 of 203,091
     - 240,580 of 240,580
     - 242,609 of 242,609
   * - total
     - 38.72
     - 148.29
     - 148.12
   * - internal / switching / leakage
     - 35.81 / 0 / 2.91
     - 139.62 / 5.73 / 2.93
     - 139.62 / 5.56 / 2.94
   * - sequential / combinational / clock / macro
     - 12.78 / 0.04 / 0.03 / 25.87
     - 10.62 / 0.06 / 12.65 / 124.96
     - 10.62 / 0.06 / 12.47 / 124.96
   * - run time
     - 222 s
     - 272 s
     - 198 s

Without a clock tree the clock port's slew caps the clock pins' transition rate, so the
synthesized netlist gives no usable figure.

Weaknesses
----------

- 43,362 of 70,871 nets of the 1.1 block are unknown in the window, behind flops
  without a reset and macro outputs that are never read. They count as low. The clock pin
  energy of an ASAP7 flop depends on ``D``, and with every such flop started at 1 instead
  the clock tree trial gives 149.64 mW (+1.35 mW, all in the flops).
- Sign-off simulates in Verilator from a random start, and reads the layout database with
  its own extraction, which sets via resistances that the flow's extraction leaves out.
  The script reads the netlist and the flow's SPEF, so its figure can differ from what the
  power check would give on the same stimulus.
- One phase of the three clocks and one order of the reset releases is simulated.
