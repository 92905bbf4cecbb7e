# Tsessebe-SSE streaming scan engine

Tsessebe-SSE is the streaming scan test engine of an AI training accelerator. It takes
compressed scan patterns from the die's high-speed test port, multicasts each pattern to
up to 144 identical compute tiles over the fabric, checks every tile's scan-out response
against expected data under a care mask, logs the failures and returns one selected
tile's responses to the tester. It is one flat block, `sse_top`, in ASAP7 with the metal
stack cut at M7: about 60,000 cells, 22 SRAM macros, a core clock of 1.1 GHz, a link
clock of 1.0 GHz from the PHY and a 100 MHz register ring.

![Floorplan of the routed block: standard cells shaded by unit, the 22 macros labelled, pins by interface, M6 and M7 straps](runs/floorplan.png)

The picture is drawn by `make picture-floorplan` (`scripts/floorplan_picture.py`) from
`6_final.odb` of the release run of 9aafe5b (runs/13_release_run.rst); drawn from
`6_final.odb` of the release run of 61b7dac (runs/15_release_1_0_1.rst), it came out the
same file byte for byte.

Release 1.1 of the block, commit 0424f66, is **signed off**. It is a functional ECO on
the routed block of release 1.0.1 (RTL frozen at 00aad90, changed only by the patches
under `eco/`), signed off as the configuration `sse_eco1`. By the project's rule a block is
signed off only when one `make signoff` from a clean checkout gives SIGNOFF PASS and every
own script passes. The release run of 1.1, `make -j3 THREADS=4 signoff` (without
`--record`) from a fresh clone of 0424f66 with an empty `build/`, rebuilt the block of
release 1.0.1 with every database equal by SHA-256 to that of its release run, built the
ECO block from it, gave `SIGNOFF PASS sse: 30 passed` and `SIGNOFF PASS sse_eco1: 31
passed`, ran every own script to a pass on both blocks and ended with status 0; `signoff
run signoff/sse_eco1.toml --release` on that build, run alone, then gave `SIGNOFF PASS sse_eco1: 32 passed; not applicable: antenna, levels`
(runs/18_release_1_1.rst). `signoff/pending` holds no row. The sign-off
command reads one list of open items only, so `tb/pending` is not kept.

Release 1.0.1 of the block, commit 61b7dac, stays signed off as it was: its release run
gave `SIGNOFF PASS sse: 30 passed` from `make signoff` and `SIGNOFF PASS sse: 31 passed;
not applicable: frozen, antenna, levels` from `signoff run signoff/sse.toml --release`
(runs/15_release_1_0_1.rst).

## Release 1.1

Release 1.1 adds the `LOG_CONTROL` register (0x026), through which the tester empties the
fail log within a session while the engine is idle, and fixes the fault of releases 1.0 and
1.0.1 in which a ring reset during a stalled `LOG_DATA` read makes the block answer the
next core request with the old read (interface specification, "Compare and fail log",
"Requests that meet" and "Reset of one domain"; design review C1 to C4). It is made as a
functional ECO on the routed block of release 1.0.1 and signed off as the configuration
`sse_eco1`, whose locked limits equal those of `sse`:

- `eco/rtl.patch`, `eco/model.patch` and `eco/tb.patch` hold the change; `make eco1-src`
  applies them to a copy under `build/eco1`, and `make eco1-synth` synthesizes the patched
  copy with the frozen script into the reference netlist. `rtl/` and `tb/` stay frozen.
- `flow/eco1.tcl` adds 36 cells and moves 31 gate inputs on `build/sse/6_final.odb`,
  `flow/eco1_grt.tcl` routes the changed nets globally and checks the new paths' margins,
  and `flow/eco1_route.tcl` fills, routes them in detail and applies the end gate of the
  release's ECO stage. The frozen final, stream, view and hand-off rules then run on the ECO
  block in `build/sse_eco1` (`make eco1`; `make eco1-do TARGET=...` for any other target).
- `make signoff` builds `sse` to its routed database, then signs it off beside the ECO
  block's build and sign-off, each with its own checks, and ends non-zero if anything
  fails.

- Release commit: 0424f66 (RTL 00aad90 with the patches under `eco/`). Its record is
  runs/18_release_1_1.rst; the trial ECOs are run 16 and the first whole sign-off of the
  ECO block is run 17. Hand-off, figures and known limits are in doc/release.rst.
