# Changzhi-MLSE

Changzhi-MLSE is a block-parallel M-algorithm sequence detector for PAM4,
placed after the feed-forward equalizer of a four-lane 200G receiver DSP.
Eight identical tiles (`mlse_tile`) each keep the best M = 3 paths of ten
interleaved windows in a ten-stage recursion ring. The top (`mlse_top`)
splits the input stream into 160-symbol windows, feeds the tiles from
eight sample buffers, puts the decisions back in order through three
register files and holds the channel model behind an AHB-Lite port. It is
built in ASAP7 at SS (0.63 V, 100 C) in two speed grades of one layout,
1.60 GHz (625 ps) and 1.47 GHz (680 ps), with 322,704 placed cells
(eight tiles of 32,352 and a top of 63,888).

![Routed top-78 of release 1.6, 434.6 x 217.4 um, written by flow/picture.tcl](doc/images/mlse_top_1_6_final.png)

## Status

Release 1.6 is commit `078d9d7` (later commits add records and documents
only). It keeps tile-37 and lays the top out again as top-78, with
framing errors counted as the input port takes their beats and the
flow's hold guard on the stream inputs turned the right way round.
Both levels are signed off on the same layouts at 625 ps with the
grade's limits and at 680 ps with the specification's. Figures below are
from the clean `make signoff SIGNOFF_OPTIONS=--release` of that commit,
which exited 0 with `signoff/pending` empty, after which `make handoff`
built the 1.6 views (`runs/release-1.6.rst`), unless the run column
names another; the layout runs are in `runs/stream-ports.rst`. The
tiles' lock check ran apart (`--only lock`), as the record says. CI
passed 23 steps in 35 minutes on a clean clone of `078d9d7` with an
empty HOME.

## Targets (release 1.6)

| target | limit | 1.60 GHz | 1.47 GHz | run |
|---|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | PASS, 27 checks (`--release`) and lock | PASS, 27 checks (`--release`) and lock | tile-37 |
| sign-off, top | SIGNOFF PASS | PASS, 30 checks (`--release`) | PASS, 30 checks (`--release`) | top-78 |
| setup / hold, tile | met | +21.5 / +6.4 ps | +47.2 / +6.4 ps | tile sign-off |
| setup / hold, top | met | +8.3 / +11.6 ps | +63.3 / +11.6 ps | top sign-off |
| flat timing, top with eight tiles | met | +21.50 / +9.35 ps | +76.50 / +9.35 ps | `make flat-timing` |
| stream inputs' hold at FF | met, 10 ps flow guard | at least 21.8 ps | same layout | `make port-slack-mlse_top` |
| port registers from the mean | 5% of the period | 15.7 of 31.25 ps | 15.7 of 34 ps | top sign-off |
| decided symbols per 1000 cycles | at least 6400 | 6400 | 6400 | top sign-off |
| clock slew | at most 60 ps | tile 26.0, top 48.2 ps | same | sign-off |
| hold buffers, tile / top | at most 1,269 / 4,627 | 746 / 3,239 (1.5: 746 / 2,756) | same layout | `make check-hold-LEVEL` |
| SLVT share, tile / top / chip | at most 25% | 19.0% / 12.5% / 17.7% | same layout | `make checks` |
| gated flops, chip | at least 92% | 98.52% | same layout | `make checks` |
| full-load standard-cell power, chip | 260.6 / 239.4 mW | 257.398 mW | 237.194 mW | `make power-ratios` |
| idle / full, cells | at most 15% | 3.72% | 3.74% (not judged) | `make power-ratios` |
| half / full: cells, total, SRAMs at 1.5 mW | 57%, 57%, 60% | 56.74%, 56.43%, 59.15% | 56.86%, 56.57%, 59.49% (not judged) | `make power-ratios` |
| tile power in the top's IR check | at least the tile's full-load run | 31 mW, run 30.17 mW | 28 mW, run 27.80 mW | `make tile-power-check` |
| static IR, sign-off: tile; top VDD, VSS | 1%; 2% | 0.39%; 1.20%, 1.58% | 0.36%; 1.12%, 1.44% | sign-off |
| static IR, chip (own check) | 3% per rail | 2.33% / 2.30% at 257.398 mW | 2.14% / 2.09% at 237.194 mW | `make ir-full-load` |
| utilization, tile / top | 68% / 62% | 66.5% / 60.1% | same layout | floorplan check |
| outline, pins, keep-out | as 1.4 | 434.646 x 217.350 um; 199 of 199 pins; 0 shapes | same layout | `make top-final-check` |
| mutants, tile / top | 85%, 70% control | 29/30, 18/20 / 27/30, 18/20 | same draws | sign-off |

## Closed and open

Closed in release 1.6:

- Framing errors are counted as the input port takes their beats, also
  behind a first beat held for a set change, so a `FRAME_ERR` clear
  written during the reload clears them (`make bench-frameheld`, in CI).
- The flow repairs the stream inputs' hold with 10 ps of margin (minimum
  input delay -10 ps, where 1.5's +10 ps eased the check), met on top-78
  with at least 21.8 ps at FF on sign-off's extraction.
- The interface specification states the `STATUS` fields, unlisted bits,
  ERROR without wait states, `in_ready` for a beat due as a first beat,
  free reorder slots and the reset edge; the integration notes give the
  first access after `hresetn` and the scan ports' 30% budget.
- The metal-only ECO scripts of 1.3 and their tests (`make eco-test`)
  stay in the tree, outside the build and CI, and run at `8ac7d83`.

Open or noted:

- Input setup is thinner: `in_data` +9.1 ps at 625 ps on sign-off's
  extraction (1.5: +44.1 ps), paid for the hold guard's buffers.
- The directed run does not sweep the `FRAME_ERR` clear across the error
  beats, so a count up to some 50 cycles late would pass it; its M = 6
  runs were made outside CI.
- Flat timing does not judge the top's port registers against the
  chip's own mean (review row 77). The tile's 27.80 mW at 1.47 GHz
  stands close to the 28 mW counted for it.
- CI checks the grade's configurations for lock, design and early only.
- From earlier releases: scan chain ends anywhere in the die; the tile
  rtl check leaves 519 registers to random runs; four bench runs in
  `bench-more`; mutant survivors argued in `runs/mutants.rst`; no
  crosstalk analysis; typical-only SRAM views; the SPEF check compares
  worst slacks; neither IR solver is checked against a reference.

## How each release is built

From a clean clone at the release commit, with the locked files beside
it, by that commit's README: 1.0 `dc9fd07`, 1.1 `b64fd40`, 1.2 `cc1c9b3`,
1.3 `8ac7d83`, 1.4 `dc99490`, 1.5 `cfa0fbc` and 1.6 `078d9d7` as
`runs/release*.rst` say; head by the commands below. Earlier targets
are in `doc/releases.rst`.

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
