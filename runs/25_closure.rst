Release 2.0: closure
====================

The first full pass (run record "Release 2.0: first full pass", ef1bf57) missed setup by
8.2 ps and clock slew on 23 pins. Its paths, its leaf nets and its hold buffers were read
on that block before anything was changed, and every fix that the reading supports went
into one flow change (e6db9ac). ``make -j3 THREADS=4`` then ran again from the placement of
the first pass, whose inputs did not change, in a build folder of its own.

What the first pass showed
--------------------------

Setup, read on the routed database before the ECO stage (``6_route.odb`` with the stage's
own extraction) and after it:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Routed
     - After the ECO stage
     - Cause
   * - ``u_regs.ring_read_data[24]``
     - -9.3 ps (ring to core bound), +5.3 ps (core clock)
     - -8.2 ps
     - a wire buffer of the delay cell ``HB1xp67`` (87 to 99 ps) that global route repair
       put on the wire, and three more buffers in series on it; the other 31 bits of the
       register had +32 ps or more
   * - ``u_egress.back_onehot[77]``
     - +6.7 ps
     - -7.8 ps
     - the ECO stage's slew repair put a ``BUFx6f`` wire buffer on a 37-load net of the path
       (150 ps from that buffer to the next gate)

The repair stages had freed the delay cells ``HB*xp67`` for hold repair, and slew and setup
repair could then take them as buffers too: three ``HB1xp67`` wire buffers stood in the
block. The ECO stage found five slew violations on the routed block, because global route
repair had kept a margin of only 10%. Detailed routing cost 20 ps of setup in the core
clock (+25.4 ps at global route, +5.3 ps routed), as in release 1.0 (21 ps).

Clock slew at TT, read in an OpenROAD session on the routed database with its SPEF (an
analysis script that is not part of the project): every pin over 60 ps sat on a leaf whose
buffer stood far from its registers.

.. list-table::
   :header-rows: 1

   * - Leaf
     - Registers
     - Buffer to registers
     - Worst clock slew, TT
   * - ``clkbuf_4_13__f_link_clk_regs``
     - 1 (``u_ingress.u_fifo.side_column[25]``)
     - 127.7 um
     - 83.9 ps
   * - ``clkbuf_4_9__f_link_clk_regs``
     - 14 (``u_compare.u_return`` pointers and synchronizer stages)
     - 46 to 54 um
     - 77.2 ps
   * - two leaves below the gate of ``u_egress.gen_queue[1]``
     - 7 and 9
     - 30 to 43 um
     - 63.1 ps

The leaf split of the tree stage (60 um) did not treat them, because it measures the span
of a leaf's pins and these leaves were narrow but far from their buffer.

Hold buffers
------------

The first pass has 6,463 ``HB4xp67`` hold buffers (3,541 in the 1.1 block). Counted by the
pin that each chain of hold buffers ends on (netlist walk), 4,462 of them end on a register
pin, and the rest on macro inputs and on nets with several loads:

.. list-table::
   :header-rows: 1

   * - Register bank, pin
     - Buffers, 2.0 first pass
     - Buffers, 1.1
   * - pattern buffer ``beat_data``, SI
     - 1,816
     - 1,534
   * - egress queues ``queue_mask``, SI
     - 243
     - 73
   * - reorder buffer ``rx_flit``, D
     - 170
     - 120
   * - ``u_compare.u_transmit.phy_tx_data``, SI
     - 145
     - 45
   * - ``u_ingress.u_decode.header_mask``, SI
     - 115
     - 38
   * - others
     - 1,973
     - 815

Nearly all of them are on scan inputs, where a register's QN drives the next register's SI
with no logic between. One such path read at FF (functional constraints with the test pins
free, as the flow repairs hold), ``beat_data[49]`` of pattern buffer beat 1 to ``beat_data[10]``
of beat 0: the launching register is clocked at 183.2 ps behind its beat's gate, the
capturing one at 202.8 ps behind the other beat's gate, clock-to-QN is 30 ps, and with the
8 ps hold uncertainty and the 10 ps margin of the repair the path needs one 36 ps delay
cell (slack +44.6 ps with it). The chains were stitched by location before the gates had
subtrees of their own, so neighbours on a chain now often sit behind different gates whose
insertion differs by 10 to 30 ps, and share less of the tree, which the pessimism removal
credits less. The hold buffers draw 0.47 mW of the 15.49 mW in the standard cells on the
workload (power check of the first pass, instances summed by name), since each one toggles
with the register that drives it. Restitching the chains by gate would remove most of them;
it changes the chain order that the hand-off gives, and it was not done in this release.