- Sign-off: `make -j3 THREADS=4 signoff` from a fresh clone of 0424f66 with an empty
  `build/`, 09:55 to 15:08 (5 h 13 min), exit status 0:

  ```
  SIGNOFF PASS sse: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS sse_eco1: 31 passed; not applicable: antenna, levels, faults
  eco: PASS   (end gate of the ECO: setup 3.3 ps SS, hold 5.2 ps FF, 0 router markers)
  handoff_manifest: 18 files, commit 0424f66, tree clean   (both blocks)
  ```

  with every own script passing on both blocks, every database of `sse` (placement to
  final, and the final netlist) equal by SHA-256 to those of release 1.0.1, and the ECO
  block's final database equal byte for byte to that of trial 4 (run 17). Then `signoff
  run signoff/sse_eco1.toml --release` on that build, alone, 15:30 to 16:04 UTC (34 min):

  ```
  SIGNOFF PASS sse_eco1: 32 passed; not applicable: antenna, levels
  ```

  The release run planted the ECO's two faults, the clear cut out of the ECO netlist and
  the C2 fix reverted in the patched copy, and each was caught (`equiv`: 20 of 11,224 registers differ; `bench`: `reset_link` fails).
- Closed: every target of the table below; the ECO block keeps the outline, pins, pin
  order, placed cells and clock tree of release 1.0.1 (`frozen`, 6 of 6), within the ECO
  size goals; the committed views of the ECO block in `views_eco1/` equal the rebuilt ones;
  the hand-off manifest names the release commit and a clean tree.
- Open: nothing in `signoff/pending`. The known limits are listed in doc/release.rst:
  those of release 1.0.1, which stand, and the ECO's own (setup margin +3.3 ps at SS
  against 1.0.1's +9.8 ps; the ECO's global-route margin check judges only paths through
  new cells and moved pins; equivalence rests on the patch keeping the synthesis's naming;
  the 80 more excepted endpoints not read one by one). The bench of the release commit
  passes the default mutant draw but fails the bar of the whole design in the draws `--seed
  3` and `--seed 5` (22 and 20 of 30, for `sse` and `sse_eco1` alike); main after the
  release has the cases that answer them (next section).
- Rebuild: from a clone of 0424f66, `make -j3 THREADS=4 signoff`, and when it has ended,
  `signoff run signoff/sse_eco1.toml --release` alone (two sign-off runs of this block side
  by side with the own checks exceed the machine's 48 GB). The stages repeat exactly at
  these thread counts.
- Views and hand-off: `build/sse_eco1/views/` and `build/handoff_eco1/` (18 files with
  their manifest); committed copies of the abstract and the eight timing models in
  `views_eco1/`. The views of release 1.0.1 in `views/` are unchanged.

What was run before the release run:

- the patched testbench on the frozen RTL: `reset_link` fails with `RETURN_TILE reads
  00000000 after a ring reset that met a waiting LOG_DATA read, 43 was written` (the fault
  of 1.0.1) and `log` with `LOG_STATUS after LOG_CLEAR of a full log ... reads 80000100`;
  on the patched copy all twelve runs pass, with 938 of 938 lines, 416 of 416 branches, 30
  of 30 and 20 of 20 mutants (run 17; also in CI);
- four trial ECOs on a copy of the rebuilt release 1.0.1 block (`6_final.odb` SHA-256
  `add04ae6...`). Trial 1 missed hold by 5.3 ps at FF at slice 1's mask macro, trial 2 by
  2.0 ps, and both had left the new nets unrouted; trial 3 met hold and missed setup by
  1.8 ps at SS on `u_regs.log_rd_req` into `u_regs.ring_read_data[6]`. Trial 4, with a
  buffer beside that flop for the decode's loads, routed from 587 markers to 0 and passed
  the end gate at setup +3.3 ps (SS) and hold +5.2 ps (FF), flow extraction (run 16);
- the sign-off command on trial 4's block with `--record` (run 17): frozen 6 of 6 (ports,
  pins, pin order, outline, placement and clock tree unchanged), 36 cells added of at most
  41, 114 nets rerouted of at most 171, nothing removed, resized or moved; equivalence with
  the synthesis of the patched copy and with the patched RTL; setup +3.3 ps at SS, hold
  +3.8 ps at FF; core port skew 40.0 of 45.45 ps, as in 1.0.1; DRC 0 over 258 rules, LVS 0
  shorts and 0 opens; the committed views under `views_eco1/` equal the rebuilt ones;
- every own check on that block (run 17): scan shift through all 16 chains, the four-state
  run and the latency check on the patched RTL and both netlists, the SLVT and grid
  shares, the GDS layers, pin order, utilization, the views (largest difference -2.36 ps),
  the abstract, the hand-off with the constraints read back (0 lines differ) and the clock
  table; and the end gate of the ECO stage on it (below);
- the two release faults of `sse_eco1` with `release = false` in a scratch copy of the
  configuration: the C2 fix reverted is caught by `bench` (`reset_link`), the clear cut out
  of the ECO netlist by `equiv` (20 registers differ).

![ECO block of trial 4: the 36 new cells marked in red](runs/eco1_floorplan.png)

The picture is drawn by `make eco1-picture` (`scripts/floorplan_picture.py --mark
'eco1_*'`) from the final database of trial 4's block.

The targets of the 1.1 block, as measured on trial 4's block (run 17, figures of the
sign-off command and the own checks; the column 1.0.1 is run 15). The release run (run 18)
built an ECO database equal byte for byte to that block, and its recorded figures and own
checks came out equal; its hand-off and faults rows are the release run's:

| Target | Limit | 1.0.1 | 1.1 block | State |
|---|---|---|---|---|
| frozen start | ports, pins, pin order, outline, placement, clock tree kept | | 0 changes in each | met |
| ECO size (goals, plan "Release 1.1 ECO") | cells added at most 41, nets rerouted at most 171, none removed, resized or moved | | 36, 114, 0, 0, 0 | met |
| equivalence | ECO netlist equal to the patched copy's synthesis and RTL | | 11,224 and 11,304 of 11,224 and 11,304 registers | met |
| bench, coverage, mutants | every run; 90%; mutant limits | 12 of 12 | 12 of 12 with the new cases; 938 of 938 lines, 416 of 416 branches; 30 of 30, 20 of 20 (default draw). The draws `--seed 3` and `5` fail the bar of the whole design with this bench (22 and 20 of 30), and pass with the bench on main after the release (28 and 29 of 30, run 19) | met for the default draw |
| bench on the netlists (gatesim) | every run | 24 of 24 | 24 of 24 | met |
| core_clk 909 ps, SS | setup >= 0 | +9.8 ps | +3.3 ps (`u_ring.word[33]` to `u_regs.ring_read_data[6]`) | met |
| hold, SS and FF | >= 0 | +3.7 ps FF, +11.4 ps SS | +3.8 ps FF, +11.4 ps SS | met |
| port skew | locked limits | core 40.0 of 45.5 ps, link 36.1 of 50 | core 40.0, link 36.0 | met |
| slew, clock slew | 0.32 ns; 60 ps | 0.301 ns; 36.3 ps | 0.301 ns; 36.3 ps | met |
| DRC and LVS | no violation | 0; 0 shorts, 0 opens | 0 over 258 rules; 0 shorts, 0 of 70,873 nets open | met |
| static IR drop | at most 3% | 1.53%, 1.54% | 1.53%, 1.54% | met |
| outline, utilization | die at most 31,745 um2; 48% starting | 31,744.74 um2; 55.04% final | the same outline; 55.05% final | met |
| scan | 16 chains, shift through all | 3,208 bits | 3,208 bits through all 16 in the ECO netlist | met |
| four-state run, latency | 0 unknown control outputs; fail flag within 8 cycles | met | 0 of 7; PASS on patched RTL and both netlists | met |
| hand-off views | every port within 3 ps | -2.36 ps | -2.36 ps SS, -1.87 ps FF; committed in `views_eco1/`, equal to the rebuilt ones | met |
| hand-off | files and a manifest of a clean tree | 18 files, clean | 18 files, constraints read back with 0 of 2,869 (func) and 0 of 2,900 (shift) lines differing; manifest of commit 0424f66, tree clean (run 18) | met |
| release faults | each own hazard caught | 6 of 6 | 2 of 2 caught in the release run (`equiv`, 20 registers differ; `bench`, `reset_link`), run 18 | met |
| power | reported | 180.1 mW | 180.1 mW | reported |

## Since release 1.1

These changes landed on main after the release commit of 1.1. They change no RTL, no flow
stage and no view.

- The bench has cases for the survivors of the mutant draws `--seed 3`, `4` and `5` (run
  19): every slot, tag, tile and group swept where the runs drove only some, the ready
  outputs on the first four edges after a core or ring reset release, ring words for other
  nodes passing unchanged, a timeout that needs bit 14 of the unload timer, the return FIFO
  full with its read pointer on a multiple of four, and others. On 1bcd9c8 every draw tried
  passes both bars on both configurations (`sse_eco1`: default 30 of 30 and 20 of 20,
  seed 3 28 of 30 and 20 of 20, seed 4 30 of 30 and 19 of 20, seed 5 29 of 30 and 19 of
  20; `sse`: default 30 and 20, seed 3 28 and 20, seed 5 29 and 19), coverage stays at 938
  of 938 and 934 of 934 lines, the recorded bench figures are unchanged, and the bench
  passes on both blocks' netlists (gatesim 24 of 24 each). Five survivors are left that no
  port shows, each with its reason in the run record; the sign-off proved none of them
  equivalent.
- CI (`.ci/run` on a fresh clone of 25e6466 with an empty HOME, beside no other run): 8
  passed, 0 failed, 15 min 7 s; on f55761b, before the new cases, 19 min 27 s beside the
  mutant draws.
- `make signoff` has not been run on these commits. The bench cases change what `bench`,
  `coverage`, `mutants` and `gatesim` simulate, and nothing that the flow builds.

## Release 1.0.1

- Release commit: 61b7dac (RTL 00aad90). Its record is runs/15_release_1_0_1.rst and its
  hand-off, figures and known limits are in doc/release.rst.
- What changed against release 1.0: no RTL, no constraint and no layout. Each mode and
  corner has an early timing model, `views/sse_top_MODE_CORNER_early.lib`, beside its late
  one, read with `read_liberty -min` (integration notes, "Timing views"); `make
  check-views` judges the early clock-to-output of every output against the routed block,
  and an output with a late table and no early one is a miss. The ECO stage's end gate
  stands in a file of its own. Bad inputs were added for the early check, the placement
  check's macro cases, the bench's core reset check and the ECO end gate, and the release
  fault `built_early_view_moved`.
- Sign-off: `make -j3 THREADS=4 signoff` from a fresh clone, 21:00 to 01:03 (4 h 3 min),
  exit status 0:

  ```
  SIGNOFF PASS sse: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  rebuilt      9 of 9 items passed
  PASS  record       17 of 17 items passed      (each figure equal to runs/signoff.csv)
  xcheck rtl unknown_outputs 0 of 7 window_ns 1000 PASS
  xcheck build/sse/1_synth.v unknown_outputs 0 of 7 window_ns 1000 PASS
  xcheck build/sse/6_final.v unknown_outputs 0 of 7 window_ns 1000 PASS
  scan_shift failing_chains 0 of 16 bits_checked 3208 PASS
  latency_check PASS   (three times: RTL, 1_synth.v, 6_final.v; 6 cycles for every take)
  vt_mix slvt_pct 0.5 limit 25 PASS
  grid_share M6_pct 15.5 M7_pct 12.4 limit 30 PASS
  gds_layers shapes 0 (M8 0 M9 0 V7 0 V8 0) limit 0 PASS
  pin_order pins 1242 wrong_edge 0 out_of_order 0 other 0 PASS
  utilization starting_pct 48.33 final_pct 55.04 target 48 tolerance 1 PASS
  views: PASS 8 views (4 late and early pairs), 1242 ports, tolerance 3 ps
  abstract pins 1244 layers 7 shapes 2355960 uncovered 0 problems 0 PASS
  sdc_readback mode func lines 2870 differ 0 largest_ps 0.000 tolerance_ps 0.01 PASS
  sdc_readback mode shift lines 2900 differ 0 largest_ps 0.000 tolerance_ps 0.01 PASS
  handoff_manifest: 18 files, commit 61b7dac, tree clean
  ```

  then `signoff run signoff/sse.toml --release` on the same build, with a folder of its
  own, 00:30 to 01:20 (50 min), beside the own checks of the first command:

  ```
  SIGNOFF PASS sse: 31 passed; not applicable: frozen, antenna, levels
  ```

  The release run planted the project's six faults (two RTL patches, a cut scan chain, an
  arc dropped from a committed and from a rebuilt timing view, an early table moved in a
  rebuilt view), and each was caught.
- Closed: every target of the table below; the late and the early timing models match the
  routed block port by port within 3 ps; the committed views, early ones included, equal
  the rebuilt ones; the hand-off manifest names the release commit and a clean tree;
  `make check-own-bad` passed on this build (scripts of 61b7dac on a copy of the build, `check-own-bad PASS`, 48 min beside the release run).
- Open: nothing in `signoff/pending`. The known limits (typical-only SRAM models, hold at
  FF of 3.7 ps, early tables judged at one load point, DRC on a sample of windows, no
  device-level LVS deck in the kit) are listed in doc/release.rst.
- Rebuild: from a clone of 61b7dac, `make -j3 THREADS=4 signoff` and then `signoff run
  signoff/sse.toml --release`. The stages repeat exactly at these thread counts. The
  release run's nine views were byte for byte the committed ones; the databases of release
  1.0 were not on the machine, and their SHA-256 are in the run record for the next
  rebuild to compare with. Without `--record` the manifest names a clean tree, and
  `record` compares the run with the committed `runs/signoff.csv`.
- Views: `build/sse/views/` (abstract `sse_top.lef`, four late and four early Liberty
  models), the whole hand-off of 18 files with its manifest in `build/handoff/`, and
  committed copies of the abstract and the eight models in `views/`, each naming
  `flow/views.tcl` as its generator (`make update-views` copies them from a build).

## Between release 1.0.1 and 1.1

These changes landed on main after the release commit of 1.0.1 and are part of release
1.1's commit. They change no RTL, no flow stage and no view of the release block.

- The placement check (ea46028) also judges every macro's signal pins on the routing
  tracks of their layer, the rows out of the 1.08 um keep-out around each macro, each
  macro upright (R0 or MY) and 2 um free in front of its pin edge. `make check-place-bad`
  shows each failing: a macro moved 24 nm off the M4 tracks, 0.48 um into the keep-out,
  flipped MX, and a ROB mirrored so that its pins face the abutting macro. The clean
  global placement of CI and the release run's `4_place.odb` pass.
- `make top-hold-example` (35eaac3): the flat reading now gives the top's two nets a
  SPEF of their own, so that OpenSTA joins the block's port nets at the block's pins. The
  5.3 to 5.7 ps by which the flat reading lay below the models was the left-out port wires
  of `link_clk` and `phy_rx_ready`; the models now lie 0.16 ps (earliest) and 0.19 ps
  (latest) below the flat reading, and `scripts/top_hold_compare.py` fails outside 3 ps.
  Bad inputs (top nets left out, flat reading shifted by 6 ps, unreadable log) are in
  `make check-own-bad`, which passed with them on a copy of the release build (run 15).
- The ECO stage's end gate is seen failing on its hold reason alone: `make
  check-eco-hold-bad` raises the constraints' hold uncertainty by 30 ps on a copy of the
  stage's database, and the gate then fails with `eco: fails on hold -24.8 ps` and no other
  reason (setup +9.8 ps, 0 slew and capacitance violations, 0 markers, no long port wire),
  on the release build of run 15. It is part of `make check-own-bad`.
- The work of release 1.1 (section above): `eco/`, `flow/eco1*.tcl`,
  `signoff/sse_eco1.toml` and its locked limits, `design_eco1.json`, and the ECO block's
  own make rules (`eco/eco1.mk`). The block of release 1.0.1 rebuilds from the same
  stage scripts as before.

## Release 1.0

- Release commit: 9aafe5b (RTL 00aad90). Its record is runs/13_release_run.rst and its
  hand-off, figures and known limits are in doc/release.rst.
- Sign-off: `make -j3 THREADS=4 signoff SIGNOFF_FLAGS=--record` from a fresh clone, 4 h 5 min,
  exit status 0:

  ```
  SIGNOFF PASS sse: 29 passed; not applicable: frozen, antenna, levels, faults, record
  xcheck rtl unknown_outputs 0 of 7 window_ns 1000 PASS
  xcheck build/sse/1_synth.v unknown_outputs 0 of 7 window_ns 1000 PASS
  xcheck build/sse/6_final.v unknown_outputs 0 of 7 window_ns 1000 PASS
  scan_shift failing_chains 0 of 16 bits_checked 3208 PASS
  latency_check PASS   (three times: RTL, 1_synth.v, 6_final.v; 6 cycles for every take)
  vt_mix slvt_pct 0.5 limit 25 PASS
  grid_share M6_pct 15.5 M7_pct 12.4 limit 30 PASS
  gds_layers shapes 0 (M8 0 M9 0 V7 0 V8 0) limit 0 PASS
  pin_order pins 1242 wrong_edge 0 out_of_order 0 other 0 PASS
  utilization starting_pct 48.33 final_pct 55.04 target 48 tolerance 1 PASS
  views: PASS 4 views, 1242 ports, tolerance 3 ps
  abstract pins 1244 layers 7 shapes 2355960 uncovered 0 problems 0 PASS
  sdc_readback mode func lines 2870 differ 0 largest_ps 0.000 tolerance_ps 0.01 PASS
  sdc_readback mode shift lines 2900 differ 0 largest_ps 0.000 tolerance_ps 0.01 PASS
  handoff_manifest: 14 files, commit 9aafe5b, tree dirty
  ```

  then `signoff run signoff/sse.toml --release` on the same build, 03:05 to 03:54 (49 min):

  ```
  SIGNOFF PASS sse: 31 passed; not applicable: frozen, antenna, levels
  ```

  The release run planted five faults of the project (two RTL patches, a cut scan chain,
  an arc dropped from a committed and from a rebuilt timing view), and each was caught.
- Closed: every target of the table below; the timing views match the routed block port by
  port within 3 ps; the ECO stage runs in the chain; the committed views equal the rebuilt
  ones.
- Open: nothing in `signoff/pending`. The known limits (typical-only SRAM models, late
  clock-to-output only in the views, hold at FF of 3.7 ps, DRC on a sample of windows, no
  device-level LVS deck in the kit) are listed in doc/release.rst.
- Rebuild: from a clone of 9aafe5b, `make -j3 THREADS=4 signoff SIGNOFF_FLAGS=--record`
  and then `signoff run signoff/sse.toml --release`. The stages repeat exactly at these
  thread counts: this run's routed and ECO databases were equal byte for byte to those of
  the closing run and of the trial of the ECO stage.
- Views: `build/sse/views/` (abstract `sse_top.lef` and the four Liberty models of 1.0), the
  whole hand-off with its manifest in `build/handoff/`, and committed copies of the
  abstract and the models in `views/`, each naming `flow/views.tcl` as its generator
  (`make update-views` copies them from a build).

## RTL freeze

The RTL is frozen at commit 00aad90 (`rtl/` and `design.json`). After the freeze an RTL
change needs a reason from a report, a review finding or a failing test, and the run
records give the change and its reason.

## Targets and measured results

Figures marked 15 come from `runs/15_release_1_0_1.rst`: `make -j3 THREADS=4 signoff`
from a fresh clone of 61b7dac (RTL 00aad90) with an empty `build/`, which ran the sign-off
command and then the own checks, and `signoff run signoff/sse.toml --release` on the same
build. Every figure that release 1.0 (run 13) also measured came out the same. These are
the targets of the release block `sse`; the release run of 1.1 (run 18, 0424f66) rebuilt it
with every database equal and the same recorded figures, and the table of the 1.1 block is
in the section "Release 1.1".

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| compare rate, sustained, R = 128 | at least 950 beats per 1,000 cycles | 969 | 61b7dac, 15 (`goals`) | met on RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches; mutant limits | 12 of 12 runs; 934 of 934 lines, 413 of 413 branches; 30 of 30 and 20 of 20 mutants. A second draw (`--seed 2`) catches 30 of 30 and 20 of 20 since the bench checks the edge on which `phy_rx_ready` first rises after a link reset and at power-up (runs/04_bench_and_mutants.rst, section Mutant 109 of the second draw). The draws `--seed 3` and `5` fail the bar with the bench of 61b7dac (22 and 20 of 30) and pass with that of 1bcd9c8 (28 and 29 of 30, runs/19_mutant_draws.rst) | 61b7dac, 15; the second draw on 3ec2b1b, `signoff run --only lock,design,bench,coverage,mutants --seed 2`; seeds 3 and 5 on 0424f66 and 1bcd9c8, 19 | met |
| bench on the netlists (gatesim) | every run on the synthesized and final netlist | 24 of 24 | 61b7dac, 15 | met |
| fail flag after the take | at most 8 core cycles | 6 cycles for every take, on RTL, 1_synth.v and 6_final.v | 61b7dac, 15, `make check-latency` | met |
| head check | one cycle | asserted on RTL; netlist traces equal to RTL, 4,570 back-to-back takes in the workload | 61b7dac, 15, `make check-latency` | met |
| core_clk 909 ps, SS, 5% OCV | setup >= 0 | +9.8 ps (func and shift) | 61b7dac, 15 | met |
| link_clk 1000 ps, ring_clk 10 ns | setup >= 0 | +117.7 ps and +5.29 ns (flow extraction) | 61b7dac, 15 (`6_final.log`) | met |
| hold, SS and FF | >= 0 | +3.7 ps at FF (`phy_rx_data[144]` into `u_ingress`), +11.4 ps at SS | 61b7dac, 15 | met, 3.7 ps to spare |
| slew and clock slew | 0.32 ns; 60 ps on clocks | worst 0.301 ns at SS; clock 36.3 ps at TT | 61b7dac, 15 | met |
| port skew | locked limits | core 40.0 of 45.5 ps, link 36.1 of 50 ps (SS) | 61b7dac, 15 | met |
| cells | at most 100,000; planned from the measured counts at about 60,000 after synthesis and 70,000 placed (plan, Cell count) | 59,819 standard cells synthesized; 69,876 placed after the ECO stage, 55,247 of them logic | 61b7dac, 15 (`size`); the breakdown by unit in the plan is of a362f28 | within the limit |
| outline | 4:1 strip at 48% starting utilization; die area at most 31,745 um2 (goal of the locked limits) | die 349.92 x 90.72 um (31,744.74 um2, goal passed), core 345.6 x 86.4 um; 48.33% starting, 55.04% final | 61b7dac, 15, `make check-util` | met |
| pin sides and order | committed pin order | 1,242 pins, none out of order | 61b7dac, 15, `make check-pins` | met |
| power grid on M6 and M7 | at most 30% of tracks each | 15.5% and 12.4% | 61b7dac, 15, `make check-grid` | met |
| SLVT cells | at most 25% | 0.5% | 61b7dac, 15, `make check-vt` | met |
| layers | nothing on M8, M9, V7, V8 | no shape on them in the GDS | 61b7dac, 15, `make check-gds` | met |
| DRC and LVS | no violation | 0 over 258 rules; 0 shorts, 0 of 70,837 nets open | 61b7dac, 15 | met |
| static IR drop | at most 3% per rail | 1.53% VDD, 1.54% VSS | 61b7dac, 15 | met |
| scan | 16 chains, one domain each, at most 1,024 flops | 13 core chains of 772 to 773, 2 link of 536 and 537, 1 ring of 110; 3,208 bits shifted through all 16 in the final netlist | 61b7dac, 15, `make check-scan` | met |
| four-state run | no control output unknown after reset | 0 of 7 on RTL, 1_synth.v and 6_final.v | 61b7dac, 15, `make check-xprop` | met |
| hand-off views | abstract and Liberty for both modes at SS and FF, late and early, every port within the 3 ps tolerance of the routed block | PASS, 8 views (4 late and early pairs), 1,242 ports; largest difference -2.36 ps at SS and -1.87 ps at FF in the late models and -2.35 ps and -1.85 ps in the early ones (`phy_tx_data[190]`); every output's early clock-to-output judged; every scan port with an arc in the shift views | 61b7dac, 15, `make check-views` | met |
| committed views | equal to the ones rebuilt from the routed block | 9 of 9 files (abstract, four late and four early models), 0 entries differ | 61b7dac, 15 (`rebuilt`) | met |
| abstract | outline, pins, an obstruction over every used layer, nothing on M8, M9, V7, V8 | 1,244 pins, 7 layers, 2,355,960 shapes, none uncovered, obstructions over the whole die | 61b7dac, 15, `make check-abstract` | met |
| hand-off | every file from the routed block, constraints self-contained | 18 files with a manifest of commit 61b7dac, tree clean; constraints read back in plain OpenSTA: 0 of 2,870 (func) and 0 of 2,900 (shift) lines differ | 61b7dac, 15, `make handoff` | met |
| ECO stage | repairs the routed block and routes to 0 markers | in the chain: 12 cells added, 4 output buffers moved to their pins (port wires of 1,000 to 2,025 ohm down to 117 to 228 ohm), markers 307, 12, 9, 0; flow extraction hold at FF +1.2 to +5.2 ps, setup +9.8 ps | 61b7dac, 15 | met |
| release faults | each own hazard caught | 6 of 6 faults caught: two RTL patches by `scripts/latency_check.sh`, a cut chain by `make check-scan`, an arc dropped from a committed view by `rebuilt` and from a rebuilt view by `make check-views`, an early table moved in a rebuilt view by `make check-views` | 61b7dac, 15, `signoff run --release` | met |
| CI | about 20 minutes | 11 min 18 s on a quiet machine (8fae30f); 15 min 28 s on ea46028 beside a detailed route and 13 min 23 s on 35eaac3 beside a check run (runs/15_release_1_0_1.rst); 6 of 6 steps. With the function checks of `sse_eco1` (5558384), 18 min 25 s at the lowest priority beside a detailed route, 8 of 8 steps | `.ci/run` on a fresh clone with an empty HOME | met |
| top-level hold through the models | within the views' 3 ps of the flat block | earliest -0.16 ps, latest -0.19 ps against flat (`phy_rx_ready` at FF, 222.92 and 310.59 ps through the models) | 35eaac3 on a copy of the build of 61b7dac, 15, `make top-hold-example` | met |
| modes func and shift, crossings, equivalence | locked limits | sdc, constrained, exceptions, crossings, equiv and rtl pass | 61b7dac, 15 | met |
| power | reported | 180.1 mW in the workload, 152.7 mW of it in the macros | 61b7dac, 15 | reported |

The rate follows from 32 tags of four beats in flight over a round trip of 128 cycles
plus a turnaround of 4: 128 / 132 = 0.969 beats per cycle. Sixteen tags would give 485.
There is one level, so no flat timing across levels is needed.

## Building and testing

The test command is `bash .ci/run` (`make ci`). It runs, from a clean checkout:

1. `signoff run signoff/sse.toml --only lock,design,bench,mutants,coverage`, beside the
   flow and with its own log, and the same for `signoff/sse_eco1.toml` on the patched copy
   that `make eco1-src` writes first (`patch` is installed if missing),
2. the flow through global placement (`make gpl`: platform copy, synthesis, floorplan,
   power grid, global placement, scan stitching and fanout trees, written to
   `build/sse/4_gpl.odb`), which stops on an unconstrained endpoint, an unmatched
   constraint, an illegal macro or an unconnected supply,
3. `signoff run signoff/sse.toml --early build/sse/4_gpl.odb`, beside the next two steps,
4. `make CHECK_STAGE=global check-place-bad` (the placement check failing on the
   constraints without the PHY output delays and on a macro moved onto another, past the
   core edge, turned, onto the rows, off the M4 tracks, into the rows' keep-out, flipped,
   or mirrored so that its pins face an abutting macro),
5. `make CHECK_STAGE=global check-targets` and `make check-targets-bad` (the floorplan
   and scan targets, and the same check failing on a pin moved to the wrong edge).

`make gpl` runs `flow/place.tcl` with `PLACE_STOP=global`, which ends the script after the
fanout trees. Without the switch the script runs unchanged: a `make place` with the switch
in the script gave a `4_place.odb` equal byte for byte to that of the flow before it.
Cells are not yet on legal sites after global placement, so there the placement check
judges the macros only, and the early run judges taps only on the cells that lie on a row
(60,598 of 61,080). The legal placement of every cell is judged by the whole sign-off run
of `make signoff`. CI from a fresh clone of 8fae30f with an empty HOME took 11 min 18 s on
an otherwise idle machine, 6 steps passed and none failed (flow 585 s, function group 216
s beside it, early run 92 s). Runs of 0c97785 beside another build's sign-off and of
9bc5251 beside a global route took 12 min 49 s and 14 min 16 s, and a run of the
release commit 9aafe5b beside a sign-off run and the release run's placement 14 min 2 s
(6 passed, 0 failed). After release 1.0.1, runs of ea46028 beside a detailed route and of
35eaac3 beside a check run took 15 min 28 s and 13 min 23 s (6 passed, 0 failed). Two earlier runs of 047786f and db10129 took 22 min 47 s and 22 min 16 s at a load
average of 15 to 38.

`make signoff` builds the release block to its routed database, and then runs two makes
side by side: the sign-off command and the own checks on the release block, and the ECO
block of release 1.1 from that database with its sign-off and own checks (`signoff-block`,
the second time with the make variables of `eco/eco1.mk`). Within each block the sign-off
command runs beside the own checks; the release block's output is shown when both blocks
have ended, and its logs are `build/sse/logs/signoff_block.log`, `signoff.log` and
`own_checks.log`; for the release block it builds the block to GDS and its views (abstract LEF, Liberty for the
functional and the shift mode at SS and FF) and runs `signoff run signoff/sse.toml` with the own checks that the command
does not make: scan shift through every chain, the four-state run, the head check and
compare latency on RTL and netlists, the SLVT share, the M6 and M7 grid share, the GDS
layers, pin order, utilization and the views. `make signoff SIGNOFF_FLAGS=--record`
also writes the run's figures to `runs/signoff.csv`. From an empty `build/` it takes
about three and a half hours at 4 threads (8 for detailed routing and for the ECO stage's
routing) for the release block; the release run of 1.0 took 4 h 5 min with `-j3`, and that
of 1.1, which also builds and signs off the ECO block, 5 h 13 min. Other targets: `make model` runs the two
Murphi models (outside CI), `make check-own-bad` shows every own check failing on its bad
input and `make synth-tags16` counts cells at 16 tags. The ECO stage (`make eco`,
`flow/eco.tcl`, with the parasitics from `flow/eco_extract.tcl`) is part of the chain:
it repairs the routed block to 2 ps of setup and 5 ps of hold, moves the driver of every
output whose port wire has more than 1 kOhm to its pin, routes the change incrementally and
fails on any router marker, violation or long port wire left; the final views read its
database. In the release run it added 12 cells, moved 4 output buffers and routed to 0
markers (runs/13_release_run.rst). `make update-views` copies the abstract and the eight
timing models (a late and an early one for each mode and corner) from a build to `views/`, where they are committed for the sign-off's
`rebuilt` comparison. `make handoff` writes `build/handoff/`: the routed GDS and DEF, the abstract
and the eight timing models, the netlist, one SPEF that serves SS, TT and FF, the
self-contained constraints of each mode (read back in plain OpenSTA inside that folder,
where they must give the same slack), the pin table, the scan chain order, the platform
script and a manifest with the SHA-256 of every file and the commit. `make
check-abstract` compares the abstract with the routed DEF, and `make clock-ports` writes
each clock's insertion delay and skew at the port registers and macros to
`build/sse/reports/clock_ports.txt`; `make signoff` runs the three after the own checks.
`make top-hold-example` times one block output into a top-level flop from the hand-off
folder, through the models and flat (with the top's nets given parasitics that end on the
block's pins), and fails if the models lie more than 3 ps from the flat reading. `make picture-floorplan` draws `runs/floorplan.png` from the final database.
Stages rerun when the content of their inputs changes. `build/` may be a link to a cache folder.

Tools: the `signoff` command (the project's sign-off, version 1.6d), Yosys 0.69 with
`read_slang`, OpenROAD, OpenSTA, Verilator 5.046, Icarus Verilog, KLayout and its Python
module (`$PYTHON_EXE`), the ORFS ASAP7 platform (`$FLOW_HOME`), GNU make, GNU patch, and rumur
(Debian package) for the models.

## Documents

- `doc/plan.rst`: the structure, sizes, cell count by unit, clocking, floorplan and power grid.
- `doc/interface.rst`: ports, packets, flits, registers and every rule seen at the ports.
- `doc/integration.rst`: what the tiles, the fabric and the tester must do, and the hand-off: views, placement, power, clocks, resets and scan.
- `doc/release.rst`: releases 1.1, 1.0.1 and 1.0: the hand-off contents, the figures with their run, and the known limits.
- `doc/design_review.rst`: the faults found in the plan, with their fixes and tests.
- `doc/models.rst`: the protocol and head-check models.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
