Testbench, coverage and mutants
===============================

The twelve bench runs, coverage and mutants were run with ``signoff run --only
design,bench,mutants,coverage`` on commit c3af45d at 4 cores.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 of 12 runs pass in 13.8 s, ``compare_beats_per_kcycle`` 969
   * - coverage
     - 934 of 934 lines, 410 of 413 branches
   * - mutants, default draw
     - 30 of 30 over all modules and 20 of 20 in control logic
   * - mutants, ``--seed 2``
     - 24 of 30 over all modules (the bar is 85%, so this draw fails) and 20 of 20 in
       control logic

Four survivors of an earlier draw got better tests: a slot freed early
(``slot_done``), the tile compare of a credit timeout's fence (``same_tile``), the
refusal of a channel 1 credit return beyond ``CREDIT_INIT`` and the end marker of a
pattern whose only tile is fenced. Each test was seen to fail on its mutant.

The second draw leaves six survivors that no test answers yet. They are listed here as
known weaknesses of the bench:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no run catches it
   * - 8 and 11
     - each changes the credit logic of one tile (54 and 124), and a sweep over all 144
       tiles does not fit the run budget
   * - 1
     - tag 7 ends its slot early, which shows only with every slot full of one-tile
       patterns, where every tag ends its slot anyway
   * - 15
     - bit 0 of the return FIFO's read pointer gives an off-by-one in free space at some
       fill levels, which needs a stalled reader at an exact level
   * - 28
     - ``ring_in_ready`` one cycle late makes the node take one word every three ring
       cycles, which the specification allows ("at most one word every two")
   * - 29
     - bit 3 of the tile compare of a credit timeout's fence needs a healthy tile with a
       tag outstanding at that moment, which a shared ``TIMEOUT`` makes hard to arrange

Later bench changes
-------------------

At 1a7085e every reset port falls and rises away from its clock's edges, and the run
``reset_link`` checks the test-mode reset bypass and ring handshakes across a stopped core
or link clock. Branch coverage rose to 413 of 413 (CI on a clean clone of 9528695).

The second draw, rerun on that bench, left the same six survivors and control mutant 109
(19 of 20). Six tests were then added, each seen to fail on its mutant in a bench built
against the mutated netlist:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run and test
     - Failure on the mutant
   * - 8
     - ``credit``: a LOAD header meets a return on every tile at one below ``CREDIT_INIT``
     - ``COUNT_CREDIT_ERROR`` reads 1, 0 expected
   * - 11
     - ``silent``: ``CREDIT_INIT`` 1 and no channel 1 returns, so every tile's second
       UNLOAD times out, checked against the tile's last beat
     - tile 124 fenced 33 cycles after its wait began, ``TIMEOUT`` 64
   * - 29
     - ``silent``: the same sweep with a pattern for a fenced tile halfway
     - the run hangs and its watchdog fires
   * - 28
     - ``silent``: 32 tiles fenced by an UNLOAD credit timeout while every tile one bit
       away has a tag outstanding behind a slow tile
     - ``COUNT_COMPARED`` reads 0x494, 0x49c expected
   * - 1
     - ``packets``: every slot full, with two-tile patterns at positions 7 and 23 whose
       second tile answers 30 cycles late
     - ``LOG_STATUS`` reads 4, 0 expected
   * - 15
     - ``tx_stall``: a three-beat cut response, then the tester takes one beat and stalls
     - 17 UNLOADs to the selected tile with the tester stalled, at most 16 fit

With these the second draw catches 30 of 30 over all modules and 19 of 20 in control
logic. Mutant 109 starts the ingress FIFO's write side one link cycle early after a
flush, and the specification gives the flush only as about 20 cycles, so no test answers
it. The new tests are targeted: the fence sweep covers 159 of the 256 tag and bit
combinations, the return FIFO test one fill level, and the same-cycle sweep channel 0
only. Mutant 29 is caught only by a hang. The second draw was not rerun after a last
cosmetic edit of the bench.

Gate-level simulation ran in the full sign-off run of ``runs/07_first_signoff.rst``.
