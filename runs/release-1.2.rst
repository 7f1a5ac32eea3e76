Release 1.2: make signoff from a clean clone
============================================

Release 1.2 is the design of commit ``cc1c9b3``: the 1.1 function in
the RTL, the power recovery (the run record Power recovery for release
1.2) and the spare cells (the run record Spare cells in both levels),
both levels laid out again from the RTL. Later commits add records and
documents only.

Record runs
-----------

The whole sign-off of each level was recorded with ``--record`` on the
release layouts, in one build folder, the tile (tile-26) first and then
the top (top-56), and the figures were committed in ``76ee6da``:

::

  SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's first record run in that folder failed only ``levels``,
because the tile's report it read was older than the feeder change of
``94837b7``, which is among the tile run's inputs. The tile's run was
repeated and then the top's.

First clean run (``76ee6da``)
-----------------------------

``make signoff SIGNOFF_OPTIONS=--release`` ran in a fresh clone of
``76ee6da`` with an empty build folder and the locked files beside it,
from 04:01 to 05:26 (85 minutes), at the pinned eight threads. Both
final DEFs equalled the recorded ones (tile ``d90f8f6a``, top
``e6e1058b``), both levels gave ``SIGNOFF PASS`` with the record check
comparing every figure, and every own check passed except flat timing,
whose six runs all ended in an error:

::

  func   SS     ERROR not found (see build/power/flat_timing/func_SS/sta.log)
  ...
  FLAT TIMING FAIL

The timer had met every slack (``FLAT setup 19.297``, ``FLAT hold
12.521`` at func SS), but the script's search for open drivers asked for
the net of each spare cell's open output, which has none, and the timer
answered with 5,566 ``'NULL' not found`` warnings, which the script
takes as a broken constraint. Commit ``cc1c9b3`` takes such a pin as an
open driver. It changes nothing else.

Release run (``cc1c9b3``)
-------------------------

``make signoff SIGNOFF_OPTIONS=--release`` ran once, as one command, in a
fresh clone of ``cc1c9b3`` with an empty build folder and the locked
files beside the clone, from 05:26 to 06:41 (76 minutes), at the pinned
eight threads. It exited 0. It rebuilt both levels from the RTL to GDS,
ran the sign-off command with ``--release`` on the tile and on the top,
then the project's own checks on both levels, flat timing, the six
power runs and their ratios, and the hand-off checks with their bad
inputs. ``make handoff`` then wrote the 1.2 views in the same clone.

The final DEFs were byte for byte those of the record runs (tile-26
``d90f8f6a``, top-56 ``e6e1058b``), so each level's record check
compared every recorded figure.

Verdicts
--------

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  check_floorplan: PASS mlse_tile
  check_floorplan: PASS mlse_top            (placed and final)
  scan_shift: PASS mlse_tile, 8 chains
  scan_shift: PASS mlse_top, 9 chains
  xcheck: PASS rtl
  xcheck: PASS synth
  vt_share: PASS final tile, final top      (chip SLVT 9.1%)
  clock_gating: PASS final tile, final top  (chip 67568 of 68561 flops gated, 98.55%)
  FLAT TIMING PASS                          (worst setup 19.30 ps func SS, worst hold 8.11 ps func FF)
  POWER RATIOS PASS
  POWER TARGETS MET
  MODEL CHECK PASS                          (slow, typical, fast)
  MODEL CHECK FAIL                          (skewed model and reset model, as they must)
  SPEF CHECK PASS                           (tile and top, 0.00 ps over 12 slacks each)
  SPEF CHECK FAIL                           (tile SPEF 10% high, 2.98 ps, as it must)
  49 passed                                 (tests of the own checks)

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - figure
     - value
   * - tile setup and hold (sign-off)
     - +19.3 ps (func SS), +8.1 ps (func FF)
   * - top setup and hold (sign-off)
     - +7.1 ps (func SS, ``in_data[45]`` to the splitter), +10.6 ps
       (func FF)
   * - port registers from the mean arrival, top
     - 23.9 ps at SS (limit 34 ps)
   * - clock slew
     - tile 31.2 ps, top 41.4 ps (limit 60 ps)
   * - static IR drop
     - tile 0.30%, top 1.10% VDD and 1.35% VSS
   * - mutants caught (sign-off)
     - tile 29 of 30 and 18 of 20; top 26 of 30 and 18 of 20
   * - coverage, lines and branches
     - tile 100% and 94.7%; top 99.6% and 98.4%
   * - flat timing, top with eight tiles, worst over func and shift at
       SS, TT and FF
     - setup +19.30 ps (func SS), hold +8.11 ps (func FF)
   * - chip standard cells at full load, half / full, total / full with
       the SRAMs by their views, with every SRAM at 1.5 mW, idle / full
     - 233.125 mW, 56.79%, 56.50%, 59.47%, 3.44%
   * - flops behind clock gates, SLVT share of logic cells
     - chip 98.55% and 9.1%
   * - top's model against the layout, worst port
     - 1.18 ps (``out_data[13]`` setup at slow), resets within 0.05 ps
   * - hand-off files against sign-off's worst slacks
     - 0.00 ps, tile and top

The power ratios are those of the run record Power recovery for release
1.2, but for the ratio with the fixed SRAM power, which reads 59.47%
here against 59.48% there. In this build the top's power runs read the
tile's sign-off power for the tile instances, which changes the top's
own total by 0.034 mW.

Not run
-------

- CI (``.ci/run``) was rehearsed on a clean clone of ``5322352`` with an
  empty HOME (13 steps, 26 minutes), not on ``cc1c9b3``. The commits
  between them change the flat-timing script and documents, neither of
  which CI runs.
- The sign-off runs of the tile and the top are not repeated for the
  hand-off views that ``make handoff`` wrote after the run. The views
  equal those that the same commands wrote from the record runs' build
  folder (the top's LEF and Liberty files have the same checksums).
