Tsessebe-SSE streaming scan engine
==================================

The streaming scan engine receives compressed scan patterns from the die's high-speed
test port, multicasts each pattern to the compute tiles of its tile mask over the fabric,
and checks every tile's scan-out response against expected data under a care mask. It
is one flat block, ``sse_top``, in ASAP7 with the seven-layer stack (M1 to M7), about
60,000 cells after synthesis and 22 SRAM macros, clocked at 1.1 GHz. Its behaviour at
the ports and registers is given in the interface specification. This document gives
the structure, the sizes and margins, the clocking and the floorplan.

Only two parts of the reference paper (Tran et al., a design-for-test architecture for an
asynchronous network on chip) are used: the per-channel send and accept rule of its
section 5.1, and the sending of one vector set to identical nodes with a check of each
node's response, from its section 6.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
     - Memories
   * - ``sse_ingress``
     - link, core
     - PHY input registers, ingress FIFO, CRC-32 check, packet decode
     - 4 x ``fakeregfile_64x64`` (write on link, read on core)
   * - ``sse_egress``
     - core
     - pattern buffer (two patterns in flops), LOAD and UNLOAD sender, tag allocation,
       per-tile credits, fences, LOAD and UNLOAD credit timeouts
     - none
   * - ``sse_expect``
     - core
     - expected data and care mask, 32 slots of 4 beats x 512 bits
     - 8 x ``fakeregfile_128x64``
   * - ``sse_rob``
     - core
     - fabric receive port, tag table, valid and received bits, reorder buffer, head
       check, head timeout
     - 4 x ``fakeregfile_128x64``
   * - ``sse_compare``
     - core, link
     - XOR and mask in four 64-bit slices, fail count and first failing bit, fail log,
       sticky fail bits, return FIFO
     - 2 x ``fakeram_256x64``, 4 x ``fakeregfile_64x64`` (write on core, read on link)
   * - ``sse_regs``, ``sse_link_regs``, ``sse_ring``
     - core, link, ring
     - register blocks and the ring node
     - none

Every SRAM, clock gate and synchronizer is instantiated through a wrapper
(``sse_mem_rf128``, ``sse_mem_rf64``, ``sse_mem_sp256``, ``sse_icg``, ``sse_sync``,
``sse_reset_sync``), and both two-clock FIFOs are one module, ``sse_fifo_2clk``.

Sizing
------

The number of outstanding return tags (``NUM_TAGS``) sets the size and the throughput.
Each tag owns four reorder buffer entries, so 32 tags keep 128 beats in flight. A tag is
allocated when its UNLOAD leaves ``fab_tx``, its last beat arrives a round trip R later
(R is at most 128 cycles), and it is freed and reused after an internal turnaround t. The
sustained compare rate is therefore

.. math::

   \text{rate} = \min\left(1, \frac{4 \cdot \text{NUM\_TAGS}}{R + t}\right)

beats per core cycle. The turnaround has two parts. A beat sampled at ``fab_rx`` is taken
at the head in the next cycle through the bypass, and a freed tag reaches the wire two
cycles after its free, so t is 4 cycles or less. At R = 128 that gives 128 / 132, or 969
compared beats per 1,000 cycles, against the specification's 950. The limit of 950 holds
for t up to 6. Sixteen tags would give 64 / 132, or 485, so ``NUM_TAGS`` is fixed at 32.

.. list-table::
   :header-rows: 1

   * - Storage
     - Size
     - Held in
   * - reorder buffer
     - 32 tags x 4 beats x 256 bits
     - 4 x 128x64, one per 64-bit slice, address tag x 4 + beat
   * - expect store
     - 32 slots x 4 beats x 512 bits
     - 8 x 128x64, an expected and a mask macro per slice, address slot x 4 + beat
   * - ingress FIFO
     - 64 beats x 256 bits and a start-of-packet flag
     - 4 x 64x64 and a 64 x 1 flop column
   * - return FIFO
     - 64 beats x 256 bits, beat index and sequence bits
     - 4 x 64x64 and a 64 x 10 flop column
   * - fail log
     - 256 records x 128 bits
     - 2 x 256x64
   * - pattern buffer
     - 2 patterns x 4 beats x 256 bits
     - flops behind clock gates

