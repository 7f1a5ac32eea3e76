# Changzhi-MLSE

Changzhi-MLSE is a block-parallel M-algorithm sequence detector for PAM4,
placed after the feed-forward equalizer of a four-lane 200G receiver DSP.
Eight identical detector tiles (`mlse_tile`) each keep the best M = 3 paths
of ten interleaved windows in a ten-stage recursion ring. The top
(`mlse_top`) splits the input stream into 160-symbol windows, feeds the
tiles from eight sample buffers, puts the decisions back in order through
a reorder memory of three register files, and holds the channel model
table behind an AHB-Lite port. It is built in ASAP7 for 1.47 GHz at SS
(0.63 V, 100 C), with 334,240 placed cells.

![Routed top level, 434.6 x 217.4 um](doc/images/mlse_top_final.png)

## Targets and results

The figures come from the layouts built at commit `33cb333` and name the
run that made them: rows of `runs/runs.csv`, records in `runs/`, or the
sign-off report of a level.

| target | specification | measured | run |
|---|---|---|---|
| decided symbols per 1000 cycles | at least 6400 | 6400 | bench `test=workload`, tile sign-off |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS | `runs/signoff-mlse_tile.rst` |
| tile clock, 680 ps | setup and hold met | +18.5 ps setup (SS), +10.5 ps hold (FF) | tile sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass, IR drop fails (structure and crossings since fixed) | `runs/signoff-mlse_top.rst` |
| top clock, 680 ps | setup and hold met | +11.1 ps setup (SS), +9.2 ps hold (FF) | top sign-off |
| flat timing, top with eight tiles | met in every mode and corner | +18.5 ps setup, +10.5 ps hold | `make flat-timing`, top layout before top-33 |
| tile utilization | 68% | 67.5% | tile-20 |
| top utilization | 62% | 62.3% after the tree, 63.6% routed | top-33 |
| outline | 2:1, wider east-west | 434.646 x 217.350 um | top-33 |
| channels between tiles | at most 12 um | 2 um in rows, 6.21 um central channel | floorplan check |
| keep-out, 25 x 25 um | no cells, no routing below M5 | held | floorplan check, top-33 |
| static IR drop, tile | at most 1% | 0.41% | tile sign-off |
| static IR drop, top | at most 2% | 3.76% VDD, 4.65% VSS, at the tiles | top sign-off (miss) |
| SLVT share of cells | at most 25% | tile 8.3%, top 8.2% | tile-20, top-33 |
| flops behind clock gates | at least 92% | tile 99.9%, top 93.5%, chip 98.0% | `check-gating` |
| idle power / full load | at most 15% | 8.6% | `make power-ratios`, top layout before top-33 |
| half load / full load | at most 60% | 68.5% standard cells, 69.7% total | `make power-ratios` (miss) |
| mutants caught | 85% and 70% | top 27 of 30 and 18 of 20, tile 29 of 30 and 19 of 20 | `runs/mutants.rst` |
| coverage, lines and branches | 90% | top 99.6% and 99.0%, tile 100% and 97.8% | sign-off coverage check |
| placed cells | about 334,000 | 8 x 33,011 + 70,152 = 334,240 | tile-20, top-33 |

## Status

Closed:

- Specification, interface, reference model, test cases and design review.
- RTL of both levels at full size, with M = 3 chosen from the placed
  tile's cell count (`runs/survivor-count.rst`).
- Self-checking testbenches (top and tile), bit-exact in the sign-off
  command's bench check, with mutants and coverage above their bars.
- Both levels routed to GDS with no router marker. The tile passes its
  whole sign-off; the top's whole run passes 26 checks and fails the IR
  drop.
- The project's own checks: scan shift through every chain, the
  four-state reset check, clock-gating and SLVT shares, floorplan checks,
  flat timing, equivalence of both levels' last netlists with the RTL.

Open (each in `signoff/pending` with its figure):

- Static IR drop at the top, 3.76% and 4.65% against 2%, at the tiles'
  M5 supply pins.
- Half-load power, 68.5% of full load against 60%, because the clock
  trees of the tile and the top do not scale with the load.
- Flat timing and the power ratios were measured on the top layout
  before its last power-grid change (top-33); they are not yet repeated
  on the final layouts.

The design is not signed off.

RTL freeze is declared at commit `6ff9329`, the last change of `rtl/`.
From there on, coverage runs in CI with the other sign-off groups on the
sources, and a later RTL change names the report, review or failing test
that calls for it.

## Use

The tools are named in `tools/README.rst`, which says which tool runs each
step and gives their versions. The sign-off command `signoff` is needed
as well.

```
make ci            # the test command: model tests, sign-off bench and mutants,
                   # flow to GDS, gates, equivalence, early sign-off
make flow          # both levels to GDS, the tile's views, floorplan checks
make -f Makefile checks power-runs power-ratios flat-timing
```

Documents: `doc/spec.rst` (detector), `doc/interface.rst` (ports and
registers), `doc/plan.rst` (floorplan, clocks, budgets), `doc/design_review.rst`,
`doc/model.rst`, `tb/README.rst`. Runs and their records are in `runs/`.
