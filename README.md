# Changzhi-MLSE

Changzhi-MLSE is a block-parallel M-algorithm sequence detector for PAM4,
placed after the feed-forward equalizer of a four-lane 200G receiver DSP.
Eight identical detector tiles (`mlse_tile`) each keep the best M = 3 paths
of ten interleaved windows in a ten-stage recursion ring. The top
(`mlse_top`) splits the input stream into 160-symbol windows, feeds the
tiles from eight sample buffers, puts the decisions back in order through
a reorder memory of three register files, and holds the channel model
table behind an AHB-Lite port. It is built in ASAP7 for 1.47 GHz at SS
(0.63 V, 100 C), with 324,902 placed cells (eight tiles of 32,375
and a top of 65,902).

![Routed top of release 1.4, 434.6 x 217.4 um, written by flow/picture.tcl](doc/images/mlse_top_1_4_final.png)

## Status

The current release is 1.4, the design of commit `dc99490`. It rebuilds
both levels from `rtl/`, which holds the 1.3 function, so the metal-only
change of 1.3 is now in the base layouts. The function, the constraints,
the outline, the pins and the port sides are those of 1.3. Hold buffers
fell from 2,539 to 780 in the tile and from 9,255 to 2,823
at the top, at their cause: scan chains now run by clock gate, global
routing no longer repairs hold on its pessimistic clock estimate, and
the top's tree stage repairs only misses (`runs/hold-recovery.rst`).
Sign-off's IR check now counts each tile at its full-load power.
The tile (tile-33) and the top (top-63) are signed off with
`SIGNOFF PASS`, and passed again with `--release` in one clean
`make signoff` of the release commit, which rebuilt both layouts byte
for byte and passed every own check with `signoff/pending` empty
(`runs/release-1.4.rst`). CI (`.ci/run`, the test command `make ci`) passed all
16 steps in 25 minutes on a clean clone of `772f221` with an empty HOME,
and rebuilt both layouts byte for byte; the commits after it mend the
make rule of the hold buffer check, which CI does not run, and add
records and documents.

## Targets and results (release 1.4)

Figures come from tile-33 and top-63, which `make flow` of `dc99490`
builds, and from the clean `make signoff` of that commit
(`runs/release-1.4.rst`) unless a row names another run.

