# Changzhi-MLSE

Changzhi-MLSE is a block-parallel M-algorithm sequence detector for PAM4,
placed after the feed-forward equalizer of a four-lane 200G receiver DSP.
Eight identical detector tiles (`mlse_tile`) each keep the best M = 3 paths
of ten interleaved windows in a ten-stage recursion ring. The top
(`mlse_top`) splits the input stream into 160-symbol windows, feeds the
tiles from eight sample buffers, puts the decisions back in order through
a reorder memory of three register files, and holds the channel model
table behind an AHB-Lite port. It is built in ASAP7 for 1.47 GHz at SS
(0.63 V, 100 C), with 345,572 placed cells (eight tiles of 34,153 and a
top of 72,348).

![Routed top of release 1.3, 434.6 x 217.4 um, written by flow/picture.tcl](doc/images/mlse_top_1_3_final.png)

## Status

The current release is 1.3, the design of commit `8ac7d83`. It adds one
function to release 1.2: a write to `FRAME_ERR` (0x014) clears the
framing-error count (`doc/interface.rst`, Control port). `rtl/` holds
the 1.3 function. The top's change is a metal-only ECO on the routed
1.2 top, which the flow rebuilds from `rtl/` with
`eco/release-1.2-control.patch` applied: 34 pins move onto logic built
from 28 spare cells, and only M1 to M4 and their vias change
(`runs/eco-metal.rst`). The tile is the 1.2 tile, unchanged. The tile
(tile-26) and the changed top (eco-04) are signed off with
`SIGNOFF PASS`, the top with the frozen check against the 1.2 top, and
passed again with `--release` in one clean `make signoff` of the
release commit, which rebuilt every layout byte for byte
(`runs/release-1.3.rst`). Every own check of that run passes but one,
a listed miss, so the run exits 2: the top's static IR drop at
full-load power is 2.32% on VDD and 2.15% on VSS, over the top's 2%
and within the specification's 3% (`signoff/pending`). CI (`.ci/run`,
the test command `make ci`) passed all 18 steps in 28 minutes on a
clean clone of `d443c97` with an empty HOME; the commits after
`8ac7d83` mend the equivalence targets of CI, which the release run does
not use, and add records and documents (`runs/release-1.3.rst`).
Releases 1.0 to 1.2 and their figures are in `doc/releases.rst`.

## Targets and results (release 1.3)

Tile figures come from tile-26 and top figures from eco-04, which
`make flow` of commit `8ac7d83` builds. Sign-off figures of the top come
from its record run on eco-04 (committed in `b3a1b2d`), and the tile's
from the 1.2 record of tile-26, both repeated by the `--release` runs of
the clean `make signoff` of `8ac7d83` (`runs/release-1.3.rst`), which
also made the figures that name it.

