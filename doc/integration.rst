Integration notes
=================

The engine sits between the PHY of the high-speed test port, on its south edge, and the
compute tile array, on its north edge. The register ring enters on the west edge. These
notes give what the chip and the tiles must do for the engine to work as the interface
specification describes, and how the routed block is placed, powered, clocked and tested
in the chip.

Figures marked *signed off* were measured by the sign-off command in the release run of
commit 9aafe5b, release 1.0 (run record "Release run"), and the results of the hand-off
checks and the comparison of the views in "Timing views" come from the same run. The
section "Release 2.0" gives the block of release 2.0 as signed off on d4d063a
(run record "Release 2.0: ECO rounds and the reset of the LOAD flag"), whose release run
has not been made yet. The power table and the clock table further down are of the same
block; the other power figures of "Power" (breakdown by kind of instance) are the closure
block's (run record "Release 2.0: closure").

Release 2.0
-----------

Release 2.0 is a new layout of the block, built from the RTL of release 1.1 with clock
gates on every macro clock pin and on the idle register banks, with the head timer and the
two-clock FIFO flush mended and ``scan_en`` left free in the shift mode. Its figures come
from ``make signoff`` on d4d063a (``SIGNOFF PASS sse: 29 passed``). For the chip it changes
the following:

- Outline and pins: none. The die (349.92 x 90.72 um), the core, the 1,244 pins of the
  abstract (supplies included), their layers, positions, order and edges are those of
  release 1.1: the abstract LEF is the same file as that of release 1.1 (compared byte for
  byte with ``views_eco1/sse_top.lef`` of 0424f66).
- Registers and ports: none (interface specification).
- Power: 56.11 mW on the workload (release 1.1: 180.1 mW), of which 15.67 mW in the standard
  cells and the rest in the macros; 14.56 mW idle, with every clock running and no traffic,
  less the fixed macro figures (1.1: 148.12 mW). The macro figures are estimates: the
  abstract models' clock, read and write energies with the static power that the
  specification assumes. Static IR drop at that power is 1.19% on ``VDD`` and 1.04% on ``VSS``.
- Clock insertion: the tree now runs through 134 clock gates and is deeper. The mean arrival
  at the port registers at SS is 322.1 ps for ``core_clk`` and 244.1 ps for ``link_clk`` by
  the clock table of that run (releases 1.0 to 1.1: 255.6 and 186.3 ps), and the sign-off's
  port skew is 42.3 ps of 45.45 for ``core_clk`` at SS. A chip that balanced its clocks to the
  views of release 1.1 must balance them again to the views of 2.0.
- Timing models: nearly every port's model moved by more than 3 ps against the views of
  release 1.1 (those committed with its release commit 0424f66), since the clock insertion
  moved. The table gives, for each port group and view, the number of ports whose largest
  table difference exceeds 3 ps and the range of those largest differences, in ps (2.0 less
  1.1), as printed by ``python3 scripts/views_diff.py OLD views --floor 3 --by-bus``, with OLD
  the ``views_eco1/`` folder of a clone of 0424f66; without ``--by-bus`` it lists each port with
  its largest difference and the arc where it lies. The early models move alike. In the shift
  views ``scan_en`` now has setup arcs to all three clocks, since the shift mode no longer
  holds it: at SS 660.1 ps (rise) to ``core_clk``, 714.9 ps to ``link_clk`` and 333.9 ps
  to ``ring_clk``, within the 909 ps that the test controller must keep (see "Timing views").

