Clock gating trials
===================

The gated RTL was judged at the clock tree and at global route before any detailed route,
at 4 threads, each trial in a build folder of its own that started from the same
placement where the RTL was the same. Power before routing comes from
``scripts/power_estimate.tcl``: the activity that a power run of the sign-off command writes
for the netlist of that database (the run itself stops for want of routed wires), typical
corner, wires estimated from the placement, fixed macro figures not added. The same script
on the clock tree database of release 1.1 gives the baseline.

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL and flow
     - Clock tree: setup / hold (SS / FF)
     - Global route after repair: setup / hold, overflow
     - Power estimate: cells / macros (mW)
   * - release 1.1 (a build of 0424f66)
     - folded before the ECO
     - +10.1 / +3.1 ps
     - +25.0 / +10.0 ps, 0
     - 27.4 / 125.1
   * - 1
     - macro clock gates only (d2be0d5), macro gates beside their pins, gate clock pins on
       the register tree
     - +10.4 / +3.9 ps
     - +25.2 / +7.9 ps, 0
     - 26.9 / 12.7
   * - 2
     - every gate (the RTL of b6718b3), same flow
     - -33.1 / -9.6 ps
     - -14.7 / +9.4 ps, 0 (TNS -0.24 ns)
     - 15.3 / 12.7
   * - 3
     - as 2, gates of more than 32 flops cloned by location before the tree
     - -35.0 / -11.4 ps
     - -65.9 / -27.4 ps before repair; stopped
     -
   * - 4
     - as 2, the fabric accept registers one buffer below their leaves
     - +1.1 / +0.7 ps
     - see below
     -

Trial 1 shows that the macro gates cost nothing in timing: the tree hangs each macro's
gates where it hung the macro's clock pins, and the gates' enables are registers or
shallow logic (the reorder buffer's write enable, 11 cells from ``rx_beat``, is the
deepest). The macro group falls from 125.1 to 12.7 mW.

In trial 2 every worst endpoint is a register that loads from ``fab_tx_accept`` in the same
cycle (``u_egress.front_onehot`` and ``back_onehot``, 131 of 132 setup misses at the tree).
The tree builder balances the 134 gates as a group of their own, and the deep subtrees
below the large gates (the tag table has 960 flops behind one gate) made it put five delay
buffers ahead of the register tree. The mean core clock arrival at SS, from which the port
budgets count, rose from 271 to 332 ps, and the longer unshared clock path costs more
derate. The path from the port also lost 36 ps in synthesis and buffering (376 ps from the
port to the register against 340 ps in release 1.1). Global route repair left -14.7 ps.

Trial 3 cloned the large gates so that no gate drives more than 32 flops. The mean
arrival fell to 298 ps, but the fabric accept registers stood 13 ps ahead of it instead of
5, and setup and hold both got worse, so it was stopped at global route.

Trial 2 was taken on through ``make -j3 THREADS=4 signoff`` from its global route, to see
the rest of the flow on the gated block. Detailed routing ended with 0 violations in 32
minutes at 8 threads. The flow's ECO stage then added 8 cells, moved 6 output buffers to
their pins and routed to 0 markers, but its end gate failed on setup (-13.8 ps at SS, hold
+5.1 ps at FF), so the make stopped there as it must.

Trial 4 keeps the tree of trial 2 and takes the clock pins of ``u_egress.front_*`` and
``back_*`` (352 flops on 59 leaves) through one BUFx4 below their leaf. They then arrive
24 ps after the mean on average and 36 ps at most, inside the port skew limit of 45.5 ps,
and the tree stage ends with no setup or hold miss.

The gated RTL's synthesis (55,374 cells) puts the starting utilization of the release 1.1
outline at 47.1%, so the floorplan script keeps that outline.

Function of the gated RTL
-------------------------

``signoff run signoff/sse.toml --only lock,design,bench,coverage,mutants`` on the gated RTL
(the tree of b6718b3): bench 17 of 17, coverage 971 of 971 lines and 410 of 410 branches,
mutants 29 of 30 over all modules and 19 of 20 in control logic (default draw), compare
rate 969. The testbench is locked in this release, so each survivor and each hazard that
the bench misses is listed here with the case that would catch it:

.. list-table::
   :header-rows: 1

   * - Survivor or miss
     - Why the bench cannot see it
     - Case that would catch it
   * - mutant 5: ``!rst_n`` stuck at 1 in the enable of ``u_regs.gen_counter[7].u_icg``
     - the counter's clock then runs every cycle, as before the gate, and no port changes
     - count the gated clock edges with the ports quiet, or judge idle power per gate
   * - mutant 101: bit 12 of the load timer's reset constant
     - the count is loaded with 1 before any counting cycle, so the change is sequentially
       equivalent
     - none at the ports
   * - reset term removed from ``u_regs.u_timeout_icg`` (planted by hand)
     - every run writes ``TIMEOUT`` before it reads it
     - read ``TIMEOUT`` after a core reset that follows a write of another value, before
       writing it again (expect 1024)
   * - reset term removed from ``u_egress.u_tags.u_tile_busy_icg`` (planted by hand)
     - no run resets the core while tags to a tile are outstanding and then waits for a
       credit timeout
     - a core reset with tags outstanding to tile t, then t's credits withheld, expecting the
       fence after ``TIMEOUT`` cycles
   * - enable forced on for a macro gate, the tag table gate, the side column gate or the
       sticky bits' gate
     - the macro enables and entry selects stay, so only the power changes
     - idle or workload power per gate

The three release faults of the gating were each planted by hand before they entered the
configuration: the sticky bits' reset term removed (10 of 12 runs fail), the PHY input
gate enabled by the registered transfer (12 of 12) and the write gate of the 128x64
register files on the read enable (12 of 12).
