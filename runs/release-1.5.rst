Release 1.5: make signoff from a clean clone
============================================

Release 1.5 is commit ``cfa0fbc``: the 1.4 function with ``out_ready``
registered at its pin, laid out at 625 ps (tile-37, top-76), and four
sign-off configurations, the tile and the top at 680 ps with the
specification's limits and at 625 ps with the 1.60 GHz grade's. Later
commits add records and documents only.

Record runs
-----------

Each configuration was signed off with ``--record`` in the working
build of ``292af4e`` (the same flow files as ``cfa0fbc``), in the order
tile, tile grade, top grade, top, from 05:15 to 07:19:

::

  SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mlse_tile_1600: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mlse_top_1600: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release run (``cfa0fbc``)
-------------------------

``make signoff SIGNOFF_OPTIONS=--release`` ran once, as one command, in a
fresh clone of ``cfa0fbc`` with an empty build folder and the locked
files beside it, from 07:19, at the pinned eight threads, followed by
``make handoff``.

The flow rebuilt tile-37 and top-76 byte for byte (final DEFs
``35f2fa9b`` and ``7f499df9``), so each run's record check compared
every recorded figure:

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mlse_tile_1600: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS mlse_top_1600: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks ran after the four sign-offs. Lines from the run's log:

::

  check_floorplan: PASS mlse_tile
  check_floorplan: PASS mlse_top          (placed and final; keep-out wiring 0 shapes)
  pins: 199 signal pins in build/mlse_top/final.def, 199 in flow/mlse_top/pins.tcl, 0 differ
  PERIOD PASS mlse_tile: every stage closed at 625 ps
  PERIOD PASS mlse_top: every stage closed at 625 ps
  scan_shift: PASS mlse_tile, 8 chains
  scan_shift: PASS mlse_top, 9 chains
  xcheck: PASS rtl
  xcheck: PASS synth
  clock_gating: final tile, final top chip 67568 of 68586 flops gated, 98.52%
  vt_share: final tile, final top chip 323076 cells: RVT 192538 (59.6%), LVT 75466 (23.4%), SLVT 55072 (17.0%)
  worst setup 74.34 ps (func SS), worst hold 5.70 ps (func FF)     [680 ps]
  FLAT TIMING PASS
  worst setup 19.34 ps (func SS), worst hold 5.70 ps (func FF)     [625 ps]
  FLAT TIMING PASS
  TARGET MET    full load, standard cells (mW)                         257.160 (target at most 260.6)
  TARGET MET    idle / full, standard cells                             3.69 % (target at most 15 %)
  TARGET MET    half / full, standard cells                            56.79 % (target at most 57 %)
  TARGET MET    half / full, total with the SRAMs by their views       56.48 % (target at most 57 %)
  TARGET MET    half / full, total with every SRAM at the fixed power  59.20 % (target at most 60 %)
  POWER RATIOS PASS                                                 [1.60 GHz]
  TARGET MET    full load, standard cells (mW)                         236.971 (target at most 239.4)
  POWER RATIOS NOT JUDGED                                           [1.47 GHz: 3.72, 56.91, 56.62, 59.54 %]
  TILE POWER PASS (28 against 27.799 mW; 31 against 30.165 mW)
  PASS  VDD  top and tile   14.970 mV   2.139 %    PASS  VSS  13.470 mV   1.924 %   [1.47 GHz]
  PASS  VDD  top and tile   16.308 mV   2.330 %    PASS  VSS  14.778 mV   2.111 %   [1.60 GHz]
  IR CHIP PASS
  hold buffers: 746 (at most 1269) pass
  hold buffers: 2756 (at most 4627) pass
  MODEL CHECK PASS (three corners), PORT BUDGETS PASS, SPEF CHECK PASS (tile and top)
  the skewed model, the reset model and the scaled parasitics fail their checks, as they must

  PORT BUDGETS PASS (each grade's hand-off SDCs, every mode and corner), SPEF CHECK PASS (mlse_top_1600, mlse_tile_1600)

``make signoff`` exited 0 at 10:01 with ``signoff/pending`` empty, after
2 hours 42 minutes, and ``make handoff`` then exited 0: one GDS, LEF,
netlist and SPEF per level, Liberty at each corner, and an SDC for each
mode, corner and grade (``build/handoff/mlse_top``, ``mlse_tile``,
``mlse_top_1600`` and ``mlse_tile_1600``).

What this run did not cover
---------------------------

- CI (``.ci/run``, the test command ``make ci``) passed 22 steps in 38
  minutes on a clean clone of ``292af4e`` with an empty HOME, while the
  top's 680 ps record run shared the machine. ``cfa0fbc`` differs from
  it in records only (``runs/``).
- Flat timing judges setup and hold of every path in the chip, but not
  the spread of the top's port registers about the chip's own mean.
- The power figures are from the bench's activity without cell delays,
  as sign-off's power check notes, so glitch power is left out.


First candidate (``d811a20``)
-----------------------------

The 1.5 candidate is commit ``d811a20``: the 1.4 function with the
reorder's ``out_ready`` select, laid out at 625 ps (tile-37, top-75), and
four sign-off configurations, the tile and the top at 680 ps with the
specification's limits and at 625 ps with the 1.60 GHz grade's. Later
commits add records and documents only.

Record runs of the first candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each configuration was signed off with ``--record`` in the working
build, in the order tile, tile grade, top, top grade, from 19:17 to
20:51:

::

  SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mlse_tile_1600: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL mlse_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mlse_top_1600: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first run of the tile grade failed its power and ir checks, as the
bench ran ``clk`` at design.json's 680 ps; the grade's power workload
now passes ``+period_ns=0.625`` (``b1233cd``), and the second run
passed. The top's 680 ps run had started after the first tile grade
run, and its levels check, which takes the newest tile run on the same
GDS, read that failing run. Each top configuration now names the tile
run of its own period (``d811a20``). That top run recorded its figures
but was not repeated with ``--record``; the release run below passed it
with ``--release`` against those figures.

Release run of the first candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_OPTIONS=--release`` ran once, as one command, in a
fresh clone of ``d811a20`` with an empty build folder and the locked
files beside it, from 21:03, at the pinned eight threads. Two
earlier starts of the same script, on ``00f3884`` and ``56e0557``, were
stopped in the flow stage, before any sign-off, once a fault was found
in the hold listing's constraints and in the grade configurations'
power workload and tile run (``56e0557``, ``d811a20``).

Verdicts of the first candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow rebuilt tile-37 and top-75 byte for byte (final DEFs
``35f2fa9b`` and ``c01a9c70``), so each run's record check compared
every recorded figure:

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mlse_tile_1600: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS mlse_top_1600: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks of the first candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own checks ran after the four sign-offs. Lines from the run's log:

::

  check_floorplan: PASS mlse_tile
  check_floorplan: PASS mlse_top          (placed and final; keep-out wiring 0 shapes)
  pins: 199 signal pins in build/mlse_top/final.def, 199 in flow/mlse_top/pins.tcl, 0 differ
  PERIOD PASS mlse_tile: every stage closed at 625 ps
  scan_shift: PASS mlse_tile, 8 chains
  scan_shift: PASS mlse_top, 9 chains
  xcheck: PASS rtl
  clock_gating: final tile, final top chip 67568 of 68561 flops gated, 98.55%
  vt_share: final tile, final top chip 322660 cells: RVT 192464 (59.6%), LVT 76433 (23.7%), SLVT 53763 (16.7%)
  worst setup 51.96 ps (func SS), worst hold 5.03 ps (func SS)     [680 ps]
  FLAT TIMING PASS
  worst setup -3.04 ps (func SS), worst hold 5.03 ps (func SS)     [625 ps]
  FLAT TIMING FAIL
  TARGET MET    full load, standard cells (mW)                         256.951 (target at most 260.6)
  TARGET MET    idle / full, standard cells                             3.68 % (target at most 15 %)
  TARGET MET    half / full, standard cells                            56.73 % (target at most 57 %)
  TARGET MET    half / full, total with the SRAMs by their views       56.42 % (target at most 57 %)
  TARGET MET    half / full, total with every SRAM at the fixed power  59.15 % (target at most 60 %)
  POWER RATIOS PASS                                                 [1.60 GHz]
  TARGET MET    full load, standard cells (mW)                         236.773 (target at most 239.4)
  POWER RATIOS NOT JUDGED                                           [1.47 GHz: 3.71, 56.84, 56.55, 59.48 %]
  TILE POWER PASS (28 against 27.799 mW; 31 against 30.165 mW)
  PASS  VDD  top and tile   14.986 mV   2.141 %    PASS  VSS  14.054 mV   2.008 %   [1.47 GHz]
  PASS  VDD  top and tile   16.307 mV   2.330 %    PASS  VSS  15.470 mV   2.210 %   [1.60 GHz]
  IR CHIP PASS
  hold buffers: 746 (at most 1269) pass
  hold buffers: 3047 (at most 4627) pass
  MODEL CHECK PASS (three corners), PORT BUDGETS PASS, SPEF CHECK PASS (tile and top)
  the skewed model, the reset model and the scaled parasitics fail their checks, as they must

Flat timing at 625 ps fails on ``out_ready`` to ``sent_at_port``, a port
path of the top alone: the flat session takes as its port reference a
tile register (``u_tile_3``'s ``best_metric[7]``, 570.5 ps at SS, late
derate) among every register of the chip, 11 ps later than the top's own
reference, which its sign-off (+7.9 ps on this path) and the hand-off
SDC use. Paths between the levels keep +60.03 ps. The cause and the
proposed fix are in the run record Speed grade. Because of it ``make
signoff`` exits 1, and the candidate is not released.

What the first candidate's run did not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- At 23:25 the run was still writing and checking the grades' hand-off
  constraints (the SDC check of each mode and corner), and ``make
  handoff`` had not started. Ending the session stopped it, so its exit
  status, the grade SDC checks and the hand-off views of this run are not
  recorded. The figures above are those of its log; the same checks on
  the working build of the same layouts gave the same figures.
- The top's 680 ps configuration has no passing run with ``--record``
  (above); it passed with ``--release`` here.
- CI (``.ci/run``, the test command ``make ci``) passed 20 steps in 29
  minutes on a clean clone of ``7d09acb`` with an empty HOME, while this
  run shared the machine.

