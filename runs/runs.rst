Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core (SS)
     - TNS core
     - Hold (FF)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`01_trial_synthesis`
     - 9df9b45
     - synthesis, 60,173 cells (55,326 at 16 tags)
     - +58.9 ps without wires (RTL of 1b90396)
     - 0
     - not run
     - not run
     - not run
     - 7,807
   * - :doc:`02_first_placement`
     - between 7264cf8 and 1b90396
     - detailed placement
     - -95.0 ps
     - -82.4 ns
     - not run
     - not run
     - not run
     - about 8,900
   * - :doc:`03_placement_repair`
     - 9df9b45
     - detailed placement with setup repair
     - +1.1 ps
     - 0
     - not run
     - not run
     - not run
     - 8,913
   * - :doc:`03_placement_repair`
     - c112717
     - detailed placement with setup repair, pins in order
     - +1.2 ps
     - 0
     - not run
     - not run
     - not run
     - about 8,900
   * - :doc:`04_bench_and_mutants`
     - c3af45d
     - RTL: bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - :doc:`05_clock_tree`
     - c112717 placement, clock tree script of the next commit
     - clock trees with setup and hold repair
     - +9.4 ps
     - 0
     - +2.0 ps (both corners in one session)
     - not run
     - not run
     - not measured
   * - :doc:`06_routing`
     - 084185c and 6c00438, RTL 9df9b45
     - detailed route, no markers; ECO stopped
     - -16.1 ps (extracted)
     - -26.2 ps
     - -2.6 ps
     - 0
     - 0 router markers
     - 9,666
   * - :doc:`07_first_signoff`
     - 6c00438, RTL 9df9b45
     - GDS and full sign-off run, verdict open
     - -16.1 ps
     - -26.2 ps
     - -2.6 ps
     - 0
     - 0 (258 rules)
     - 9,666
   * - :doc:`06_routing`
     - 643d646 (RTL 00aad90)
     - global route failed, 22 overflowing edges
     - +10.6 ps after the clock tree
     - 0
     - +3.2 ps
     - 22
     - not run
     - not measured
   * - :doc:`06_routing`
     - e4e9004 (RTL 00aad90)
     - global route with repair, no overflow
     - +25.4 ps
     - 0
     - +10.0 ps
     - 0
     - not run
     - not measured
   * - :doc:`08_frozen_rtl_signoff`
     - 6097c82 (RTL 00aad90)
     - GDS and full sign-off run (preview, not recorded), only slew open
     - +7.3 ps
     - 0
     - +2.4 ps
     - 0
     - 0 (258 rules)
     - 9,711
   * - :doc:`09_make_signoff`
     - 2cc2ef1 to cf735ab (RTL 00aad90)
     - ``make signoff`` from a fresh clone, verdict open (slew on one net)
     - +9.2 ps
     - 0
     - +4.0 ps
     - 0
     - 0 (258 rules)
     - 9,688
   * - :doc:`10_signoff_pass`
     - e7504ed (RTL 00aad90)
     - ``make signoff`` from a fresh clone, SIGNOFF PASS (28 checks)
     - +9.8 ps
     - 0
     - +1.2 ps
     - 0
     - 0 (258 rules)
     - 9,785
   * - :doc:`10_signoff_pass` (trial B)
     - 9ba1995 with a fanout limit of 24, not kept
     - final views, stopped before sign-off: 3 slew violators (flow extraction)
     - +6.2 ps (flow)
     - 0
     - +3.5 ps (flow)
     - 0
     - 0 router markers
     - not measured
   * - :doc:`11_eco_stage`
     - f4d614b on trial B's routed block (9ba1995)
     - ECO stage: repair and incremental route, 0 markers
     - +6.1 ps (flow)
     - 0
     - +5.2 ps (flow)
     - 0
     - 0 router markers
     - not measured
   * - :doc:`12_closing_run`
     - a06e1df (RTL 00aad90)
     - ``make signoff`` from a fresh clone: SIGNOFF PASS (28 checks, outline goal met), own check ``check-views`` failed (8 problems)
     - +9.8 ps
     - 0
     - +1.2 ps
     - 0
     - 0 (258 rules)
     - 9,785
   * - :doc:`13_release_run`
     - 9aafe5b (RTL 00aad90), release 1.0
     - ``make signoff`` from a fresh clone with the ECO stage in the chain: SIGNOFF PASS (29 checks, outline goal met), every own check passing; then ``signoff run --release``
     - +9.8 ps
     - 0
     - +3.7 ps
     - 0
     - 0 (258 rules)
     - 9,786
   * - :doc:`14_early_views`
     - bd353f2, views of 3cff0e8 (RTL 00aad90)
     - routed block of release 1.0 built again to views, byte for byte the committed views; early models written and checked (``make check-views`` PASS, 8 views); no sign-off
     - +9.8 ps (flow)
     - 0
     - +5.2 ps (flow)
     - 0
     - 0 router markers
     - not measured
   * - :doc:`15_release_1_0_1`
     - 61b7dac (RTL 00aad90), release 1.0.1
     - ``make signoff`` from a fresh clone without ``--record``: SIGNOFF PASS (30 checks, ``record`` equal to the committed file), every own check passing, manifest of a clean tree; then ``signoff run --release`` with six faults
     - +9.8 ps
     - 0
     - +3.7 ps
     - 0
     - 0 (258 rules)
     - 9,786
   * - :doc:`16_eco1_trial`
     - 4065a47 to the commit of the record, on a build of 61b7dac
     - release 1.1 trial ECOs on the routed block of 1.0.1; patched bench on the frozen RTL; sign-off command on trial 2's block in a scratch folder (24 checks passed, failed on unrouted new nets and hold); trial 4 through the end gate and ``make eco1``
     - -1.8 ps (trial 3), +3.3 ps (trial 4), flow extraction
     - not measured
     - +5.2 ps (trials 3 and 4, flow)
     - 0
     - 0 router markers (DRC not run)
     - not measured
   * - :doc:`17_eco1_signoff`
     - 16318eb (block), figures recorded in 0424f66
     - release 1.1: sign-off command whole on trial 4's ECO block, SIGNOFF PASS sse_eco1 (30 passed), every own check passed, release faults tried with ``release = false``
     - +3.3 ps
     - 0
     - +3.8 ps
     - 0
     - 0 (258 rules)
     - 9,789
   * - :doc:`18_release_1_1`
     - 0424f66
     - release run of 1.1: ``make signoff`` from a fresh clone, exit 0, SIGNOFF PASS sse (30) and sse_eco1 (31), every own check; sse databases equal to 1.0.1's; ``--release`` killed for memory beside the ECO sign-off, then run alone: SIGNOFF PASS sse_eco1 (32, faults 2 of 2); release 1.1 declared
     - +3.3 ps (ECO block), +9.8 ps (sse)
     - 0
     - +3.8 ps (ECO block), +3.7 ps (sse)
     - 0
     - 0 (258 rules)
     - 9,789 (ECO block)
   * - :doc:`19_mutant_draws`
     - 0424f66, then 1bcd9c8
     - mutant draws ``--seed 3``, ``4``, ``5``: 22, 26 and 20 of 30 on the bench of 1.1, 28, 30 and 29 of 30 with the new bench cases; gatesim 24 of 24 on both blocks
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`20_fold`
     - the commit of this record
     - release 1.1 folded into the RTL, locked testbench: bench 17/17, coverage 938/938 lines and 416/416 branches, mutants 30/30 and 20/20; synthesis 60,157 cells, 14,313.44 um2
     - not run
     - not run
     - not run
     - not run
     - not run
     - 14,313.44 (synthesis, macros included)
   * - :doc:`21_breakdown_1_1`
     - 0424f66 (a build of the release commit of 1.1)
     - power check of the 1.1 block, 180.1 mW, summed by unit, macro clock pin and register bank
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`22_idle_power`
     - the commit of this record
     - idle power script on the release 1.1 block (``sse_eco1`` of a build of 0424f66): 148.12 mW less the fixed macro figures (124.96 mW in the macros), 100% of pins annotated; the 2.0 bound of a quarter (37.03 mW) fails, a missing SPEF stops with an error
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`23_gating_trials`
     - d2be0d5, b6718b3, ef1bf57
     - clock tree and global route of the gated RTL: macro gates alone, every gate, gates cloned, fabric accept registers a buffer later
     - +25.4 ps at global route (trial 4)
     - 0
     - +10.0 ps at global route (trial 4)
     - 0
     - not run
     - 13,932 (synthesis, macros included)
   * - :doc:`24_first_pass`
     - ef1bf57
     - make signoff: routed with 0 violations, the ECO stage's end gate fails on setup; sign-off command on that database: 26 passed, failed slack, clocks, rebuilt, record; 55.93 mW, 15.49 mW in cells, idle 14.43 mW
     - -8.2 ps
     - -0.016 ns
     - +5.3 ps
     - 0
     - 0 over the deck
     - 9,850
   * - :doc:`25_closure`
     - e6db9ac, 8f474ec (block), 8bdd33b (views, record)
     - make signoff with the record: SIGNOFF PASS sse, 29 passed; every own check passing; 55.91 mW, 15.47 mW in cells, idle 14.40 mW; mutant draws of seeds 3 to 5
     - +17.0 ps
     - 0
     - +3.8 ps
     - 0
     - 0 over the deck
     - 9,868
   * - :doc:`26_mends`
     - 34ca508 (RTL), 8ecfe96 (bench), fde3961 (flow inputs and views)
     - head timer and two-clock FIFO flush mended, shift mode times the gated registers and bounds scan_en; bench cases fail before the mends; ECO stage: slow clock leaves resized instead of split, scan_en sized to the shift bound, late fabric accept buffers resized; make signoff: SIGNOFF PASS, 29 passed, every own script passing
     - +5.7 ps
     - 0
     - +3.8 ps (FF)
     - 0
     - 0 over 258 rules
     - 9,919
   * - :doc:`27_rounds`
     - 3437f67 (clean build), 0371cd9 (ECO rounds), 48b1466 (bench), d4d063a (views, record)
     - clean build; ECO first round fails on clock slew 62.2 ps (as on the failed checkout), second on hold -1.0 ps (FF) after a leaf split, third passes; make signoff: SIGNOFF PASS, 29 passed, every own script passing; bench case for the reset of the LOAD flag
     - +12.9 ps
     - 0
     - +5.1 ps
     - 0
     - 0 over 258 rules
     - 9,923
