# Tsessebe-SSE streaming scan engine

Tsessebe-SSE is the streaming scan test engine of an AI training accelerator. It takes
compressed scan patterns from the die's high-speed test port, multicasts each pattern to
up to 144 identical compute tiles over the fabric, checks every tile's scan-out response
against expected data under a care mask, logs the failures and returns one selected
tile's responses to the tester. It is one flat block, `sse_top`, in ASAP7 with the metal
stack cut at M7: about 55,000 cells, 22 SRAM macros, a core clock of 1.1 GHz, a link
clock of 1.0 GHz from the PHY and a 100 MHz register ring.

<img src="runs/floorplan.png" width="640" alt="Routed block of release 2.0: standard cells shaded by unit, the 22 macros, pins by interface, M6 and M7 straps">

The picture is the routed block of release 2.0 as signed off on d4d063a (`make
picture-floorplan`, `6_final.odb` of runs/27_rounds.rst).

## Releases

| Release | Commit | Record | State |
|---|---|---|---|
| 1.0 | 9aafe5b | runs/13_release_run.rst | signed off; superseded by 1.0.1 |
| 1.0.1 | 61b7dac | runs/15_release_1_0_1.rst | signed off |
| 1.1 | 0424f66 | runs/18_release_1_1.rst | **signed off, the current release** |
| 2.0 | not yet released | runs/20_fold.rst to runs/27_rounds.rst | `SIGNOFF PASS` on d4d063a (mended RTL, clean build, three ECO rounds); release run not made |

Release 1.1 is the signed-off release: `make -j3 THREADS=4 signoff` from a fresh clone of
0424f66 gave `SIGNOFF PASS` for `sse` and `sse_eco1` with every own script passing, and
`signoff run signoff/sse_eco1.toml --release` on that build gave `SIGNOFF PASS sse_eco1:
32 passed`. Main can no longer build it; doc/release.rst ("Release 1.1", "Rebuilding") says
how, and holds the figures, hand-off and known limits of every release. The scripts and
patches of the functional ECO that made release 1.1 stay in `eco/` (eco/README.rst): they
run in a clone of 0424f66, and the build and continuous integration of main use none of them.

Release 2.0 is the next base: the function of release 1.1 folded into the RTL, with the
same ports, registers, outline and pin order, and its power recovered by clock gates on the
42 macro clock pins and on the idle register banks (134 gates; plan, "Power").

- **RTL freeze.** The RTL of release 2.0 is frozen as it stands since 34ca508, which mended
  two faults, each with a bench case that fails before the mend: the head timer counted
  while the session was off, and a two-clock FIFO left its flush while the clock of its
  other side was stopped, so that old entries were read again (runs/26_mends.rst). A later
  change to `rtl/` needs a reason from a report, a review or a failing test, named in its
  commit.
- **Shift mode.** `constraints/shift.sdc` no longer holds `scan_en` at 1, so every register
  and macro behind a clock gate is timed in the shift mode, and `scan_en` is bounded from
  the port to every SE pin by one core period, like the resets.
- **New layout.** The block of the mended RTL and shift constraints was laid out again.
  The block first signed off on fde3961 (runs/26_mends.rst) is not what a clean build
  gives: on a clean build the first round of the ECO stage fails its end gate on the clock
  slew of one clock gate (62.2 ps at SS against 60). The ECO stage now repeats its repair
  on its own result when its end gate fails, up to three rounds, and the clean build met
  the end gate in the third (runs/27_rounds.rst). `make -j3 THREADS=4 SIGNOFF_FLAGS=--record signoff` on
  a clean checkout of d4d063a with that build gave `SIGNOFF PASS sse: 29 passed` with every
  own script passing, and its figures are in `runs/signoff.csv`. The first two rounds ran
  under a two-round recipe and the third by hand with the three-round recipe's command, so
  a build of main from an empty `build/` has not been run end to end. The ECO stage's
  end-gate items for `scan_en` and the fabric accept registers' clocks have not yet been
  seen failing on a bad input.
- Also open: the release run (`make signoff` from a fresh clone of the release commit, then
  `signoff run signoff/sse.toml --release` alone on that build, which plants the release
  faults), and power recovery by resizing and R-flavour swaps (bounded at a few tenths of a
  milliwatt by the breakdown of runs/25_closure.rst). Survivors of the mutant draws and
  the hold buffers' cause are listed in runs/23_gating_trials.rst, runs/25_closure.rst and
  runs/26_mends.rst, and the bench's known gaps in runs/27_rounds.rst.

## Targets of release 2.0 against measured results

Every figure is of the sign-off run on a clean checkout of d4d063a (runs/27_rounds.rst,
`make -j3 THREADS=4 SIGNOFF_FLAGS=--record signoff`, `SIGNOFF PASS sse: 29 passed`) and of
the own scripts in the same run, unless named otherwise.

| Target | Limit | Measured | State |
|---|---|---|---|
| compare rate, sustained, R = 128 | at least 950 beats per 1,000 cycles | 969 | met |
| bench, coverage, mutants | every run; 90% lines and branches; 26 of 30 and 14 of 20 | 17 of 17; coverage 3 of 3 items; 28 of 30, 19 of 20 (survivors in runs/26_mends.rst) | met |
| bench on the netlists | every run | 24 of 24 | met |
| setup, core_clk 909 ps at SS, 5% OCV | >= 0 | +12.9 ps | met |
| shift mode: registers behind clock gates, `scan_en` | setup and hold in every mode; `scan_en` within 909 ps | `slack` 36 of 36 items, every mode and corner; `scan_en` 44.2 ps inside its bound at SS (ECO end gate) | met |
| hold, SS and FF | >= 0 | +5.1 ps (FF) | met |
| port skew | locked limits | core 42.3 of 45.45 ps | met |
| slew, clock slew | 0.32 ns; 60 ps at TT | `electrical` 13 of 13; clock slew 46.8 ps | met |
| DRC, LVS | no violation | 0 over 258 rules; LVS 7 of 7 | met |
| static IR drop | at most 3% | 1.19% VDD, 1.04% VSS | met |
| power on the workload | at most 126.0 mW | 56.11 mW (1.1: 180.1) | met |
| power in the standard cells | at most 24.7 mW | 15.67 mW (1.1: 27.4) | met |
| idle power, fixed macro figures aside | at most 37.03 mW | 14.56 mW (1.1: 148.12) | met |
| outline, utilization | die at most 31,745 um2; 48% starting | 349.92 x 90.72 um (as 1.1); 47.11% starting, 55.49% final | met |
| scan | 16 chains, shift through all | 3,195 bits through all 16 | met |
| four-state run | no unknown control output after reset | 0 of 7 | met |
| hand-off views | every port within 3 ps of the routed block | 8 views, 1,242 ports | met |
| hand-off | files and a manifest of a clean tree | 18 files, commit d4d063a, tree clean | met |
| release faults | each caught | not run (planted only by the release run) | open |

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