.. code-block:: text

   ports more than 3.0 ps apart, by bus: count, smallest to largest difference (ps)
   ports             func_ff                  func_ss                  shift_ff                 shift_ss
   core_clk          1: +70.0 to +70.0        1: +123.6 to +123.6      1: +70.0 to +70.0        1: +123.6 to +123.6
   core_rst_n        1: -41.6 to -41.6        1: -41.1 to -41.1        1: -125.9 to -125.9      1: -139.8 to -139.8
   fab_cr_tile[*]    8: -35.7 to +5.3         8: +18.6 to +57.9        8: -35.7 to +5.3         8: +18.6 to +57.9
   fab_cr_valid      1: +38.4 to +38.4        1: +62.8 to +62.8        1: +38.4 to +38.4        1: +62.8 to +62.8
   fab_cr_vc         1: +4.7 to +4.7          1: +21.8 to +21.8        1: +4.7 to +4.7          1: +21.8 to +21.8
   fab_rx_accept     1: +37.4 to +37.4        1: +58.7 to +58.7        1: +37.4 to +37.4        1: +58.7 to +58.7
   fab_rx_beat[*]    2: +11.8 to +36.8        2: +16.5 to +59.6        2: +11.8 to +36.8        2: +16.5 to +59.6
   fab_rx_flit[*]    256: -71.1 to +45.2      256: -163.2 to +77.3     256: -71.1 to +45.2      256: -163.2 to +77.3
   fab_rx_send       1: -44.8 to -44.8        1: -96.8 to -96.8        1: -44.8 to -44.8        1: -96.8 to -96.8
   fab_rx_src[*]     8: -38.5 to +39.3        8: -66.8 to +62.9        8: -38.5 to +39.3        8: -66.8 to +62.9
   fab_rx_tag[*]     5: +18.6 to +30.0        5: +28.4 to +48.0        5: +18.6 to +30.0        5: +28.4 to +48.0
   fab_tx_accept[*]  2: -25.9 to +45.9        2: -69.0 to +75.6        2: -25.9 to +45.9        2: -69.0 to +75.6
   fab_tx_flit[*]    243: -33.0 to +79.4      253: -47.9 to +148.0     243: -33.0 to +79.4      253: -47.9 to +148.0
   fab_tx_send[*]    2: -49.0 to +51.5        2: -92.3 to +96.7        2: -49.0 to +51.5        2: -92.3 to +96.7
   link_clk          1: +89.4 to +89.4        1: +143.3 to +143.3      1: +89.4 to +89.4        1: +143.3 to +143.3
   link_rst_n        1: -99.0 to -99.0        1: -146.3 to -146.3      1: -72.0 to -72.0        1: -86.6 to -86.6
   phy_rx_data[*]    249: -41.2 to +46.3      256: -70.6 to +81.0      249: -41.2 to +46.3      256: -70.6 to +81.0
   phy_rx_ready      1: +113.3 to +113.3      1: +175.7 to +175.7      1: +26.1 to +26.1        1: +33.1 to +33.1
   phy_rx_sop        1: +42.0 to +42.0        1: +68.3 to +68.3        1: +42.0 to +42.0        1: +68.3 to +68.3
   phy_rx_valid      1: -49.3 to -49.3        1: -88.9 to -88.9        1: -49.3 to -49.3        1: -88.9 to -88.9
   phy_tx_beat[*]    2: +17.8 to +19.1        2: +35.4 to +37.8        2: +17.8 to +19.1        2: +35.4 to +37.8
   phy_tx_data[*]    236: -17.3 to +86.1      256: -24.6 to +137.1     236: -17.3 to +86.1      256: -24.6 to +137.1
   phy_tx_ready      1: -75.6 to -75.6        1: -29.7 to -29.7        1: -75.6 to -75.6        1: -29.7 to -29.7
   phy_tx_seq[*]     8: +18.2 to +37.2        8: +35.3 to +61.3        8: +18.2 to +37.2        8: +35.3 to +61.3
   phy_tx_valid      1: +40.2 to +40.2        1: +62.9 to +62.9        1: +40.2 to +40.2        1: +62.9 to +62.9
   ring_clk          1: +26.7 to +26.7        1: +49.4 to +49.4        1: +26.7 to +26.7        1: +49.4 to +49.4
   ring_in_data[*]   61: -21.5 to +41.4       64: -38.8 to +75.0       61: -21.5 to +41.4       64: -38.8 to +75.0
   ring_in_ready     1: +43.1 to +43.1        1: +84.6 to +84.6        1: +18.1 to +18.1        1: +31.2 to +31.2
   ring_in_valid     1: -74.1 to -74.1        1: -158.2 to -158.2      1: -74.1 to -74.1        1: -158.2 to -158.2
   ring_out_data[*]  58: -14.1 to +43.1       61: -28.4 to +77.3       58: -14.1 to +43.1       61: -28.4 to +77.3
   ring_out_ready    1: +18.0 to +18.0        1: +28.6 to +28.6        1: +18.0 to +18.0        1: +28.6 to +28.6
   ring_out_valid    1: +22.9 to +22.9        1: +37.3 to +37.3        1: +22.9 to +22.9        1: +37.3 to +37.3
   ring_rst_n        1: -18.4 to -18.4        1: -32.7 to -32.7        1: -56.2 to -56.2        1: -119.7 to -119.7
   scan_in[*]        16: -66.3 to +78.2       16: -100.8 to +106.9     16: -66.3 to +78.2       16: -100.8 to +106.9
   scan_out[*]       0                        0                        16: -19.6 to +82.2       16: +4.4 to +126.2
   func_ff: 0 ports whose arcs differ in kind or shape
   func_ss: 0 ports whose arcs differ in kind or shape
   shift_ff: 1 ports whose arcs differ in kind or shape (scan_en)
   shift_ss: 1 ports whose arcs differ in kind or shape (scan_en)

Release 1.1
-----------

Release 1.1 is made on the routed block of release 1.0.1 and keeps its outline, pins, pin
order, placed cells, clock tree and scan chains. For the chip it changes three things:

- The core register map gains ``LOG_CONTROL`` at 0x026 (interface specification,
  "Registers"). The tester's drain sequence for the fail log is given in "Compare and fail
  log" there.
- A ring reset during a stalled ``LOG_DATA`` read no longer makes the block answer the next
  core request with the old read. The ring controller needs no change for this.
- The views are those of the ECO block, which were committed under ``views_eco1/`` in
  the release commit, while ``views/`` keeps those of release 1.0.1. The views written from trial 4's block (run record
  "Release 1.1 trial ECO") were compared table by table with ``views/`` by
  ``scripts/views_diff.py``. The abstract is the same file. In the functional models, 51
  ports (SS) and 33 (FF) move by more than 0.5 ps somewhere in their tables:
  ``ring_out_data`` bits whose ring word flops now also feed the ``LOG_CONTROL`` decode (up
  to +17.9 ps at SS and +8.7 ps at FF, against a ring budget of 4 ns), and ``fab_tx_flit``
  bits whose wires the router moved beside the new cells (up to +9.2 ps at SS and +5.9 ps at
  FF). ``make check-views`` passed on them (largest difference -2.36 ps at SS, as in release
  1.0.1), and they are committed under ``views_eco1/``. The sign-off's port skew on the ECO
  block is that of release 1.0.1: 40.0 ps for ``core_clk`` (limit 45.45 ps) and 36.0 ps for
  ``link_clk`` at SS, and the clock insertion table differs by at most 0.2 ps (run record
  "Release 1.1: sign-off of the trial ECO block").