| target | specification | measured | run |
|---|---|---|---|
| decided symbols per 1000 cycles | at least 6400 | 6400 | bench `test=workload`, top sign-off |
| FRAME_ERR cleared by a write, the clear winning over a framing error | interface, Control port | `frameclear` passes (49 clears, 23 with an error in their cycle); probe in `bench-frameclear` | top sign-off on eco-04, CI |
| changed top frozen against the 1.2 top | no cell added, removed, resized or moved; V4 and above unchanged | 0, 0, 0, 0 cells; 56 nets rerouted; masks V4 to M9 equal | eco-04 sign-off (frozen) |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS | tile-26, `runs/release-1.3.rst` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | eco-04, `runs/release-1.3.rst` |
| tile clock, 680 ps | setup and hold met | +19.3 ps setup (SS), +8.1 ps hold (FF) | tile-26 sign-off |
| top clock, 680 ps | setup and hold met | +6.8 ps setup (SS), +10.6 ps hold (FF) | eco-04 sign-off |
| paths through the patch | met | +17.5 ps setup (SS), +95.7 ps hold (FF) | eco-04, the layout's extraction |
| port registers from the mean clock arrival | at most 5% of the period (34 ps) | 24.0 ps (SS) | eco-04 sign-off |
| clock slew | at most 60 ps | tile 31.2 ps, top 41.4 ps | tile-26 and eco-04 sign-off |
| flat timing, top with eight tiles | met in every mode and corner | +19.30 ps setup (func SS), +8.11 ps hold (func FF) | `make eco-flat-timing`, `runs/release-1.3.rst` |
| tile and top utilization | 68% and 62% | 66.6% and 61.8% | tile-26 sign-off, eco-04 floorplan check |
| outline | 2:1, wider east-west | 434.646 x 217.350 um | eco-04 sign-off |
| static IR drop, sign-off | tile at most 1%, top at most 2% | tile 0.30%, top 1.10% VDD and 1.35% VSS | tile-26 and eco-04 sign-off |
| static IR drop at full-load power | top 2%, specification 3% per rail | 2.32% VDD, 2.15% VSS: over 2%, within 3% (listed miss) | `make eco-ir-full-load` on eco-04 |
| SLVT share of logic cells | at most 25% | tile 10.4%, top 4.4%, chip 9.1% | `make eco-checks`, `runs/release-1.3.rst` |
| flops behind clock gates | at least 92% | tile 99.93%, top 95.53%, chip 98.55% | `make eco-checks`, `runs/release-1.3.rst` |
| idle / full load, standard cells | at most 15% | 3.44% | `make eco-power-ratios` |
| half / full load, standard cells | at most 57% (1.2 target) | 56.79% | `make eco-power-ratios` |
| half / full load, total with the SRAMs by their views | at most 57% (1.2 target) | 56.50% | `make eco-power-ratios` |
| half / full load, total with every SRAM at 1.5 mW | at most 60% (1.2 target) | 59.47% | `make eco-power-ratios` |
| full-load standard-cell power, chip | at most 97% of 1.1 (249.875 mW) | 233.126 mW | `make eco-power-ratios` |
| spare cells left | | top 765 of 793 (28 used), tile 312 of 312 | eco-04 floorplan check |
| unmapped addresses | ERROR in two cycles, no effect | `unmapped` and `unmapped_all` (all 505 words, SEQ beats, behind waiting accesses) pass | top bench, CI `bench-more` |
| mutants caught | 85% and 70% | top 27 of 30 and 18 of 20, tile 26 of 30 and 17 of 20 by the tile bench alone | eco-04 and tile-26 sign-off |
| coverage, lines and branches | 90% | top 99.6% and 98.4%, tile 100% and 94.7% | eco-04 and tile-26 sign-off |
| hand-off files against sign-off's worst slacks | project target 1 ps | 0.00 ps, tile and top, 12 slacks each | `make handoff-spef-check`, `runs/release-1.3.rst` |
| top's model against flat timing | project tolerance 5 ps | within 1.12 ps (`scan_out[3]` setup at SS), resets within 0.05 ps | `make handoff-check`, `runs/release-1.3.rst` |

## Closed and open

Closed in release 1.3:

- The FRAME_ERR clear in the interface, the RTL and the bench, reviewed
  before the RTL (`doc/design_review.rst`, rows 29 to 44), and made on
  the routed 1.2 top in metal alone, on spare cells, signed off with the
  frozen check (`runs/eco-metal.rst`).
- Mutants: the top's survivor in the reorder queue's stamp bit is killed
  by `bankmeet`, and the tile's root clock gate with an inverted clock by
  `ringphase` in the top bench. The others have a written argument that
  they cannot change an output (`runs/mutants.rst`).
- Unmapped addresses: `unmapped_all` covers all 505 words, read and
  written, SEQ beats, and accesses behind a waiting one.
- The full-load IR check (`make eco-ir-full-load`), with tests on bad
  inputs. Its result is a listed miss, below.
- The ECO scripts have tests (`tests/test_eco.py`), and CI runs the
  changed top's layout gate, a gate-level `frameclear` run on the routed
  netlists and its equivalence with `rtl/`.
- Each new row of `runs/runs.csv` names the commit that rebuilds it.

Open or noted:

- The top's static IR drop at full-load power (251.1 mW) is 2.32% on VDD
  and 2.15% on VSS, over the top's 2% and within the specification's 3%
  (`signoff/pending`). The same analysis fed sign-off's own power reads
  1.64% and 1.71%, where sign-off's ir check reads 1.10% and 1.35%; the
  cause of that gap is not found. A metal-only release cannot change the
  grid.
- The sign-off bench takes at most twelve runs, so the second seeds of
  `gaps`, `resets` and `setchange` and `unmapped_all` run in the CI step
  `bench-more` and take no part in the mutant and coverage runs.
