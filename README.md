# Changzhi-MLSE

Changzhi-MLSE is a block-parallel M-algorithm sequence detector for PAM4,
placed after the feed-forward equalizer of a four-lane 200G receiver DSP.
Eight identical detector tiles (`mlse_tile`) each keep the best M = 3 paths
of ten interleaved windows in a ten-stage recursion ring. The top
(`mlse_top`) splits the input stream into 160-symbol windows, feeds the
tiles from eight sample buffers, puts the decisions back in order through
a reorder memory of three register files, and holds the channel model
table behind an AHB-Lite port. It is built in ASAP7 for 1.47 GHz at SS
(0.63 V, 100 C), with 341,613 placed cells.

![Routed top level, 434.6 x 217.4 um](doc/images/mlse_top_final.png)

## Status

Both levels pass their whole sign-off: `SIGNOFF PASS` for `mlse_tile`
(tile-21) and for `mlse_top` (top-35, with tile-21 inside), in runs
recorded with `--record` on the layouts built from commit `065b22a`.
The project's own checks pass on the same layouts. The same layouts, rebuilt
byte for byte by `make signoff` from a clean checkout, passed again with
every own check (`runs/release.rst`). The design is signed off.

## Targets and results

Figures come from the layouts built from commit `065b22a` (flow inputs
unchanged since) and name the run that made them: rows of
`runs/runs.csv`, records in `runs/`, or the sign-off report of a level.