- The hand-off of release 1.1 is ``build/handoff_eco1/`` of a build of the release commit
  (written by its ``make signoff``), with the same 18 files as that of
  release 1.0.1; in the release run of 1.1 its manifest read ``18 files, commit 0424f66,
  tree clean`` (run record "Release run of 1.1"). Its constraints have one timing line
  fewer in the functional mode (2,869).

Tiles and fabric
----------------

Every tile must keep two rules.

1. A tile holds an UNLOAD until it has applied the LOAD of the same pattern (the
   sequence numbers match).
2. A tile that has applied the LOAD of pattern n applies no later LOAD until it has
   answered the UNLOAD of n. Later LOADs wait in its channel 0 buffer, which the
   engine's credits already cover.

A tile returns one credit on ``fab_cr_valid`` with ``fab_cr_vc`` and its own number on
``fab_cr_tile`` each time it frees a buffer entry of that channel. Its buffers must hold
at least ``CREDIT_INIT`` packets on each channel.

The fabric must keep the order of flits on one channel between the engine and one tile,
and must stamp every response beat with its source tile on ``fab_rx_src``. It need keep
no other order. A LOAD is always five flits on channel 0, so the fabric can find each
LOAD header by counting.

Resets
------

Each clock domain has an active-low reset port. The port is synchronized by two flops in
its own domain and the domain's registers are reset synchronously, because the ASAP7 scan
flops have no asynchronous reset. The domain's clock must therefore run while its reset is
low. The synchronizer output falls on the first clock edge after the port falls and the
registers clear on the next, so a reset is held low for at least two edges of its running
clock. The domain leaves reset two to three of its own clock edges after the port is
released.

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Pin side
   * - ``core_rst_n``
     - ``core_clk``
     - north, beside ``core_clk``
   * - ``link_rst_n``
     - ``link_clk``
     - south, beside ``link_clk``
   * - ``ring_rst_n``
     - ``ring_clk``
     - west, beside ``ring_clk``

The three resets are independent and may be asserted and released in any order. At
power-up the chip holds all three resets low while the clocks run, for at least two edges
of each clock (20 ns at the ring clock), and then releases them. Both two-clock FIFOs stay
in their flush for about 20 cycles of each clock after the later of the core and link
resets ends, and ``phy_rx_ready`` stays low until then. What a reset of one domain alone
does is given in the interface specification, section "Reset of one domain".

Starting a session
------------------

A core reset ends the session. The fabric paths between the engine and the tiles can then
hold a partly sent LOAD, so before a new session the tester must:

1. reset the tile interfaces and the fabric paths between the engine and the tiles,
2. write ``CREDIT_INIT``, ``TIMEOUT``, ``RETURN_TILE`` and ``RETURN_ENABLE`` as needed,
3. set ``SESSION_ENABLE``.

Until ``SESSION_ENABLE`` is set, the engine sends nothing, and response beats and credit
returns are dropped and counted, so stale traffic of the old session cannot reach the new
one. After power-up the same steps follow the release of the three resets.

Test port
---------

The PHY must hold a beat on ``phy_rx`` until ``phy_rx_ready`` is high, and must accept
that ``phy_rx_ready`` falls while FIFO entries are still free. The tester must discard
every response on ``phy_tx`` that does not show beats 0 to 3 of one sequence number in
order, since beats are lost when the return FIFO is flushed by a link or core reset, or
when a tag of the selected tile ends by timeout.

Register ring
-------------

The ring node has node number 0 and answers requests in order. A request to the core or
link domain waits while that domain is in reset.

Test mode and scan
------------------

Every flop of the block is a scan flop, stitched by location into 16 chains. The test
pins sit on the west edge, south of the ring pins.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Functional operation
     - Shift
     - Capture
   * - ``test_mode``
     - in
     - low
     - high
     - high
   * - ``scan_en``
     - in
     - low
     - high
     - low
   * - ``scan_in[15:0]``
     - in
     - not read
     - chain inputs
     - not read
   * - ``scan_out[15:0]``
     - out
     - low
     - chain outputs
     - chain outputs

Each chain's last flop reaches its ``scan_out`` port through an AND with ``test_mode``, so
the port is low in functional operation, as in the RTL, and follows the chain only in test
mode. With ``test_mode`` high the reset ports drive their domains directly, without the
synchronizer, and the resets are held high while the chains shift. Outside the shift
cycles a reset port then reaches its registers directly, so the test controller changes it
only away from the edges of the shift clocks, as it does ``scan_en`` (both are bounded to one
core period from the port in the shift mode). Clock gates are ICG
cells whose test enable is ``scan_en``. The shift mode times all three clocks at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain, signed off
   * - 0 to 12
     - ``core_clk``
     - 772 to 773
   * - 13 and 14
     - ``link_clk``
     - 536 and 537
   * - 15
     - ``ring_clk``
     - 110

The 16 chains hold 3,208 flops, all shifted through in the final netlist (``make
check-scan``, signed off). A chain holds flops of one clock domain only, at most 1,024,
and never ends on a synchronizer's first stage. Each domain is cut into bands of equal
flop count along the strip, and within a band the chain runs up and down columns 5 um
wide from west to east. The hand-off file ``sse_top_scan_chains.txt`` gives the order. For
each chain it holds a line ``chain K CLOCK N`` followed by the N flop instances from
``scan_in[K]`` to ``scan_out[K]``.