Flow change (e6db9ac)
---------------------

- Slew and setup repair in the tree, global route and ECO stages bar the delay cells; each
  stage frees them again for its hold repair.
- Global route repairs setup with a margin of 35 ps (was 25) and slew and capacitance with
  20% (was 10%).
- The tree stage moves a leaf buffer to the centre of its registers when it stands more
  than 25 um away, before the leaf split.

Mutant draws of the gated RTL
-----------------------------

Seeds 3, 4 and 5 were drawn on the gated RTL with the locked testbench (``signoff run
signoff/sse.toml --only mutants --seed N``), beside the default draw of run record "Clock
gating trials" (29 of 30, 19 of 20). Every draw is above its bars (26 of 30 and 14 of 20),
so no draw is a pending item. Each survivor is a weakness of the locked testbench, listed
with the case that would catch it, to be added when the testbench is unlocked after this
release.

.. list-table::
   :header-rows: 1

   * - Seed
     - All
     - Control
     - Survivor
     - Case that would catch it
   * - 3
     - 27 of 30
     - 20 of 20
     - 3: ``u_compare.u_log.read_written`` stuck at 0 on bit 96 of ``log_rd_data``
     - a ``LOG_DATA`` read of a log entry whose bit 96 is 1, checked word by word
   * - 3
     -
     -
     - 20: ``u_link_regs.ring_read_data[26]`` stuck at 0
     - a ring read of a link register whose bit 26 is 1
   * - 3
     -
     -
     - 30: ``session_enable`` stuck at 1 in ``u_egress.unload_starving``
     - a session disabled while an UNLOAD without a VC1 credit waits, checking that its
       timeout does not run
   * - 4
     - 28 of 30
     - 20 of 20
     - 6: ``u_egress.u_tags.u_free_decode.valid`` stuck at 1
     - a cycle with no tag freed while a busy tile's tag stays busy, checking that the tile
       is not released
   * - 4
     -
     -
     - 19: the enable of tag 24's tile gate stuck at 1
     - a clock-activity or power check on that gate (the bank then loads ``alloc_tile`` every
       cycle, which no output shows while the tag is free)
   * - 5
     - 29 of 30
     - 18 of 20
     - 25: the read gate enable of return lane 0 stuck at 1 at lane 1's macro
     - a clock-activity or power check on the macro's read clock (the extra reads are not
       used)
   * - 5
     -
     -
     - 98: the allocation term of tag 15's tile gate stuck at 0
     - a session that allocates tag 15 to two different tiles in turn and checks the tile of
       each response
   * - 5
     -
     -
     - 101: ``u_egress.unload_conflict`` stuck at 0
     - an UNLOAD timeout in the cycle of a head fence of the same tile

Closure pass (e6db9ac, then 8f474ec)
------------------------------------

``make -j3 THREADS=4 signoff`` in a build folder copied from the first pass, whose
synthesis, floorplan and placement were up to date (their input hashes unchanged):

.. code-block:: text

   cts: 23 leaf buffers moved to their registers' centre, more than 25 um away
   cts: 13 leaf buffers added to split leaves wider than 60 um
   route: global route overflow after repair round 2 0      setup +20.71 ps, hold +9.20 ps
   route: detailed route violations 0
   eco: start setup 17.0 ps at SS, hold -5.9 ps at FF and -8.3 ps at SS, 0 slew and 0 capacitance violations
   eco: end setup 17.1 ps at SS, hold 5.0 ps at FF and 13.4 ps at SS, 0 slew and 0 capacitance violations, 0 router markers
   eco: PASS

