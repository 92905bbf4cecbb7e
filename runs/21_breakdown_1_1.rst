Power breakdown of release 1.1
==============================

The release commit of 1.1 (0424f66) was built again from a fresh clone with an empty
``build/`` (``make -j3 THREADS=4`` of the release block's routed database, then ``make
eco1``). Its final databases equal those of the release run: ``6_final.odb`` of the release
block ``add04ae6...`` and of the ECO block ``1872396c...`` (run record "Release run of
1.1"). Main can no longer build this block, so these figures are recorded here once and
every RTL change of release 2.0 names a row of these tables as its reason.

Power check
-----------

``signoff run signoff/sse_eco1.toml --only power`` on that build (the sign-off workload,
mode func, corner TT, extracted parasitics, 242,609 of 242,609 pins annotated):

.. list-table::
   :header-rows: 1

   * - Figure
     - mW
   * - ``power_mw``
     - 180.10
   * - ``macro_power_mw`` (27.60 of it the fixed figures of the specification)
     - 152.67
   * - ``clock_power_mw``
     - 12.47
   * - ``sequential_power_mw``
     - 12.79
   * - ``combinational_power_mw``
     - 2.16
   * - ``internal_power_mw``, ``switching_power_mw``, ``leakage_power_mw``
     - 142.26, 7.30, 2.94
   * - standard cells (``power_mw`` less ``macro_power_mw``)
     - 27.43

The power check's ``power/instances.tsv`` was summed by ``scripts/power_breakdown.py``
(instances named by synthesis take their unit; other cells take the unit of the nearest
named cell, as ``scripts/unit_cells.py`` counts them). The table holds 152.50 mW: the 27.60 mW
of fixed macro figures are added by the check and belong to no instance.

By unit
-------

.. list-table::
   :header-rows: 1

   * - Row
     - Macros (mW)
     - Cells (mW)
     - Cells
   * - ``u_expect``
     - 48.42
     - 0.05
     - 132
   * - ``u_compare`` (fail log and return FIFO macros)
     - 29.29
     - 4.24
     - 10,891
   * - ``u_rob``
     - 24.25
     - 2.87
     - 8,218
   * - ``u_ingress``
     - 23.12
     - 1.27
     - 7,051
   * - ``u_egress``
     -
     - 4.18
     - 24,833
   * - ``u_regs``, ``u_link_regs``, ``u_ring``
     -
     - 0.85
     - 4,038
   * - clock tree
     -
     - 12.47
     - 2,582
   * - repair and hold buffers
     -
     - 1.49
     - 10,673

Of the 27.43 mW in cells, the clock tree takes 12.47 mW, the flops 12.79 mW, repair and hold
buffers 1.49 mW and the logic gates about 0.7 mW.

By macro clock pin
------------------

Every one of the 42 macro clock pins toggles on every edge of its clock, and the macro
Liberty charges 1.345 pJ on each edge whatever the enables do, so each pin draws 2.959 mW on
the core clock and 2.690 mW on the link clock. The pins hold 122.14 of the 125.08 mW that
Liberty gives the macro instances.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - mW
   * - reorder buffer, 4 x ``rclk`` and ``wclk``
     - core
     - 23.67
   * - expected data and mask, 8 x ``rclk`` and ``wclk``
     - core
     - 47.34
   * - ingress FIFO, 4 x ``wclk`` / ``rclk``
     - link / core
     - 10.76 / 11.84
   * - return FIFO, 4 x ``wclk`` / ``rclk``
     - core / link
     - 11.84 / 10.76
   * - fail log, 2 x ``clk``
     - core
     - 5.92

By register bank
----------------

343 banks (a register name without its bit index) hold the 11,224 flops and 12.79 mW. The
largest:

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops
     - mW
   * - ``u_compare.u_return.side_column``
     - 640
     - 0.878
   * - ``u_rob.tag_seq``, ``tag_tile``, ``tag_slot``
     - 928
     - 1.263
   * - ``u_rob.rx_flit``
     - 256
     - 0.595
   * - ``u_regs.counter``
     - 416
     - 0.574
   * - ``u_egress.u_credit.credit_vc0``, ``credit_vc1``
     - 576
     - 0.783
   * - ``u_egress.queue_mask``
     - 288
     - 0.395
   * - ``u_egress.fab_tx_flit``
     - 256
     - 0.356
   * - ``u_ingress.u_decode.beat_data``, ``u_ingress.rx_data``
     - 512
     - 0.671
   * - ``u_egress.u_tags.tag_tile``
     - 256
     - 0.347
   * - ``u_compare.u_transmit.phy_tx_data``, ``spare_data``
     - 512
     - 0.622
   * - ``u_egress`` masks of 144 bits (``front_onehot``, ``back_onehot``, ``fenced``,
       ``scan_left``, ``candidates``, ``load_mask``, ``finder_remaining``), ``tile_busy``,
       ``u_ingress.u_decode.header_mask``, ``u_compare.sticky``
     - 1,440
     - 1.977
   * - compare slices (``returned``, ``expected``, ``mask``, ``fail_bits`` and the counts)
     - 1,304
     - 1.976
   * - pattern buffer, already gated in release 1.1
     - 2,048
     - 0.010

The banks that release 2.0 gates (4,856 flops besides the pattern buffer) drew 6.65 mW in
this run. Hold buffers drew 0.25 mW (3,542 cells, most on the PHY and fabric buses), and no
change is made for them.

The sign-off workload runs 22,575 core cycles, of which the compare pipeline takes beats in
about 4,600 (the reorder buffer and expect store reads are enabled in 20.4% of the edges).
The rest of the run loads patterns, reads registers and drains the log, so most banks and
every macro but those of the compare path are idle in more than 95% of the cycles.

``scripts/power_breakdown.py`` stops with ``power_breakdown ERROR ...: unparsed line`` on a
table with a field that is not a number, and with an error when an instance of the table is
not in the database (both seen while it was written).
