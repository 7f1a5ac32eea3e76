# Changzhi-MLSE

Changzhi-MLSE is a block-parallel M-algorithm sequence detector for PAM4,
placed after the feed-forward equalizer of a four-lane 200G receiver DSP.
Eight identical detector tiles (`mlse_tile`) each keep the best M = 3 paths
of ten interleaved windows in a ten-stage recursion ring. The top
(`mlse_top`) splits the input stream into 160-symbol windows, feeds the
tiles from eight sample buffers, puts the decisions back in order through
a reorder memory of three register files, and holds the channel model
table behind an AHB-Lite port. It is built in ASAP7 for 1.47 GHz at SS
(0.63 V, 100 C), with 341,613 placed cells in the release 1.0 layouts.

![Routed top level, 434.6 x 217.4 um](doc/images/mlse_top_final.png)

## Status

The current release is 1.1, the design of commit `b64fd40`. It is
signed off with `SIGNOFF PASS` at the tile (tile-21, the 1.0 layout) and
at the changed top (eco-02, the 1.0 top with the decode change made as a
functional ECO), with every own check passing in a clean `make signoff`
of that commit (`runs/release-1.1.rst`). The figures below are those of
release 1.1. Releases 1.0 and 1.1, their notes and all their figures are
in `doc/releases.rst`.

### Release 1.2 (in progress)

Head is the base of release 1.2. The 1.1 decode change is in the RTL
(commit `78a3666`), and the top's bench runs include `+test=unmapped`.
Release 1.2 lays out and signs off both levels again from the RTL, no
longer by an ECO on the 1.0 top, and `make signoff` and `make handoff` on
head serve the tile and the top. Power recovery and spare cells are
planned. No 1.2 figure exists yet, so no figure in this file is of head.

## Targets and results (release 1.1)

Tile figures come from tile-21, built from commit `065b22a` and rebuilt
byte for byte by `b64fd40`. Top figures come from eco-02, which the ECO
stage of commit `4a713c5` built on top-35 and `b64fd40` rebuilds byte for
byte. Where the ECO left a top figure as it was, the top-35 run is named.

| target | specification | measured | run |
|---|---|---|---|
| decided symbols per 1000 cycles | at least 6400 | 6400 | bench `test=workload`, `runs/release-1.1.rst` |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `runs/release-1.1.rst` |
| tile clock, 680 ps | setup and hold met | +19.4 ps setup (SS), +8.0 ps hold (FF) | tile sign-off, `runs/release-1.1.rst` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks with the frozen layout, ECO goals and record, and 31 with `--release` | `runs/release-1.1.rst`, `runs/signoff-mlse_top_eco.rst` |
| top clock, 680 ps | setup and hold met | +18.7 ps setup (SS), +10.6 ps hold (FF) | changed top sign-off |
| port registers from the mean clock arrival | at most 5% of the period (34 ps) | 20.5 ps (SS) | changed top sign-off |
| flat timing, top with eight tiles | met in every mode and corner | +19.36 ps setup (func SS), +8.01 ps hold (func FF) | `make eco-flat-timing`, `runs/release-1.1.rst` |
| tile and top utilization | 68% and 62% | 68.2%, and 61.8% after the tree, 62.9% routed | tile-21, top-35 |
| outline | 2:1, wider east-west | 434.646 x 217.350 um (94,470 um2, goal 94,471) | top-35 goals check, held by the ECO's frozen check |
| channels between tiles | at most 12 um | 2 um in rows, 6.21 um central channel | floorplan check, `runs/release-1.1.rst` |
| keep-out, 25 x 25 um | no cells, no routing below M5 | held | floorplan check, `runs/release-1.1.rst` |
| static IR drop | tile at most 1%, top at most 2% | tile 0.30% VDD and 0.35% VSS, top 1.32% worst rail | tile sign-off, changed top sign-off |
| SLVT share of cells | at most 25% | tile 9.2%, top 6.7%, chip 8.7% of logic cells | `runs/release-1.1.rst` |
| flops behind clock gates | at least 92% | tile 99.93%, top 92.03%, chip 97.45% | `runs/release-1.1.rst` |
| idle power / full load | at most 15% | 8.51% | `make eco-power-ratios`, `runs/release-1.1.rst` |
| half load / full load | at most 60% | 59.33% standard cells, 58.95% total | `make eco-power-ratios`, `runs/release-1.1.rst` |
| operand isolation | multipliers held for an invalid slot or candidate | checked in every cycle by `make bench-isolation` | `runs/operand-isolation.rst` |
| chunk queue worst case | 20 entries | reached (tile 7), fails with 19 | `make bench-queue` |
| unmapped addresses | ERROR in two cycles, no effect | `+test=unmapped` passes, and fails on the 1.0 RTL | `runs/eco-bench.rst` |
| mutants caught | 85% and 70% | top 27 of 30 and 18 of 20, tile 29 of 30 and 18 of 20 | `runs/release-1.1.rst` |
| coverage, lines and branches | 90% | top 99.6% and 98.4%, tile 100% and 94.7% | sign-off coverage check of top-35 and tile-21 |
| ECO size | cone bounds of 44 added, 13 removed, 126 nets | 44 added, 13 removed, 0 resized, 0 moved, 100 nets rerouted | changed top sign-off, `runs/eco-decode.rst` |
| top equal to the patched RTL | proof | equivalent | `make equiv-mlse_top_eco` in `make ci` of `b64fd40` |
| hand-off files against sign-off's worst slacks | no limit, project target 1 ps | 0.00 ps, tile and top, 12 slacks each | `make handoff-spef-check`, `runs/release-1.1.rst` |
| top's model against flat timing | no limit, project tolerance 5 ps | 0.83 ps, reset ports 0.02 ps | `make handoff-check-1.1`, `runs/release-1.1.rst` |

