Release 2.0: head timer, FIFO flush and shift-mode timing
=========================================================

Two faults of the RTL of release 2.0 and one timing check that covered less than the
requirements ask for were mended, and the block was laid out again by the unchanged flow
from a new synthesis. The closure block of run record "Release 2.0: closure" no longer
matches the RTL and is superseded by this one.

Head timer
----------

The head timeout of ``rtl/sse_rob.sv`` cleared ``head_timer`` on a take, an advance, no
head tag or a ``TIMEOUT`` of zero, and counted in every other cycle, also while
``SESSION_ENABLE`` was clear. A tag outstanding when the tester paused the session for
longer than ``TIMEOUT`` was ended by a head timeout, its tile fenced and logged, and its
beats dropped after the session was enabled again. The timer is now held at zero, and cannot
expire, while the session is off, so it starts again from zero when the session is enabled,
as the credit timers of the egress do (interface specification, "Timeouts and fences").

Two-clock FIFO flush
--------------------

Each side of ``rtl/sse_fifo_2clk.sv`` ran its flush for sixteen cycles of its own clock,
cleared its pointer in the ninth and ended, whether or not the other side had seen it. With
the other clock stopped, the other side kept its pointer, and the flushed side's
synchronized copy of it was the old value. After a core reset with ``link_clk`` stopped, the
ingress FIFO read its entries from 0 up to the old write pointer once the session was
enabled again, and a committed pattern was decoded and sent a second time. After a link
reset with ``core_clk`` stopped, the return FIFO offered its last 20 beats on ``phy_tx``
again.

Each side now answers the other side's flush (``wr_ack`` and ``rd_ack``, the other side's
flush as seen through its synchronizer, registered) and leaves its own flush only while it
sees the other side's flush or that side's answer, each through a two-flop ``sse_sync``.
A flush with the other clock stopped therefore waits until that clock runs. With both
clocks running the answer arrives within a few cycles, well inside the sixteen, so the figures
of "Ingress recovery" (22 and 25 link edges) are unchanged; the bench's checks of both
figures pass. A first version that waited for the answer alone moved the figure of a long
link reset from 22 to 25 edges (bench run ``reset_link`` failed on edge 22), because the
read side's answer is held in reset with the link side; seeing the other side's flush is
now enough.

Shift-mode timing
-----------------

``constraints/shift.sdc`` held ``scan_en`` at 1. Every clock gate takes ``scan_en`` as its
test enable, and with SE constant OpenSTA drops the gate's CLK to GCLK arc, so every
register and macro clock pin behind a gate was unclocked in the shift mode, and the edge of
``scan_en`` into the SE pins was timed in no mode. ``scan_en`` is now free in the shift mode.
A first version gave it an input delay against each of the three clocks. The early sign-off
on the placed block (``signoff run signoff/sse.toml --early``) failed it: the launches from
one clock into another clock's registers are crossings, which need a bound of at most one
core period, and a 4 ns input delay cannot meet one. ``scan_en`` is therefore bounded like
the resets, ``set_max_delay 909 -ignore_clock_latency`` from the port with no hold check,
and the early run passed (``constrained`` 19 of 19, ``exceptions`` 3 of 3, with
``scan_en`` listed as timed by ``set_max_delay`` alone). On that placed block the worst
path from the port was 432.8 ps, to the SE pin of a return FIFO macro's clock gate. The
views session and the check's reference no longer need the gates' SE pins taken as don't
care, and that workaround was removed.

Bench cases
-----------

Three cases were added to existing runs of the bench, from the specification, and each
was run on the RTL before the mends (both old files, and each old file alone) and after:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Before the mends
     - After
   * - session paused for 900 cycles with a tag of tile 32 outstanding, ``TIMEOUT`` 300
     - ``dead``
     - ``STATUS reads 00000011``, ``FENCE1 reads 00000001``, ``LOG_STATUS reads 00000001``
     - pass
   * - core reset with ``link_clk`` stopped after five packets for tile 3
     - ``reset_core``
     - ``flit on channel 0 (type 1, seq 0143) with no beat taken on phy_rx since the core reset``
     - pass
   * - link reset with ``core_clk`` stopped after 20 return beats of tile 9
     - ``reset_link``
     - ``phy_tx offers beat 0 of seq 20 after the link reset, with the return FIFO empty``
     - pass

The ``reset_link`` case stops ``core_clk`` at three points: before the reset, from the
first link edge of the reset, and at the release of ``link_rst_n``. The last point passes on
the old RTL too: by then the core side has seen the link side's flush and holds its own,
which keeps the read side stopped. In the bench the fault showed only when ``core_clk``
stopped within about three link edges of the reset's assertion. That point stays in as a
check of the specification and is not counted as a test of the fault.

