# Changzhi-MLSE

Changzhi-MLSE is a block-parallel M-algorithm sequence detector for PAM4,
placed after the feed-forward equalizer of a four-lane 200G receiver DSP.
Eight identical detector tiles (`mlse_tile`) each keep the best M = 3 paths
of ten interleaved windows in a ten-stage recursion ring. The top
(`mlse_top`) splits the input stream into 160-symbol windows, feeds the
tiles from eight sample buffers, puts the decisions back in order through
a reorder memory of three register files, and holds the channel model
table behind an AHB-Lite port. It is built in ASAP7 for 1.47 GHz at SS
(0.63 V, 100 C), with 345,572 placed cells in the release 1.2 layouts
(eight tiles of 34,153 and a top of 72,348).

![Routed top level of release 1.2, 434.6 x 217.4 um](doc/images/mlse_top_final.png)

## Status

The current release is 1.2, the design of commit `cc1c9b3`. It is
the 1.1 function (an unmapped control-port access answers ERROR) with
less power at half and full load and a set of spare cells in each
level, laid out again from the RTL. Both levels are signed off with
`SIGNOFF PASS`, recorded with `--record` and passed again with
`--release`, and every own check passes, in a clean `make signoff` of
that commit (`runs/release-1.2.rst`). The tile layout is tile-26 and the
top layout top-56. Every figure below comes from the runs of that
commit. Releases 1.0 and 1.1, their notes and their figures are in
`doc/releases.rst`.

## Targets and results (release 1.2)

Tile figures come from tile-26 and top figures from top-56, which
`make flow` of commit `cc1c9b3` builds byte for byte. Sign-off figures
come from the record runs (committed in `76ee6da`) and were repeated by
the `--release` runs of the clean `make signoff` of `cc1c9b3`
(`runs/release-1.2.rst`), which also made the figures that name it.

| target | specification | measured | run |
|---|---|---|---|
| decided symbols per 1000 cycles | at least 6400 | 6400 | bench `test=workload`, top sign-off |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS | tile-26, `runs/release-1.2.rst` |
| tile clock, 680 ps | setup and hold met | +19.3 ps setup (SS), +8.1 ps hold (FF) | tile-26 sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | top-56, `runs/release-1.2.rst` |
| top clock, 680 ps | setup and hold met | +7.1 ps setup (SS), +10.6 ps hold (FF) | top-56 sign-off |
| port registers from the mean clock arrival | at most 5% of the period (34 ps) | 23.9 ps (SS) | top-56 sign-off |
| clock slew | at most 60 ps | tile 31.2 ps, top 41.4 ps | tile-26 and top-56 sign-off |
| flat timing, top with eight tiles | met in every mode and corner | +19.30 ps setup (func SS), +8.11 ps hold (func FF) | `make flat-timing`, `runs/release-1.2.rst` |
| tile and top utilization | 68% and 62% | 66.6% and 61.8% | tile-26 sign-off, top-56 floorplan check |
| outline | 2:1, wider east-west | 434.646 x 217.350 um | top-56 sign-off |
| static IR drop | tile at most 1%, top at most 2% | tile 0.30% VDD and VSS, top 1.10% VDD and 1.35% VSS | tile-26 and top-56 sign-off |
| SLVT share of logic cells | at most 25% | tile 10.4%, top 4.4%, chip 9.1% | `make checks`, `runs/release-1.2.rst` |
| flops behind clock gates | at least 92% | tile 99.93%, top 95.53%, chip 98.55% | `make checks`, `runs/release-1.2.rst` |
| idle / full load, standard cells | at most 15% | 3.44% | `make power-ratios`, `runs/power-recovery.rst` |
| half / full load, standard cells | at most 57% (1.2 target) | 56.79% | `make power-ratios` |
| half / full load, total with the SRAMs by their views | at most 57% (1.2 target) | 56.50% | `make power-ratios` |
| half / full load, total with every SRAM at 1.5 mW | at most 60% (1.2 target) | 59.47% | `make power-ratios` in the release run |
| full-load standard-cell power, chip | at most 97% of 1.1 (249.875 mW) | 233.125 mW (90.5%) | `make power-ratios` |
| spare cells | about 1% of each level's cells | tile 24 groups (312 cells), top 61 groups (793 cells) | floorplan check, `runs/spare-cells.rst` |
| unmapped addresses | ERROR in two cycles, no effect | `+test=unmapped` passes | bench, both sign-offs |
| mutants caught | 85% and 70% | top 26 of 30 and 18 of 20, tile 29 of 30 and 18 of 20 | top-56 and tile-26 sign-off |
| coverage, lines and branches | 90% | top 99.6% and 98.4%, tile 100% and 94.7% | top-56 and tile-26 sign-off |
| hand-off files against sign-off's worst slacks | project target 1 ps | 0.00 ps, tile and top, 12 slacks each | `make handoff-spef-check`, `runs/release-1.2.rst` |
| top's model against flat timing | project tolerance 5 ps | within 1.18 ps (out_data[13] setup at SS), resets within 0.05 ps | `make handoff-check`, `runs/release-1.2.rst` |