## Closed and open

Closed in release 1.1:

- Specification, interface, reference model, test cases and design
  review.
- RTL of both levels, benches bit-exact, mutants and coverage above their
  bars, the chunk queue's worst case and operand isolation checked by
  directed runs.
- Both levels routed to GDS and signed off, with the top's IR drop,
  half-load ratio and hold repair closed (`runs/top-ir.rst`,
  `runs/power-ratios.rst`, `runs/top-hold.rst`).
- The decode change as a functional ECO with its whole sign-off,
  equivalence and own checks.
- Hand-off views with sign-off's own parasitics, the check of the
  hand-off files against sign-off's slacks, and the check of the top's
  timing model against flat timing, reset ports included.
- Integration notes for the chip's top-level owner (`doc/integration.rst`),
  and `make prerequisites` ahead of `make signoff`.

Each is detailed with its runs in `doc/releases.rst`.

Open or noted (nothing is in `signoff/pending`):

- The total half-load ratio counts the SRAMs by their views' power. The
  sign-off power figure adds the 1.5 mW per SRAM that the requirements
  give for the IR analysis at every load. With it counted as fixed power
  the ratio is 61.52%. That allowance is taken as belonging to the IR
  analysis alone.
- The sign-off rtl check leaves 523 of 17,683 compare points (the branch
  unit's metric and multiplier registers and the model's start state) to
  20,000 random cycles, not a full proof. The equivalence check of the
  routed netlist against the synthesized one is a full proof.
- The tile's latency check counts only through the tile bench, an extra
  bench that does not count at a release. Counting the top bench alone
  the tile campaign stays at 28 of 30 and 18 of 20 (`runs/mutants.rst`).
- The unmapped-address test covers 20 of the 505 unmapped words, no SEQ
  transfers and no unmapped access behind another slave's wait states.
- Crosstalk is not analysed. The SRAM views are typical only, so timing
  and power figures that rest on them are estimates.
- The SPEF check compares the worst slack of each mode and corner, not
  every path. The hand-off Liberty of the kit's sequential cells are
  sign-off's copies without the clock gates' `when` conditions, whose
  effect in the shift mode was not traced (`runs/handoff-spef.rst`).
- The cone script of the ECO stage (`scripts/eco_cones.py`) has no test
  on head. It was run only on the 1.1 patches, which have left head.
- With the changed top gone, the ECO stage on head has no bench,
  layout gate, equivalence or own-check targets of its own. A next change
  made by ECO needs them again.
- Release 1.2 has no layout, sign-off or hand-off figure yet.

## How each release is built

Each release is built from a clean clone checked out at its commit, with
the commands that its own README gave.

- Release 1.0, commit `dc9fd07`: `make ci`, `make flow` and
  `make -f Makefile checks power-runs power-ratios flat-timing`. That
  commit also has `make signoff` and `make handoff`, which its release run
  used (`runs/release.rst`).
- Release 1.1, commit `b64fd40`: the prerequisites below, then
  `make prerequisites`, `make ci`, `make flow`, `make signoff` (1.0 flow,
  the 1.1 ECO, sign-off of the tile, the 1.0 top and the changed top, own
  checks, flat timing and power on the changed top, hand-off checks of
  both releases), `make eco-layout`, `make eco-checks`, `make handoff`
  (the changed top and the tile), `make handoff-1.0`,
  `make handoff-check-1.1` and `make handoff-check`.
- Release 1.2, from head, as below.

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

On head:

```
make ci            # the test command: model tests, sign-off bench and mutants,
                   # directed runs, flow to GDS, gates, equivalence, early sign-off
make flow          # both levels to GDS, the tile's views, floorplan checks
make signoff       # flow, sign-off of the tile and the top, own checks of both,
                   # flat timing, power runs and ratios, hand-off checks
make handoff       # GDS, LEF, netlists, SPEF, SDC and Liberty of the tile and
                   # the top, with the SPEF check
make handoff-check # the top's model against flat timing
make eco-layout    # a functional ECO from the patches in eco/ on the routed top;
                   # stops with an error while eco/ holds no patch
```

`make ci` on head has 13 steps and has not been run on head.

Documents: `doc/spec.rst` (detector), `doc/interface.rst` (ports and
registers), `doc/plan.rst` (floorplan, clocks, budgets, power grid,
spare cells),
`doc/design_review.rst`, `doc/integration.rst`, `doc/releases.rst`,
`doc/model.rst`, `tb/README.rst`. Runs and their records are in `runs/`.