| target | specification or release goal | measured | run |
|---|---|---|---|
| decided symbols per 1000 cycles | at least 6400 | 6400 | bench `test=workload`, top sign-off |
| FRAME_ERR cleared by a write, the clear winning over a framing error | interface, Control port | 49 clears, 23 with an error in their cycle; also on the routed netlists | top sign-off; CI `bench-frameclear`, `gatesim-frameclear` |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks with `--release` | tile-33 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `--release` | top-63 |
| hold buffers, tile | at most half of 1.3's 2,539 (1,269) | 780 (0.27 mW at full load) | `make check-hold-mlse_tile`, tile-33 |
| hold buffers, top | at most half of 1.3's 9,255 (4,627) | 2,823 (0.45 mW at full load) | `make check-hold-mlse_top`, top-63 |
| tile clock, 680 ps | setup no worse than 1.3's +19.3 ps, hold met | +24.4 ps setup (SS), +4.3 ps hold (FF) | tile-33 sign-off |
| top clock, 680 ps | setup no worse than 1.3's +6.8 ps, hold met | +7.5 ps setup (SS), +6.2 ps hold (FF) | top-63 sign-off |
| port registers from the mean clock arrival | at most 5% of the period (34 ps) | top 32.0 ps, tile 8.3 ps (SS) | top-63 and tile-33 sign-off |
| clock slew | at most 60 ps | tile 31.1 ps, top 40.9 ps | tile-33 and top-63 sign-off |
| flat timing, top with eight tiles | met in every mode and corner | +18.97 ps setup (func SS), +6.18 ps hold (func FF) | `make flat-timing` |
| tile and top utilization | 68% and 62% | 64.3% and 59.1% | tile-33 sign-off, top-63 floorplan check |
| outline and pins | unchanged from 1.3 | 434.646 x 217.350 um; 199 of 199 signal pins as in 1.3 | `make top-final-check`, top-63 |
| static IR drop, sign-off | tile at most 1%, top at most 2% | tile 0.29%, top 1.20% VDD and 1.61% VSS with each tile at its full-load 28 mW | tile-33 and top-63 sign-off |
| static IR drop, tile and top added | specification 3% per rail | VDD 2.81%, VSS 2.54% (the top by the layout tool's solver 2.37% and 2.11%, the tile 0.44% and 0.43% at 28 mW) | `make ir-full-load` |
| tile power in sign-off's IR check | at least the tile's full-load run | 28 mW against 26.73 mW | `make tile-power-check` |
| SLVT share of logic cells | at most 25% | tile 11.0%, top 5.3%, chip 9.8% | `make checks` |
| flops behind clock gates | at least 92% | tile 99.93%, top 95.53%, chip 98.55% | `make checks` |
| idle / full load, standard cells | at most 15% | 3.65% | `make power-ratios` |
| half / full load, standard cells | at most 57% | 56.93% | `make power-ratios` |
| half / full load, total with the SRAMs by their views | at most 57% | 56.62% | `make power-ratios` |
| half / full load, total with every SRAM at 1.5 mW | at most 60% | 59.65% | `make power-ratios` |
| full-load standard-cell power, chip | at most 1.3's 233.126 mW | 228.046 mW | `make power-ratios` |
| keep-out | no cell and no wiring below M5 | 0 cells, 0 wiring shapes on M1 to M4 and V1 to V4 | `make top-final-check`, top-63 |
| spare cells left | | tile 312 of 312, top 793 of 793 | floorplan checks |
| mutants caught | 85% and 70% | top 27 of 30 and 18 of 20, tile 29 of 30 and 18 of 20 (26 and 17 by the tile bench alone) | top-63 and tile-33 sign-off |
| coverage, lines and branches | 90% | top 99.6% and 98.4%, tile 100% and 94.7% | top-63 and tile-33 sign-off |
| hand-off files against sign-off's worst slacks | project target 1 ps | 0.00 ps, tile and top, 12 slacks each | `make handoff-spef-check` |
| top's model against flat timing | project tolerance 5 ps | within 0.94 ps (`hrdata[31]` setup at SS), resets within 0.07 ps | `make handoff-check` |

## Closed and open

Closed in release 1.4:

- Hold repair at its cause. The hold-repaired paths of tile-26 and
  eco-04 were sorted by class; scan shift held 71% of the buffers. Scan
  chains now run by clock gate, global routing no longer repairs hold on
  its late clock estimate, and the top's tree stage repairs only misses.
  Tile 2,539 to 780, top 9,255 to 2,823, with setup and full-load power
  within their targets (`runs/hold-recovery.rst`, trial layouts tile-27
  to tile-33 and top-57 to top-63 in `runs/runs.csv`).
- Both levels rebuilt from `rtl/` with the 1.3 function, and the top's
  pins kept where 1.3 had them (`flow/mlse_top/pins.tcl`, checked by
  `make top-final-check`).
- Sign-off's IR check judges the full-load case: each tile counts at
  28 mW, which replaces its own run's power, and `make tile-power-check`
  fails if that falls below the full-load run. The cause of the gap
  between the own analysis and sign-off's is found: the solvers' model
  of a tile's current. The own check is now a chip-level check of the
  tile's and the top's drops added against the specification's 3%
  (`runs/top-ir.rst`). `signoff/pending` is empty.
- The keep-out is checked for wiring and supply shapes below M5 as well.
- Design review rows 45 to 56 on the hold repair, scan and power grid
  (`doc/design_review.rst`).

Open or noted:

- Hold at sign-off is thinner than in 1.3: tile +4.3 ps (+8.1 before),
  top +6.2 ps (+10.6). The top's setup slack is +7.5 ps, on `out_ready`
  to the reorder's skid buffer, and its port registers stand within
  32.0 ps of the mean arrival against 34 ps.
- Hold buffers that are left: the tile's register-exchange history (447,
  the derate on the unshared clock path between stage gates); at the top
  the paths from the tile outputs (747 buffers with some 48 ps to spare,
  added by the setup repair's own hold pass on global routes), the SRAM
  pins (827) and the ports (`runs/hold-recovery.rst`).
- The own IR solver reads the top alone at 2.37% on VDD and 2.11% on VSS, over the top's 2%,
  where sign-off's reads 1.20% and 1.61%; neither solver has been checked
  against a reference, and the tile's drop is scaled linearly to 28 mW,
  not analysed there.
- The design review of 1.4 came after the first trial layouts, before
  the release layouts. Trial figures of timing and power come from sign-off's
  timing and power groups, not whole sign-offs.
- The scan chains' first and last flops stand anywhere in the die.
- The metal-only ECO scripts of 1.3 stay with their tests, without make
  rules on head; 1.3 builds from its own commit.
- Sign-off's rtl check of the tile leaves 519 of 5,885 registers to
  random runs; CI's equivalence check proves the routed tile equal to
  its RTL in full.
- From earlier releases: the sign-off bench takes at most twelve runs,
  so four runs stay in CI's `bench-more`; mutant survivors with written
  arguments (`runs/mutants.rst`); crosstalk is not analysed; the SRAM
  views are typical only; the SPEF check compares worst slacks only.

## How each release is built

From a clean clone at the release commit, with the locked constraints,
testbench and limits beside it, by the commands of that commit's README:

- 1.0, `dc9fd07`: `make ci`, `make flow`, `make signoff`, `make handoff` (`runs/release.rst`).
- 1.1, `b64fd40`: `make signoff`, `make eco-layout`, `make eco-checks`, `make handoff` (`runs/release-1.1.rst`).
- 1.2, `cc1c9b3`: `make signoff SIGNOFF_OPTIONS=--release`, `make handoff` (`runs/release-1.2.rst`).
- 1.3, `8ac7d83`: `make signoff SIGNOFF_OPTIONS=--release`, `make handoff` (`runs/release-1.3.rst`).
- 1.4, `dc99490` and head: the commands below, with `make signoff SIGNOFF_OPTIONS=--release` (`runs/release-1.4.rst`).

Earlier releases' targets and open items are in `doc/releases.rst`.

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
make ci            # the test command: model and check-script tests, sign-off bench
                   # and mutants, directed runs, flow to GDS, gates, equivalence,
                   # early sign-off
make flow          # both levels to GDS, the tile's views, floorplan and pin checks
make signoff       # flow, sign-off of the tile and the top, own checks, flat timing,
                   # power runs and ratios, tile power and chip IR checks, hold
                   # buffer counts, hand-off checks
make handoff       # GDS, LEF, netlists, SPEF, SDC and Liberty of the tile and the
                   # top, with the SPEF check
make hold-classes-mlse_tile   # hold buffer chains by class (also mlse_top)
```

Thread counts are pinned (`THREADS := 8` in the Makefile), because the
layouts depend on them. `make signoff SIGNOFF_OPTIONS=--record` writes
each level's figures to `runs/signoff.csv`.

Documents: `doc/spec.rst` (detector), `doc/interface.rst` (ports and
registers), `doc/plan.rst` (floorplan, clocks, hold repair, budgets,
power grid, clock gating, scan, spare cells), `doc/design_review.rst`,
`doc/integration.rst`, `doc/releases.rst`, `doc/model.rst`,
`tb/README.rst`. Runs and their records are in `runs/`, with one row for
each layout in `runs/runs.csv`.