Two pattern buffer entries are enough because a LOAD takes 5 cycles while the UNLOADs of
the pattern before it take at least 144 cycles with every tile masked. Thirty-two expect
slots cover the patterns whose tags can be outstanding, since a pattern holds its slot
only until its last tag is freed.

Cell count
----------

The block was planned at about 50,000 placed cells. Synthesis of the frozen RTL at 32
tags gives 59,819 standard cells besides the 22 macros, and the routed block holds
69,864 standard cells once the layout flow has added its buffers, hold buffers, clock
trees and tie cells. The plan now takes these measured counts as the block's size, about
60,000 cells after synthesis and 70,000 placed, against the specification's limit of
100,000. The outline already follows them, since the core area is derived from the
synthesized cell area (see Floorplan).

The egress unit holds 45% of the logic cells. Apart from the pattern buffer, which adds
2,048 flops and their read multiplexers, most of it is per-tile state. It holds two
credit bits for each of the 144 tiles on each virtual channel, a busy bit for each tile,
the tile number of each tag, and the 144-bit masks, fences and one-hot pointers of the
queued UNLOADs with the finder that walks them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
     - Synthesis
     - Routed
   * - ``u_ingress``
     - PHY input registers, ingress FIFO control, CRC-32 check, packet decode
     - 7,135
     - 7,051
   * - ``u_egress.u_pbuf``
     - pattern buffer and its clock gates
     - 4,420
     - 4,198
   * - ``u_egress.u_credit``
     - per-tile credits
     - 5,854
     - 5,489
   * - ``u_egress.u_tags``
     - tag allocation, tag and tile ownership
     - 3,345
     - 3,048
   * - ``u_egress``, rest
     - masks, fences and pointers of queued UNLOADs, tile finder, send register, timeouts
     - 13,447
     - 12,097
   * - ``u_expect``
     - read address registers of the expect store
     - 113
     - 132
   * - ``u_rob``
     - tag table, valid and received bits, reorder buffer control, head check
     - 8,454
     - 8,218
   * - ``u_compare.gen_slice``
     - four compare slices
     - 4,010
     - 4,001
   * - ``u_compare.u_log``
     - fail log
     - 398
     - 368
   * - ``u_compare.u_return``
     - return FIFO and its flop column
     - 3,729
     - 3,428
   * - ``u_compare.u_transmit``
     - PHY send and spare registers
     - 1,700
     - 1,619
   * - ``u_compare``, rest
     - sticky fail bits, take pipeline
     - 1,648
     - 1,476
   * - ``u_regs``
     - core register block and event counters
     - 3,171
     - 3,035
   * - ``u_link_regs``
     - link register block
     - 530
     - 516
   * - ``u_ring``
     - ring node
     - 627
     - 487
   * - reset synchronizers
     - ``u_core_reset``, ``u_link_reset``, ``u_ring_reset``
     - 9
     - 26
   * - top level
     - port logic
     - 1,227
     - 74

The figures come from the make signoff run of a362f28. The synthesis column counts
``1_synth.v`` and the routed column the database after global route (``5_grt.odb``), whose
cells the detailed route keeps. Both were counted with ``scripts/unit_cells.py``.

Synthesis flattens the block before mapping, so only registers, clock gates and memories
keep their unit in their names. Every other cell is counted to the unit of the nearest
named cell, searched through its inputs and through its outputs, and the driving unit is
taken at equal distance. Cells nearest to a port are counted to the top level. Logic that
lies between two units, such as the read multiplexers between the pattern buffer and the
send register, is therefore split by this rule and not by the RTL module that holds it.
The routed counts of most units are lower than at synthesis because the placement removes
the buffers of synthesis. The cells that the layout flow adds are counted apart, by the
names that its stages give them.

.. list-table::
   :header-rows: 1

   * - Cells
     - Synthesis
     - Routed
   * - logic, by unit above
     - 59,817
     - 55,263
   * - buffers and repair
     - 0
     - 7,127
   * - hold buffers
     - 0
     - 3,534
   * - clock tree
     - 0
     - 2,582
   * - tie cells
     - 2
     - 1,358
   * - standard cells
     - 59,819
     - 69,864
   * - fill, decap and tap
     - 0
     - 100,323
   * - macros
     - 22
     - 22

Compare pipeline
----------------

