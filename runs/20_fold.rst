Release 2.0 base: release 1.1 folded into the RTL
=================================================

The RTL patch of release 1.1 (fail log clear and ring reset fix) was applied to ``rtl/`` of
the frozen RTL 00aad90 with ``patch -p1 -F0``, and ``tb/`` was taken from the
specification's locked testbench (the bench of release 1.1 with its model and testbench
patches). ``signoff lock``: LOCK PASS, 0 of 9 locked files missing or changed. This commit
is the function reference of release 2.0: the testbench stays locked while the power is
recovered.

Function
--------

``signoff run signoff/sse.toml --only lock,design,bench,coverage,mutants`` on the folded
RTL (default draw), beside the synthesis below and a flow run of the release 1.1 commit:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 42 s
   PASS  mutants      2 of 2 items passed, 114 s
   figures: bench_compare_beats_per_kcycle=969 bench_cycles=22575

- bench: 12 runs (workload, reset_core, reset_link, packets, silent, dead, misroute,
  accept, tx_stall, log, credit, mix seed 3) pass; clocks 0.909, 1.0 and 10.0 ns.
- coverage: 938 of 938 lines, 416 of 416 branches (the figures of the release 1.1 copy).
- mutants: 30 of 30 over all modules (22 set aside by the tool's rule and redrawn), 20 of
  20 in control logic (4 others proved equivalent). Other seeds were not drawn on this
  commit.

First synthesis
---------------

``make synth`` (flow/synth.tcl, unchanged) on the folded RTL, against the synthesis of
00aad90 in the same build of the release 1.1 commit:

.. list-table::
   :header-rows: 1

   * - Figure
     - 00aad90
     - folded RTL
   * - cells
     - 59,841
     - 60,157
   * - chip area, macros included (um2)
     - 14,296.64
     - 14,313.44
   * - sequential area (um2)
     - 3,272.92
     - 3,272.92
   * - flops (DFFHQNx1) / clock gates (ICGx2)
     - 11,224 / 8
     - 11,224 / 8

No register is added: the log clear and the ring reset fix are logic only. Against the
core of the release 1.1 outline (29,859.8 um2, the ``core_area_um2`` of
``runs/signoff.csv``), the synthesised area is 47.94%, inside the 48 +/- 1% of the
floorplan rule, so the fold alone does not move the outline.
