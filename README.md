# Changzhi-MLSE

Changzhi-MLSE is a block-parallel M-algorithm sequence detector for PAM4,
placed after the feed-forward equalizer of a four-lane 200G receiver DSP.
Eight identical tiles (`mlse_tile`) each keep the best M = 3 paths of ten
interleaved windows in a ten-stage recursion ring. The top (`mlse_top`)
splits the input stream into 160-symbol windows, feeds the tiles from
eight sample buffers, puts the decisions back in order through three
register files and holds the channel model behind an AHB-Lite port. It is
built in ASAP7 at SS (0.63 V, 100 C) in two speed grades of one layout,
1.60 GHz (625 ps) and 1.47 GHz (680 ps), with 323,076 placed cells
(eight tiles of 32,352 and a top of 64,260).

![Routed top-76 of release 1.5, 434.6 x 217.4 um, written by flow/picture.tcl](doc/images/mlse_top_1_5_final.png)

## Status

Release 1.5 is commit `cfa0fbc` (later commits add records and documents
only). It lays the 1.4 function out again at 625 ps, tile-37 and top-76,
with `out_ready` registered at its pin, and signs both levels off on the
same layouts at 625 ps with the grade's limits and at 680 ps with the
specification's. Figures below are from the clean `make signoff
SIGNOFF_OPTIONS=--release` of that commit, which exited 0 with
`signoff/pending` empty, after which `make handoff` built the 1.5 views
(`runs/release-1.5.rst`), unless the run column names another; fixes and
trials are in
`runs/speed-grade.rst`. CI passed 22 steps in 38 minutes on a clean
clone of `292af4e` with an empty HOME.

## Targets (release 1.5)

| target | limit | 1.60 GHz | 1.47 GHz | run |
|---|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | PASS, 28 checks (`--release`) | PASS, 28 checks (`--release`) | tile-37 |
| sign-off, top | SIGNOFF PASS | PASS, 30 checks (`--release`) | PASS, 30 checks (`--release`) | top-76 |
| setup / hold, tile | met | +21.5 / +6.4 ps | +47.2 / +6.4 ps | tile sign-off |
| setup / hold, top | met | +19.3 / +3.2 ps | +74.3 / +3.2 ps | top sign-off |
| flat timing, top with eight tiles | met | +19.34 / +5.70 ps | +74.34 / +5.70 ps | `make flat-timing` |
| port registers from the mean | 5% of the period | 17.1 of 31.25 ps | 17.1 of 34 ps | top sign-off |
| decided symbols per 1000 cycles | at least 6400 | 6400 | 6400 | top sign-off |
| clock slew | at most 60 ps | tile 26.0, top 45.1 ps | same | sign-off |
| hold buffers, tile / top | at most 1,269 / 4,627 | 746 / 2,756 (1.4: 780 / 2,823) | same layout | `make check-hold-LEVEL` |
| SLVT share, tile / top / chip | at most 25% | 19.0% / 9.4% / 17.0% | same layout | `make checks` |
| gated flops, chip | at least 92% | 98.52% | same layout | `make checks` |
| full-load standard-cell power, chip | 260.6 / 239.4 mW | 257.160 mW | 236.971 mW | `make power-ratios` |
| idle / full, cells | at most 15% | 3.69% | 3.72% (not judged) | `make power-ratios` |
| half / full: cells, total, SRAMs at 1.5 mW | 57%, 57%, 60% | 56.79%, 56.48%, 59.20% | 56.91%, 56.62%, 59.54% (not judged) | `make power-ratios` |
| tile power in the top's IR check | at least the tile's full-load run | 31 mW, run 30.17 mW | 28 mW, run 27.80 mW | `make tile-power-check` |
| static IR, sign-off: tile; top VDD, VSS | 1%; 2% | 0.39%; 1.19%, 1.42% | 0.36%; 1.12%, 1.29% | sign-off |
| static IR, chip (own check) | 3% per rail | 2.33% / 2.11% at 257.160 mW | 2.14% / 1.92% at 236.971 mW | `make ir-full-load` |
| utilization, tile / top | 68% / 62% | 66.5% / 60.6% | same layout | floorplan check |
| outline, pins, keep-out | as 1.4 | 434.646 x 217.350 um; 199 of 199 pins; 0 shapes | same layout | `make top-final-check` |
| mutants, tile / top | 85%, 70% control | 29/30, 18/20 / 27/30, 18/20 | same draws | sign-off |

## Closed and open

Closed in release 1.5:

- The 1.60 GHz grade: both levels `SIGNOFF PASS` at 625 ps and at 680 ps
  on one layout each, flat timing met at both periods. `out_ready` is
  registered at its pin and the output queue's registers are held in
  pairs picked after the registers, so every pin keeps 1.4's value in
  every cycle (lockstep run against 1.4's reorder); the flow's timer,
  port reference and stream-input margin are set as sign-off and the
  flat chip read them; the top's grid has edge straps (`doc/plan.rst`,
  Speed grade and Power grid).
- Design review rows 57 to 79 (`doc/design_review.rst`); handshake
  benches in mid-traffic and around each reset (`make bench-handshake`).
- The two 1.4 records that disagreed with the run table are mended.

Open or noted:

- Thin: top hold +3.2 ps (`out_ready` at SS), the tile's 1.47 GHz
  full-load power against the 28 mW counted for it (table).
- Flat timing does not judge the top's port registers against the
  chip's own mean, 11 ps later than the top's (review row 77).
- CI checks the grade's configurations for lock, design and early only.
- From earlier releases: scan chain ends anywhere in the die; 1.3's ECO
  scripts without make rules; the tile rtl check leaves 519 registers to
  random runs; four bench runs in `bench-more`; mutant survivors argued
  in `runs/mutants.rst`; no crosstalk analysis; typical-only SRAM views;
  the SPEF check compares worst slacks; neither IR solver is checked
  against a reference.

## How each release is built

From a clean clone at the release commit, with the locked files beside
it, by that commit's README: 1.0 `dc9fd07`, 1.1 `b64fd40`, 1.2 `cc1c9b3`,
1.3 `8ac7d83`, 1.4 `dc99490` and 1.5 `cfa0fbc` as `runs/release*.rst`
say; head by the commands below. Earlier targets are in `doc/releases.rst`.

Tools: `tools/README.rst` names the synthesis, layout, simulation and
equivalence tools and their versions. The flow also needs GNU Make 4.3,
OpenROAD (`openroad`, `sta`) with `FLOW_HOME` at the OpenROAD-flow-scripts
flow folder, and the sign-off command `signoff`.

```
python3 -m pip install numpy pytest
"$PYTHON_EXE" -c "import klayout.db" || "$PYTHON_EXE" -m pip install klayout==0.30.12
make prerequisites # lists anything missing, and fails
make ci            # the test command
make flow          # both levels to GDS at 625 ps, views and checks
make signoff       # flow, the four sign-offs (tile, top; 680 and 625 ps), own
                   # checks, flat timing, power, IR and hold checks per grade
make handoff       # GDS, LEF, netlists, SPEF, Liberty, an SDC per grade
```

Thread counts are pinned (`THREADS := 8`). `make signoff
SIGNOFF_OPTIONS=--release` applies the release bars. Documents are in
`doc/`, run records in `runs/`, one row a layout in `runs/runs.csv`.
