# Tsessebe-SSE streaming scan engine

Tsessebe-SSE is the streaming scan test engine of an AI training accelerator. It takes
compressed scan patterns from the die's high-speed test port, multicasts each pattern to
up to 144 identical compute tiles over the fabric, checks every tile's scan-out response
against expected data under a care mask, logs the failures and returns one selected
tile's responses to the tester. It is one flat block, `sse_top`, in ASAP7 with the metal
stack cut at M7: about 60,000 cells, 22 SRAM macros, a core clock of 1.1 GHz, a link
clock of 1.0 GHz from the PHY and a 100 MHz register ring.

![Placed block: ring and test pins west, PHY south, fabric north; macros green with their pin side red](runs/layout.png)

The block is **not signed off**. It has been taken through synthesis and placement at
full size, and clock trees have been built on the placed block. Routing, GDS and the full
sign-off run are the next work, and every check that needs them is listed as open in
`signoff/pending`. The sign-off command reads
one list of open items only, so `tb/pending` is not kept and its items stand there too.

## RTL freeze

The RTL is frozen at commit 00aad90 (`rtl/` and `design.json`). After the freeze an RTL
change needs a reason from a report, a review finding or a failing test, and the run
records give the change and its reason.

## Targets and measured results

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| compare rate, sustained, R = 128 | at least 950 beats per 1,000 cycles | 969 | c3af45d, bench run `workload` | met on RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; 100% and 99.3%; 30 of 30 and 20 of 20 (24 of 30 in a second draw) | c3af45d, runs/04_bench_and_mutants.rst | met for the default draw |
| fail flag after the take | at most 8 core cycles | 6 cycles, asserted in every bench run | c3af45d, bench | met on RTL |
| head check | one cycle | asserted in every bench run | c3af45d, bench | met on RTL |
| core_clk 909 ps, SS, 5% OCV, 3% uncertainty | WNS >= 0 | +1.2 ps at placement, ideal clocks | c112717, runs/03_placement_repair.rst | open: not routed |
| link_clk 1000 ps | WNS >= 0 | +121.2 ps at placement | c112717, runs/03_placement_repair.rst | open: not routed |
| ring_clk 10 ns | WNS >= 0 | +574.2 ps at placement | c112717, runs/03_placement_repair.rst | open: not routed |
| setup after the clock tree, SS | WNS >= 0 | +9.4 ps after repair, SS and FF in one session | efa3f5c, runs/05_clock_tree.rst | open: not routed, not a sign-off figure |
| hold at SS and FF, 8 ps | >= 0 | +2.0 ps after 2,708 hold buffers, both corners in one session | efa3f5c, runs/05_clock_tree.rst | open: not routed, corners not timed alone |
| cells | about 50,000, at most 100,000 | 60,173 synthesized (55,326 at 16 tags) | 9df9b45, runs/01_trial_synthesis.rst | within the limit, 20% over the estimate |
| outline | 4:1 strip at 48% starting utilization | 345.6 x 86.4 um core, 48.4% (52.1% placed) | c112717, `make check-targets` | met |
| pin sides and order | committed pin order | 1,242 pins, none out of order | c112717, `make check-pins` on the placed database | met |
| power grid on M6 and M7 | at most 30% of tracks each | 15.5% and 12.4% | c112717, `make check-grid` on the placed database | met |
| SLVT cells | at most 25% | 0.1% at placement | c112717, `make check-vt` on the placed database | open until the final netlist |
| layers | nothing on M8, M9, V7, V8 | platform copy ends at M7 (V9 and Pad, which only join M9, are dropped too) | c112717, `make check-targets` | open: no GDS yet |
| static IR drop | at most 3% per rail | not run | | open |
| scan | 16 chains, one domain each, at most 1,024 flops | 13 core chains of 772 to 773, 2 link of 536 and 537, 1 ring of 110 | c112717, `make check-targets`; `make check-scan` shifts 3,208 bits through all 16 chains of the placed netlist | met on the placed netlist |
| modes func and shift, port budgets, crossings bounded | locked limits | early sign-off passes lock, placement, sdc, constrained, exceptions | c112717, `signoff run --early build/sse/4_place.odb` | met before routing |

The rate follows from 32 tags of four beats in flight over a round trip of 128 cycles
plus a turnaround of 4: 128 / 132 = 0.969 beats per cycle. Sixteen tags would give 485.

## Building and testing

The test command is `bash .ci/run` (`make ci`). It runs, from a clean checkout:

1. `signoff run signoff/sse.toml --only lock,design,bench,mutants,coverage`,
2. the flow through detailed placement (`make place`: platform copy, synthesis,
   floorplan, power grid, placement with scan), which stops on an unconstrained endpoint,
   an unmatched constraint, an illegal macro or an unconnected supply,
3. `signoff run signoff/sse.toml --early build/sse/4_place.odb`,
4. `make check-targets` and `make check-targets-bad` (the floorplan and scan targets, and
   the same check failing on a pin moved to the wrong edge).

Other targets: `make model` runs the two Murphi models (outside CI), `make check-own-bad`
shows every own check failing on its bad input, and `make synth-tags16` counts cells at
16 tags. Stages rerun when the content of their inputs changes. `build/` may be a link to
a cache folder.

Tools: the `signoff` command (the project's sign-off, version 1.6d), Yosys 0.69 with
`read_slang`, OpenROAD, OpenSTA, Verilator 5.046, Icarus Verilog, KLayout and its Python
module (`$PYTHON_EXE`), the ORFS ASAP7 platform (`$FLOW_HOME`), GNU make, and rumur
(Debian package) for the models.

## Documents

- `doc/plan.rst`: the structure, sizes, clocking, floorplan and power grid.
- `doc/interface.rst`: ports, packets, flits, registers and every rule seen at the ports.
- `doc/integration.rst`: what the tiles, the fabric and the tester must do.
- `doc/design_review.rst`: the faults found in the plan, with their fixes and tests.
- `doc/models.rst`: the protocol and head-check models.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