The head check takes a beat in cycle 0. It reads the head beat's valid bit, compares the
beat checked in the same cycle against the head (bypass), clears the valid bit and
advances the pointer, all in one cycle with no pipeline register. The rest of the
pipeline never stalls.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - head check takes the beat, the tag table gives slot, tile and sequence number
   * - 1
     - read address and enable registered, one copy per slice, at the 12 macros
   * - 2
     - macro read data (218 ps typical) registered inside its slice
   * - 3
     - XOR with the expected data and AND with the care mask, registered
   * - 4
     - OR, partial count and partial first-bit index of each 64-bit slice, registered
   * - 5
     - fail flag formed from the four slice fail bits, registered at the end of the cycle
   * - 6
     - fail flag register holds the result, fail count (0 to 256) and first failing bit
       complete
   * - 7
     - fail record written

The fail flag register holds the result from cycle 6, six cycles after the take, within
the specification's eight. Only the slice summaries (a fail bit, a 7-bit count and a 6-bit
index) leave a slice, so the 768 bits read in one cycle stay within their slice's macros
and logic.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Entry point
   * - ``core_clk``
     - 909 ps
     - chip clock
     - north edge, centre
   * - ``link_clk``
     - 1000 ps
     - PHY
     - south edge, centre
   * - ``ring_clk``
     - 10 ns
     - register ring
     - west edge

The three clocks are mutually asynchronous. Gray pointers and handshakes cross through
two-flop synchronizers, held data is qualified by a synchronized signal, and every
crossing is bounded by a maximum delay of 909 ps in the constraints. Each domain has its
own reset port, synchronized in its domain and used synchronously, because the ASAP7 scan
flops have no asynchronous reset. In ``test_mode`` the reset ports drive the domains
directly.

The core clock enters at the north centre and is distributed along the strip by a trunk
on M6 and M7. The macros' clock pins join the register tree after the tree is built, so
that the macros are not clocked ahead of their flops. LVT is the main flavour for flops
and clock buffers.

Timing budgets
--------------

Timing is closed at SS (0.63 V, 100 C) with 5% on-chip variation and a setup uncertainty
of 3% of the period, and hold at SS and FF with 8 ps. The macros have a typical view
only and take a 10% derate.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - What is left
   * - core register to register
     - 909 ps
     - about 810 ps of logic and wire after uncertainty, setup and derate
   * - ``fab_tx_accept`` to the send register
     - 450 ps outside
     - about 360 ps after uncertainty, setup and derate, for a few gates of select logic
   * - other fabric inputs
     - 450 ps outside
     - sampled by port registers
   * - PHY inputs and outputs
     - 350 ps outside
     - sampled or driven by port registers, about 600 ps inside
   * - ring ports
     - 4 ns outside
     - port registers on the 10 ns clock

Every output comes from a register, except ``phy_rx_ready`` and ``ring_in_ready``, which
are the AND of a register and the synchronized reset of their domain. The repair at
global route keeps 35 ps of setup and 10 ps of hold, more than detailed routing cost the
first routed block (21 ps and 7.6 ps) and the first routed block of the gated RTL (20 ps
of setup). The paths to watch at the first placement are the head loop, the address
fan-out to the 12 compare macros, the CRC and popcount trees, the 144-tile credit and
fence reductions, and the port paths.

Floorplan
---------

The block is a strip with a width four times its height, between the PHY on its south
edge and the tile array on its north edge. The core area is the synthesized cell area
plus the macro area, divided by the starting utilization of 48%. The macros take
6,510 um2 (12 x 275.2, 8 x 229.3 and 2 x 688.0).

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Width
     - Contents
   * - ring
     - 8%
     - ring node, ring and test pins on the west edge
   * - ingress and egress
     - 27%
     - ingress FIFO as a row of four macros on the south edge above the ``phy_rx`` pins,
       CRC and decode above it, egress and credits below the ``fab_tx`` pins
   * - compare array
     - 35%
     - four slices, ``fab_rx`` pins above each slice in bit order, head check between them
   * - log and return
     - 30%
     - fail log on the north edge, return FIFO as a row of four macros on the south edge
       above the ``phy_tx`` pins

A slice has its expected and mask macros stacked in one column and its reorder buffer
macro in the next. The macro pins are on one edge (M4), so the two columns face each
other across a pin channel and one of them is mirrored. No macro faces the die edge or
another macro's pin side without a channel. Macros sit flush with the core edge where
they meet it, because short rows beside them get no tap cells.

