Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and
pin counts against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Each fault found is listed with its fix and
the test or run that covers it. Tests are runs of the top-level testbench (named by their
``+test=`` argument), assertions in the RTL, Murphi models (``make model``) and flow runs
recorded under ``runs/``. Cases R1 to R6 come from a second reading of the plan, and M1 and
M2 from the protocol models. Cases C1 to C4 come from the review of release 1.1 (fail log
clear and ring reset fix, made as a functional ECO on the routed block of release 1.0.1),
whose bench cases were in the patched testbench of that release and are in the testbench of
release 2.0. Cases P1 to P5 come from the review of release 2.0 (power recovery by clock
gating).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - O1
     - The throughput formula left out the three cycles between a tag's first and last
       beat. With the round trip counted to the first beat and a turnaround of 6, a tag
       lives 137 cycles and 32 tags give 934 beats per 1,000 cycles, under the limit of 950.
     - high
     - The round trip R is counted from the UNLOAD leaving ``fab_tx`` to the last beat at
       ``fab_rx`` (at most 128). The turnaround is held to 4 cycles (969 at R = 128), and
       UNLOADs have priority over LOAD flits.
     - ``workload`` at R = 128, printing ``compare_beats_per_kcycle``
   * - O2
     - LOAD n+1 on channel 0 can reach a tile before UNLOAD n on channel 1 and overwrite
       its captured response to n. Waiting for every UNLOAD of n before LOAD n+1 costs
       about 60 cycles a pattern (905 per 1,000).
     - high
     - Second tile rule: a tile that applied LOAD n applies no later LOAD until it has
       answered UNLOAD n. UNLOADs carry the sequence number.
     - protocol model; ``accept`` with channel 1 slower than channel 0 and a tile model that
       enforces both rules
   * - O3
     - A registered ``fab_tx_accept`` breaks the send and accept rule: accept high in cycle
       9 and low in 10 still sends a flit in 11.
     - high
     - ``fab_tx_accept[i]`` feeds the logic that loads ``fab_tx_send[i]`` directly, and the
       next flit is prepared a cycle ahead. About 360 ps remain after the 450 ps budget.
     - ``accept`` with random accept per channel and the rule asserted at the port; placed
       timing of the path (``runs/03_placement_repair.rst``)
   * - O4
     - Fewer than 32 tags can never reach 950 (16 tags give 485).
     - medium
     - ``NUM_TAGS`` stays at 32. Cells are counted at 32 and 16.
     - ``runs/01_trial_synthesis.rst`` with both counts
   * - E1
     - A tile that never answers holds the head forever, and ingress, slots and
       ``phy_rx_ready`` stop. A dead tile also never returns channel 0 credits.
     - high
     - Head timeout with a no-response record, a sticky fail bit and a fence. A LOAD that
       waits too long for credits fences the idle tiles that hold none. Fenced tiles leave
       the credit conditions and UNLOADs.
     - ``silent`` and ``dead``
   * - E2
     - A core reset alone in mid-traffic lets the old session's late beats and credits into
       the new one.
     - high
     - Session enable register, cleared by the core reset. While it is clear nothing is sent
       and beats and credits are dropped and counted. Credit counters saturate and count an
       excess return as an error.
     - ``reset_core`` with late beats and credits in flight and an access in the first cycle
       after the reset
   * - E3
     - A repeated beat after its take sets the valid bit again and poisons the tag's next
       owner. A corrupted tag field from one tile lands on another tile's tag.
     - high
     - Received bits per beat, cleared at allocation. A beat is dropped when its received bit
       is set, its tag is not outstanding, or its source tile is not the tag's tile.
     - ``misroute``; head model
   * - E4
     - The start-of-packet flag cannot cross the ingress FIFO in the four data macros, so
       after a flush or a truncated packet every later packet is misaligned.
     - high
     - The flag crosses in a 64 x 1 flop column on the same pointers. The decoder drops
       beats until a start of packet, and a start of packet inside a packet aborts it.
     - ``reset_link``, ``reset_core`` in mid-packet; truncated packets in ``packets``
   * - E5
     - A clean packet with an all-zero tile mask commits a slot that no tag frees, and after
       32 of them the ingress stops.
     - medium
     - An all-zero mask is a malformed header. A pattern whose mask holds only fenced tiles
       sends nothing and frees its slot in order.
     - ``packets`` with an empty mask; ``silent`` with a fenced-only mask
   * - B1
     - The limit of 950 is under one beat per cycle by little, and no tag count below 32
       meets it.
     - high
     - Not changed as proposed, since a goal measured with a round trip shortened by the
       design's own turnaround would let the design choose its own test. R is defined at
       the ports, t is held to 4 and ``NUM_TAGS`` is fixed at 32.
     - ``workload`` at R = 128
   * - B2
     - The head waited on a full return FIFO. With ``phy_tx_ready`` low for 200 link cycles,
       a beat sat at the head about 200 cycles, against the fixed latency of 8.
     - high
     - The head never waits. The egress reserves four return FIFO entries before each
       UNLOAD to the selected tile.
     - ``tx_stall`` with the latency assertion on and every returned beat checked
   * - B3
     - The cell limit of 100,000 lets synthesis reach 150,000 cells, three times the plan.
     - medium
     - Not changed: the limit is a ceiling at twice the estimate. The size is held by the
       outline goal that is added at RTL freeze.
     - ``runs/01_trial_synthesis.rst``: 60,173 cells against 50,000
   * - R1
     - Patterns 0 to 3 have mask {5} and tile 5 never answers. UNLOADs 0 and 1 use its two
       channel 1 credits, patterns 2 and 3 are committed, and then the head timeout fences
       tile 5. A slot freed only by its last tag, or at commit, is never freed for patterns
       2 and 3, and after one wrap of the slots the ingress stops.
     - high
     - A slot is freed in order once every UNLOAD of its pattern has been sent or skipped and
       none of its tags is outstanding.
     - protocol model; ``dead`` with a late fence and 34 later patterns; ``packets`` with
       every slot in turn the oldest
   * - R2
     - With all 144 tiles masked and tile 0 dead, the LOAD credit timeout expires while tiles
       32 to 143 still wait for UNLOAD 0, and fences 112 healthy tiles.
     - high
     - The LOAD credit timer counts only for idle tiles (no earlier UNLOAD waiting, no tag
       outstanding), and fences only tiles that were idle and lacking a credit in every
       cycle since it started (model case M2).
     - ``dead``; protocol model
   * - R3
     - A fenced tile with a full channel 0 buffer still gets LOADs, because the LOAD header
       carries the pattern's tile mask. The flits overflow its buffer or block the
       multicast.
     - high
     - The LOAD header carries the mask without fenced tiles, the same mask as the credit
       check.
     - ``dead`` with a tile model that fails on a buffer overflow; protocol model
   * - R4
     - A tile that answers but whose channel 1 credit returns stop leaves an UNLOAD waiting
       for a credit with no timeout. UNLOADs go in tile order, so the session hangs.
     - high
     - The UNLOAD credit timeout ends a wait for a channel 1 credit of a tile with no tag
       outstanding, with a record of kind 3, a fence and a skip.
     - ``silent`` with credit returns stopped; protocol model
   * - R5
     - A core reset in the middle of a LOAD leaves a partial packet in the fabric, which
       misreads the next session's flits.
     - medium
     - The integration notes require the fabric paths between the engine and the tiles to be
       reset with the tile interfaces before the session is enabled.
     - ``reset_core`` with a core reset after each LOAD flit
   * - R6
     - After a link reset or a timeout of the selected tile, the return stream loses beats and
       every later response is shifted, with no way for the tester to tell.
     - medium
     - ``phy_tx_beat`` and ``phy_tx_seq`` travel with each beat through the return FIFO, and
       the tester discards incomplete responses.
     - ``reset_link`` and ``tx_stall`` with every returned beat and its sidebands checked
   * - M1
     - A tag ended at once for a fenced tile keeps a received beat, which the head takes after
       the tag's reuse by another tile.
     - high
     - Only beats of outstanding tags are taken, and ending a tag discards its received
       beats. The RTL already kept to this, and an assertion now holds it.
     - head model; directed case in ``misroute``
   * - M2
     - The LOAD credit timeout fences an idle healthy tile whose credit returns are still in
       the fabric when the timer expires.
     - high
     - Only tiles that were idle and lacking a credit in every cycle since the timer started
       are fenced.
     - protocol model; directed case in ``credit``
   * - C1
     - An unconditional clear loses records. With a beat failing every cycle, the tester
       reads ``LOG_STATUS`` (100), reads records 0 to 99 and writes the clear about 65 core
       cycles after its last read, so records 100 to 164 are erased, and a
       ``LOG_OVERFLOW`` raised in that window is cleared with them.
     - high
     - The clear acts only while ``STATUS`` idle is set and is ignored otherwise. The tester
       stops its packets, waits for idle, reads the log, clears and reads ``LOG_STATUS``
       again. A record that meets the clear in its cycle is written at index 0.
     - ``log``: a clear in traffic (ignored, nothing lost), a clear when idle (count and
       flag read zero, next records from index 0), a clear swept from 3 to 9 cycles after
       the last failing beat, and a clear of a full log with ``LOG_OVERFLOW`` set
   * - C2
     - Fault of releases 1.0 and 1.0.1. A ``LOG_DATA`` read waits while records are written
       every cycle, and a ring reset drops the ring request. The first request after the
       reset raises the request again while the old read still waits, the old read then
       completes, and the ring answers the new request with it. The request is never
       carried out.
     - high
     - The read is abandoned when its request falls before it completes, and sends no
       acknowledge.
     - ``reset_link``: a ring reset during a ``LOG_DATA`` read stalled by 240 records, then
       a ``RETURN_TILE`` write and read back. On the frozen RTL the read back returns 0
       (run record "Release 1.1 trial ECO"); release fault ``eco1_read_not_dropped`` of
       ``sse_eco1``, caught in the release run of 1.1
   * - C3
     - A cell list with only the count and overflow gating writes a record that meets the
       clear at the old index while the count becomes 1, and drops it when the log is full.
     - medium
     - The log's write enable, write address, count and overflow logic all change, and the
       ECO gates follow the patched RTL.
     - ``equiv`` of ``sse_eco1`` against the synthesis of the patched copy; ``log`` with
       records in the clear's own cycle at 4 to 8 cycles after the last beat and against a
       full log; release fault ``eco1_clear_left_out``, caught in the release run of 1.1
   * - C4
     - Goals derived from the change alone fail ``goals``: the router reroutes neighbours
       and cut ends, and hold repair adds cells that the change does not predict.
     - medium
     - ``cells_added`` and the other frozen figures are bounded from a trial ECO on the
       rebuilt start database, with the margin of the plan ("Release 1.1 ECO").
     - run record "Release 1.1 trial ECO" (trial 4: 36 cells added, 114 nets rerouted);
       goals of ``signoff/sse_eco1.toml`` (at most 41 and 171; nothing removed, resized or
       moved), met in the release run of 1.1
   * - P1
     - The plan took 27.6 mW of release 1.1's 180.1 mW as macro power. The power check puts
       152.7 mW in the macros, because the macro Liberty charges 1.345 pJ on each edge of
       each of the 42 macro clock pins whatever the enables do (122.1 mW). With the macro
       clocks ungated, a 10% cut needed 66% of the cells' 27.4 mW.
     - high
     - Every macro clock pin has its own gate on its access enable. The goals are derived
       from the real split: 126.0 mW on the workload and 24.7 mW in the standard cells.
     - run record "Power breakdown of release 1.1"; goals ``power_mw`` and
       ``cell_power_mw`` of ``signoff/sse.toml``; run record "Clock gating trials" (macro
       group 125.1 to 12.7 mW at the clock tree)
   * - P2
     - A unit gate with a registered enable stops the edge on which a port register loads:
       after an idle gap a header arrives with ``phy_rx_ready`` high, the edge is stopped,
       and the packet is lost although the PHY saw it accepted.
     - high
     - No gate stops the edge on which a port register or the first register behind a
       synchronizer loads. A bank gate's enable is the load condition of the same cycle
       (the PHY input gate opens on ``phy_rx_valid && phy_rx_ready``), and no unit gate is
       used.
     - every bench run sends its first packet, flit and ring request after an idle period;
       release fault ``pipeline_gate_late`` (the PHY input gate on the registered transfer:
       12 of 12 runs fail)
   * - P3
     - Keeping the outline of release 1.1 was expected to leave the starting utilization
       near 45%, below the floor of 47%.
     - medium
     - The outline is derived again from the first synthesis at 48% with the same shape.
       The gated RTL synthesizes to 13,932 um2, because the tag table and side column keep
       their selects, which puts the 1.1 outline at 47.1%; the floorplan script, which
       steps the core in 2.16 um, keeps it.
     - run record "Clock gating trials"; utilization check of ``make signoff``
   * - P4
     - A mutant that forces a gate's enable on was to be called equivalent. Once the hold
       multiplexer is gone a holding bank loads every cycle, so such survivors hide real
       weaknesses.
     - medium
     - A survivor is a weakness, listed with the case that would catch it, and the case is
       added when the testbench is unlocked after the release.
     - mutants of the locked testbench (29 of 30, 19 of 20; seeds 3 to 5: 27 to 29 of 30,
       18 to 20 of 20); survivors and the reset-term misses listed in run records "Clock
       gating trials" and "Release 2.0: closure"
   * - P5
     - The idle script was to run on the 1.1 block in ``make signoff``, but main cannot
       build that block after the fold, so the check could not run.
     - medium
     - The 1.1 idle figure is measured once on a build of its release commit and recorded.
       The bound (a quarter, 37.03 mW) is fixed, and the script judges only the 2.0 block.
     - run record "Idle power of release 1.1"; ``check-idle`` in ``make signoff``;
       ``check-idle-bad`` (the 1.1 block fails the bound)
