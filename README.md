# Tsessebe-SSE streaming scan engine

Tsessebe-SSE is the streaming scan test engine of an AI training accelerator. It takes
compressed scan patterns from the die's high-speed test port, multicasts each pattern to
up to 144 identical compute tiles over the fabric, checks every tile's scan-out response
against expected data under a care mask, logs the failures and returns one selected
tile's responses to the tester. It is one flat block, `sse_top`, in ASAP7 with the metal
stack cut at M7: about 60,000 cells, 22 SRAM macros, a core clock of 1.1 GHz, a link
clock of 1.0 GHz from the PHY and a 100 MHz register ring.

<img src="runs/floorplan.png" width="640" alt="Routed block of release 1.0.1 and 1.1: standard cells shaded by unit, the 22 macros, pins by interface, M6 and M7 straps">

The picture is the routed block of release 1.0.1, whose database release 1.1 edits by ECO
(`make picture-floorplan`, from `6_final.odb` of runs/15_release_1_0_1.rst). It is replaced
by the block of release 2.0 once that is routed.

## Releases

| Release | Commit | Record | State |
|---|---|---|---|
| 1.0 | 9aafe5b | runs/13_release_run.rst | signed off; superseded by 1.0.1 |
| 1.0.1 | 61b7dac | runs/15_release_1_0_1.rst | signed off |
| 1.1 | 0424f66 | runs/18_release_1_1.rst | **signed off, the current release** |
| 2.0 | not yet | runs/20_fold.rst to runs/24_first_pass.rst | in preparation, not signed off |

Release 1.1 is the signed-off release. Its release run, `make -j3 THREADS=4 signoff` from
a fresh clone of 0424f66 with an empty `build/`, gave `SIGNOFF PASS sse: 30 passed` and
`SIGNOFF PASS sse_eco1: 31 passed` with every own script passing, and `signoff run
signoff/sse_eco1.toml --release` on that build, alone, gave `SIGNOFF PASS sse_eco1: 32
passed; not applicable: antenna, levels`. Release 1.1 is an ECO on the routed database of
release 1.0.1, and main can no longer build it: it is rebuilt from a clone of 0424f66 by
the same two commands (doc/release.rst, "Release 1.1", "Rebuilding"). The history of each
release, its hand-off and its known limits are in doc/release.rst.

Release 2.0 is the next base: the function of release 1.1 folded into the RTL, with the
same ports, registers and pin order, and its power recovered by clock gates on every
macro clock pin and on the idle register banks (plan, "Power").

- Done: the change of release 1.1 is folded into `rtl/` and the testbench is the
  specification's locked one (runs/20_fold.rst). The ECO of release 1.1 has left main. The
  power of the 1.1 block is broken down by unit, macro clock pin and register bank
  (runs/21_breakdown_1_1.rst), its idle power is 148.12 mW less the fixed macro figures, and
  `scripts/idle_power.sh` judges the 2.0 block against a bound of 37.03 mW in `make signoff`
  (runs/22_idle_power.rst). The RTL has a clock gate on each of the 42 macro clock pins and
  on the idle register banks (134 gates), with bench 17 of 17, coverage 971 of 971 lines and
  410 of 410 branches, and mutants 29 of 30 and 19 of 20; the two survivors and two reset
  terms that the locked bench misses are listed with the cases that would catch them
  (runs/23_gating_trials.rst). `signoff/sse.toml` has the two power goals and three release
  faults of the gating. At the clock tree the estimate is 15.3 mW in the cells and 12.7 mW
  in the macros, fixed figures aside. CI on bacc0b4: 6 passed, 0 failed, in about 19
  minutes beside two flow runs; on 3d4b87a, 6 passed, 0 failed, in 6 min 30 s on an
  otherwise idle machine.