Mutants and coverage on the mended RTL with the new cases (``signoff run signoff/sse.toml
--only design,bench,coverage,mutants``): bench 12 of 12 runs, 20.8 s of simulation
together (22.8 s before the cases, on a loaded machine), ``bench_compare_beats_per_kcycle``
969 and ``bench_cycles`` 22575 as before; lines 973 of 973 and branches 412 of 412; mutants
28 of 30 and 19 of 20. The survivors are ``rtl/sse_regs.sv:252`` (``!rst_n`` stuck at 1 in
the enable of counter 7's clock gate, which only keeps that gate open longer),
``rtl/sse_fifo_2clk.sv:144`` (the ingress write side clearing its pointer in every cycle of
its flush instead of the ninth alone, seen only if the read side were still running early
in the flush) and ``rtl/sse_egress_timer.sv:30`` (bit 12 of the restart value of the LOAD
credit timer, seen only with a ``TIMEOUT`` above 4,096 that expires). None has a bench case
yet. Continuous integration (``.ci/run`` on a fresh clone of 8ecfe96, empty ``HOME``): 6
passed, 0 failed.

New layout
----------

``make -j3 THREADS=4 gds views`` from an empty ``build/`` on a clone of b6aac23 (the flow
inputs of main since then are unchanged, except the views script), alone on the machine but
for the bench and continuous-integration runs above:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, worst (SS)
     - Hold, worst
     - Note
   * - synthesis
     - not read
     - not read
     - 55,303 cells
   * - placement
     - +2.5 ps
     - not read
     - 59,855 cells
   * - clock tree
     - +5.2 ps
     - +2.8 ps
     - 816 hold buffers
   * - global route, after repair
     - +21.6 ps
     - +9.4 ps
     - overflow 0
   * - detailed route
     - +3.8 ps
     - -0.0 ps (FF), +15.5 ps (SS)
     - 0 violations; 2 clock pins over 55 ps of clock slew at SS
   * - ECO stage
     - +12.3 ps
     - -2.8 ps (FF), +9.9 ps (SS)
     - 31 cells added, 0 clock pins over 60 ps; end gate fails

The figures are the stages' own reports (setup of ``core_clk`` at SS, hold at FF unless named).
Global route reached +21.6 ps after two rounds of repair, with no overflow, as the closure
build did (+20.7 ps). Detailed routing took 98 minutes at eight threads, three times the
closure build's 33: its first three iterations left 31,245, 6,063 and 5,106 violations, the
later ones 1 and then none. The ECO stage then split two clock leaves, repaired six slew
violations (10 buffers) and 18 hold endpoints (19 hold buffers) on estimated parasitics,
moved four output buffers toward their ports, and routed 121 nets again with no violation
left. Its end gate failed:

.. code-block:: text

   eco: start setup 3.8 ps at SS, hold -0.0 ps at FF and 15.5 ps at SS, 0 slew and 0 capacitance violations
   eco: end setup 12.3 ps at SS, hold -2.8 ps at FF and 9.9 ps at SS, 0 slew and 0 capacitance violations, 0 router markers
   eco: end 0 clock pins over 60 ps of clock slew at SS
   eco: fails on hold -2.8 ps
   eco: FAIL, database kept as 6_eco_failed.odb

The failing paths were read at FF on ``6_eco_failed.odb`` with the stage's own extraction
(``6_eco_end.spef``), in an OpenROAD session outside the project with the flow's
constraints. Four endpoints fail, all scan shift paths from a chain neighbour's QN
straight into SI with no logic between:

.. code-block:: text

   u_egress.u_tags.gen_tag[13].tag_tile[1]$_DFF_P_/SI   -2.77 (VIOLATED)
   u_egress.u_tags.gen_tag[13].tag_tile[3]$_DFF_P_/SI   -2.24 (VIOLATED)
   u_egress.u_tags.gen_tag[13].tag_tile[2]$_DFF_P_/SI   -1.71 (VIOLATED)
   u_egress.load_mask[136]$_DFF_P_/SI                    -0.23 (VIOLATED)

On the worst one the launch clock (``gen_tag[9].tag_tile[0]``) arrives at 172.1 ps and the
capture clock at 209.7 ps, 37.6 ps later, and QN to SI takes 29.7 ps. Whether the ECO
stage's split of ``clknet_leaf_12_core_clk`` moved these capture clocks after its hold
repair, or the repair's estimate fell short, was not checked. The final stage, the views and ``make signoff`` have
therefore not run on this layout, and no figure of the sign-off command stands for it. The
views under ``views/`` and ``runs/signoff.csv`` are still those of the closure block.

Still to be done on this layout: find which of the two causes above holds and put the fix
into the ECO stage (a hold repair after the leaf splits, or with margin on these chain
links); then the final stage,
``make update-views`` and a commit of the views, ``make -j3 THREADS=4 SIGNOFF_FLAGS=--record
signoff`` on a clean checkout of that commit with every own script, and the commit of
``runs/signoff.csv``.