The 545 north pins and 526 south pins sit on the vertical layers at a pitch of about
0.6 um, more than ten M5 tracks a pin. Buses that cross the strip between the long edges
run on M5 and M7, and buses along the strip on M4 and M6.

Power grid
----------

M1 and M2 carry the followpin rails. Vertical M5 straps run over the macros to their M4
supply pins. M6 carries horizontal and M7 vertical straps, and the block's supply pins
are on M7. The straps of each of M6 and M7 take at most 30% of that layer's tracks.
Nothing is drawn on M8, M9, V7 or V8. The static drop must stay within 3% of the supply
on each rail, with 1.5 mW for each 128x64 macro, 1.0 mW for each 64x64 and 0.8 mW for
each 256x64, 27.6 mW for the 22 macros.

The set-up script writes a run-time copy of the ASAP7 platform under ``build/platform``
with M8, M9, V7 and V8 removed from the technology LEF, the KLayout layer map, the RC data
and the routing range. The flow and the sign-off configuration both read that copy.

Test
----

Full scan is inserted in the layout flow. Every flop becomes a scan flop, and the flops
are stitched by location into 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
A chain holds flops of one clock domain only, at most 1,024 of them, and never ends on a
synchronizer's first stage. Each chain's end reaches its ``scan_out`` port through an AND
with ``test_mode``, so that the port stays low in functional operation, as in the RTL,
instead of following the chain's last flop, which has no reset. Clock gates are ICG cells
whose test enable is ``scan_en``.
In the ``shift`` mode all three clocks run at 100 MHz.

Power
-----