Every scan cell passes its bit to the next cell from its inverting output, so a bit is
inverted at each cell it leaves. A chain of n cells delivers a bit from ``scan_in`` at
``scan_out`` after n shift cycles, inverted n times. The pattern tool must model the cells
as inverting.

Placement in the chip
---------------------

The block is a 4:1 strip of class BLOCK with its origin at the lower left corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 349.92 x 90.72 um (31,745 um2)
   * - core
     - 345.6 x 86.4 um, centred, 2.16 um from each edge
   * - metal layers used
     - M1 to M7, nothing on M8, M9, V7 or V8 (``make check-gds``, signed off)
   * - SRAM macros
     - 22: 12 ``fakeregfile_128x64``, 8 ``fakeregfile_64x64``, 2 ``fakeram_256x64``

The block is placed in orientation N, with the PHY to the south and the tile array to the
north. Orientation FN keeps the long edges where they are, but reverses the pin order
along them and moves the ring and test pins to the east edge. A rotation by 90 degrees is
not supported, because the pins on the long edges are on the vertical layer M5 and those
on the west edge on the horizontal layer M4, and each would then meet its edge across the
preferred direction of its layer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pins
     - Layer
   * - south
     - 529
     - M5
   * - north
     - 545
     - M5
   * - west
     - 168
     - M4
   * - east
     - none
     -

The pins of each edge follow in groups, west to east on the long edges and south to north
on the west edge, each group over the part of the block that it serves.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pins in order
   * - south
     - ingress FIFO
     - ``phy_rx_valid``, ``phy_rx_sop``, ``phy_rx_data``, ``phy_rx_ready``
   * - south
     - centre
     - ``link_rst_n``, ``link_clk``
   * - south
     - return FIFO
     - ``phy_tx_ready``, ``phy_tx_valid``, ``phy_tx_seq``, ``phy_tx_beat``,
       ``phy_tx_data``
   * - north
     - egress
     - ``fab_cr_valid``, ``fab_cr_vc``, ``fab_cr_tile``, ``fab_tx_accept``,
       ``fab_tx_send``, ``fab_tx_flit``
   * - north
     - slices 0 and 1
     - ``fab_rx_flit[0:63]``, ``fab_rx_flit[64:127]``
   * - north
     - centre
     - ``core_rst_n``, ``core_clk``
   * - north
     - head check
     - ``fab_rx_send``, ``fab_rx_tag``, ``fab_rx_beat``, ``fab_rx_src``,
       ``fab_rx_accept``
   * - north
     - slices 2 and 3
     - ``fab_rx_flit[128:191]``, ``fab_rx_flit[192:255]``
   * - west
     - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - west
     - ring
     - ``ring_rst_n``, ``ring_clk``, ``ring_in_valid``, ``ring_in_ready``,
       ``ring_in_data``, ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data``

Buses run in ascending bit order. The 1,242 signal pins are in the committed order, none
out of place (``make check-pins``, signed off). The hand-off file ``sse_top_pins.txt``
gives every pin with its edge, its place in the edge's order, its layer and the centre of
its shape.

The block uses all seven metal layers, and the abstract obstructs each of them over the
whole die, so no chip routing on M1 to M7 can cross it. The abstract writer stops its
obstructions at the east edge of the core (x = 347.76 um), so ``flow/views.tcl`` widens
each of them to the die, and ``make check-abstract`` fails on any part of the die that a
used layer leaves open.

Power
-----

The block has one supply pair. Its pins are the vertical M7 straps of the grid, and the
chip connects to them over their length.

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - Layer
     - Shapes
   * - ``VDD``
     - power
     - M7
     - 33 straps 0.544 um wide, every 10.8 um, over the height of the core
   * - ``VSS``
     - ground
     - M7
     - 33 straps 0.544 um wide, every 10.8 um, beside the ``VDD`` straps

.. list-table::
   :header-rows: 1

   * - Layer
     - Grid
   * - M1, M2
     - followpin rails, 0.018 um
   * - M5
     - vertical straps 0.12 um every 5.4 um, and over the macros every 4.18 um to their M4
       supply pins
   * - M6
     - horizontal straps 0.288 um every 5.4 um
   * - M7
     - vertical straps 0.544 um every 10.8 um, the supply pins

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - grid share of the M6 tracks (``make check-grid``)
     - 30%
     - 15.5%
   * - grid share of the M7 tracks (``make check-grid``)
     - 30%
     - 12.4%
   * - static IR drop, ``VDD``
     - 3% of the supply
     - 1.19% (release 1.1: 1.53%)
   * - static IR drop, ``VSS``
     - 3% of the supply
     - 1.04% (release 1.1: 1.54%)
   * - power in the workload
     - at most 126.0 mW
     - 56.11 mW (release 1.1: 180.1 mW)
   * - power in the standard cells on the workload
     - at most 24.7 mW
     - 15.67 mW (release 1.1: 27.4 mW)
   * - idle power, fixed macro figures not added
     - at most 37.03 mW (``make check-idle``)
     - 14.56 mW (release 1.1: 148.12 mW)

The static drop is computed at the workload's power with each supply fed over its M7
pins, and with the static power that the specification assumes for the memories: 1.5 mW
for each ``fakeregfile_128x64``, 1.0 mW for each ``fakeregfile_64x64`` and 0.8 mW for each
``fakeram_256x64``, 27.6 mW for the 22 macros. A chip that feeds the straps at their ends
only must repeat the analysis.