The routed block kept 17 ps of the 20.7 ps of global route, and no slew violation was left
for the ECO stage. The sign-off command on that block (views rebuilt from it and committed
as 2849055) failed one check only:

.. code-block:: text

   SIGNOFF FAIL sse (not signed off): 28 passed; failed: clocks
   fail slew/func/TT: 66.529 ps (at most 60), u_egress.load_seq[6]$_DFF_P_/CLK; 10 of 11213 pins over

The ten pins sat on one leaf below the egress load gate: 13 registers 21 to 35 um from a
BUFx12f, which the tree stage's placement estimate had put at 34 ps. The far leaves of the
first pass were gone (side column register 32 ps, return pointers under 45 ps). The ECO
stage then gained a step for the last of them (8f474ec): on the routed block it splits each
leaf with a register or gate clock pin over 55 ps at SS, the farther half of its pins going
to a new buffer of the same master, and its end gate fails on any such pin over 60 ps at
SS. Clock wires dominate these slews, so SS reads only a little above TT (70.6 against
66.5 ps on the worst pin). Only the ECO stage and what follows ran again:

.. code-block:: text

   eco: start 15 clock pins over 55 ps of clock slew at SS
   eco: clock leaf clknet_1_1__leaf_u_egress.load_clk split, 6 of 13 pins to clkbuf_eco_0
   eco: clock leaf clknet_4_8_0_u_egress.gen_queue\[1\].queue_clk split, 4 of 8 pins to clkbuf_eco_1
   eco: 39 cells added, 0 resized, 6 moved to their pins
   eco: end setup 17.0 ps at SS, hold 3.8 ps at FF and 13.3 ps at SS, 0 slew and 0 capacitance violations, 0 router markers
   eco: end 0 clock pins over 60 ps of clock slew at SS
   eco: PASS

The views were rebuilt from that block, committed (8bdd33b, ``make update-views``), and
``make -j3 THREADS=4 SIGNOFF_FLAGS=--record signoff`` ran on a clean checkout of 8bdd33b in
that build folder, which wrote ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS sse: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +17.0 ps at SS (``u_egress.fenced[132]`` to ``u_egress.fab_tx_flit[227]``),
       hold +3.8 ps at FF (``u_egress.load_slot[0]`` to a pattern buffer SI), +13.3 ps at SS;
       shift mode setup +45.3 ps at SS
   * - clocks
     - clock slew 32.5 ps at TT (0 of 11,213 pins over 60); port skew at SS core 43.5 of
       45.45 ps, link 38.6 of 50 ps, ring 3.7 ps
   * - power, goals
     - 55.91 mW on the workload (goal at most 126.0), 15.47 mW in the standard cells (goal at
       most 24.7); macros 40.43 mW, 27.60 of it fixed figures; compare rate 969
   * - ir, drc, lvs
     - 0.81% VDD, 0.86% VSS; 0 markers over 258 rules; 0 shorts, 0 of 70,118 nets open
   * - equiv, gatesim
     - 11,255 of 11,255 registers, 593 of 593 outputs, 3,054 of 3,054 macro inputs; 24 of 24
   * - bench, coverage, mutants
     - 17 of 17; 100% lines and branches; 29 of 30 and 19 of 20
   * - every other check
     - pass (lock, rebuilt, design, placement, size, structure, grid, macros, crossings,
       electrical, parasitics, corners, constrained, sdc, exceptions, routing, rtl)

Own checks, all passing:

.. code-block:: text

   xcheck rtl / build/sse/1_synth.v / build/sse/6_final.v unknown_outputs 0 of 7 window_ns 1000 PASS
   scan_shift failing_chains 0 of 16 bits_checked 3203 PASS
   latency_check PASS   (RTL, 1_synth.v, 6_final.v)
   vt_mix slvt_pct 1.4 limit 25 PASS
   grid_share M6_pct 15.5 M7_pct 12.4 limit 30 PASS
   gds_layers shapes 0 (M8 0 M9 0 V7 0 V8 0) limit 0 PASS
   pin_order pins 1242 wrong_edge 0 out_of_order 0 other 0 PASS
   utilization starting_pct 47.11 final_pct 55.31 target 48 tolerance 1 PASS
   views: PASS 8 views (4 late and early pairs), 1242 ports, tolerance 3 ps
   abstract pins 1244 layers 7 shapes 2274090 uncovered 0 problems 0 PASS
   idle_power_mw 14.4023 bound 37.03 PASS
   sdc_readback mode func lines 2872 differ 0 / mode shift lines 1576 differ 0 PASS
   handoff_manifest: 18 files, commit 8bdd33b, tree clean

