Release 1.4: make signoff from a clean clone
============================================

Release 1.4 is the design of commit ``dc99490``: both levels laid out
again from ``rtl/``, which holds the 1.3 function, with the hold repair
of the run record Hold repair at its cause, the top's pins kept from
release 1.3, and sign-off's IR check at full-load power. The layouts
are tile-33 and top-63. Later commits add records and documents only.

Record runs
-----------

Each level's whole sign-off was recorded with ``--record``: the tile on
tile-33 (committed in ``74eedab``) and the top on top-63 (``b0b9bc5``),
in the same build folder, the tile's first. ``dc99490`` differs from
``b0b9bc5`` only in the make rule of the hold buffer check (below).

::

  SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

First release run (``b0b9bc5``)
-------------------------------

A first clean ``make signoff SIGNOFF_OPTIONS=--release`` of ``b0b9bc5``
ran from 14:41 to 15:58 (77 minutes) and exited 0, but make printed
"Nothing to be done" for ``check-hold-mlse_tile`` and
``check-hold-mlse_top``: the targets were declared ``.PHONY``, and make
does not use a pattern rule for a phony target, so the hold buffer
counts were never judged. ``dc99490`` drops the declaration. Run by
hand in that clone after the fix, both counts passed (780 of at most
1,269, 2,823 of at most 4,627). Every other figure of that run is equal
to the second run's below.

Release run (``dc99490``)
-------------------------

``make signoff SIGNOFF_OPTIONS=--release`` ran once, as one command, in a
fresh clone of ``dc99490`` with an empty build folder and the locked
files beside the clone, from 16:01 to 17:19 (77 minutes), at the
pinned eight threads. It rebuilt both levels from the RTL to GDS, ran
the sign-off command with ``--release`` on the tile and the top, then
the project's own checks, flat timing, the six power runs and their
ratios, the tile power check, the chip-level full-load IR check, the
hold buffer counts and the hand-off checks with their bad inputs.
``make handoff`` then wrote the 1.4 views in the same clone.

It exited 0, with ``signoff/pending`` empty: both sign-off runs passed
with ``--release``, and every own check passed. ``make handoff`` then
took 14 seconds, as the hand-off checks had written the views.

The final DEFs were byte for byte those of the record builds: tile-33
``98251ced`` and top-63 ``c4994a8c``, so each level's record check
compared every recorded figure.

Verdicts
--------

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off figures are those of the record runs: tile setup +24.4 ps
at SS and hold +4.3 ps at FF, top setup +7.5 ps and hold +6.2 ps, the
top's port registers within 32.0 ps of the mean arrival, and the top's
IR drop 1.20% on VDD and 1.61% on VSS with each tile at 28 mW.

Own checks
----------

::

  check_floorplan: PASS mlse_tile
  check_floorplan: PASS mlse_top          (placed and final; keep-out wiring 0 shapes)
  pins: 199 signal pins in build/mlse_top/final.def, 199 in flow/mlse_top/pins.tcl, 0 differ
  scan_shift: PASS mlse_tile, 8 chains
  scan_shift: PASS mlse_top, 9 chains
  xcheck: PASS rtl
  xcheck: PASS synth
  clock_gating: final tile, final top chip 67568 of 68561 flops gated, 98.55%
  vt_share: final tile, final top chip 311802 cells: RVT 201968 (64.8%), LVT 79150 (25.4%), SLVT 30684 (9.8%)
  worst setup 18.97 ps (func SS), worst hold 6.18 ps (func FF)
  FLAT TIMING PASS
  TARGET MET    half / full, standard cells                            56.93 % (target at most 57 %)
  TARGET MET    half / full, total with the SRAMs by their views       56.62 % (target at most 57 %)
  TARGET MET    half / full, total with every SRAM at the fixed power  59.65 % (target at most 60 %)
  TARGET MET    idle / full, standard cells                             3.65 % (target at most 15 %)
  TARGET MET    full load, standard cells (mW)                         228.046 (target at most 233.126)
  POWER TARGETS MET
  full load     26.727 mW  build/power/mlse_tile_workload, test=workload,seed=1 from 3092 to 5268 ns
  TILE POWER PASS
  PASS  VDD  top and tile   19.662 mV   2.809 %  (specification at most 3 %: within)
  PASS  VSS  top and tile   17.802 mV   2.543 %  (specification at most 3 %: within)
  IR CHIP PASS
  hold buffers: 780 (at most 1269) pass
  hold buffers: 2823 (at most 4627) pass

The chip's full-load power is eight tiles of 26.727 mW and the top's own
14.227 mW of standard cells, 228.046 mW, with 12.231 mW for the SRAMs by
their views. The full-load IR check fed 268.458 mW: each tile at 28 mW,
each SRAM at its Liberty power plus 1.5 mW, and the top's cells at their
full-load power. The layout tool's solver read the top alone at 2.37%
on VDD (at ``u_tile_3``) and 2.11% on VSS, and the tile's own 0.29% on
each rail became 0.44% scaled to 28 mW. The hold buffer classes are in
the run record Hold repair at its cause.

Hand-off
--------

The hand-off checks passed, and each of their bad inputs failed as it
must (a model with 30 ps more on ``out_valid``'s clock arcs, one with
30 ps more on ``rst_n``'s constraints, and the tile's parasitics with
10% more capacitance):

::

  mlse_top func slow: 364 port slacks, model less flat, tolerance 5 ps ... MODEL CHECK PASS
      largest: hrdata[31] output setup -0.94 ps; typical -0.62 ps (hrdata[28]); fast -0.39 ps (hrdata[4])
  PORT BUDGETS PASS
  largest difference 0.00 ps over 12 slacks    SPEF CHECK PASS  (mlse_top)
  largest difference 0.00 ps over 12 slacks    SPEF CHECK PASS  (mlse_tile)

The top's models keep 121 setup, 119 hold and 124 clock-to-output arcs,
and the tile's views 52, 52 and 72, as in release 1.2. For a rising
edge with a 20 ps transition at the pin, the top's models give a clock
tree path for ``clk`` of 476.1 to 606.5 ps (slow), 348.7 to 433.2 ps
(typical) and 273.0 to 335.9 ps (fast), and for ``hclk`` of 162.6 to
183.7, 118.2 to 135.3 and 92.2 to 107.6 ps.

What this run did not cover
---------------------------

- CI (``.ci/run``, the test command ``make ci``) ran on a clean clone
  of ``772f221`` with an empty HOME, 16 steps in 25 minutes, while this
  release run shared the machine, and its flow rebuilt tile-33 and
  top-63 byte for byte. ``772f221`` differs from the release commit only
  in the hold check's make rule, which CI does not run.
- Only the typical corner was analysed for power and IR drop.
