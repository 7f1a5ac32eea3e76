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

Release 1.0 is signed off: `SIGNOFF PASS` for `mlse_tile` (tile-21) and
for `mlse_top` (top-35, with tile-21 inside), in runs recorded with
`--record` on the layouts built from commit `065b22a`, and again on this
machine on the layouts that the flow of commit `77da974` rebuilt byte for
byte (tile 28 checks, top 30).

Release 1.1 is signed off: the design of commit `b64fd40`. It changes
the control port's decode: an access outside the register map (0x01C to
0x7FC) now gets the two-cycle ERROR response, where 1.0 answered OKAY.
The change is a functional ECO on the 1.0 top's routed database (`eco/`,
`flow/mlse_top/decode_eco.tcl`, `runs/eco-decode.rst`); the tile does not
change. The changed top has its own sign-off configuration
(`signoff/mlse_top_eco.toml`): `SIGNOFF PASS` with `--record` (30
checks) and with `--release` (31 checks) on the changed top eco-02, and
`make signoff` from a clean clone of `b64fd40` gave `SIGNOFF PASS` at
the tile, the 1.0 top and the changed top with every own check passing
(`runs/release-1.1.rst`).

## Targets and results

Release 1.0 figures come from the layouts built from commit `065b22a`
(flow inputs unchanged since, and rebuilt byte for byte by commit
`77da974`). Release 1.1 figures come from the changed top that the ECO stage of
commit `4a713c5` built on that layout (eco-02), which commit `b64fd40`
rebuilds byte for byte (`runs/release-1.1.rst`). Each names the run that made it:
rows of `runs/runs.csv`, records in `runs/`, or the sign-off report of a
level.

