Releases
========

Each release is a commit whose flow rebuilds the signed-off layouts. Later
commits on a release add records and documents only. Every figure below
names the run that made it, as a run record (by its title, shortened where
clear) or as the sign-off report of a level.

Release 1.0
-----------

Release 1.0 is the design of commit ``dc9fd07``. Its RTL, constraints and
flow are those of commit ``065b22a``, which built the tile layout tile-21
and the top layout top-35. Both levels are signed off with ``SIGNOFF PASS``
in runs recorded with ``--record`` on those layouts (the run records Tile
sign-off and Top sign-off). The layouts that the flow of commit ``77da974``
rebuilt byte for byte passed again on this machine, the tile with 28 checks
and the top with 30.

- ``make signoff`` from a clean clone of ``dc9fd07`` at eight threads gave
  ``SIGNOFF PASS`` at both levels with every figure matching the sign-off
  record, and every own check passed (the run record Release run: make
  signoff from a clean checkout).
- ``signoff run signoff/NAME.toml --release`` on the same layouts gave
  ``SIGNOFF PASS`` at both levels, the tile with 28 checks and the top with
  30, each with its record check matching.
- ``make ci`` on a clean clone of ``dc9fd07`` with an empty ``HOME`` passed
  its 13 steps.
- ``make handoff`` built the views, and the integration notes went with
  them.
- A later ``make signoff`` from a clean clone of ``4987adb`` on another
  machine passed every sign-off and check and then exited 1, because pytest
  was not installed. ``make prerequisites`` now stops such a run at the
  start (the run record Prerequisites check).

Closed by release 1.0
~~~~~~~~~~~~~~~~~~~~~

- Specification, interface, reference model, test cases and design
  review (15 rows, the last for the tile's stage clock gates).
- RTL of both levels, benches bit-exact, mutants and coverage above their
  bars, the chunk queue's worst case and operand isolation checked by
  directed runs.
- Both levels routed to GDS and signed off. The top's IR drop was closed
  by writing the tile's supply straps as segments in its abstract (the run
  record Top static IR drop), the half-load ratio by a clock gate for each
  ring stage of the tile (Power ratios after the stage clock gates), and
  the top's hold repair cut from 6,865 to 4,971 buffers by balancing the
  SRAM clock pins (Hold repair at the top).
- The sorter's pair array is coded so that the sign-off RTL reader and
  synthesis name its bits alike, and the rtl check pairs every register.
- Hand-off views and the check of the top's timing model against flat
  timing, and the integration notes for the chip's top-level owner.