Clocks at the ports
-------------------

``core_clk`` enters at the centre of the north edge, ``link_clk`` at the centre of the
south edge and ``ring_clk`` on the west edge among the ring pins. They are mutually
asynchronous, and every crossing inside the block is bounded to 909 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, shift
   * - ``core_clk``
     - 909 ps
     - 10 ns
   * - ``link_clk``
     - 1000 ps
     - 10 ns
   * - ``ring_clk``
     - 10 ns
     - 10 ns

The insertion delay below runs from the clock port to the clock pins of the port registers
(the registers that take an input port or launch an output port through logic only) and of
the SRAM macros. It is the latency midway between the early and late arrival of the rising
edge under the functional constraints, measured on the routed block with the flow's
parasitics, one corner in each session (``make clock-ports``, which writes
``build/sse/reports/clock_ports.txt``). Skew is the spread between the earliest and latest
clock pin of a row. Sign-off reports the skew at the port registers only, with its own choice of them: on
the block of release 2.0, 42.3 ps of 45.45 ps for ``core_clk`` at SS (its worst figure).
The table is that of the block of release 2.0 signed off on d4d063a (run record "Release
2.0: ECO rounds and the reset of the LOAD flag", ``build/sse/reports/clock_ports.txt``);
the script chooses its port registers in its own way, and its ``link_clk`` spread (159.0 ps
at SS) is far wider than the sign-off's limit of 50 ps, which that check meets; which
registers make the difference was not traced.

.. code-block:: text

   clock     corner sinks           count   min_ps  mean_ps   max_ps  skew_ps
   core_clk  ss     port registers    912    298.5    322.1    349.1     50.6
   core_clk  ss     macros             34    275.1    356.9    416.7    141.6
   link_clk  ss     port registers    531    119.5    244.1    278.6    159.0
   link_clk  ss     macros              8    170.1    304.4    374.3    204.2
   ring_clk  ss     port registers     73     55.0    113.7    118.7     63.8
   core_clk  tt     port registers    912    222.9    241.3    267.4     44.5
   core_clk  tt     macros             34    199.7    262.1    314.7    115.0
   link_clk  tt     port registers    531     89.7    182.7    209.8    120.1
   link_clk  tt     macros              8    124.6    227.4    284.8    160.2
   ring_clk  tt     port registers     73     41.1     84.5     88.3     47.2
   core_clk  ff     port registers    912    179.7    195.9    222.2     42.4
   core_clk  ff     macros             34    157.6    209.3    260.8    103.2
   link_clk  ff     port registers    531     74.2    149.6    174.1     99.9
   link_clk  ff     macros              8    100.4    186.0    236.8    136.4
   ring_clk  ff     port registers     73     33.1     67.9     71.1     37.9

The port budgets of the constraints count from the mean clock arrival at the port
registers. In the hand-off constraints each input and output delay therefore names a
reference pin, the clock pin of one register of its clock, chosen when the committed
constraints are read so that the budget counts from the mean arrival at every corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside, max
     - Delay outside, min
     - Output load
   * - ``phy_*``
     - ``link_clk``
     - 350 ps
     - 0
     - 5 fF
   * - ``fab_*``
     - ``core_clk``
     - 450 ps
     - 0
     - 10 fF
   * - ``ring_*``
     - ``ring_clk``
     - 4 ns
     - 0
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 40% of the period
     - 0
     - 10 fF
   * - ``scan_en``, ``test_mode``
     - ``core_clk``
     - 40% of the period
     - 0
     -

The constraints drive every input from a ``BUFx4_ASAP7_75t_L``. The reset ports are
bounded to 909 ps like a crossing. In the shift mode every port has 4 ns outside the
block, except the resets and ``scan_en``, which are bounded to 909 ps from the port.

Hand-off views
--------------

``make handoff`` writes the hand-off to ``build/handoff``, and ``make signoff`` builds it
after the sign-off run, together with the own checks. Every file is taken from the routed
block of the commit named in the manifest.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use
   * - ``sse_top.gds``
     - routed layout in the seven-layer map, with the kit's cell layouts. The SRAM macros
       are empty cells of their own names.
     - stream-out of the chip, DRC and LVS
   * - ``sse_top.def``
     - routed DEF
     - chip-level extraction, the abstract check
   * - ``sse_top.lef``
     - abstract: outline, pins, an obstruction on every layer used
     - placement and routing of the chip
   * - ``sse_top_func_ss.lib``, ``sse_top_func_ff.lib``
     - timing models, functional mode
     - chip timing
   * - ``sse_top_shift_ss.lib``, ``sse_top_shift_ff.lib``
     - timing models, shift mode
     - chip timing in scan shift
   * - ``sse_top.v``
     - final netlist, without tap, fill and decap cells and without supply ports
     - gate-level simulation, flat timing
   * - ``sse_top.spef``
     - parasitics of the routed block
     - flat timing at SS, TT and FF
   * - ``sse_top_func.sdc``, ``sse_top_shift.sdc``
     - constraints of each mode, self-contained
     - flat timing
   * - ``sse_top_pins.txt``
     - every signal pin: edge, order, layer, centre
     - chip floorplan
   * - ``sse_top_scan_chains.txt``
     - the 16 chains with their clock and flops in shift order
     - pattern generation
   * - ``platform.tcl``
     - set-up script of the seven-layer platform
     - reading the layout and the abstract
   * - ``sse_top_manifest.txt``
     - commit, tree state, SHA-256 and size of every other file
     - acceptance of the delivery

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Supply
     - Temperature
     - Timing models
   * - SS
     - ``*_SS_*`` Liberty of the kit
     - 0.63 V
     - 100 C
     - func and shift
   * - TT
     - ``*_TT_*`` Liberty of the kit
     - 0.70 V
     - 25 C
     - none
   * - FF
     - ``*_FF_*`` Liberty of the kit
     - 0.77 V
     - 0 C
     - func and shift

Sign-off times both modes at all three corners. The timing models are written for SS and
FF only.

Parasitics
~~~~~~~~~~

Sign-off extracts the parasitics itself, one file for each of its corners SS, TT and FF.
For ASAP7 it has a single set of extraction rules, the kit's, so the three files carry the
same parasitics. The flow extracts the routed block with the same rules file, which the
platform copy takes over unchanged. The hand-off therefore carries one SPEF, the flow's,
for all three corners. This was decided from the sign-off's description of its timing
checks and from a comparison of its three files with the flow's on a routed block of this
design, where they differed in the date line only.

Constraints
~~~~~~~~~~~

The committed constraints read a file of the flow and a helper of the sign-off
installation. The hand-off constraints are written by ``write_sdc`` in a session that
holds the routed block at SS, TT and FF with the flow's parasitics and reads the committed
constraints with the test pins held as sign-off holds them. Every figure is expanded and
every port budget names its reference pin. ``make handoff`` then reads each mode's file
back in plain OpenSTA inside the hand-off folder, with the kit's Liberty, ``sse_top.v``
and ``sse_top.spef`` only. The slack at every port and at the 20 worst endpoints of each
path group, at each corner, must equal that of the committed constraints on the routed
block within 0.01 ps, and the file must source nothing and name no file of the project or
the sign-off. In the release run of 9aafe5b the read-back compared 2,870 lines of the
functional mode and 2,900 of the shift mode, and none differed (largest 0.000 ps).

Platform script
~~~~~~~~~~~~~~~

``platform.tcl`` is the project's own set-up script, copied unchanged. It is run as

.. code-block:: text

   FLOW_HOME=<flow folder of OpenROAD-flow-scripts> tclsh platform.tcl OUTPUT_DIR

where ``FLOW_HOME`` holds ``platforms/asap7`` and ``OUTPUT_DIR`` receives the copy. The
script deletes ``OUTPUT_DIR`` first. It writes the technology LEF without V7, M8, V8, M9,
V9 and Pad, the cell and macro LEFs unchanged, the KLayout technology and layer properties
without those layers, the RC settings, the extraction rules, the tracks and the routing
layer range, and stops with an error if a layer to be removed is missing from a source or
still named after trimming. The KLayout technology finds the technology LEF at
``../platform/lef`` from the folder of the DEF that it reads. ``make handoff`` runs the
copy in the hand-off folder and compares the files it writes with the flow's platform.

Checks of the hand-off
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - What it compares
     - Result
   * - ``make check-abstract``
     - the abstract against the routed DEF: outline, every pin's name, direction, layer
       and shapes, an obstruction over every wire and via of each layer used, nothing on
       M8, M9, V7 or V8
     - PASS, 1,244 pins, 7 layers, 2,355,960 shapes, none uncovered
   * - read-back in ``make handoff``
     - each mode's hand-off constraints against the committed ones, as above
     - PASS, 0 of 2,870 and 0 of 2,900 lines differ
   * - platform in ``make handoff``
     - the copy of the set-up script against the flow's platform
     - PASS, every file equal

``make check-own-bad`` shows the abstract check failing on an abstract with a pin moved by
1 um and on one without its M3 obstruction, and the read-back failing on constraints that
source a file and on constraints without the 5 fF load of the PHY outputs.

Timing views
------------

The timing of ``sse_top`` is delivered as a late and an early Liberty model for each
sign-off mode and corner, and the abstract ``sse_top.lef``. ``make views`` writes them from
the routed block and its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - File
     - Library
     - Mode
     - Corner
     - Read with
   * - ``sse_top_func_ss.lib``
     - ``sse_top_func_ss``
     - functional
     - SS
     - ``-max``
   * - ``sse_top_func_ss_early.lib``
     - ``sse_top_func_ss_early``
     - functional
     - SS
     - ``-min``
   * - ``sse_top_func_ff.lib``
     - ``sse_top_func_ff``
     - functional
     - FF
     - ``-max``
   * - ``sse_top_func_ff_early.lib``
     - ``sse_top_func_ff_early``
     - functional
     - FF
     - ``-min``
   * - ``sse_top_shift_ss.lib``
     - ``sse_top_shift_ss``
     - shift
     - SS
     - ``-max``
   * - ``sse_top_shift_ss_early.lib``
     - ``sse_top_shift_ss_early``
     - shift
     - SS
     - ``-min``
   * - ``sse_top_shift_ff.lib``
     - ``sse_top_shift_ff``
     - shift
     - FF
     - ``-max``
   * - ``sse_top_shift_ff_early.lib``
     - ``sse_top_shift_ff_early``
     - shift
     - FF
     - ``-min``

The top level reads both models of its mode at each corner, the late one for the late
side of the analysis and the early one for the early side, for example in OpenSTA:

.. code-block:: tcl

   read_liberty -corner ss -max sse_top_func_ss.lib
   read_liberty -corner ss -min sse_top_func_ss_early.lib
   read_liberty -corner ff -max sse_top_func_ff.lib
   read_liberty -corner ff -min sse_top_func_ff_early.lib

Setup checks then take the late clock-to-output and hold checks the early one. The top
level must propagate its clocks. The models carry the block's clock tree latency on each
clock port, and with an ideal clock OpenSTA takes that latency back out of the
clock-to-output, the early latency on the late side and the late one on the early side.

Each model is written by ``write_timing_model`` in an OpenROAD session that reads the
Liberty of one corner and the constraints of one mode. With both corners loaded, the fast
model came out with the slow clock-to-output, which hides hold misses at the top level. The
abstract is written once, by the functional SS session.

The abstract and the eight models are also committed under ``views/``. Each names its
generator: a comment ahead of the LEF statements, and the ``comment`` attribute of each
library. ``make update-views`` copies them from a build, and the sign-off's ``rebuilt``
item compares the committed copies with the ones that ``make views`` rebuilds from the
routed block (Liberty figures within 1% or 0.5 ps).

A model holds a setup and a hold value from every input to each clock that captures it,
given separately for a rising and a falling input. These are scalars for an ideal edge at
the port. Every output has a rise and a fall clock-to-output table for each clock that
launches it. The tables are indexed by the total capacitance of the output net at seven
points from 1.44 to 92.16 fF. The total includes the block's own port net, which the model
states as the capacitance of the output pin. Each clock port carries its clock tree latency,
early and late. A combinational arc is written where an input reaches an output in the
mode, unless the constraints declare that path false.

Ports held by case analysis, directly or through logic, have no arcs.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Ports without arcs
   * - functional
     - ``scan_en`` and ``test_mode`` at 0
     - ``scan_en``, ``test_mode`` and ``scan_out[15:0]``, which the AND with ``test_mode``
       holds at 0
   * - shift
     - ``test_mode`` at 1
     - ``test_mode``

In the shift mode ``scan_en`` is not held, so every clock gate passes the clock and the
flops and macros behind the gates are timed. ``scan_en`` reaches the registers and gates of
all three clocks, which shift asynchronously, so it is bounded like the resets: at most one
core period (909 ps, with clock latency ignored) from the port to every SE pin, and no hold
check. The chip's test controller must therefore change ``scan_en`` at least that long
before the next edge of any shift clock and never at an edge. ``make check-views``
requires an arc on every scan port in the shift views.

The model carries none of the block's port delays, external loads, derates or clock
uncertainty, and the top level applies its own.

``write_timing_model`` writes the late clock-to-output only. The early model is the same
library with every clock-to-output table moved, in the same session, so that at the
output pin's own capacitance it gives the block's earliest arrival at the port from the
clock's rising edge, for a rise and for a fall, with the derates set aside as the model
sets them aside. The change of the table with the load is the late table's, because every
path to an output ends in the same output driver. The setup and hold values, the output
transitions and the clock tree latency are those of the late model. On the routed block of
release 1.0 the early clock-to-output lies up to 178.5 ps (SS) and 86.9 ps (FF) below the
late table in the functional mode, on ``phy_rx_ready``, and up to 25.8 ps and 15.8 ps in
the shift mode (table below), and the early model carries that difference.

``make top-hold-example`` shows the reading from the hand-off folder alone. A top level of
one flop (``DFFHQNx1_ASAP7_75t_R``) clocked by ``link_clk`` captures ``phy_rx_ready`` at FF
in the functional mode, with the clock propagated and no derate, and is timed three times:
through the two models, through the late model alone, and flat on ``sse_top.v`` with
``sse_top.spef``. ``scripts/top_hold_compare.py`` then requires the earliest and the latest
arrival through the models to lie within the views' 3 ps of the flat reading.

.. list-table:: ``make top-hold-example`` on the routed block of release 1.0.1 (run record "Release run of 1.0.1")
   :header-rows: 1

   * - Reading
     - Earliest arrival at the flop
     - Latest arrival
     - Hold slack
   * - late and early models
     - 222.92 ps
     - 310.59 ps
     - 214.77 ps
   * - late model alone
     - 310.51 ps
     - 310.59 ps
     - 302.35 ps
   * - flat netlist and parasitics
     - 223.08 ps
     - 310.78 ps
     - 215.04 ps

Read through both models, the hold check takes the early figure, 87.6 ps below the late
one, and the models lie 0.16 ps (earliest) and 0.19 ps (latest) below the flat reading.

Flat, ``read_spef -path u_block sse_top.spef`` gives the block's nets their parasitics,
and those of each port net end on the block's port, which is a hierarchical pin at the top.
OpenSTA joins such a net to its part at the top only when the top's net has parasitics of
its own that end on the same hierarchical pin. Without them the net stays partially
annotated (``report_parasitic_annotation -report_unannotated`` lists its driver) and its
whole wire inside the block is left out: the clock input wire from ``link_clk`` to
``clkbuf_0_link_clk`` and the output wire from ``phy_rx_ready``'s buffer to its pin. The
flat reading was then 5.3 to 5.7 ps early (217.67 ps and 304.91 ps in the run record "Early
timing models"). The example writes a small SPEF for its two top nets (1 mOhm, no
capacitance, as if the flop stood at the block's edge) and fails if either net is still
partially annotated. A chip's own extraction must likewise end each net that crosses the
block's edge on the block's pin, and the top should check the annotation report for the
block's port nets.

The views read a copy of the mode's constraints without its ``set_driving_cell`` and
``set_load`` commands. With the driving cells in, the model added the driving cell of the
clock port into every arc (about 25 ps). With the loads in, the clock-to-output tables came
out 15 to 30 ps above the block's own timing at the same load. The shift model is also
written without the arcs from ``link_rst_n`` to ``phy_rx_ready`` and from ``ring_rst_n`` to
``ring_in_ready``, which the shift constraints declare false.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-views`` compares every port of every view with the routed block. For each mode
and corner an STA session reads ``6_final.odb`` with ``6_final.spef`` and the constraints of
the mode without the driving cells, derates, external loads and output delays, which the
model does not carry either. For each input and each launch transition the session finds
the worst path to every endpoint and forms the setup value (data delay less the capture
clock latency plus the setup time) and the hold value (capture clock latency less the data
delay plus the hold time) for each capture clock. Each output takes the external load that
brings its net to the index point nearest its own capacitance plus 5 fF, so no table is
interpolated, and its late and early clock-to-output are measured there. An arc on one side
only is a miss, a port held by case analysis must have no arc, and a value that is further
from the table than the tolerance is a miss. The late model is compared with the latest
arrival and the early model with the earliest, each at its own index point. A late model
without its early model, and a clock-to-output of the late model without its early table,
are misses. The early tables are judged at that one index point only; above and below it
they follow the slope of the late table. The check also reads each model back into OpenSTA, requires the fast model
to be faster on every output, and reads the abstract for its size, its pins on M4 to M7,
nothing on V7, M8, V8 or M9 and an obstruction on each of M1 to M7. The measured values
are kept under ``build/checks/views`` and reused while the block, the constraints, the
libraries and the loads stay the same.

The tolerance is 3 ps. The setup and hold values come from the same timer, the same
arrivals and the same library checks in both sessions, and the model prints them to 0.00001
ps, so they agree to 0.001 ps. A clock-to-output table holds the block's own late arrival
at its own net capacitance plus the change of the output driver's delay from that
capacitance to the index value. ``write_timing_model`` takes that change from the driver's
table at a fixed input slew with the whole load lumped at the driver, while the routed
block drives the extracted net with the extra load at the port. The two differ by the delay
of the port wire's resistance into the external load, less the wire's shielding of the
driver, and the difference grows with the wire's resistance and with the load. Comparing at
an index point keeps the interpolation of the table out of the figure. The 3 ps limit stays
well below the 8 ps hold uncertainty of the constraints, so a difference that the check
allows is covered by the top-level margin.

The wire's resistance is bounded in the layout. On the closing run's routed block of
a06e1df the output buffer of ``fab_tx_flit[253]`` drove 2.0 kOhm of wire, routed 83 um
round to a pin 23 um away, and the views read that port 6.7 to 9.3 ps early at 10.3 fF of
external load, about 0.4 of the product of resistance and load. At 1 kOhm and the 6.5 fF
that the check adds to such a net, 0.4 of that product is 2.6 ps, inside the tolerance. The
ECO stage (``flow/eco.tcl``) therefore moves the driver of every output whose extracted net
has more than 1 kOhm to its pin and routes the net again, and fails if any output is still
over 1 kOhm after its own extraction. On that block it moved four output buffers, and
``fab_tx_flit[253]`` fell from 2,025 to 201 ohm, ``fab_tx_flit[255]`` from 1,131 to 228,
``phy_tx_data[24]`` from 1,022 to 173 and ``fab_tx_flit[233]`` from 1,000 to 117.

.. list-table:: ``make check-views`` on the routed block of release 1.0 with the views of 3cff0e8 (run record "Early timing models")
   :header-rows: 1

   * - View
     - Values compared in each model
     - Largest difference, late model
     - Largest difference, early model
     - Early clock-to-output below the late table
   * - functional, SS
     - 3,692
     - -2.36 ps (``phy_tx_data[190]``)
     - -2.35 ps (``phy_tx_data[190]``)
     - up to 178.5 ps
   * - functional, FF
     - 3,692
     - -1.87 ps (``phy_tx_data[190]``)
     - -1.85 ps (``phy_tx_data[190]``)
     - up to 86.9 ps
   * - shift, SS
     - 3,724
     - -2.36 ps (``phy_tx_data[190]``)
     - -2.35 ps (``phy_tx_data[190]``)
     - up to 25.8 ps
   * - shift, FF
     - 3,724
     - -1.87 ps (``phy_tx_data[190]``)
     - -1.85 ps (``phy_tx_data[190]``)
     - up to 15.8 ps

Estimates from the typical memory models
----------------------------------------

The three SRAM macros have a typical timing view only, at 0.7 V and 25 C, which is read
unchanged at every corner with a derate of 10% instead of 5%. The following figures rest
on that view and are estimates:

- the setup and hold slack of every path into or out of a macro at SS and FF, among them
  hold into the fail log macros, which was the thinnest figure (+1.2 ps at FF) before the
  ECO stage's hold repair,
- the clock latency and skew at the macro clock pins in the table above,
- the 152.7 mW of macro power in the workload, signed off,
- the static IR drop, which is computed at the workload's power with the macros included
  and with the memories' static power taken from the specification (27.6 mW),
- the read time of 218 ps on which the compare pipeline is planned.
