Release 1.1: make signoff from a clean clone
============================================

Release 1.1 is the design of commit ``b64fd40``: release 1.0's RTL,
constraints and flow (frozen, rebuilt byte for byte), the decode change
of ``eco/`` as a functional ECO on the 1.0 top, and the hand-off of
sign-off's parasitics. Later commits add records and documents only.

``make signoff THREADS=8`` ran once, as one command, in a fresh clone of
``b64fd40`` with an empty build folder and the locked files beside the
clone, from 19:16 to 21:41 (145 minutes) on this machine. It exited 0.
It rebuilt both levels from the RTL to GDS, applied the ECO to the 1.0
top, ran the sign-off command on the tile, the 1.0 top and the changed
top, then the project's own checks on the tile and the changed top, flat
timing, the six power runs of the changed top and their ratios, and the
hand-off checks of both releases (model checks with the reset ports, the
SPEF check of the 1.1 views, and the two checks' bad inputs).

The final DEFs that it built are byte for byte those of the recorded
sign-off runs (md5 ``6d892ab2`` tile-21, ``af266725`` top-35,
``ca765fa0`` eco-02), so each level's record check compared every
recorded figure and passed.

Verdicts
--------

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  frozen       7 of 7 items passed, 296 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mlse_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  check_floorplan: PASS mlse_tile
  check_floorplan: PASS mlse_top            (placed, final, changed top)
  scan_shift: PASS mlse_tile, 8 chains
  scan_shift: PASS mlse_top, 9 chains        (changed top)
  xcheck: PASS changed rtl
  xcheck: PASS changed synth
  vt_share: PASS final tile, changed top
  clock_gating: PASS final tile, changed top
  FLAT TIMING PASS                          (changed top with eight tiles)
  POWER RATIOS PASS                         (changed top)
  MODEL CHECK PASS                          (1.0 top: slow, typical, fast)
  MODEL CHECK PASS                          (changed top: slow, typical, fast)
  MODEL CHECK FAIL                          (skewed model and reset model, as they must)
  SPEF CHECK PASS                           (tile and changed top)
  SPEF CHECK FAIL                           (tile SPEF 10% high, as it must)
  35 passed                                 (tests of the own checks)

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - figure
     - value
   * - tile setup and hold (sign-off)
     - +19.4 ps (func SS), +8.0 ps (func FF)
   * - 1.0 top setup and hold (sign-off)
     - +18.8 ps (func SS), +10.7 ps (func FF)
   * - changed top setup and hold (sign-off)
     - +18.7 ps (func SS), +10.6 ps (func FF)
   * - ECO size (sign-off goals)
     - 44 cells added, 13 removed, 0 resized, 0 moved, 100 nets rerouted
   * - mutants caught (sign-off)
     - tile 29 of 30 and 18 of 20; 1.0 top 27 of 30 and 17 of 20;
       changed top 27 of 30 and 18 of 20
   * - flat timing, changed top with eight tiles, worst over func and
       shift at SS, TT and FF
     - setup +19.36 ps (func SS), hold +8.01 ps (func FF)
   * - power at TT, workload run (sign-off)
     - tile 20.5 mW, changed top with its tiles 216.9 mW
   * - idle, half load (cells), half load (total), changed top
     - 8.51%, 59.33%, 58.95% of full load
   * - flops behind clock gates
     - tile 99.93%, changed top 92.03%, chip 97.45%
   * - SLVT share of logic cells
     - tile 9.2%, changed top 6.7%, chip 8.7%
   * - hand-off files against sign-off's worst slacks, 12 per level
     - tile and changed top within 0.00 ps (tolerance 1 ps)
   * - changed top's model against flat timing, reset ports included
     - within 0.83 ps on the data ports; resets within 0.02 ps
   * - bench
     - 6400 decided symbols per 1000 cycles at every level

The tile's whole sign-off in this run is the first on this machine with
the tile bench's exact chunk latency check; its mutant campaign caught
29 of 30 and 18 of 20.

The 1.1 hand-off check against sign-off (``reports/spef_check.txt`` of
the changed top)::

  mlse_top_eco: worst slack with the hand-off files against build/signoff/mlse_top_eco (SIGNOFF PASS), tolerance 1 ps
    mode   corner       check  sign-off  hand-off    diff  endpoint
    func   SS slow      setup     18.73     18.73  -0.000  u_reorder.sent_at_port$_SDFF_PP0_/D
    func   FF fast      hold      10.62     10.62  -0.000  u_ahb.bundle_wdata[7]$_DFFE_PP_/SI
    shift  SS slow      setup    353.81    353.80  -0.000  u_control.table_request_q$_DFFE_PP_/D
    largest difference 0.00 ps over 12 slacks
  SPEF CHECK PASS

Release bars
------------

``signoff run signoff/mlse_top_eco.toml --release`` ran on the same
changed top layout (md5 ``ca765fa0``) in the working tree, from 18:48 to
19:17: ``SIGNOFF PASS mlse_top_eco: 31 passed; not applicable: antenna,
rebuilt, faults``, nothing pending (the record Sign-off of the changed
top, section Release bars). The 1.0 levels' release runs are those of
release 1.0.

After the run
-------------

``make -j3 handoff`` (release 1.1's views) ran afterwards in the same
clone, at 21:44, and exited 0 in 16 seconds: ``make signoff`` had built
all but the constraint comparisons. It wrote the GDS, LEF, netlists,
SPEF of each corner, SDC of each mode and corner, Liberty and the kit's
sequential Liberty as sign-off reads them for the tile and the changed
top. Its 12 constraint comparisons (the SDC as sign-off reads it against
the plain copy, every port, tolerance 0.5 ps) ended in ``HAND-OFF
CONSTRAINTS PASS`` with no difference of 0.005 ps or more, for example::

  mlse_top_eco func_slow: 364 port slacks, hand-off less sign-off constraints, tolerance 0.5 ps
    input  hold  largest difference   +0.00 ps at hwdata[15]
    input  setup largest difference   +0.00 ps at in_data[0]
    output hold  largest difference   -0.00 ps at hrdata[18]
    output setup largest difference   -0.00 ps at hrdata[12]
  HAND-OFF CONSTRAINTS PASS

``make ci`` ran on a clean clone of ``b64fd40`` with an empty ``HOME``,
beside the first 37 minutes of this run: 16 steps passed, none failed,
in 30 minutes.

Not covered by this run
-----------------------

- ``make handoff`` is outside ``make signoff`` and ran after it (above).
- The 1.0 top's own checks (scan, four-state, gating, SLVT, flat timing,
  power ratios) were run in release 1.0's record, not here; this run
  checks the changed top.
