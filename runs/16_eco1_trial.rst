Release 1.1 trial ECO
=====================

The release 1.1 change (``LOG_CONTROL`` and the abandoned log read after a ring reset) was
made as a functional ECO on the routed block of release 1.0.1 and judged at global route,
after routing and by the sign-off command, before any release run. The start was
``build/sse/6_final.odb`` of a build made by ``make signoff`` from a fresh clone of 61b7dac
(run record "Release run of 1.0.1"), with SHA-256 ``add04ae6bc644c4dad0b2cf3f48296f701ee4f3a37d307b63e462aeedc1b398b``,
the figure that run record gives. The scripts were those of main between 4065a47 and the
commit that adds this record. All stages ran with 4 threads and detailed routing with 8.

Patched testbench on the frozen RTL
-----------------------------------

The model and testbench patches (``eco/model.patch``, ``eco/tb.patch``) were applied without
the RTL patch (``make eco1-src ECO1_PATCHES="eco/model.patch eco/tb.patch"``) and the bench
was run by ``signoff run signoff/sse_eco1.toml --only design,bench``. Ten runs passed and two
failed, each at its first failing check:

.. code-block:: text

   test=reset_link  ERROR 11547700 ns: RETURN_TILE reads 00000000 after a ring reset that met a
                    waiting LOG_DATA read, 43 was written
   test=log         ERROR 82048570 ns: LOG_STATUS after LOG_CLEAR of a full log (register 020)
                    reads 80000100, expected 00000000

The first is the fault of releases 1.0 and 1.0.1 (design review C2). The clear in traffic
passes on the frozen RTL, since that block ignores every write to 0x026, and the idle and
swept clears come after the full-log clear in the log run, so they are not reached. A
scratch build without the full-log clear stopped at the idle clear with ``LOG_STATUS after
LOG_CLEAR (register 020) reads 00000004, expected 00000000``.

On the patched copy all twelve runs pass in 18.2 s of simulation (17.2 s for the unpatched
bench). ``coverage`` reaches 937 of 937 lines and 416 of 416 branches, and ``mutants``
catches 30 of 30 and 20 of 20. The default draw holds no mutant in the new clear logic, so
seven faults were put into scratch copies of the patched RTL by hand (the record in the
clear's cycle not counted or written at the old index, the clear not gated by idle, idle
without the tag count, ``LOG_OVERFLOW`` not cleared, bit 0 not decoded, the full test on
the count before the clear). The log run caught each with a check of its own. A third draw
(``--seed 3``) on an earlier version of the patches caught 22 of 30 and 19 of 20; its
survivors all lie in logic that release 1.1 does not change, and no test was written for
them.

Reference netlist and equivalence
---------------------------------

The first RTL patch declared the clear's decode with a new signal in ``sse_regs``. Its
synthesis by the frozen script no longer widened the memory ``u_regs.event_step`` (the
Yosys pass ``opt_mem_widen``), so 14 registers took other names than in the release
netlist, some of them the names of other bits, and ``equiv`` failed on 89 registers. The
patch now writes the decode in one line beside ``STATUS`` and takes the idle term from
``STATUS`` bit 4; its synthesis names all 11,213 named registers as the release's does
(only the numbers of the 11 unnamed read-port registers differ).

``equiv`` then still failed on ``u_egress.u_tags.slot_done[31:0]``. Synthesis merges
``u_rob.free_slot[4]`` into the ``read_address[6]`` registers of the four expect slices,
which all load ``read_slot[4]``. The release netlist reads it from slice 1's copy and the
synthesis of the patched copy from slice 2's, and equivalence pairs registers by name. A
check against the release's own synthesis showed that the ECO netlist differs from it in
exactly the 22 registers that the change targets. The ECO script now moves the 31 gate
inputs that read slice 1's copy (15 on its QN net and 16 behind its inverter and buffer)
to slice 2's copy at the same polarity. With that, ``equiv`` against the synthesis of the
patched copy passed (6 of 6 items, 58 s) on the placed database.

Trial 1
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - cells and placement (``flow/eco1.tcl``)
     - 34 cells, 31 gate inputs moved, 461 filler and decap cells removed beside the new
       cells, 40 s
   * - global route (``flow/eco1_grt.tcl``)
     - 78 nets routed again; through the new cells on placement estimates setup +35.3 ps
       at SS, hold +48.9 ps at FF
   * - detailed route and end gate (``flow/eco1_route.tcl``)
     - markers 298, 55, 1, 0; end gate FAIL: setup +1.7 ps at SS, hold -5.3 ps at FF,
       +9.7 ps at SS, 0 slew and capacitance violations, no port wire over 1 kOhm
   * - ``signoff run --only frozen,structure,crossings`` on the failed database
     - ``cells_added`` 34, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
       ``nets_rerouted`` 44; every kept kind unchanged; structure and crossings pass

The hold miss was at the address pin ``raddr_in[6]`` of slice 1's mask macro, reached from
slice 1's ``read_address[6]`` through its inverter. The moved gate inputs took 15 loads off
that QN net (3.6 fF left), and the path ran about 30 ps faster than in the start, where it
had +26.4 ps at FF. Setup fell from +9.8 to +1.7 ps at SS on the ring word's path into
``u_regs.ring_read_data``: the decode's new loads on the QN nets of ``u_ring.word[33]`` and
``u_regs.log_rd_req`` (15.4 fF against 13.3 fF for the first) slow the register read
multiplexer, which the change leaves as it was.

A repair step at global route was tried and dropped. On placement estimates the block's
other nets read a few picoseconds apart from their extraction, so hold repair at 5 ps found
53 endpoints outside the change, and setup repair sized up the start flop
``u_compare.timeout_sixth``, which the frozen placement forbids. The step now stops the flow
when the new paths miss the release repair stage's margins instead.

