Release 1.6: make signoff from a clean clone
============================================

Release 1.6 is commit ``078d9d7``: release 1.5 with framing errors
counted at the input port register and the flow's hold guard on the
stream inputs at a minimum input delay of -10 ps, on tile-37 and a new
top layout, top-78 (the run record Stream inputs' hold guard). Later
commits add records and documents only.

Record runs
-----------

The tile is unchanged, and its figures in the sign-off record are those
of release 1.5. Both top configurations were signed off with
``--record`` in the working build of ``028b122`` (the flow files of
``078d9d7``), after plain sign-offs of the two tile configurations that
their levels checks read, from 18:14 to 20:22:

::

  SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_tile_1600: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_top_1600: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release run (``078d9d7``)
-------------------------

``make signoff SIGNOFF_OPTIONS=--release`` ran once, as one command, in a
fresh clone of ``078d9d7`` with an empty build folder and the locked
files beside it, from 20:23, at the pinned eight threads, followed by
``make handoff``.

The ``lock`` check of the two tile sign-offs found no locked files,
because the run's folder had no link to them beside the clone; it was
added before the top sign-offs, which compared them. ``signoff run
signoff/mlse_tile.toml --only lock`` and the same for
``mlse_tile_1600`` in the same clone then passed (3 of 3 items each).

Verdicts
--------

The flow rebuilt tile-37 and top-78 byte for byte (final DEFs
``35f2fa9b`` and ``5ce28f0a``), so each run's record check compared
every recorded figure:

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mlse_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mlse_tile_1600: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS mlse_top_1600: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off figures of the top (both configurations read the same
layout): setup +63.3 ps at 680 ps and +8.3 ps at 625 ps, hold +11.6 ps,
port registers within 15.7 ps of the mean, clock slew 48.2 ps, static
IR 1.12% and 1.44% (VDD, VSS) at 680 ps and 1.20% and 1.58% at
625 ps; mutants 27 of 30 and 18 of 20 control, as in 1.5.

Own checks
----------

The own checks ran after the four sign-offs. Lines from the run's log:

::

  check_floorplan: PASS mlse_tile
  check_floorplan: PASS mlse_top          (placed and final)
  pins: 199 signal pins in build/mlse_top/final.def, 199 in flow/mlse_top/pins.tcl, 0 differ
  PERIOD PASS mlse_tile: every stage closed at 625 ps
  PERIOD PASS mlse_top: every stage closed at 625 ps
  scan_shift: PASS mlse_tile, 8 chains
  scan_shift: PASS mlse_top, 9 chains
  xcheck: PASS rtl
  xcheck: PASS synth
  clock_gating: final tile, final top chip 67568 of 68586 flops gated, 98.52%
  vt_share: final tile, final top chip 322704 cells: RVT 189912 (58.9%), LVT 75721 (23.5%), SLVT 57071 (17.7%)
  worst setup 76.50 ps (func SS), worst hold 9.35 ps (func FF)     [680 ps]
  FLAT TIMING PASS
  worst setup 21.50 ps (func SS), worst hold 9.35 ps (func FF)     [625 ps]
  FLAT TIMING PASS
  TARGET MET    full load, standard cells (mW)                         257.398 (target at most 260.6)
  TARGET MET    idle / full, standard cells                             3.72 % (target at most 15 %)
  TARGET MET    half / full, standard cells                            56.74 % (target at most 57 %)
  TARGET MET    half / full, total with the SRAMs by their views       56.43 % (target at most 57 %)
  TARGET MET    half / full, total with every SRAM at the fixed power  59.15 % (target at most 60 %)
  POWER RATIOS PASS                                                 [1.60 GHz]
  TARGET MET    full load, standard cells (mW)                         237.194 (target at most 239.4)
  POWER RATIOS NOT JUDGED                                           [1.47 GHz: 3.74, 56.86, 56.57, 59.49 %]
  TILE POWER PASS (28 against 27.799 mW; 31 against 30.165 mW)
  PASS  VDD  top and tile   14.948 mV   2.135 %    PASS  VSS  14.605 mV   2.086 %   [1.47 GHz]
  PASS  VDD  top and tile   16.308 mV   2.330 %    PASS  VSS  16.069 mV   2.296 %   [1.60 GHz]
  IR CHIP PASS
  hold buffers: 746 (at most 1269) pass
  hold buffers: 3239 (at most 4627) pass
  MODEL CHECK PASS (three corners), PORT BUDGETS PASS, SPEF CHECK PASS (tile and top)
  the skewed model, the reset model and the scaled parasitics fail their checks, as they must
  PORT BUDGETS PASS (each grade's hand-off SDCs, every mode and corner), SPEF CHECK PASS (mlse_top_1600, mlse_tile_1600)

``make signoff`` exited 0 at 23:33 with ``signoff/pending`` empty, after
3 hours 10 minutes (the CI rehearsal shared the machine for its first
35 minutes), and ``make handoff`` then exited 0 at 23:33, the views
having been written by the hand-off checks: one GDS, LEF, netlist and
SPEF per level, Liberty at each corner, and an SDC for each mode, corner
and grade (``build/handoff/mlse_top``, ``mlse_tile``, ``mlse_top_1600``
and ``mlse_tile_1600``).

What this run did not cover
---------------------------

- CI (``.ci/run``, the test command ``make ci``) passed 23 steps in 35
  minutes on a clean clone of ``078d9d7`` with an empty HOME, beside
  this run.
- Flat timing judges setup and hold of every path in the chip, but not
  the spread of the top's port registers about the chip's own mean.
- The power figures are from the bench's activity without cell delays,
  as sign-off's power check notes, so glitch power is left out.