RTL freeze was declared at commit ``6ff9329``. The one RTL change before
release 1.0, commit ``91e6d4d``, answers the power-ratio report (stage
clock gates) and the sign-off rtl report (the sorter's array). Its review
is row 15 of the design review.

.. list-table::
   :header-rows: 1
   :widths: 22 20 34 24

   * - target
     - specification
     - measured
     - run
   * - decided symbols per 1000 cycles
     - at least 6400
     - 6400
     - bench ``test=workload``, both sign-off runs
   * - tile sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks
     - Tile sign-off (tile-21 layout)
   * - tile clock, 680 ps
     - setup and hold met
     - +19.4 ps setup (SS), +8.0 ps hold (FF)
     - tile sign-off
   * - top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - Top sign-off (top-35 layout)
   * - top clock, 680 ps
     - setup and hold met
     - +18.8 ps setup (SS), +10.7 ps hold (FF)
     - top sign-off
   * - port registers from the mean clock arrival
     - at most 5% of the period (34 ps)
     - 20.5 ps (SS)
     - top sign-off, clocks
   * - flat timing, top with eight tiles
     - met in every mode and corner
     - +19.36 ps setup (func SS), +8.01 ps hold (func FF)
     - ``make flat-timing``, Release run
   * - tile utilization
     - 68%
     - 68.2%
     - tile-21
   * - top utilization
     - 62%
     - 61.8% after the tree, 62.9% routed
     - top-35
   * - outline
     - 2:1, wider east-west
     - 434.646 x 217.350 um (94,470 um2, goal 94,471)
     - top-35, goals check
   * - channels between tiles
     - at most 12 um
     - 2 um in rows, 6.21 um central channel
     - floorplan check
   * - keep-out, 25 x 25 um
     - no cells, no routing below M5
     - held
     - floorplan check
   * - static IR drop, tile
     - at most 1%
     - 0.30% VDD, 0.35% VSS
     - tile sign-off
   * - static IR drop, top
     - at most 2%
     - 1.16% VDD, 1.32% VSS
     - top sign-off, Top static IR drop
   * - SLVT share of cells
     - at most 25%
     - tile 9.2%, top 6.7%, chip 8.7% of logic cells
     - ``check-vt``, Release run
   * - flops behind clock gates
     - at least 92%
     - tile 99.93%, top 92.03%, chip 97.45%
     - ``check-gating``, Release run
   * - idle power / full load
     - at most 15%
     - 8.51%
     - Power ratios after the stage clock gates
   * - half load / full load, standard cells
     - at most 60%
     - 59.33%
     - Power ratios after the stage clock gates
   * - half load / full load, total
     - at most 60%
     - 58.95% (61.52% with the IR analysis's fixed SRAM power, not judged)
     - Power ratios after the stage clock gates
   * - operand isolation
     - multipliers held for an invalid slot or candidate
     - checked in every cycle by ``make bench-isolation``
     - Operand isolation in the branch unit
   * - chunk queue worst case
     - 20 entries
     - reached (tile 7), fails with 19
     - ``make bench-queue``
   * - mutants caught
     - 85% and 70%
     - top 27 of 30 and 17 of 20, tile 29 of 30 and 18 of 20
     - Mutant campaigns (the tile campaign repeated with the chunk latency
       check, and the tile's whole sign-off in the release 1.1 run)
   * - coverage, lines and branches
     - 90%
     - top 99.6% and 98.4%, tile 100% and 94.7%
     - sign-off coverage check
   * - placed cells
     - about 334,000
     - 8 x 34,200 + 68,013 = 341,613
     - tile-21, top-35

Release 1.1
-----------

Release 1.1 is the design of commit ``b64fd40``. It changes only the
control port's decode. An access outside the register map (0x01C to
0x7FC) gets the two-cycle ERROR response, where 1.0 answered OKAY and read
zero (the interface specification, section Control port). Software that
relied on reading zero there must change.

The change was made as a functional ECO on the routed top-35. The RTL and
bench patches stood in ``eco/`` and left ``rtl/`` and ``tb/`` as frozen
for 1.0 (design review, row 16). ``make eco-layout`` applied them to a
copy of the sources, synthesized the copy with the 1.0 settings, and
patched the changed cones into top-35's routed database as
``build/mlse_top_eco``. The tile, the SRAMs, the pins and the clock tree
stayed in place, and ``make flow`` still rebuilt the 1.0 databases byte
for byte. The changed top (layout eco-02) had its own design file and
sign-off configuration, and ``make handoff`` built its views with the
tile's as release 1.1 (``make handoff-1.0`` built those of 1.0).

- ``make signoff THREADS=8`` from a clean clone of ``b64fd40`` gave
  ``SIGNOFF PASS`` for the tile (28 checks), the 1.0 top (30) and the
  changed top (31), each record check matching. Floorplan, scan shift
  (9 chains), four-state, gating, SLVT, flat timing, power ratios, the
  model checks with the reset ports, the SPEF check and the checks' bad
  inputs passed, in 145 minutes, exit 0 (the run record Release 1.1: make
  signoff from a clean clone).
- ``signoff run signoff/mlse_top_eco.toml --release`` on the same changed
  top gave ``SIGNOFF PASS`` with 31 checks (the run record Changed top
  sign-off, section Release bars).
- ``make handoff`` in the same clone built the views of the tile and the
  changed top, and every constraint comparison passed.
- ``make ci`` on a clean clone of ``b64fd40`` with an empty ``HOME``
  passed its 16 steps in 30 minutes. CI then included the ECO's layout
  stage (``eco-gate``) and the changed top's equivalence.

Figures that the ECO left unchanged (utilization, outline, channels,
keep-out, operand isolation, chunk queue, coverage) are those of 1.0 above.

.. list-table::
   :header-rows: 1
   :widths: 22 20 34 24

   * - target
     - specification
     - measured
     - run
   * - changed top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks, frozen layout and ECO goals met, 31 with
       ``--release``
     - Changed top sign-off, Release 1.1 run
   * - changed top clock, 680 ps
     - setup and hold met
     - +18.7 ps setup (SS), +10.6 ps hold (FF)
     - changed top sign-off
   * - port registers from the mean clock arrival
     - at most 34 ps
     - 20.5 ps (SS)
     - changed top sign-off
   * - ECO size
     - cone bounds of 44 added, 13 removed, 126 nets
     - 44 added, 13 removed, 0 resized, 0 moved, 100 nets rerouted
     - changed top sign-off, Release 1.1 decode ECO on top-35
   * - unmapped addresses
     - ERROR in two cycles, no effect
     - ``+test=unmapped`` passes, and fails on the 1.0 RTL
     - Release 1.1 bench
   * - static IR drop, changed top
     - at most 2%
     - 1.32% worst rail
     - changed top sign-off
   * - flops behind clock gates, SLVT share
     - at least 92%, at most 25%
     - changed top 92.03% and 6.7%, chip 97.45% and 8.7%
     - ``make eco-checks`` on eco-02, Release 1.1 run
   * - flat timing, changed top with eight tiles
     - met in every mode and corner
     - +19.36 ps setup (func SS), +8.01 ps hold (func FF)
     - ``make eco-flat-timing``, Release 1.1 run
   * - power ratios, changed top
     - idle at most 15%, half load at most 60%
     - 8.51%, 59.33% (cells), 58.95% (total)
     - ``make eco-power-ratios``, Release 1.1 run
   * - power at TT, workload run
     - none
     - tile 20.5 mW, changed top with its tiles 216.9 mW
     - changed top sign-off
   * - mutants caught, changed top
     - 85% and 70%
     - 27 of 30 and 18 of 20
     - changed top sign-off, Release 1.1 run
   * - hand-off files against sign-off's worst slacks
     - no limit, project target 1 ps
     - 0.00 ps, tile and changed top, 12 slacks each
     - ``make handoff-spef-check``, Release 1.1 run
   * - changed top's model against flat timing
     - no limit, project tolerance 5 ps
     - 0.83 ps, reset ports 0.02 ps
     - ``make handoff-check-1.1``, Release 1.1 run
   * - changed top equal to the patched RTL
     - proof
     - equivalent
     - ``make equiv-mlse_top_eco``

The worst slacks of the changed top from its sign-off run in the clean
``make signoff`` of ``b64fd40``, equal to those of eco-01, are these. The
hand-off files gave the same slacks within 0.00 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +18.73 ps
     - +23.19 ps
   * - func
     - TT
     - +100.04 ps
     - +20.77 ps
   * - func
     - FF
     - +139.97 ps
     - +10.62 ps
   * - shift
     - SS
     - +353.81 ps
     - +23.19 ps
   * - shift
     - TT
     - +468.98 ps
     - +20.77 ps
   * - shift
     - FF
     - +528.35 ps
     - +10.62 ps

The changed top's views were written into ``build/handoff/mlse_top_eco``
with their module and files still named ``mlse_top``, beside the tile's
views of 1.0. The model check of the changed top ran in
``build/handoff/check-1.1``.

.. image:: images/mlse_top_eco_final.png
   :alt: Changed top after the decode ECO, routed

The picture was written by ``flow/picture.tcl`` in ``make eco-layout`` of
the clean run.

Closed by release 1.1
~~~~~~~~~~~~~~~~~~~~~

- The RTL and bench patches, the bench test ``+test=unmapped`` (fails on
  the 1.0 RTL, passes on the patched copy), the ECO stage on the released
  top (44 cells added, 13 removed), its whole sign-off, the changed top's
  equivalence to the patched RTL and its own checks.
- Hand-off views for 1.1 and 1.0, and the check of each top's timing model
  against flat timing, reset ports included (the run record Hand-off views
  and the top's timing model).
- The hand-off SPEF is sign-off's own extraction for each corner. The
  hand-off netlist, SPEF, SDC and Liberty time to sign-off's worst setup
  and hold slack within 1 ps at every mode and corner, 0.00 ps at the
  tile, the 1.0 top and the changed top, and a SPEF 10% high fails (the
  run record Hand-off parasitics and constraints from sign-off).
- The tile bench catches the root gate's inverted clock by its exact chunk
  latency (the run record Mutant campaigns). The tile's whole sign-off in
  the release 1.1 run caught 29 of 30 and 18 of 20 with it.

Left open by release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

The open items of 1.1 are listed in the README, because 1.1 is the
current release. Two more are noted here, because they concern the ECO.

- The ECO's random simulation only separates changed from restructured
  endpoints. The proof is the equivalence checks.
- The own checks of the 1.0 top (scan, four-state, gating, SLVT, flat
  timing, power ratios) were run in release 1.0's record and not in the
  release 1.1 run, which checked the changed top.

Release 1.2
-----------

Release 1.2 is the design of commit ``cc1c9b3``, and its clean ``make
signoff`` is the run record Release 1.2.
It carries the 1.1 function in the RTL, with the decode change made there
and no longer by an ECO, and both levels are laid out again from the RTL.
The changes against 1.1 are:

- Up to 64 register bits behind one inferred clock gate at both levels,
  explicit clock gates for the feeders' slot state, search and
  ``SLOT_EN`` copy, and a top clock tree with larger leaf clusters and
  paired gates (the run record Power recovery for release 1.2, and the
  implementation plan, section Clock gating).
- Spare-cell groups in both levels, placed and fixed before placement
  (the run record Spare cells in both levels, and the implementation
  plan, section Spare cells).
- Port registers late on the routed top move up their tree by one
  buffer, and the top's ECO stage aims setup repair 10 ps above zero.
- The feeders' per-slot counts are packed arrays, which the sign-off rtl
  check reads as registers (an unpacked array written from eight gated
  clocks was read as a memory that it could not map).
- The 1.1 patches, the changed top's design file and sign-off
  configuration have left head. The ECO stage and the cone script stay
  for the next change.

Targets and results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tile figures come from tile-26 and top figures from top-56, which ``make flow`` of commit ``cc1c9b3`` builds byte for byte. Sign-off figures come from the record runs (committed in ``76ee6da``) and were repeated by the ``--release`` runs of the clean ``make signoff`` of ``cc1c9b3`` (the run record Release 1.2), which also made the figures that name it.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - decided symbols per 1000 cycles
     - at least 6400
     - 6400
     - bench ``test=workload``, top sign-off
   * - tile sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - tile-26, the run record Release 1.2
   * - tile clock, 680 ps
     - setup and hold met
     - +19.3 ps setup (SS), +8.1 ps hold (FF)
     - tile-26 sign-off
   * - top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - top-56, the run record Release 1.2
   * - top clock, 680 ps
     - setup and hold met
     - +7.1 ps setup (SS), +10.6 ps hold (FF)
     - top-56 sign-off
   * - port registers from the mean clock arrival
     - at most 5% of the period (34 ps)
     - 23.9 ps (SS)
     - top-56 sign-off
   * - clock slew
     - at most 60 ps
     - tile 31.2 ps, top 41.4 ps
     - tile-26 and top-56 sign-off
   * - flat timing, top with eight tiles
     - met in every mode and corner
     - +19.30 ps setup (func SS), +8.11 ps hold (func FF)
     - ``make flat-timing``, the run record Release 1.2
   * - tile and top utilization
     - 68% and 62%
     - 66.6% and 61.8%
     - tile-26 sign-off, top-56 floorplan check
   * - outline
     - 2:1, wider east-west
     - 434.646 x 217.350 um
     - top-56 sign-off
   * - static IR drop
     - tile at most 1%, top at most 2%
     - tile 0.30% VDD and VSS, top 1.10% VDD and 1.35% VSS
     - tile-26 and top-56 sign-off
   * - SLVT share of logic cells
     - at most 25%
     - tile 10.4%, top 4.4%, chip 9.1%
     - ``make checks``, the run record Release 1.2
   * - flops behind clock gates
     - at least 92%
     - tile 99.93%, top 95.53%, chip 98.55%
     - ``make checks``, the run record Release 1.2
   * - idle / full load, standard cells
     - at most 15%
     - 3.44%
     - ``make power-ratios``, the run record Power recovery for release 1.2
   * - half / full load, standard cells
     - at most 57% (1.2 target)
     - 56.79%
     - ``make power-ratios``
   * - half / full load, total with the SRAMs by their views
     - at most 57% (1.2 target)
     - 56.50%
     - ``make power-ratios``
   * - half / full load, total with every SRAM at 1.5 mW
     - at most 60% (1.2 target)
     - 59.47%
     - ``make power-ratios`` in the release run
   * - full-load standard-cell power, chip
     - at most 97% of 1.1 (249.875 mW)
     - 233.125 mW (90.5%)
     - ``make power-ratios``
   * - spare cells
     - about 1% of each level's cells
     - tile 24 groups (312 cells), top 61 groups (793 cells)
     - floorplan check, the run record Spare cells in both levels
   * - unmapped addresses
     - ERROR in two cycles, no effect
     - ``+test=unmapped`` passes
     - bench, both sign-offs
   * - mutants caught
     - 85% and 70%
     - top 26 of 30 and 18 of 20, tile 29 of 30 and 18 of 20
     - top-56 and tile-26 sign-off
   * - coverage, lines and branches
     - 90%
     - top 99.6% and 98.4%, tile 100% and 94.7%
     - top-56 and tile-26 sign-off
   * - hand-off files against sign-off's worst slacks
     - project target 1 ps
     - 0.00 ps, tile and top, 12 slacks each
     - ``make handoff-spef-check``, the run record Release 1.2
   * - top's model against flat timing
     - project tolerance 5 ps
     - within 1.18 ps (out_data[13] setup at SS), resets within 0.05 ps
     - ``make handoff-check``, the run record Release 1.2

Closed and left open by release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed by release 1.2:

- The 1.1 function in the RTL (the decode change), and the bench's
  ``+test=unmapped`` run at both levels.
- Power recovery: every 1.2 power target met on the final layouts, by
  gate granularity, feeder clock gates and the top's tree structure
  (the run record Power recovery for release 1.2).
- Spare cells in both levels, fixed and tied (the run record Spare cells in both levels).
- Both levels laid out again from the RTL and signed off, recorded with
  ``--record`` and passed with ``--release``, with every own check passing
  in one clean ``make signoff`` (the run record Release 1.2).
- Hand-off views of 1.2 (Integration notes).

Left open by release 1.2 (nothing was in the sign-off pending list):

- Hold buffers rose with the gated subtrees: 2,539 in the tile (1,915
  before) and 9,255 at the top (4,141 before). They draw 0.55 mW at
  the top at full load. Three changes to the tree did not bring them
  down (the run record Power recovery for release 1.2).
- The power margins are thin: 0.21 points under the standard-cell
  target and 0.53 under the one with the fixed SRAM power.
- The top's setup margin at sign-off is 7.1 ps, on the input ports. The
  top's ECO stage aims setup repair 10 ps above zero, because the
  layout's extraction reads the port paths 5 to 7 ps better than
  sign-off.
- Mutants that the locked bench does not catch: at the top 4 of 30
  (among them the tile model's start write and two reorder-queue data
  bits) and 2 of 20 control mutants (among them a feeder slot's
  ``active`` flag stuck at 1 in its present-sample select). The bench is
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
  their views (Integration notes, section Power).
- Crosstalk is not analysed. The SRAM views are typical only, so timing
  and power figures that rest on them are estimates.
- The SPEF check compares the worst slack of each mode and corner, not
  every path.
- The cone script of the ECO stage (``scripts/eco_cones.py``) has no test
  on head, and the ECO stage has no bench, layout gate, equivalence or
  own-check targets of its own. A next change made by ECO needs them.
- Experiment layouts of this release whose settings were not committed
  left only their outcome (the run table, the run record Power recovery for release 1.2).

Release 1.3
-----------

Release 1.3 is the design of commit ``8ac7d83``. It adds one
function to release 1.2: a write to ``FRAME_ERR`` (0x014) clears the
framing-error count (the interface document, Control port). ``rtl/`` holds
the 1.3 function. The top's change is a metal-only ECO on the routed
1.2 top, which the flow rebuilds from ``rtl/`` with
``eco/release-1.2-control.patch`` applied: 34 pins move onto logic built
from 28 spare cells, and only M1 to M4 and their vias change
(the run record Release 1.3 metal-only ECO). The tile is the 1.2 tile, unchanged. The tile
(tile-26) and the changed top (eco-04) are signed off with
``SIGNOFF PASS``, the top with the frozen check against the 1.2 top, and
passed again with ``--release`` in one clean ``make signoff`` of the
release commit, which rebuilt every layout byte for byte
(the run record Release 1.3). Every own check of that run passes but one,
a listed miss, so the run exits 2: the top's static IR drop at
full-load power is 2.32% on VDD and 2.15% on VSS, over the top's 2%
and within the specification's 3% (``signoff/pending``). CI (``.ci/run``,
the test command ``make ci``) passed all 18 steps in 28 minutes on a
clean clone of ``d443c97`` with an empty HOME; the commits after
``8ac7d83`` mend the equivalence targets of CI, which the release run does
not use, and add records and documents (the run record Release 1.3).

Targets and results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tile figures come from tile-26 and top figures from eco-04, which
``make flow`` of commit ``8ac7d83`` builds. Sign-off figures of the top come
from its record run on eco-04 (committed in ``b3a1b2d``), and the tile's
from the 1.2 record of tile-26, both repeated by the ``--release`` runs of
the clean ``make signoff`` of ``8ac7d83`` (the run record Release 1.3), which
also made the figures that name it.

.. list-table:: Targets and results of release 1.3
   :header-rows: 1
   :widths: 24 22 32 22

   * - target
     - specification
     - measured
     - run
   * - decided symbols per 1000 cycles
     - at least 6400
     - 6400
     - bench ``test=workload``, top sign-off
   * - FRAME_ERR cleared by a write, the clear winning over a framing error
     - interface, Control port
     - ``frameclear`` passes (49 clears, 23 with an error in their cycle); probe in ``bench-frameclear``
     - top sign-off on eco-04, CI
   * - changed top frozen against the 1.2 top
     - no cell added, removed, resized or moved; V4 and above unchanged
     - 0, 0, 0, 0 cells; 56 nets rerouted; masks V4 to M9 equal
     - eco-04 sign-off (frozen)
   * - tile sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - tile-26, the run record Release 1.3
   * - top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - eco-04, the run record Release 1.3
   * - tile clock, 680 ps
     - setup and hold met
     - +19.3 ps setup (SS), +8.1 ps hold (FF)
     - tile-26 sign-off
   * - top clock, 680 ps
     - setup and hold met
     - +6.8 ps setup (SS), +10.6 ps hold (FF)
     - eco-04 sign-off
   * - paths through the patch
     - met
     - +17.5 ps setup (SS), +95.7 ps hold (FF)
     - eco-04, the layout's extraction
   * - port registers from the mean clock arrival
     - at most 5% of the period (34 ps)
     - 24.0 ps (SS)
     - eco-04 sign-off
   * - clock slew
     - at most 60 ps
     - tile 31.2 ps, top 41.4 ps
     - tile-26 and eco-04 sign-off
   * - flat timing, top with eight tiles
     - met in every mode and corner
     - +19.30 ps setup (func SS), +8.11 ps hold (func FF)
     - ``make eco-flat-timing``, the run record Release 1.3
   * - tile and top utilization
     - 68% and 62%
     - 66.6% and 61.8%
     - tile-26 sign-off, eco-04 floorplan check
   * - outline
     - 2:1, wider east-west
     - 434.646 x 217.350 um
     - eco-04 sign-off
   * - static IR drop, sign-off
     - tile at most 1%, top at most 2%
     - tile 0.30%, top 1.10% VDD and 1.35% VSS
     - tile-26 and eco-04 sign-off
   * - static IR drop at full-load power
     - top 2%, specification 3% per rail
     - 2.32% VDD, 2.15% VSS: over 2%, within 3% (listed miss)
     - ``make eco-ir-full-load`` on eco-04
   * - SLVT share of logic cells
     - at most 25%
     - tile 10.4%, top 4.4%, chip 9.1%
     - ``make eco-checks``, the run record Release 1.3
   * - flops behind clock gates
     - at least 92%
     - tile 99.93%, top 95.53%, chip 98.55%
     - ``make eco-checks``, the run record Release 1.3
   * - idle / full load, standard cells
     - at most 15%
     - 3.44%
     - ``make eco-power-ratios``
   * - half / full load, standard cells
     - at most 57% (1.2 target)
     - 56.79%
     - ``make eco-power-ratios``
   * - half / full load, total with the SRAMs by their views
     - at most 57% (1.2 target)
     - 56.50%
     - ``make eco-power-ratios``
   * - half / full load, total with every SRAM at 1.5 mW
     - at most 60% (1.2 target)
     - 59.47%
     - ``make eco-power-ratios``
   * - full-load standard-cell power, chip
     - at most 97% of 1.1 (249.875 mW)
     - 233.126 mW
     - ``make eco-power-ratios``
   * - spare cells left
     - 
     - top 765 of 793 (28 used), tile 312 of 312
     - eco-04 floorplan check
   * - unmapped addresses
     - ERROR in two cycles, no effect
     - ``unmapped`` and ``unmapped_all`` (all 505 words, SEQ beats, behind waiting accesses) pass
     - top bench, CI ``bench-more``
   * - mutants caught
     - 85% and 70%
     - top 27 of 30 and 18 of 20, tile 26 of 30 and 17 of 20 by the tile bench alone
     - eco-04 and tile-26 sign-off
   * - coverage, lines and branches
     - 90%
     - top 99.6% and 98.4%, tile 100% and 94.7%
     - eco-04 and tile-26 sign-off
   * - hand-off files against sign-off's worst slacks
     - project target 1 ps
     - 0.00 ps, tile and top, 12 slacks each
     - ``make handoff-spef-check``, the run record Release 1.3
   * - top's model against flat timing
     - project tolerance 5 ps
     - within 1.12 ps (``scan_out[3]`` setup at SS), resets within 0.05 ps
     - ``make handoff-check``, the run record Release 1.3

Closed and left open by release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed by release 1.3:

- The FRAME_ERR clear in the interface, the RTL and the bench, reviewed
  before the RTL (the design review, rows 29 to 44), and made on
  the routed 1.2 top in metal alone, on spare cells, signed off with the
  frozen check (the run record Release 1.3 metal-only ECO).
- Mutants: the top's survivor in the reorder queue's stamp bit is killed
  by ``bankmeet``, and the tile's root clock gate with an inverted clock by
  ``ringphase`` in the top bench. The others have a written argument that
  they cannot change an output (the run record Mutant campaigns).
- Unmapped addresses: ``unmapped_all`` covers all 505 words, read and
  written, SEQ beats, and accesses behind a waiting one.
- The full-load IR check (``make eco-ir-full-load``), with tests on bad
  inputs. Its result is a listed miss, below.
- The ECO scripts have tests (``tests/test_eco.py``), and CI runs the
  changed top's layout gate, a gate-level ``frameclear`` run on the routed
  netlists and its equivalence with ``rtl/``.
- Each new row of ``runs/runs.csv`` names the commit that rebuilds it.

Left open by release 1.3:

- The top's static IR drop at full-load power (251.1 mW) is 2.32% on VDD
  and 2.15% on VSS, over the top's 2% and within the specification's 3%
  (``signoff/pending``). The same analysis fed sign-off's own power reads
  1.64% and 1.71%, where sign-off's ir check reads 1.10% and 1.35%; the
  cause of that gap is not found. A metal-only release cannot change the
  grid.
- The sign-off bench takes at most twelve runs, so the second seeds of
  ``gaps``, ``resets`` and ``setchange`` and ``unmapped_all`` run in the CI step
  ``bench-more`` and take no part in the mutant and coverage runs.
- Mutant survivors with an argument, not a test: at the top the tile
  model's start write (2), a cross-sum bit and a reorder stamp bit
  stuck at 1, and a feeder slot's ``active`` flag stuck at 1; in the tile
  the start write (3), an intensity bit, a saturation constant and a
  field register bit (the run record Mutant campaigns).
- The patch is found by random simulation and proved only by the
  equivalence checks: the first sign-off of the ECO failed on a reset
  input that only simulated alike (the run record Release 1.3 metal-only ECO).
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

Release 1.4 rebuilds both levels from ``rtl/``, so head no longer
builds the 1.2 top, the ECO or the changed top; they are built from
commit ``8ac7d83`` with that commit's README.

Release 1.4
-----------

Release 1.4 is the design of commit ``dc99490``. It rebuilds both levels
from ``rtl/``, which holds the 1.3 function, so the metal-only change of
1.3 is in the base layouts. The function, the constraints, the outline,
the pins and the port sides are those of 1.3. Hold buffers fell from
2,539 to 780 in the tile and from 9,255 to 2,823 at the top, at their
cause (the run record Hold repair at its cause), and sign-off's IR check
counts each tile at its full-load power. The tile (tile-33) and the top
(top-63) are signed off with ``SIGNOFF PASS``, and passed again with
``--release`` in one clean ``make signoff`` of the release commit, which
rebuilt both layouts byte for byte and passed every own check with
``signoff/pending`` empty (the run record Release 1.4). CI passed all 16
steps in 25 minutes on a clean clone of ``772f221`` with an empty
``HOME``. Head builds release 1.5; 1.4 builds from ``dc99490`` with that
commit's README.

Figures come from tile-33 and top-63 and from the clean ``make signoff``
of ``dc99490`` unless a row names another run.

.. list-table:: Release 1.4 targets and results
   :header-rows: 1
   :widths: 24 24 32 20

   * - target
     - specification or release goal
     - measured
     - run
   * - decided symbols per 1000 cycles
     - at least 6400
     - 6400
     - bench ``test=workload``, top sign-off
   * - FRAME_ERR cleared by a write, the clear winning over a framing error
     - interface, Control port
     - 49 clears, 23 with an error in their cycle; also on the routed netlists
     - top sign-off; CI ``bench-frameclear``, ``gatesim-frameclear``
   * - tile sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks with ``--release``
     - tile-33
   * - top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks with ``--release``
     - top-63
   * - hold buffers, tile
     - at most half of 1.3's 2,539 (1,269)
     - 780 (0.27 mW at full load)
     - ``make check-hold-mlse_tile``, tile-33
   * - hold buffers, top
     - at most half of 1.3's 9,255 (4,627)
     - 2,823 (0.45 mW at full load)
     - ``make check-hold-mlse_top``, top-63
   * - tile clock, 680 ps
     - setup no worse than 1.3's +19.3 ps, hold met
     - +24.4 ps setup (SS), +4.3 ps hold (FF)
     - tile-33 sign-off
   * - top clock, 680 ps
     - setup no worse than 1.3's +6.8 ps, hold met
     - +7.5 ps setup (SS), +6.2 ps hold (FF)
     - top-63 sign-off
   * - port registers from the mean clock arrival
     - at most 5% of the period (34 ps)
     - top 32.0 ps, tile 8.3 ps (SS)
     - top-63 and tile-33 sign-off
   * - clock slew
     - at most 60 ps
     - tile 31.1 ps, top 40.9 ps
     - tile-33 and top-63 sign-off
   * - flat timing, top with eight tiles
     - met in every mode and corner
     - +18.97 ps setup (func SS), +6.18 ps hold (func FF)
     - ``make flat-timing``
   * - tile and top utilization
     - 68% and 62%
     - 64.3% and 59.1%
     - tile-33 sign-off, top-63 floorplan check
   * - outline and pins
     - unchanged from 1.3
     - 434.646 x 217.350 um; 199 of 199 signal pins as in 1.3
     - ``make top-final-check``, top-63
   * - static IR drop, sign-off
     - tile at most 1%, top at most 2%
     - tile 0.29%, top 1.20% VDD and 1.61% VSS with each tile at its full-load 28 mW
     - tile-33 and top-63 sign-off
   * - static IR drop, tile and top added
     - specification 3% per rail
     - VDD 2.81%, VSS 2.54% (the top by the layout tool's solver 2.37% and 2.11%, the tile 0.44% and 0.43% at 28 mW)
     - ``make ir-full-load``
   * - tile power in sign-off's IR check
     - at least the tile's full-load run
     - 28 mW against 26.73 mW
     - ``make tile-power-check``
   * - SLVT share of logic cells
     - at most 25%
     - tile 11.0%, top 5.3%, chip 9.8%
     - ``make checks``
   * - flops behind clock gates
     - at least 92%
     - tile 99.93%, top 95.53%, chip 98.55%
     - ``make checks``
   * - idle / full load, standard cells
     - at most 15%
     - 3.65%
     - ``make power-ratios``
   * - half / full load, standard cells
     - at most 57%
     - 56.93%
     - ``make power-ratios``
   * - half / full load, total with the SRAMs by their views
     - at most 57%
     - 56.62%
     - ``make power-ratios``
   * - half / full load, total with every SRAM at 1.5 mW
     - at most 60%
     - 59.65%
     - ``make power-ratios``
   * - full-load standard-cell power, chip
     - at most 1.3's 233.126 mW
     - 228.046 mW
     - ``make power-ratios``
   * - keep-out
     - no cell and no wiring below M5
     - 0 cells, 0 wiring shapes on M1 to M4 and V1 to V4
     - ``make top-final-check``, top-63
   * - spare cells left
     - 
     - tile 312 of 312, top 793 of 793
     - floorplan checks
   * - mutants caught
     - 85% and 70%
     - top 27 of 30 and 18 of 20, tile 29 of 30 and 18 of 20 (26 and 17 by the tile bench alone)
     - top-63 and tile-33 sign-off
   * - coverage, lines and branches
     - 90%
     - top 99.6% and 98.4%, tile 100% and 94.7%
     - top-63 and tile-33 sign-off
   * - hand-off files against sign-off's worst slacks
     - project target 1 ps
     - 0.00 ps, tile and top, 12 slacks each
     - ``make handoff-spef-check``
   * - top's model against flat timing
     - project tolerance 5 ps
     - within 0.94 ps (``hrdata[31]`` setup at SS), resets within 0.07 ps
     - ``make handoff-check``

Closed by release 1.4
~~~~~~~~~~~~~~~~~~~~~

- Hold repair at its cause. The hold-repaired paths of tile-26 and
  eco-04 were sorted by class; scan shift held 71% of the buffers. Scan
  chains now run by clock gate, global routing no longer repairs hold on
  its late clock estimate, and the top's tree stage repairs only misses.
  Tile 2,539 to 780, top 9,255 to 2,823, with setup and full-load power
  within their targets (the run record Hold repair at its cause, trial layouts tile-27
  to tile-33 and top-57 to top-63 in the run table).
- Both levels rebuilt from ``rtl/`` with the 1.3 function, and the top's
  pins kept where 1.3 had them (checked by ``make top-final-check``).
- Sign-off's IR check judges the full-load case: each tile counts at
  28 mW, which replaces its own run's power, and ``make tile-power-check``
  fails if that falls below the full-load run. The cause of the gap
  between the own analysis and sign-off's is found: the solvers' model
  of a tile's current. The own check is now a chip-level check of the
  tile's and the top's drops added against the specification's 3%
  (the run record Top IR). ``signoff/pending`` is empty.
- The keep-out is checked for wiring and supply shapes below M5 as well.
- Design review rows 45 to 56 on the hold repair, scan and power grid
  (Design review).

Open after release 1.4
~~~~~~~~~~~~~~~~~~~~~~

- Hold at sign-off is thinner than in 1.3: tile +4.3 ps (+8.1 before),
  top +6.2 ps (+10.6). The top's setup slack is +7.5 ps, on ``out_ready``
  to the reorder's skid buffer, and its port registers stand within
  32.0 ps of the mean arrival against 34 ps.
- Hold buffers that are left: the tile's register-exchange history (447,
  the derate on the unshared clock path between stage gates); at the top
  the paths from the tile outputs (747 buffers with some 48 ps to spare,
  added by the setup repair's own hold pass on global routes), the SRAM
  pins (827) and the ports (the run record Hold repair at its cause).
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
  so four runs stay in CI's ``bench-more``; mutant survivors with written
  arguments (the run record Mutants); crosstalk is not analysed; the SRAM
  views are typical only; the SPEF check compares worst slacks only.

Release 1.5
-----------

Release 1.5 is the design of commit ``cfa0fbc``. It lays the 1.4
function out again at 625 ps (tile-37, top-76) with ``out_ready``
registered at its pin, and signs both levels off on the same layouts at
625 ps with the 1.60 GHz grade's limits and at 680 ps with the
specification's. Figures are from the clean ``make signoff
SIGNOFF_OPTIONS=--release`` of that commit, which exited 0 with
``signoff/pending`` empty (the run record Release 1.5).

.. list-table::
   :header-rows: 1

   * - target
     - 1.60 GHz
     - 1.47 GHz
   * - sign-off, tile and top
     - PASS, 28 and 30 checks
     - PASS, 28 and 30 checks
   * - setup / hold, tile
     - +21.5 / +6.4 ps
     - +47.2 / +6.4 ps
   * - setup / hold, top
     - +19.3 / +3.2 ps
     - +74.3 / +3.2 ps
   * - flat timing
     - +19.34 / +5.70 ps
     - +74.34 / +5.70 ps
   * - port registers from the mean
     - 17.1 ps
     - 17.1 ps
   * - clock slew, tile / top
     - 26.0 / 45.1 ps
     - same
   * - hold buffers, tile / top
     - 746 / 2,756
     - same layout
   * - SLVT share, tile / top / chip
     - 19.0% / 9.4% / 17.0%
     - same layout
   * - gated flops
     - 98.52%
     - same layout
   * - full-load standard-cell power
     - 257.160 mW
     - 236.971 mW
   * - idle / full; half / full (cells, total, SRAMs at 1.5 mW)
     - 3.69%; 56.79%, 56.48%, 59.20%
     - not judged
   * - static IR, sign-off: tile; top VDD, VSS
     - 0.39%; 1.19%, 1.42%
     - 0.36%; 1.12%, 1.29%
   * - static IR, chip (own check)
     - 2.33% / 2.11%
     - 2.14% / 1.92%
   * - utilization, tile / top
     - 66.5% / 60.6%
     - same layout

Open after release 1.5
~~~~~~~~~~~~~~~~~~~~~~

- The flow repaired the stream inputs' hold at a minimum input delay of
  +10 ps, which eases hold, so the released +3.2 ps on ``out_ready`` is
  what the layout left and not a guard. Framing errors on beats held
  behind a first beat that waits for a set change were counted after the
  reload. Release 1.6 mends both.
- Flat timing does not judge the top's port registers against the
  chip's own mean (design review row 77).
- The tile's 1.47 GHz full-load power (27.80 mW) stands close to the
  28 mW counted for it.