Power of the closure block
--------------------------

The power check's per-instance table of that run (typical corner, workload), summed by
kind of instance; the fixed macro figures (27.60 mW) come on top of the macro row.

.. list-table::
   :header-rows: 1

   * - Instances
     - Count
     - Power (mW)
   * - macros (clock, read and write energy of the models, leakage)
     - 22
     - 12.83
   * - clock tree buffers
     - 3,024
     - 7.15
   * - registers
     - 11,213
     - 5.94
   * - other logic
     - 48,260
     - 1.80
   * - hold buffers (``HB4xp67``)
     - 6,551
     - 0.46
   * - clock gates
     - 134
     - 0.12

Against release 1.1 (run record "Power breakdown of release 1.1"): 180.10 to 55.91 mW on
the workload, 152.67 to 40.43 mW in the macros, 27.43 to 15.47 mW in the standard cells.
Idle, fixed macro figures not added: 148.12 to 14.40 mW.

Power recovery by resizing and by swaps to the R flavour was not run. Its reach on this
block is bounded by the table: other logic draws 1.80 mW and the standard cells leak
0.12 mW at TT in all, so resizing and swaps could save a few tenths of a milliwatt of the
15.47 mW, while both goals are met with 70 and 9 mW to spare. The hold buffers (0.46 mW) are
discussed above.

Checks of the new gate item and CI
----------------------------------

``make check-eco-clock-bad`` (08db875) on a copy of the closure block, whose clock leaf
buffer with the most clock pins (``clkbuf_4_0_0_u_ingress.u_decode.header_clk``, 18 pins)
was given the delay cell ``HB1xp67`` as master: the end gate failed as it should, with 18
clock pins over 60 ps (147.6 ps at SS), hold -38.7 ps, exit 1 and the database kept as
``6_eco_failed.odb``.

CI by hand (``.ci/run`` in a fresh clone of c76671e, empty ``HOME``): 6 passed, 0 failed,
beside the release build of the same commit.

``make check-own-bad`` on the closure block (worktree at 8bdd33b with the check of
08db875): ``check-own-bad PASS``; every own check ended with its measured failure on its bad
input and with an error on an unreadable one, the three ECO gate checks (port wire detour,
hold, clock slew) and ``check-idle-bad`` among them.

Repeatability of the placement
------------------------------

The release build of c76671e (``make -j3 THREADS=4 signoff`` in a fresh clone with an empty
``build/``), started beside the CI run, wrote a placement database that differs from the
closure build's: synthesis, floorplan, power grid, the placed netlist and the scan chains
are equal by SHA-256, and of 65,662 instances one, ``_89083_`` (NOR2x1), stands in
orientation MY where the closure build has R0. The placement stage was then run twice more
from the release build's own power grid database, alone, at 4 threads: both runs gave the
closure build's database byte for byte. The stage is thus not repeatable at a fixed thread
count in every run; the last step of the stage that sets orientations is
``optimize_mirroring``, which is the suspect, but the cause was not traced. The difference
did not last: the tree stage's detailed placement set that cell as the closure build had
it, and the release build's ``5_cts.odb``, ``5_grt.odb`` and ``6_route.odb`` are equal to
the closure build's by SHA-256 (``6_route.odb`` 68d54af4...). Its ECO stage, views and
sign-off had not run when the session ended, and the release run was not made. A release
build is still compared with the closure build's databases stage by stage, since a
divergence that lasts would move the views and figures against the limits of the sign-off
command's ``rebuilt`` (1% or 0.5 ps) and ``record`` (2%) checks.
