Release run: make signoff from a clean checkout
===============================================

``make signoff THREADS=8`` ran once, as one command, in a fresh clone of
commit dc9fd07 with an empty build folder, from 05:23 to 06:58 (95
minutes) on this machine. It rebuilt both levels from the RTL to GDS,
ran the sign-off command on the tile and then on the top, then the
project's own checks, flat timing, the six power runs and the ratios,
and the hand-off model check. It exited 0.

The rebuilt final DEFs of both levels are byte for byte the ones of
tile-21 and top-35, on which the recorded sign-off runs were made, so
each level's record check compared every figure and passed.

Verdicts
--------

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mlse_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mlse_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  check_floorplan: PASS mlse_tile
  check_floorplan: PASS mlse_top            (placed and final)
  scan_shift: PASS mlse_tile, 8 chains
  scan_shift: PASS mlse_top, 9 chains
  xcheck: PASS rtl
  xcheck: PASS synth
  vt_share: PASS final
  clock_gating: PASS
  FLAT TIMING PASS
  POWER RATIOS PASS
  MODEL CHECK PASS                          (slow, typical, fast)
  MODEL CHECK FAIL                          (the deliberately skewed model, as it must)

The lock check is not applicable in the clone, which has no locked copy
beside it. It passes in the working tree (``signoff lock`` and the
recorded runs).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - figure
     - value
   * - tile setup and hold (sign-off)
     - +19.4 ps (func SS), +8.0 ps (func FF)
   * - top setup and hold (sign-off)
     - +18.8 ps (func SS), +10.7 ps (func FF)
   * - flat timing, top with eight tiles, worst over func and shift at SS, TT and FF
     - setup +19.36 ps (func SS), hold +8.01 ps (func FF)
   * - static IR drop
     - tile 0.30% and 0.35%, top 1.16% and 1.32%
   * - power at TT, workload run
     - tile 20.5 mW, top with its tiles 216.9 mW
   * - idle, half load (cells), half load (total)
     - 8.51%, 59.33%, 58.95% of full load
   * - flops behind clock gates
     - tile 99.93%, top 92.03%, chip 97.45%
   * - SLVT share of logic cells
     - tile 9.2%, top 6.7%, chip 8.7%
   * - top model against flat timing, data ports
     - within 0.84 ps at every corner
   * - bench
     - 6400 decided symbols per 1000 cycles

Flat timing reads both levels' final netlists with each copy's
parasitics. It reports two unconstrained endpoints and 357 open drivers
(unused outputs), as before.

Not covered by this run
-----------------------

``make ci`` was rehearsed separately on a clean clone of the same commit
with an empty ``HOME``: 13 steps passed, none failed, in about 30
minutes. The sign-off command's release bars (``--release``) were run
on the working tree's layouts, which are the same files:

::

  SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first top run with ``--release`` was killed by the machine's memory
limit while the release run's flat timing ran beside it, and was
started again alone. Commits after dc9fd07 change documents, records
and ``tools/README.rst`` only.