- First full pass (runs/24_first_pass.rst, ef1bf57): routed with 0 violations, but the
  flow's ECO stage ends at -8.2 ps of setup at SS, so `make signoff` stopped there. The
  sign-off command, run on that database by hand, passed 26 checks, among them both power
  goals (55.93 mW against 126.0, 15.49 mW in the cells against 24.7), equivalence, gatesim,
  crossings, DRC, LVS and IR drop, and failed slack (-8.2 ps, 3 endpoints), clock slew
  (83.9 ps on 23 pins behind one gate), `rebuilt` (the views are still 1.0.1's) and
  `record` (`runs/signoff.csv` is still 1.1's). Every own check passed, idle power 14.43 mW
  against its bound of 37.03 mW among them. That block is not signed off.
- Open: setup and clock slew closure, the views and `runs/signoff.csv` from the 2.0 block,
  power recovery, the clock table and outline in the integration notes, the hand-off, the
  release faults and the release run. The RTL of 2.0 is not frozen, because the first pass
  did not get through the ECO stage.

## Targets of release 1.1 against measured results

Figures of the 1.1 block from its first whole sign-off (runs/17_eco1_signoff.rst) on the
database that the release run (runs/18_release_1_1.rst, commit 0424f66) rebuilt byte for
byte; the hand-off and faults rows are the release run's.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| compare rate, sustained, R = 128 | at least 950 beats per 1,000 cycles | 969 | 18 (`goals`) | met |
| bench, coverage, mutants | every run; 90% lines and branches; 85% and 70% of mutants | 12 of 12; 938 of 938 lines, 416 of 416 branches; 30 of 30, 20 of 20 (default draw) | 17, 18 | met for the default draw |
| bench on the netlists | every run | 24 of 24 | 17 | met |
| fail flag after the take; head check | at most 8 cycles; one cycle | 6 cycles on RTL and both netlists; one cycle | 17 | met |
| setup, core_clk 909 ps at SS, 5% OCV | >= 0 | +3.3 ps (`u_ring.word[33]` to `u_regs.ring_read_data[6]`) | 17 | met |
| hold, SS and FF | >= 0 | +3.8 ps FF, +11.4 ps SS | 17 | met |
| port skew | locked limits | core 40.0 of 45.5 ps, link 36.0 of 50 ps | 17 | met |
| slew, clock slew | 0.32 ns; 60 ps | 0.301 ns; 36.3 ps | 17 | met |
| DRC, LVS | no violation | 0 over 258 rules; 0 shorts, 0 opens | 17 | met |
| static IR drop | at most 3% | 1.53% VDD, 1.54% VSS | 17 | met |
| outline, utilization | die at most 31,745 um2; 48% starting | 349.92 x 90.72 um; 48.33% starting, 55.05% final | 17 | met |
| scan | 16 chains, shift through all | 3,208 bits through all 16 | 17 | met |
| four-state run | no unknown control output after reset | 0 of 7 | 17 | met |
| hand-off views | every port within 3 ps of the routed block | largest -2.36 ps SS, -1.87 ps FF | 17 | met |
| hand-off | files and a manifest of a clean tree | 18 files, commit 0424f66, tree clean | 18 | met |
| release faults | each caught | 2 of 2 | 18 | met |
| power on the workload | reported | 180.1 mW, 152.7 mW of it in the macros | 17 | reported |

The targets of release 2.0 add a power goal of at most 126.0 mW on the workload, at most
24.7 mW in the standard cells, and idle power within a quarter of the 1.1 block's (37.03
mW). The first pass measured 55.93 mW, 15.49 mW and 14.43 mW on a block that misses setup
by 8.2 ps (runs/24_first_pass.rst, ef1bf57), so none of them is signed off yet.

## Building and testing

The test command is `bash .ci/run` (`make ci`). From a clean checkout it runs
`signoff run signoff/sse.toml --only lock,design,bench,mutants,coverage`, the flow through
global placement (`make gpl`), the early run of the sign-off command on the placed
database, the placement check on its bad inputs, and the floorplan and scan targets with
their bad input.

`make signoff` builds the block from an empty `build/` to GDS and views (abstract LEF and
late and early Liberty for both modes at SS and FF), runs `signoff run signoff/sse.toml`
beside the own checks that the command does not make, and ends non-zero if anything
fails. The own checks are scan shift through every chain, the four-state run, head check
and latency, the SLVT share, the M6 and M7 grid share, the GDS layers, pin order,
utilization, the views and abstract, idle power against its bound, the hand-off with its
constraints read back, and the clock table. `make check-own-bad` shows each own check failing on a bad input. `make
SIGNOFF_FLAGS=--record signoff` writes the figures to `runs/signoff.csv`. Stages rerun when
the content of their inputs changes, and repeat exactly at `THREADS=4` (8 for detailed
routing). `build/` may be a link to a cache folder.

Tools: the `signoff` command (the project's sign-off, version 1.6d), Yosys 0.69 with
`read_slang`, OpenROAD and OpenSTA, Verilator 5.046, Icarus Verilog, KLayout and its
Python module (`$PYTHON_EXE`), the ORFS ASAP7 platform (`$FLOW_HOME`), GNU make, GNU patch,
and rumur (Debian package) for `make model`.

## Documents

- `doc/plan.rst`: structure, sizes, cell count, clocking, floorplan and power grid.
- `doc/interface.rst`: ports, packets, flits, registers and the rules at the ports.
- `doc/integration.rst`: what the chip must do, and the hand-off.
- `doc/release.rst`: each release, its sign-off, hand-off, figures and known limits.
- `doc/design_review.rst`: the faults found in the plan, with their fixes and tests.
- `doc/models.rst`: the protocol and head-check models.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