- Mutant survivors with an argument, not a test: at the top the tile
  model's start write (2), a cross-sum bit and a reorder stamp bit
  stuck at 1, and a feeder slot's `active` flag stuck at 1; in the tile
  the start write (3), an intensity bit, a saturation constant and a
  field register bit (`runs/mutants.rst`).
- The patch is found by random simulation and proved only by the
  equivalence checks: the first sign-off of the ECO failed on a reset
  input that only simulated alike (`runs/eco-metal.rst`).
- Near the counter, the spare groups have no NAND2 or INV left but in
  group 29.
- Two ECO attempts ran on uncommitted drafts of the scripts and left
  only their outcome, like the earlier experiment layouts top-43, -45
  and -46.
- From release 1.2, unchanged: hold buffers rose with the gated subtrees
  (tile 2,539, top 9,255); thin power margins (0.21 points on the cell
  ratio); the top's setup margin at sign-off is 6.8 ps, on the input
  ports; the tile's rtl check leaves 519 of 5,885 registers to random
  runs; crosstalk is not analysed; the SRAM views are typical only, so
  figures resting on them are estimates; the SPEF check compares worst
  slacks only.

## How each release is built

Each release is built from a clean clone checked out at its commit, with
the locked constraints, testbench and limits beside it, and with the
commands that its own README gave.

- Release 1.0, commit `dc9fd07`: `make ci`, `make flow` and
  `make -f Makefile checks power-runs power-ratios flat-timing`. That
  commit also has `make signoff` and `make handoff`, which its release run
  used (`runs/release.rst`).
- Release 1.1, commit `b64fd40`: `make prerequisites`, `make ci`,
  `make flow`, `make signoff` (1.0 flow, the decode ECO, sign-off of the
  tile, the 1.0 top and the changed top, own checks, flat timing, power
  and hand-off checks), `make eco-layout`, `make eco-checks`,
  `make handoff`, `make handoff-1.0`, `make handoff-check-1.1` and
  `make handoff-check` (`runs/release-1.1.rst`).
- Release 1.2, commit `cc1c9b3`: `make prerequisites`, `make ci`,
  `make flow`, `make signoff SIGNOFF_OPTIONS=--release` and
  `make handoff` (`runs/release-1.2.rst`). Head rebuilds the 1.2 top as
  the start of the 1.3 ECO (`build/mlse_top`), from `rtl/` with the
  patch in `eco/`.
- Release 1.3, commit `8ac7d83` and head: the commands below, with
  `make signoff SIGNOFF_OPTIONS=--release` (`runs/release-1.3.rst`).

The tools are named in `tools/README.rst`, which says which tool runs each
step and gives their versions. The flow also needs GNU Make 4.3 or later,
OpenROAD (`openroad` and `sta`) with `FLOW_HOME` set to the
OpenROAD-flow-scripts flow folder, and the sign-off command `signoff`.
Install the Python packages and check the rest before a first run:

```
python3 -m pip install numpy pytest
"$PYTHON_EXE" -c "import klayout.db" || "$PYTHON_EXE" -m pip install klayout==0.30.12
make prerequisites # lists anything still missing, and fails
```

Then:

```
make ci            # the test command: model tests, sign-off bench and mutants,
                   # directed runs, flow to GDS, gates, equivalence, early sign-off
make flow          # both levels to GDS, the tile's views, floorplan checks
make signoff       # flow and ECO, sign-off of the tile and the changed top, own
                   # checks, flat timing, power runs and ratios, full-load IR
                   # check, hand-off checks
make handoff       # GDS, LEF, netlists, SPEF, SDC and Liberty of the tile and
                   # the changed top, with the SPEF check
make handoff-check # the top's model against flat timing
make eco-layout    # the metal-only ECO of release 1.3 on the rebuilt 1.2 top
make eco-checks    # floorplan, scan shift, gating, SLVT and four-state checks of
                   # the changed top
```

Thread counts are pinned (`THREADS := 8` in the Makefile), because the
layouts depend on them. `make signoff SIGNOFF_OPTIONS=--record` writes
each level's figures to `runs/signoff.csv`.

Documents: `doc/spec.rst` (detector), `doc/interface.rst` (ports and
registers), `doc/plan.rst` (floorplan, clocks, budgets, power grid,
clock gating, spare cells), `doc/design_review.rst`,
`doc/integration.rst`, `doc/releases.rst`, `doc/model.rst`,
`tb/README.rst`. Runs and their records are in `runs/`, with one row for
each layout in `runs/runs.csv`.