Release 1.1 draws 180.1 mW on the sign-off workload at TT (run record "Power breakdown of
release 1.1"). The macros take 152.7 mW of it: 27.6 mW are the fixed figures of the
specification, and 122.1 mW are their 42 clock pins, because the macro Liberty charges
1.345 pJ on every edge of a clock pin whatever the enables do. The standard cells take
27.4 mW, of which 12.5 mW are the clock tree and 12.8 mW the flops. No macro clock is gated
in release 1.1, and the only clock gates are the eight of the pattern buffer.

The workload runs 22,575 core cycles. The compare pipeline takes beats in about a fifth of
them, and pattern loading, register reads and the log drain fill the rest, so the macros
outside the compare path and most register banks are idle in more than 95% of the cycles.
Release 2.0 therefore gates every macro clock pin and every idle register bank of eight
flops or more.

.. list-table::
   :header-rows: 1

   * - Change
     - Row of the breakdown
     - Enable duty in the workload
     - Saving
   * - a clock gate on each macro clock pin, enabled by the pin's access enable
     - 42 macro clock pins, 122.1 mW
     - reorder buffer reads and writes and expect store reads 20.4% (16 pins, 47.3 mW);
       expect store writes 0.14%, ingress FIFO 0.5%, return FIFO 0.15%, fail log 0.9%
       (26 pins, 74.8 mW)
     - 112 mW (9.9 mW are left in the pins)
   * - a clock gate on each idle bank, its hold multiplexer removed
     - the banks gated, 4,856 flops, 6.6 mW
     - below 1% for most banks; credits 5 to 9%, tag table 5%, busy tiles 10%, unload
       timer 21%, PHY output registers 100%
     - 5.6 mW
   * - the clock tree below those gates
     - clock tree, 12.5 mW, of which the leaves of those banks take about 2.7 mW
     - as the banks
     - 2.3 mW
   * - the gates themselves
     - 126 new gates (134 in all)
     - clock pin on every edge
     - less 0.3 mW

The changes add up to about 120 mW, which gives about 60 mW on the workload against the
goal of 126.0 mW (30% below release 1.1) and about 19 mW in the standard cells against the
goal of 24.7 mW (10% below). Both goals stand in ``signoff/sse.toml``. The macro figures
rest on the abstract fakeram model and are estimates, which is why the standard cells have
a goal of their own. Idle power, with every clock running and no traffic, is judged by
``scripts/idle_power.sh`` against a fixed bound of a quarter of the release 1.1 block's
figure.

Synthesis of the gated RTL gives 55,374 cells and 13,932 um2 against 60,157 cells and
14,313 um2 of the folded release 1.1 RTL, because the hold multiplexers of the gated banks
go. The tag table and the return FIFO's side column keep their entry selects, since each
has one gate. The starting utilization in the outline of release 1.1 is 47.1%, inside the
48 +/- 1% of the floorplan rule, and the floorplan script, which derives the core at 48%
with a 4:1 shape in steps of 2.16 um, keeps the outline of release 1.1.

Release 1.1 ECO
---------------

Release 1.1 adds ``LOG_CONTROL`` and abandons a waiting log read when the ring request
falls. In the release commit the frozen RTL is not edited: ``eco/rtl.patch`` holds the
change, and ``make`` applies it with the model and testbench patches to a copy under
``build/eco1``. Release 2.0 has the change in ``rtl/``, and the ECO's files are kept only
in the release commit of 1.1. The copy
is synthesized by the frozen synthesis script into the reference netlist of the ECO.
The patch is written so that this synthesis names every register as the release's
synthesis does, because equivalence pairs registers by name. Only the numbering of the
eleven unnamed read-port registers differs.

The change needs no register. It is made on the routed database of release 1.0.1 by
gates in front of the D pins of the registers whose next state changes:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Registers
     - Cells
     - New next state
   * - ``u_regs.log_rd_req``, ``u_regs.ring_ack``
     - 5
     - old next state AND (NOT ``log_rd_req`` OR ``request_seen``), with a buffer beside
       ``log_rd_req`` for the decode's loads on its QN net
   * - clear decode beside ``u_regs``
     - 5
     - write of 0x26 with bit 0 set, taken as any register write, AND the two gates of
       ``STATUS`` bit 4
   * - ``log_count[8:1]``, ``log_overflow``
     - 10
     - old next state AND NOT clear
   * - ``log_count[0]``
     - 3
     - old next state AND NOT clear, OR clear AND record request AND core reset released
   * - ``port_address[7:0]``
     - 9
     - old next state AND NOT (clear AND record request)
   * - ``port_enable``, ``port_write``
     - 3
     - old next state OR (clear AND record request)

The clear comes from the registers beside ``u_regs``. The record request is the inverse of
the AND term of the log's own write gate, and the core reset is the input of the lowest
count bit's gate that comes from the reset synchronizer. Each is found by query and checked
before use. Since no register is added, the clock tree and the 16 scan chains stay as they
are.

Synthesis merges ``u_rob.free_slot[4]`` into the ``read_address[6]`` registers of the four
expect slices, which all load ``read_slot[4]``. The release netlist reads it from slice 1
and the reference from slice 2, so the 31 gate inputs that read slice 1's copy (at either
polarity, through its inverter and buffer) move to slice 2's. The slice 1 macro keeps its
own copy. Without those loads the copy reaches the address pin of slice 1's mask macro
about 30 ps sooner, so a hold buffer (``HB4xp67``) goes ahead of that pin. The change thus
adds 36 cells.

Each new cell is placed at the middle of the cells that it connects and legalized with every
other cell locked. The filler and decap cells within 1.5 um and two rows give way and are
placed again around the new cells. The nets with a changed pin are routed again, first by
the incremental global router and then by the detailed router at its pinned eight threads.
The new paths must keep the release repair stage's margins (2 ps of setup and 5 ps of hold)
at global route, and the routed block must pass the release ECO stage's end gate (no router
marker, no setup, hold, slew or capacitance miss, no output port wire over 1 kOhm).

The frozen figures of the ECO are bounded by goals of ``signoff/sse_eco1.toml``, taken from
the first trial that passed the end gate (trial 4 of the run record "Release 1.1 trial ECO"). ``cells_added`` may exceed that trial's count by
five cells, for the buffers that a repair of a rebuilt start could add. ``nets_rerouted``
may reach 1.5 times the trial's count, because the router also reroutes neighbours and cut
ends, and the count moved from 44 to 55 between two trials whose change differed by one
cell. Trial 4 gave 36 cells added and 114 nets rerouted, so the goals are at most 41 and at
most 171. ``cells_removed``, ``cells_resized`` and ``cells_moved`` stay at 0. The
stages repeat exactly at their pinned thread counts from a start that is equal byte for
byte, so a release run is expected to give the trial's figures.