| target | specification | measured | release | run |
|---|---|---|---|---|
| decided symbols per 1000 cycles | at least 6400 | 6400 | 1.0 | bench `test=workload`, both sign-off runs |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | 1.0 | `runs/signoff-mlse_tile.rst` |
| tile clock, 680 ps | setup and hold met | +19.4 ps setup (SS), +8.0 ps hold (FF) | 1.0 | tile sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 1.0 | `runs/signoff-mlse_top.rst` |
| top clock, 680 ps | setup and hold met | +18.8 ps setup (SS), +10.7 ps hold (FF) | 1.0 | top sign-off |
| port registers from the mean clock arrival | at most 5% of the period (34 ps) | 20.5 ps (SS) | 1.0 | top sign-off, clocks |
| flat timing, top with eight tiles | met in every mode and corner | +19.36 ps setup (func SS), +8.01 ps hold (func FF) | 1.0 | `make flat-timing`, `runs/release.rst` |
| tile utilization | 68% | 68.2% | 1.0 | tile-21 |
| top utilization | 62% | 61.8% after the tree, 62.9% routed | 1.0 | top-35 |
| outline | 2:1, wider east-west | 434.646 x 217.350 um (94,470 um2, goal 94,471) | 1.0 | top-35, goals check |
| channels between tiles | at most 12 um | 2 um in rows, 6.21 um central channel | 1.0 | floorplan check |
| keep-out, 25 x 25 um | no cells, no routing below M5 | held | 1.0 | floorplan check |
| static IR drop, tile | at most 1% | 0.30% VDD, 0.35% VSS | 1.0 | tile sign-off |
| static IR drop, top | at most 2% | 1.16% VDD, 1.32% VSS | 1.0 | top sign-off, `runs/top-ir.rst` |
| SLVT share of cells | at most 25% | tile 9.2%, top 6.7%, chip 8.7% of logic cells | 1.0 | `check-vt`, `runs/release.rst` |
| flops behind clock gates | at least 92% | tile 99.93%, top 92.03%, chip 97.45% | 1.0 | `check-gating`, `runs/release.rst` |
| idle power / full load | at most 15% | 8.51% | 1.0 | `runs/power-ratios.rst` |
| half load / full load, standard cells | at most 60% | 59.33% | 1.0 | `runs/power-ratios.rst` |
| half load / full load, total | at most 60% | 58.95% (61.52% with the IR analysis's fixed SRAM power, not judged) | 1.0 | `runs/power-ratios.rst` |
| operand isolation | multipliers held for an invalid slot or candidate | checked in every cycle by `make bench-isolation` | 1.0 | `runs/operand-isolation.rst` |
| chunk queue worst case | 20 entries | reached (tile 7), fails with 19 | 1.0 | `make bench-queue` |
| mutants caught | 85% and 70% | top 27 of 30 and 17 of 20, tile 29 of 30 and 18 of 20 | 1.0 | `runs/mutants.rst` (tile campaign repeated with the chunk latency check; the tile's whole sign-off in `runs/release-1.1.rst`) |
| coverage, lines and branches | 90% | top 99.6% and 98.4%, tile 100% and 94.7% | 1.0 | sign-off coverage check |
| placed cells | about 334,000 | 8 x 34,200 + 68,013 = 341,613 | 1.0 | tile-21, top-35 |
| changed top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, frozen table and ECO goals met; 31 with `--release` | 1.1 | `runs/signoff-mlse_top_eco.rst`, `runs/release-1.1.rst` |
| changed top clock, 680 ps | setup and hold met | +18.7 ps setup (SS), +10.6 ps hold (FF) | 1.1 | changed top sign-off |
| ECO size | cone bounds: 44 added, 13 removed, 126 nets | 44 added, 13 removed, 0 resized, 0 moved, 100 nets rerouted | 1.1 | changed top sign-off, `runs/eco-decode.rst` |
| unmapped addresses | ERROR in two cycles, no effect | `+test=unmapped` passes; fails on the 1.0 RTL | 1.1 | `runs/eco-bench.rst` |
| static IR drop, changed top | at most 2% | 1.32% worst rail | 1.1 | changed top sign-off |
| flops behind clock gates, SLVT share | at least 92%, at most 25% | changed top 92.03% and 6.7%, chip 97.45% and 8.7% | 1.1 | `make eco-checks` on eco-02, `runs/release-1.1.rst` |
| flat timing, changed top with eight tiles | met in every mode and corner | +19.36 ps setup (func SS), +8.01 ps hold (func FF) | 1.1 | `make eco-flat-timing`, `runs/release-1.1.rst` |
| power ratios, changed top | idle at most 15%, half load at most 60% | 8.51%, 59.33% (cells), 58.95% (total) | 1.1 | `make eco-power-ratios`, `runs/release-1.1.rst` |
| mutants caught, changed top | 85% and 70% | 27 of 30 and 18 of 20 | 1.1 | changed top sign-off, `runs/release-1.1.rst` |
| hand-off files against sign-off's worst slacks | no limit; release 1.1 target 1 ps | 0.00 ps, tile and changed top, 12 slacks each | 1.1 | `make handoff-spef-check`, `runs/release-1.1.rst` |
| changed top's model against flat timing | no limit; project tolerance 5 ps | 0.83 ps, reset ports 0.02 ps | 1.1 | `make handoff-check-1.1`, `runs/release-1.1.rst` |
| changed top equal to the patched RTL | proof | equivalent | 1.1 | `make equiv-mlse_top_eco` |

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
- Hand-off views (`make handoff` for release 1.1, `make handoff-1.0`) and
  the check of the top's timing model against flat timing, reset ports
  included (`make handoff-check`, `make handoff-check-1.1`,
  `runs/handoff-model-check.rst`).
- The hand-off SPEF is sign-off's own extraction for each corner, and the
  hand-off netlist, SPEF, SDC and Liberty time to sign-off's worst setup
  and hold slack within 1 ps at every mode and corner (0.00 ps at the
  tile, the 1.0 top and the changed top; a SPEF 10% high fails;
  `make handoff-spef-check`, `runs/handoff-spef.rst`).
- Integration notes for the chip's top-level owner (`doc/integration.rst`).
- Release 1.1's decode change: the RTL and bench patches in `eco/`, the
  bench test `+test=unmapped` (fails on the 1.0 RTL, passes on the
  patched copy, `runs/eco-bench.rst`), the ECO stage on the released top
  (44 cells added, 13 removed, `runs/eco-decode.rst`), its whole
  sign-off (`SIGNOFF PASS`, `runs/signoff-mlse_top_eco.rst`), the changed
  top's equivalence to the patched RTL (`make equiv-mlse_top_eco`) and
  its own checks (`make eco-checks`).
- `make prerequisites` lists every missing program, Python module and kit
  folder before `make signoff` starts (`runs/prerequisites.rst`).
- The tile bench catches the root gate's inverted clock by its exact chunk
  latency (`runs/mutants.rst`); the tile's whole sign-off in the release
  1.1 run caught 29 of 30 and 18 of 20 with it.
- Release 1.1: `--release` on the changed top and a clean `make signoff`
  of `b64fd40`, all `SIGNOFF PASS` and every own check passing
  (`runs/release-1.1.rst`).

Open or noted (nothing is in `signoff/pending`):

- The total half-load ratio counts the SRAMs by their views' power. The
  sign-off power figure adds the 1.5 mW per SRAM that the requirements
  give for the IR analysis at every load; with it counted as fixed power
  the ratio is 61.52%. That allowance is taken as belonging to the IR
  analysis alone.
- The sign-off rtl check leaves 523 of 17,683 compare points (the branch
  unit's metric and multiplier registers and the model's start state) to
  20,000 random cycles, not a full proof. The equivalence check of the
  routed netlist against the synthesized one is a full proof.
- The tile's latency check counts only through the tile bench, an extra
  bench that does not count at a release; counting the top bench alone
  the tile campaign stays at 28 of 30 and 18 of 20 (`runs/mutants.rst`).
- The unmapped-address test covers 20 of the 505 unmapped words, no SEQ
  transfers and no unmapped access behind another slave's wait states.
  The ECO's random simulation only separates changed from restructured
  endpoints; the proof is the equivalence checks.
- Crosstalk is not analysed. The SRAM views are typical only, so timing
  and power figures that rest on them are estimates.
- The SPEF check compares the worst slack of each mode and corner, not
  every path; the hand-off Liberty of the kit's sequential cells are
  sign-off's copies without the clock gates' `when` conditions, whose
  effect in the shift mode was not traced (`runs/handoff-spef.rst`).

RTL freeze was declared at commit `6ff9329`. The one RTL change since,
commit `91e6d4d`, answers the power-ratio report (stage clock gates) and
the sign-off rtl report (the sorter's array), with its review in the
design review, row 15. Release 1.1's decode change leaves `rtl/` as
frozen and stands as a patch in `eco/`, reviewed in row 16.

`make ci` ran on a clean clone of commit `b64fd40` with an empty `HOME`:
16 steps passed, none failed, in 30 minutes. CI includes the ECO's
layout stage (`eco-gate`) and the changed top's equivalence.

## Use

The tools are named in `tools/README.rst`, which says which tool runs each
step and gives their versions. The sign-off command `signoff` is needed
as well.

Install the Python packages and check the rest before a first run:

```
python3 -m pip install numpy pytest
"$PYTHON_EXE" -c "import klayout.db" || "$PYTHON_EXE" -m pip install klayout==0.30.12
make prerequisites # lists anything still missing, and fails
```

The flow needs GNU Make 4.3 or later, the tools in `tools/README.rst`,
OpenROAD (`openroad` and `sta`) with `FLOW_HOME` set to the
OpenROAD-flow-scripts flow folder, and the sign-off command `signoff`.

```
make ci            # the test command: model tests, sign-off bench and mutants,
                   # directed runs, flow to GDS, gates, equivalence, early sign-off
make flow          # both levels to GDS, the tile's views, floorplan checks
make signoff       # 1.0 flow, the 1.1 ECO, sign-off of the tile, the 1.0 top
                   # and the changed top, own checks, flat timing and power
                   # on the changed top, hand-off checks of both releases
make eco-layout    # the 1.1 ECO on the 1.0 top: build/mlse_top_eco
make eco-checks    # own checks on the changed top
make handoff       # release 1.1: GDS, LEF, netlists, SPEF, SDC and Liberty
                   # of the changed top and the tile, with the SPEF check
make handoff-1.0   # the same views of release 1.0
make handoff-check-1.1 # the changed top's model against flat timing
make handoff-check # the 1.0 top's model against flat timing
```

Documents: `doc/spec.rst` (detector), `doc/interface.rst` (ports and
registers), `doc/plan.rst` (floorplan, clocks, budgets, power grid, spare cells),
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
- A later `make signoff` from a clean clone of `4987adb` on another
  machine passed every sign-off and check and then exited 1, because
  pytest was not installed. `make prerequisites` now stops such a run at
  the start.

## Release 1.1

Release 1.1 is the design of commit `b64fd40`; later commits add records
and documents only. It changes only the control port's decode, as a
functional ECO on the 1.0 top; the tile and the frozen RTL and
constraints are those of 1.0, and `make flow` still rebuilds the 1.0
databases byte for byte, so 1.0 is still built by `make flow` (its views
by `make handoff-1.0`).
`make eco-layout` applies `eco/` to a copy of the sources, synthesizes
it with the 1.0 settings and patches the 1.0 top's routed database into
`build/mlse_top_eco`. `make handoff` builds the changed top's views as
release 1.1.

- `make signoff THREADS=8` from a clean clone of `b64fd40`, with the
  locked files beside it: `SIGNOFF PASS` for the tile (28 checks), the
  1.0 top (30) and the changed top (31), each record check matching, and
  floorplan, scan shift (9 chains), four-state, gating, SLVT, flat timing,
  power ratios, model checks with the reset ports, the SPEF check and the
  checks' bad inputs passing, in 145 minutes, exit 0
  (`runs/release-1.1.rst`).
- `signoff run signoff/mlse_top_eco.toml --release` on the same changed
  top: `SIGNOFF PASS`, 31 checks (`runs/signoff-mlse_top_eco.rst`).
- `make handoff` in the same clone: the views of the tile and the
  changed top, every constraint comparison passing.
- The change for software: see `doc/interface.rst` (Control port) and
  `doc/integration.rst`.

![Changed top after the decode ECO, routed](doc/images/mlse_top_eco_final.png)

The picture is written by `flow/picture.tcl` in `make eco-layout`
(`build/mlse_top_eco/final.png`, copied here from the clean run).