| target | specification | measured | run |
|---|---|---|---|
| decided symbols per 1000 cycles | at least 6400 | 6400 | bench `test=workload`, both sign-off runs |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `runs/signoff-mlse_tile.rst` |
| tile clock, 680 ps | setup and hold met | +19.4 ps setup (SS), +8.0 ps hold (FF) | tile sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `runs/signoff-mlse_top.rst` |
| top clock, 680 ps | setup and hold met | +18.8 ps setup (SS), +10.7 ps hold (FF) | top sign-off |
| port registers from the mean clock arrival | at most 5% of the period (34 ps) | 20.5 ps (SS) | top sign-off, clocks |
| flat timing, top with eight tiles | met in every mode and corner | +19.36 ps setup (func SS), +8.01 ps hold (func FF) | `make flat-timing`, `runs/release.rst` |
| tile utilization | 68% | 68.2% | tile-21 |
| top utilization | 62% | 61.8% after the tree, 62.9% routed | top-35 |
| outline | 2:1, wider east-west | 434.646 x 217.350 um (94,470 um2, goal 94,471) | top-35, goals check |
| channels between tiles | at most 12 um | 2 um in rows, 6.21 um central channel | floorplan check |
| keep-out, 25 x 25 um | no cells, no routing below M5 | held | floorplan check |
| static IR drop, tile | at most 1% | 0.30% VDD, 0.35% VSS | tile sign-off |
| static IR drop, top | at most 2% | 1.16% VDD, 1.32% VSS | top sign-off, `runs/top-ir.rst` |
| SLVT share of cells | at most 25% | tile 9.2%, top 6.7%, chip 8.7% of logic cells | `check-vt`, `runs/release.rst` |
| flops behind clock gates | at least 92% | tile 99.93%, top 92.03%, chip 97.45% | `check-gating`, `runs/release.rst` |
| idle power / full load | at most 15% | 8.51% | `runs/power-ratios.rst` |
| half load / full load, standard cells | at most 60% | 59.33% | `runs/power-ratios.rst` |
| half load / full load, total | at most 60% | 58.95% (61.52% with the IR analysis's fixed SRAM power, not judged) | `runs/power-ratios.rst` |
| operand isolation | multipliers held for an invalid slot or candidate | checked in every cycle by `make bench-isolation` | `runs/operand-isolation.rst` |
| chunk queue worst case | 20 entries | reached (tile 7), fails with 19 | `make bench-queue` |
| mutants caught | 85% and 70% | top 27 of 30 and 17 of 20, tile 28 of 30 and 18 of 20 | `runs/mutants.rst` |
| coverage, lines and branches | 90% | top 99.6% and 98.4%, tile 100% and 94.7% | sign-off coverage check |
| placed cells | about 334,000 | 8 x 34,200 + 68,013 = 341,613 | tile-21, top-35 |

## Closed and open

Closed:

- Specification, interface, reference model, test cases and design
  review (15 rows, the last for the tile's stage clock gates).
- RTL of both levels, benches bit-exact, mutants and coverage above their
  bars, the chunk queue's worst case and operand isolation checked by
  directed runs.
- Both levels routed to GDS and signed off. The top's IR drop was closed
  by writing the tile's supply straps as segments in its abstract
  (`runs/top-ir.rst`), the half-load ratio by a clock gate for each ring
  stage of the tile (`runs/power-ratios.rst`), and the top's hold repair
  cut from 6,865 to 4,971 buffers by balancing the SRAM clock pins
  (`runs/top-hold.rst`).
- The sorter's pair array is coded so that the sign-off RTL reader and
  synthesis name its bits alike; the rtl check pairs every register.
- Hand-off views (`make handoff`) and the check of the top's timing model
  against flat timing (`make handoff-check`, `runs/handoff-model-check.rst`).
- Integration notes for the chip's top-level owner (`doc/integration.rst`).

Open or noted (nothing is in `signoff/pending`):

- The total half-load ratio counts the SRAMs by their views' power. The
  sign-off power figure adds the 1.5 mW per SRAM that the requirements
  give for the IR analysis at every load; with it counted as fixed power
  the ratio is 61.52%. We read that allowance as belonging to the IR
  analysis alone.
- The sign-off rtl check leaves 523 of 17,683 compare points (the branch
  unit's metric and multiplier registers and the model's start state) to
  20,000 random cycles, not a full proof. The equivalence check of the
  routed netlist against the synthesized one is a full proof.
- One tile mutant survives in the bench (the root gate's clock inverted)
  and is caught only by the rtl and equivalence checks (`runs/mutants.rst`).
- Crosstalk is not analysed. The SRAM views are typical only, so timing
  and power figures that rest on them are estimates.
- The hand-off model check leaves the two reset ports unjudged, and the
  hand-off SPEF comes from the layout tool's extraction, about 10% above
  sign-off's capacitance.

RTL freeze was declared at commit `6ff9329`. The one RTL change since,
commit `91e6d4d`, answers the power-ratio report (stage clock gates) and
the sign-off rtl report (the sorter's array), with its review in the
design review, row 15.

## Use

The tools are named in `tools/README.rst`, which says which tool runs each
step and gives their versions. The sign-off command `signoff` is needed
as well.

```
make ci            # the test command: model tests, sign-off bench and mutants,
                   # directed runs, flow to GDS, gates, equivalence, early sign-off
make flow          # both levels to GDS, the tile's views, floorplan checks
make signoff       # flow, both sign-off levels, own checks, flat timing,
                   # power runs and ratios, hand-off model check
make handoff       # GDS, LEF, netlists, SPEF, SDC and Liberty for each level
make handoff-check # the top's model against flat timing
```

Documents: `doc/spec.rst` (detector), `doc/interface.rst` (ports and
registers), `doc/plan.rst` (floorplan, clocks, budgets, power grid),
`doc/design_review.rst`, `doc/integration.rst`, `doc/model.rst`,
`tb/README.rst`. Runs and their records are in `runs/`.

## Release 1.0

Release 1.0 is the design of commit `dc9fd07`, whose RTL, constraints
and flow are those of `065b22a`; later commits add records and documents
only.

- `make signoff` from a clean clone of `dc9fd07` at eight threads: both
  levels `SIGNOFF PASS` with every figure matching `runs/signoff.csv`,
  and every own check passing (`runs/release.rst`).
- `signoff run signoff/NAME.toml --release` on the same layouts:
  `SIGNOFF PASS` at both levels (tile 28 checks, top 30 checks, each with
  its record check matching).
- `make ci` on a clean clone of `dc9fd07` with an empty `HOME`: 13 steps
  passed.
- Hand-off: `make handoff` builds the views, `doc/integration.rst` is the
  integration note.
