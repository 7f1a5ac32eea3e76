Release 1.3: make signoff from a clean clone
============================================

Release 1.3 is the design of commit ``8ac7d83``: the ``FRAME_ERR`` clear
in ``rtl/``, and the metal-only ECO of the run record Release 1.3
metal-only ECO on the 1.2 top, which the flow rebuilds from ``rtl/``
with ``eco/release-1.2-control.patch`` applied. The tile is the 1.2
tile. Later commits add records and documents only.

Record runs
-----------

The changed top's whole sign-off was recorded with ``--record`` on
eco-04, after the tile's sign-off on tile-26 had been repeated in the
same build folder, and the figures were committed in ``b3a1b2d``:

::

  SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The tile's recorded figures are those of release 1.2. The first whole
sign-off of the changed top, on eco-03, failed and is described in the
run record Release 1.3 metal-only ECO.

Release run (``8ac7d83``)
-------------------------

``make signoff SIGNOFF_OPTIONS=--release`` ran once, as one command, in a
fresh clone of ``8ac7d83`` with an empty build folder and the locked
files beside the clone, from 10:08 to 11:42 (94 minutes), at the pinned
eight threads. It rebuilt the tile and the 1.2 top from the RTL to GDS,
ran the metal-only ECO, the sign-off command with ``--release`` on the
tile and on the changed top, then the project's own checks, flat
timing, the six power runs and their ratios, the full-load IR check and
the hand-off checks with their bad inputs. ``make handoff`` then wrote
the 1.3 views in the same clone.

It exited 2, and the only failing step was the full-load IR check,
which is listed in ``signoff/pending``:

::

  FAIL  VDD   16.253 mV   2.322 %  (top at most 2 %: over; specification at most 3 %: within)  at u_tile_3 (399.354, 165.336)
  FAIL  VSS   15.014 mV   2.145 %  (top at most 2 %: over; specification at most 3 %: within)  at PHY_EDGE_ROW_401_Left_351 (0.054, 108.54)
  IR FULL LOAD FAIL

The final DEFs were byte for byte those of the record builds: tile-26
``d90f8f6a``, the rebuilt 1.2 top ``e6e1058b`` (top-56's) and eco-04
``fcd6dbd2``, so each level's record check compared every recorded
figure.

Verdicts
--------

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  frozen       15 of 15 items passed, 203 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS mlse_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  check_floorplan: PASS mlse_tile, PASS mlse_top (placed, final and changed top)
  scan_shift: PASS mlse_tile, 8 chains
  scan_shift: PASS mlse_top, 9 chains       (changed top)
  xcheck: PASS rtl, PASS changed synth
  vt_share: PASS final tile, changed top    (chip SLVT 9.1%)
  clock_gating: PASS final tile, changed top (chip 67568 of 68561 flops gated, 98.55%)
  FLAT TIMING PASS                          (worst setup 19.30 ps func SS, worst hold 8.11 ps func FF)
  POWER RATIOS PASS
  POWER TARGETS MET
  IR FULL LOAD FAIL                         (listed miss, above)
  MODEL CHECK PASS                          (slow, typical, fast)
  MODEL CHECK FAIL                          (skewed model and reset model, as they must)
  SPEF CHECK PASS                           (tile and changed top, 0.00 ps over 12 slacks each)
  SPEF CHECK FAIL                           (tile SPEF 10% high, as it must)
  60 passed                                 (tests of the own checks)

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - figure
     - value
   * - tile setup and hold (sign-off)
     - +19.3 ps (func SS), +8.1 ps (func FF)
   * - changed top setup and hold (sign-off)
     - +6.8 ps (func SS), +10.6 ps (func FF)
   * - frozen against the 1.2 top
     - 0 cells added, removed, resized or moved; 56 nets rerouted; V4 to
       M9, base layers, pins, outline, ports and clock tree unchanged
   * - port registers from the mean arrival, changed top
     - 24.0 ps at SS (limit 34 ps)
   * - clock slew
     - tile 31.2 ps, changed top 41.4 ps (limit 60 ps)
   * - static IR drop, sign-off
     - tile 0.30%, changed top 1.10% VDD and 1.35% VSS
   * - static IR drop at full load, own check
     - 2.32% VDD, 2.15% VSS (top 2%, specification 3%)
   * - mutants caught (sign-off)
     - changed top 27 of 30 and 18 of 20; tile 26 of 30 and 17 of 20 by
       the tile bench alone
   * - coverage, lines and branches
     - tile 100% and 94.7%; changed top 99.6% and 98.4%
   * - flat timing, changed top with eight tiles, worst over func and
       shift at SS, TT and FF
     - setup +19.30 ps (func SS, inside ``u_tile_1``), hold +8.11 ps
       (func FF)
   * - chip standard cells at full load, half / full, total / full with
       the SRAMs by their views, with every SRAM at 1.5 mW, idle / full
     - 233.126 mW, 56.79%, 56.50%, 59.47%, 3.44%
   * - flops behind clock gates, SLVT share of logic cells
     - chip 98.55% and 9.1%
   * - changed top's model against the layout, worst port
     - 1.12 ps (``scan_out[3]`` setup at slow), resets within 0.05 ps
   * - hand-off files against sign-off's worst slacks
     - 0.00 ps, tile and changed top

Not run
-------

- The whole sign-off of the rebuilt 1.2 top was not repeated; its final
  DEF equals the one signed off in release 1.2.
- CI (``.ci/run``) was rehearsed with an empty HOME on a clean clone of
  ``0769410``, which adds documents to ``8ac7d83``: 16 of 18 steps
  passed in 30.5 minutes, and ``equiv-mlse_tile`` and ``equiv-mlse_top``
  failed at once with ``No rule to make target``. Their prerequisite on
  the base copy of the RTL was escaped once too often. ``make signoff``
  does not run these targets, so the release run above stands. Commit
  ``b68f995`` mends them; both then proved ``EQUIVALENT`` in the same
  clone, and CI was rehearsed again on the head of that day (the README,
  section Status).