## Closed and open

Closed in release 1.2:

- The 1.1 function in the RTL (the decode change), and the bench's
  `+test=unmapped` run at both levels.
- Power recovery: every 1.2 power target met on the final layouts, by
  gate granularity, feeder clock gates and the top's tree structure
  (`runs/power-recovery.rst`).
- Spare cells in both levels, fixed and tied (`runs/spare-cells.rst`).
- Both levels laid out again from the RTL and signed off, recorded with
  `--record` and passed with `--release`, with every own check passing
  in one clean `make signoff` (`runs/release-1.2.rst`).
- Hand-off views of 1.2 (`doc/integration.rst`).

Open or noted (nothing is in `signoff/pending`):

- Hold buffers rose with the gated subtrees: 2,539 in the tile (1,915
  before) and 9,255 at the top (4,141 before). They draw 0.55 mW at
  the top at full load. Three changes to the tree did not bring them
  down (`runs/power-recovery.rst`).
- The power margins are thin: 0.21 points under the standard-cell
  target and 0.53 under the one with the fixed SRAM power.
- The top's setup margin at sign-off is 7.1 ps, on the input ports. The
  top's ECO stage aims setup repair 10 ps above zero, because the
  layout's extraction reads the port paths 5 to 7 ps better than
  sign-off.
- Mutants that the locked bench does not catch: at the top 4 of 30
  (among them the tile model's start write and two reorder-queue data
  bits) and 2 of 20 control mutants (among them a feeder slot's
  `active` flag stuck at 1 in its present-sample select). The bench is
  locked for this release, so no test was added; both campaigns stay
  above their bars.
- The tile's sign-off rtl check proves 5,366 of 5,885 registers' next
  states and leaves the rest (the branch unit's metric and multiplier
  registers and the model's start state) to 64 random runs of 20,000
  cycles. The top's proves all 21,496. The equivalence check of each
  routed netlist against the synthesized one is a full proof.
- The tile's latency check counts only through the tile bench, an extra
  bench that does not count at a release.
- The unmapped-address test covers 20 of the 505 unmapped words, no SEQ
  transfers and no unmapped access behind another slave's wait states.
- Sign-off's power check counts each tile by its own sign-off run
  (19.36 mW), so the top's IR analysis was fed 194.6 mW, where the
  full-load power run gives 245.3 mW for the block with the SRAMs by
  their views (`doc/integration.rst`, section Power).
- Crosstalk is not analysed. The SRAM views are typical only, so timing
  and power figures that rest on them are estimates.
- The SPEF check compares the worst slack of each mode and corner, not
  every path.
- The cone script of the ECO stage (`scripts/eco_cones.py`) has no test
  on head, and the ECO stage has no bench, layout gate, equivalence or
  own-check targets of its own. A next change made by ECO needs them.
- Experiment layouts of this release whose settings were not committed
  left only their outcome (`runs/runs.csv`, `runs/power-recovery.rst`).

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
- Release 1.2, commit `cc1c9b3` and head: the commands below, with
  `make signoff SIGNOFF_OPTIONS=--release` (`runs/release-1.2.rst`).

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
make signoff       # flow, sign-off of the tile and the top, own checks of both,
                   # flat timing, power runs and ratios, hand-off checks
make handoff       # GDS, LEF, netlists, SPEF, SDC and Liberty of the tile and
                   # the top, with the SPEF check
make handoff-check # the top's model against flat timing
make eco-layout    # a functional ECO from the patches in eco/ on the routed top;
                   # stops with an error while eco/ holds no patch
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
