Mutant draws of other seeds
===========================

The default mutant draw passes on both configurations, so further draws were made with
``signoff run SIGNOFF/CONFIG.toml --only design,bench,mutants --seed N`` on release 1.1
(0424f66) to see how much the bench depends on the draw. Two of three draws failed the bar
of the whole design, and the survivors got better tests.

Before
------

.. list-table::
   :header-rows: 1

   * - Draw
     - ``sse_eco1``: all, control
     - ``sse``: all, control
   * - default
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - ``--seed 3``
     - 22 of 30 (73%, bar 85%), 19 of 20: fails
     - 22 of 30, 19 of 20: fails
   * - ``--seed 4``
     - 26 of 30, 19 of 20
     - not run
   * - ``--seed 5``
     - 20 of 30 (67%), 17 of 20: fails
     - 20 of 30, 17 of 20: fails

Both configurations left the same survivors in seeds 3 and 5, 27 in the three draws of
``sse_eco1``, none in the logic that release 1.1 changes. Most sit on one tile, tag or
slot of a wide vector (tile 87's fence comparator, tag 29's newest flag, slot 31's end
term, credit counter 66), which the runs never drive to that index alone. Others are the
first stage of the core and ring reset synchronizers, a bit of the unload timer above the
timeouts that the runs use, the ring's own-node decode and its scratch write, and the
session gate on one response beat.

Bench cases
-----------

Cases were added to existing runs of ``tb/sse_tb.sv``. The workload run is unchanged, so
the recorded figures stay ``bench_compare_beats_per_kcycle=969 bench_cycles=22575``. Most
cases sweep every index of the vector rather than the one drawn:

- packets: every slot taken by pairs of tiles between skipped patterns, a LOAD credit
  timeout behind every tag, the last UNLOADs of a pattern in every group of sixteen tiles,
  ring words for other nodes and responses passing unchanged;
- silent: an UNLOAD credit timeout at ``TIMEOUT`` 16384, which the timer reaches only
  through bit 14;
- dead: every tile fenced by its own head timeout, a dead tile's second UNLOAD sent in each
  cycle around its first tag's head timeout, and credit timeouts among fail records;
- credit: one return beyond ``CREDIT_INIT`` on every tile and channel, a LOAD header beside
  a channel 0 return on every tile, and every beat of all 32 tags dropped while the session
  is disabled;
- reset_core and reset_link: ``fab_rx_accept`` and ``ring_in_ready`` low on the first three
  edges after a reset release away from an edge and high on the fourth;
- tx_stall: the return FIFO filled with its read pointer on a multiple of four, with
  exactly 17 UNLOADs of the selected tile;
- log: sequence numbers from ``FE40``, so that bits 8 to 15 of a record differ from the
  other runs'.

Each case was first seen to fail on its mutant (for example ``FENCE0 after a head timeout
of every tile (register 038) reads fffff7ff, expected ffffffff`` on tile 11's fence decode,
``fab_rx_accept high on core edge 3 after the release of core_rst_n`` on the core reset
synchronizer).

After
-----

Commit 1bcd9c8 (the bench cases merged on f55761b), with four and then five sign-off runs side by side:

.. list-table::
   :header-rows: 1

   * - Draw
     - ``sse_eco1``: all, control
     - ``sse``: all, control
   * - default
     - 30 of 30, 20 of 20; 938 of 938 lines, 416 of 416 branches
     - 30 of 30, 20 of 20; 934 of 934 lines, 413 of 413 branches
   * - ``--seed 3``
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - ``--seed 4``
     - 30 of 30, 19 of 20
     - not run
   * - ``--seed 5``
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Every draw passes both bars now, and neither configuration has a new survivor. The bench
also passes on the netlists: ``--only design,gatesim`` gave 24 of 24 for ``sse`` and for
``sse_eco1`` on the synthesized and final netlists of the release run of 1.1 (run record
"Release run of 1.1"), with the new cases.

The twelve runs took 22.9 to 24.2 s of simulation in these runs (``rtl_simulation_s``),
with other sign-off runs sharing the machine; before the change they took 18.2 s alone.
The limit of the bench is 40 s.

Survivors left
--------------

These survivors are caught by no run. Each was read against the RTL, and none can be seen
at the block's ports, but the sign-off did not prove any of them equivalent, so they stay
listed:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no port shows it
   * - bit 96 of ``log_rd_data`` gated by ``read_written`` stuck at 0 (seed 3)
     - a record holds fields in bits 65 to 0 only, so that bit is written as 0, and every
       record below the written count was written after the last reset or clear
   * - the clock of pattern buffer entry 0, beat 0, inverted at its clock gate (seed 3)
     - the word is written at the falling edge with the same enable and data; the egress
       never reads an entry in the cycle that the ingress writes it, so only timing differs
   * - ``~write_flushing`` stuck at 1 in ``return_room`` (seed 4)
     - ``write_flushing`` and ``write_free`` are set by the same condition and reset, so
       while flushing the free count is 0 and the room test is already false
   * - ``phy_rx_ready`` stuck at 1 in the load of ``rx_data`` (seed 5)
     - ``rx_data`` is read only by the FIFO write in the cycle after a transfer; the mutant
       reloads it only on an offer against low ready, which no write follows
   * - ``unload_conflict`` stuck at 0 (seed 5, control)
     - an UNLOAD credit timeout needs the tile without a tag outstanding, and a head fence
       needs one, so the two never meet in one cycle in this RTL
