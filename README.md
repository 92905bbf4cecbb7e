# Tsessebe-SSE streaming scan engine

Tsessebe-SSE is the streaming scan test engine of an AI training accelerator. It takes
compressed scan patterns from the die's high-speed test port, multicasts each pattern to
up to 144 identical compute tiles over the fabric, checks every tile's scan-out response
against expected data under a care mask, logs the failures and returns one selected
tile's responses to the tester. It is one flat block, `sse_top`, in ASAP7 with the metal
stack cut at M7: about 60,000 cells, 22 SRAM macros, a core clock of 1.1 GHz, a link
clock of 1.0 GHz from the PHY and a 100 MHz register ring.

![Routed block: M2 and M3 dark, M4 blue, M5 green, M6 orange, M7 red; the macros show as their pins and the grid over them](runs/routed.png)

The block is **not signed off**. `make signoff` has built the block of the frozen RTL
00aad90 from a fresh clone to a routed GDS with no router marker and run the full sign-off
on it in both modes and at every corner (runs/09_make_signoff.rst): SIGNOFF OPEN, 26
checks pass, among them setup (+9.2 ps), hold (+4.0 ps), clocks, DRC, LVS, IR drop,
equivalence, crossings, the RTL comparison and the bench on the final netlist. One check
is open: 14 loads of one net reach 0.347 ns of slew against 0.32 ns. The ECO stage that
would buffer that net is not in the chain, because its incremental detailed route does
not work yet. Both items stand in `signoff/pending` with their figures. The sign-off
command reads one list of open items only, so `tb/pending` is not kept.

## RTL freeze

The RTL is frozen at commit 00aad90 (`rtl/` and `design.json`). After the freeze an RTL
change needs a reason from a report, a review finding or a failing test, and the run
records give the change and its reason.

## Targets and measured results

Figures marked 07 come from `runs/07_first_signoff.rst`: the full sign-off run on the
routed block of RTL 9df9b45 with the flow of 6c00438.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| compare rate, sustained, R = 128 | at least 950 beats per 1,000 cycles | 969 | 3c4fab5, bench run `workload` | met on RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs in 18.3 s; 100% and 100% (413 of 413 branches); 30 of 30 and 20 of 20, and 30 of 30 and 19 of 20 in a second draw (`--seed 2`) | 3c4fab5, `signoff --only lock,design,bench,coverage,mutants`, runs/04_bench_and_mutants.rst | met |
| bench on the netlists (gatesim) | every run on the synthesized and final netlist | 23 of 24; `reset_link` fails on the final netlist of 9df9b45 | 6c00438, 07 | open: fixed in 00aad90, not routed |
| fail flag after the take | at most 8 core cycles | 6 cycles for every take, on RTL, 1_synth.v and 6_final.v | 6c00438, 07, `make check-latency` | met on the netlists of 9df9b45 |
| head check | one cycle | asserted on RTL; netlist traces equal to RTL, 4,570 back-to-back takes | 6c00438, 07, `make check-latency` | met on the netlists of 9df9b45 |
| core_clk 909 ps, SS, 5% OCV | setup >= 0 | -16.1 ps, 5 endpoints | 6c00438, 07 | open |
| link_clk 1000 ps, ring_clk 10 ns | setup >= 0 | +96.8 ps and +5.2 ns (flow extraction) | 6c00438, runs/06_routing.rst | met |
| hold, SS and FF | >= 0 | -2.6 ps at FF, 8 endpoints | 6c00438, 07 | open |
| slew and clock slew | 0.32 ns; 60 ps on clocks | 4 pins up to 0.333 ns; 2 clock pins at 71.5 ps (TT) | 6c00438, 07 | open |
| port skew | locked limits | core 40.1 of 45.5 ps, link 43.6 of 50 ps | 6c00438, 07 | met |
| cells | about 50,000, at most 100,000 | 60,151 synthesized, 55,370 logic cells; 68,755 placed with buffers | 6c00438, 07 | within the limit, 20% over the estimate |
| outline | 4:1 strip at 48% starting utilization | die 349.92 x 90.72 um (31,745 um2), core 345.6 x 86.4 um; 48.4% starting, 54.6% final | 6c00438, 07, `make check-util` | met |
| pin sides and order | committed pin order | 1,242 pins, none out of order | 6c00438, `make check-pins` on the final database | met |
| power grid on M6 and M7 | at most 30% of tracks each | 15.5% and 12.4% | 6c00438, `make check-grid` on the final database | met |
| SLVT cells | at most 25% | 0.5% | 6c00438, `make check-vt` on the final database | met |
| layers | nothing on M8, M9, V7, V8 | no shape on them in the GDS | 6c00438, `make check-gds` | met |
| DRC and LVS | no violation | 0 of 258 rules; 0 shorts, 0 opens | 6c00438, 07 | met |
| static IR drop | at most 3% per rail | 1.53% VDD, 1.54% VSS | 6c00438, 07 | met |
| scan | 16 chains, one domain each, at most 1,024 flops | 13 core chains of 772 to 773, 2 link of 536 and 537, 1 ring of 110; 3,208 bits shifted through all 16 in the final netlist | 6c00438, `make check-scan` | met |
| four-state run | no control output unknown after reset | RTL and 1_synth.v pass; 6_final.v fails on `scan_out` | 6c00438, `make check-xprop` | open |
| modes func and shift, crossings, equivalence | locked limits | sdc, constrained, exceptions, crossings, equiv and rtl pass | 6c00438, 07 | met |
| power | reported | 179.9 mW in the workload, 152.7 mW of it in the macros | 6c00438, 07 | reported |

The rate follows from 32 tags of four beats in flight over a round trip of 128 cycles
plus a turnaround of 4: 128 / 132 = 0.969 beats per cycle. Sixteen tags would give 485.
There is one level, so no flat timing across levels is needed.

## Building and testing

The test command is `bash .ci/run` (`make ci`). It runs, from a clean checkout:

1. `signoff run signoff/sse.toml --only lock,design,bench,mutants,coverage`,
2. the flow through detailed placement (`make place`: platform copy, synthesis,
   floorplan, power grid, placement with scan), which stops on an unconstrained endpoint,
   an unmatched constraint, an illegal macro or an unconnected supply,
3. `signoff run signoff/sse.toml --early build/sse/4_place.odb`,
4. `make check-targets` and `make check-targets-bad` (the floorplan and scan targets, and
   the same check failing on a pin moved to the wrong edge).

`make signoff` builds the block to GDS and its hand-off views (abstract LEF, Liberty at
SS and FF) and runs `signoff run signoff/sse.toml` with the own checks that the command
does not make: scan shift through every chain, the four-state run, the head check and
compare latency on RTL and netlists, the SLVT share, the M6 and M7 grid share, the GDS
layers, pin order, utilization and the views. From an empty `build/` it takes about four
hours at 4 threads (8 for detailed routing). Other targets: `make model` runs the two
Murphi models (outside CI), `make check-own-bad` shows every own check failing on its bad
input and `make synth-tags16` counts cells at 16 tags. `make eco` runs the repair of the
routed block (`flow/eco.tcl`), which is not in the chain: its detailed route still
reports about a million markers in its first iteration (runs/08_frozen_rtl_signoff.rst).
Stages rerun when the content of their inputs changes. `build/` may be a link to a cache folder.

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
