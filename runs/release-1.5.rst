Release 1.5 candidate: make signoff from a clean clone
======================================================

The 1.5 candidate is commit ``d811a20``: the 1.4 function with the
reorder's ``out_ready`` select, laid out at 625 ps (tile-37, top-75), and
four sign-off configurations, the tile and the top at 680 ps with the
specification's limits and at 625 ps with the 1.60 GHz grade's. Later
commits add records and documents only.

Record runs
-----------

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

Release run (``d811a20``)
-------------------------

``make signoff SIGNOFF_OPTIONS=--release`` ran once, as one command, in a
fresh clone of ``d811a20`` with an empty build folder and the locked
files beside it, from 21:03 to END, at the pinned eight threads. Two
earlier starts of the same script, on ``00f3884`` and ``56e0557``, were
stopped in the flow stage, before any sign-off, once a fault was found
in the hold listing's constraints and in the grade configurations'
power workload and tile run (``56e0557``, ``d811a20``).

Verdicts
--------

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

Own checks
----------

OWN_CHECKS