Trial 2
-------

The ECO script put a hold buffer (``HB1xp67``) ahead of the macro pins on the net of the
inverter behind slice 1's QN. At global route the paths through the new cells read +5.4 ps
of hold at FF and +35.3 ps of setup at SS on placement estimates; markers 297, 56, 4, 3, 0.
The end gate failed again, with hold -2.0 ps at FF at the same macro pin and setup +1.7 ps.

The frozen final script and the sign-off command (``-j 4``) were run on the failed database
in a scratch folder, with no GDS and no committed views: ``SIGNOFF FAIL scratch_t2: 24
passed; failed: routing, drc, lvs, parasitics, slack, rebuilt, record``. Passed: lock,
design, size, structure, grid, placement, frozen (6 of 6; ``cells_added`` 35,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0, ``nets_rerouted`` 55), equiv
(6 of 6, 586 s), crossings (9 of 9), bench, electrical, corners, power, coverage, macros,
ir, gatesim (24 of 24), exceptions, clocks, constrained, sdc, mutants, rtl and goals (the
outline goal). ``drc`` and ``lvs`` had no GDS, ``rebuilt`` no committed views and
``record`` no rows of ``sse_eco1``. ``slack`` failed on the hold miss (-1.99 ps at FF,
func and shift), and ``parasitics`` and ``routing`` on 35 nets with no parasitics and
open, ``eco1_request_seen_net`` among them. None of the 35 new nets had a wire or a
route guide. The incremental global router takes no net that was made before it started,
and the detailed router passes over a net without guides and reports no marker for it. The
end gate's own extraction therefore timed the new nets as ideal wires, and both trials'
end figures leave them out.

The global route step now makes each net without guides again under its name and with its
pins once the router listens, and fails if a net with two pins or more is left without
guides; the route step fails on such a net without a wire. The hold buffer is an
``HB4xp67`` (about 19 ps more than ``HB1xp67`` at FF).

The lines of the route step's wire check, run by themselves on trial 2's database, stop with
``eco1: 35 nets have no wire: eco1_request_seen_net eco1_read_keep_net ...``. The check
inside the steps has not been seen failing in a stage run.

Trial 3
-------

With the nets made again, the global route step reported ``35 nets without guides made
again for the router`` and 80 nets routed again, and through the new cells +35.3 ps of
setup at SS and +31.2 ps of hold at FF on placement estimates. The detailed router went from
584 markers to 0, and the end gate failed on setup alone:

.. code-block:: text

   eco: end setup -1.8 ps at SS, hold 5.2 ps at FF and 9.7 ps at SS, 0 slew and 0 capacitance
        violations, 0 router markers
   eco: fails on setup -1.8 ps at SS

The path runs from ``u_regs.log_rd_req`` (QN) into ``u_regs.ring_read_data[6]``, the
register read multiplexer, which the change leaves as it was. The decode's two new loads on
that QN net (``eco1_read_keep`` and ``eco1_access_idle``, 7 to 15 um away) cost it 11.6 ps
against the start's +9.8 ps. The hold buffer put the mask macro's address path back at the
start's figure (+5.2 ps at FF).

Trial 4
-------

A buffer (``eco1_read_waiting``, ``BUFx2``) beside ``u_regs.log_rd_req`` now drives the two
decode loads, so the flop's QN net carries one pin more than in the start. The change adds
36 cells. The global route step made 36 nets again and routed 81; the detailed router went
from 587 markers to 0, and the end gate passed:

.. code-block:: text

   eco: end setup 3.3 ps at SS, hold 5.2 ps at FF and 9.7 ps at SS, 0 slew and 0 capacitance
        violations, 0 router markers
   eco: end 0 output port wires over 1000 ohm
   eco: PASS

The three steps took 40 s, about 8 min and 46 min (``make build/sse_eco1/6_eco1_route.done``,
07:28 to 08:15 UTC). Setup is 6.5 ps below the start's +9.8 ps; hold at FF is the start's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells added
     - Markers
     - End setup (SS)
     - End hold (FF)
     - Gate
   * - start (release 1.0.1)
     - 
     - 
     - +9.8 ps
     - +5.2 ps
     - 
   * - 1
     - 34
     - 298, 55, 1, 0
     - +1.7 ps (new nets unrouted)
     - -5.3 ps
     - FAIL
   * - 2
     - 35
     - 297, 56, 4, 3, 0
     - +1.7 ps (new nets unrouted)
     - -2.0 ps
     - FAIL
   * - 3
     - 35
     - 584, 63, 15, 3, 0
     - -1.8 ps
     - +5.2 ps
     - FAIL
   * - 4
     - 36
     - 587, 74, 19, 1, 1, 0
     - +3.3 ps
     - +5.2 ps
     - PASS

``make eco1`` then ran the frozen final, stream and view rules on trial 4's block (flow
extraction setup +11.0 ps for core_clk at SS in ``6_final.log``), and these own checks
passed on it: ``scan_shift failing_chains 0 of 16 bits_checked 3208 PASS``, ``views: PASS 8
views (4 late and early pairs), 1242 ports, tolerance 3 ps`` (largest difference -2.36 ps at
SS, -1.87 ps at FF), pins, Vt mix, grid share, GDS layers and utilization (55.05% final).
The views were copied to ``views_eco1/``.

Not run: a whole sign-off run of trial 4's block, the release faults of ``sse_eco1``, the
four-state run, latency, abstract and hand-off checks and the clock table on the ECO block,
and ``--record``. On trial 4's database ``signoff run --only frozen`` passed 6 of 6 with ``cells_added``
36, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0 and ``nets_rerouted`` 114,
from which the goals of ``signoff/sse_eco1.toml`` are set (plan, "Release 1.1 ECO").
