Top static IR drop (top-33 layout)
==================================

The top's whole sign-off on top-33 failed ``ir``:

::

  FAIL  ir           0 of 2 items passed, 1412 s
          fail drop/VDD: 3.7584 % (at most 2), 26.3 mV at u_tile_7 (398.56, 52.652)
          fail drop/VSS: 4.652 % (at most 2), 32.6 mV at u_tile_4 (36.082, 52.917)

Away from the tiles the worst drop was 9.4 mV. The reported point of
each tile is its centre.

Cause
-----

The check's solver gives each instance one current node, tied to the
centre of every one of its supply pin shapes. The tile's abstract
listed each M5 strap as one shape 105.6 um long, so each tile's 30 mA
entered its 13 straps at mid-height. We read the segment currents that
the check writes (``ir/VDD.current.csv``) over u_tile_7:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Largest current over u_tile_7
     - Whole straps
     - Straps in segments
   * - M5 segment
     - 2.05 mA
     - 0.34 mA
   * - V5 (two cuts)
     - 1.71 mA
     - 0.66 mA
   * - M6 segment
     - 2.11 mA
     - 0.93 mA
   * - V6
     - 3.03 mA
     - 1.39 mA
   * - M7 segment
     - 4.55 mA
     - 2.13 mA

A two-cut V5 is 5.9 ohm, so the vias at the tile's middle row alone
dropped about 10 mV. In the tile the rows draw the current along the
whole strap, every 0.54 um, so that middle row is not where it enters.

Fix
---

The tile's abstract now writes each M5 supply strap as segments one
M6 pitch (5.4 um) long, cut midway between the top's M6 straps in all
four orientations of the tile (``scripts/segment_supply_pins.py``,
called by the abstract's make rule). The metal is the same. A grid
rebuilt on the top-33 floorplan with the new abstract has the same
M5-M6 vias as before (VDD 3,076, of which 2,029 over the tiles; VSS
3,122 and 2,081).

The check's own solver script from the top-33 run was then rerun on
the top-33 DEF with each abstract, with the same powers and sources:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst drop
     - Whole straps
     - Straps in segments
   * - VDD at a tile
     - 26.3 mV (3.76%)
     - 7.4 mV (1.06%)
   * - VSS at a tile
     - 32.6 mV (4.65%)
     - 7.8 mV (1.11%)
   * - VDD anywhere
     - 26.3 mV
     - 8.2 mV (1.18%), at an SRAM in the spine
   * - VSS anywhere
     - 32.6 mV
     - 9.7 mV (1.39%), at a clock buffer in the channel

The whole-strap column reproduces the sign-off figures exactly. The
grid's layer-by-layer sizing is in the floorplan plan, section Power
grid.

Sign-off on the rebuilt top
---------------------------

The top was then rebuilt from its floorplan with the segmented abstract
(top-34, tile-20 inside) and judged with ``signoff run
signoff/mlse_top.toml --only ir`` on its own output folder:

::

  pass drop/VDD: 1.1363 % (at most 2), 7.95 mV at u_reorder.g_write[0].u_bank.u_ram (225.526, 86.928)
  pass drop/VSS: 1.121 % (at most 2), 7.85 mV at clkbuf_leaf_441_clk (264.546, 65.88)
  fail pending/*: nothing fails under the pending row mlse_top:ir: remove the row

The row was removed from ``signoff/pending``. The worst drop is now in
the spine, where the M8 and M9 mesh carries the current from the bumps.

Full-load power in sign-off and the own check (release 1.4)
-----------------------------------------------------------

Sign-off's ir check counts each tile at the power of the tile's own
sign-off run, 19.36 mW for tile-26, which that run averages over the
whole bench run. The full-load power run of tile-26 (``test=workload``,
seed 1, from 3092 to 5268 ns) gives 27.38 mW. We ran ``signoff run
--only ir`` on eco-04 twice with a scratch copy of release 1.3's top
configuration, once as it was and once with ``macro_mw.mlse_tile =
28.0`` under ``[power]``. The solver script of each run lists the power
given to every instance:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - eco-04, sign-off ir
     - 1.3 configuration
     - with ``macro_mw.mlse_tile = 28.0``
   * - each tile
     - 19.356 mW
     - 28.000 mW
   * - 12 SRAMs
     - 27.422 mW
     - 27.422 mW
   * - top cells
     - 12.293 mW
     - 12.293 mW
   * - total
     - 194.561 mW
     - 263.715 mW
   * - VDD worst drop
     - 7.70 mV (1.10%) at ``u_reorder.g_write[1].u_bank.u_ram``
     - 8.42 mV (1.20%) at ``u_tile_7``
   * - VSS worst drop
     - 9.43 mV (1.35%) at ``input82`` (0.243, 108.54)
     - 11.93 mV (1.70%) at ``input82`` (0.243, 108.54)

The setting takes the place of the tile's own run. Sign-off adds it to
the macro's Liberty power, which the tile's timing views do not carry,
just as each SRAM draws its Liberty power (0.16 to 0.99 mW) plus its
1.5 mW. The first run repeats the committed sign-off figures of eco-04.
The items of the second:

::

  drop/VDD: 1.2034 % (at most 2), 8.42 mV at u_tile_7 (398.755, 52.485)
  drop/VSS: 1.7041 % (at most 2), 11.9 mV at input82 (0.243, 108.54)

At full load sign-off therefore passes eco-04 within the top's 2% by
5.6 mV on VDD and 2.1 mV on VSS. The thinnest point is still the west
end of the input channel between ``u_tile_0`` and ``u_tile_4``.

Inputs of the two analyses
~~~~~~~~~~~~~~~~~~~~~~~~~~

We read the own check's setup, power table and session log on eco-04
and sign-off's solver script, logs and current files of its 1.3 run.
The own check takes the platform's resistance per length and the
session turns it into ohms a square at each layer's minimum width, so
every layer and via agrees with sign-off's table. For M8 and M9 both
take M7's 0.401 ohm a square.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Input
     - own check
     - sign-off ir
   * - M1, M2, M3
     - 1.268, 0.832, 0.654 ohm/sq
     - 1.268, 0.832, 0.654 ohm/sq
   * - M4, M5
     - 0.487, 0.463 ohm/sq
     - 0.487, 0.463 ohm/sq
   * - M6, M7
     - 0.380, 0.401 ohm/sq
     - 0.380, 0.401 ohm/sq
   * - M8, M9
     - 0.401, 0.401 ohm/sq
     - 0.401, 0.401 ohm/sq
   * - V1, V2, V3
     - 17.2 ohm a cut
     - 17.2 ohm a cut
   * - V4, V5
     - 11.8 ohm a cut
     - 11.8 ohm a cut
   * - V6, V7
     - 8.2 ohm a cut
     - 8.2 ohm a cut
   * - V8
     - 6.3 ohm a cut
     - 6.3 ohm a cut
   * - feed points
     - 225 a rail, 2 um squares on M9 from a source file
     - the same 225 as 2 um pin boxes, the nine VDD points at
       y = 203.7 um moved to 203.0 um
   * - tile supply pins
     - 273 M5 segments a rail
     - 273 M5 segments and 392 M1 and 392 M2 edge squares a rail
       (the edge squares carry no current)
   * - tile current
     - an even share at each segment
     - all segments tied to one node
   * - cell current
     - 57,190 M1 rail pieces (VDD)
     - 174,037 M1 rail pieces (VDD)
   * - SRAM power
     - 1.5 mW each in the full-load table
     - Liberty power plus 1.5 mW
   * - resistors
     - 246,152 (VDD), 247,497 (VSS)
     - 760,303 (VDD), 762,584 (VSS)
   * - total, 1.3 powers
     - 194.56 mW, 278 mA a rail (fed sign-off's table)
     - 194.56 mW, 278 mA a rail
   * - total, full load
     - 251.13 mW, 359 mA a rail
     - 263.72 mW, 377 mA a rail

Cause of the gap
~~~~~~~~~~~~~~~~

With resistances, feed points and powers equal, we ran the own check's
script, fed sign-off's powers of the 1.3 run, in the tool that sign-off's
ir check runs, with the same resistances written straight into the
technology. It reads what sign-off reads:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Rail
     - own check's solver
     - own inputs, sign-off's solver
     - sign-off ir
   * - VDD
     - 11.49 mV (1.64%) at ``u_tile_3``
     - 7.71 mV (1.10%) at ``u_reorder.g_write[1].u_bank.u_ram``
     - 7.70 mV (1.10%), same SRAM
   * - VSS
     - 11.98 mV (1.71%) at the west edge (0.05, 108.54)
     - 8.90 mV (1.27%) at ``input82``
     - 9.43 mV (1.35%) at ``input82``

The gap is the solver, not an input. Both feed a tile's current in at
its supply pin shapes, but the own check's solver gives each of the 273
segments an even share (median V5 via over ``u_tile_3`` 0.10 mA, against
27.65 mA / 273 = 0.101 mA, largest 0.28 mA). Sign-off's solver ties all
segments of a tile to one node with no resistance, so the current
gathers at the vias where the top's grid is stiffest. Over ``u_tile_3``
its largest V5 via carries 1.25 mA and the five largest 3.95 mA, 14% of
the tile. The tie also joins the top's M6 straps across each tile. Away
from the tiles the two solvers agree within 0.4 mV on average. At the
tiles sign-off reads up to 6.5 mV less (``u_tile_3`` on VDD 5.04
against 11.49 mV), and at the west end of the channel, between
``u_tile_0`` and ``u_tile_4``, 3.1 mV less on VSS. The last 0.53 mV on
VSS comes from the feed points. Sign-off's own VSS script with the
source file in place of its pin boxes reads 8.90 mV.

The own check keeps the M5 segments alone because its solver would
otherwise feed part of each tile through the 18 nm edge squares (13% on
VDD with the whole abstract). Sign-off's solver reads the same with
either abstract.

At full load the two solvers stay as far apart:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Worst drop at full load, eco-04
     - own check's solver
     - sign-off's solver
   * - own check's table (251.1 mW)
     - VDD 16.25 mV (2.32%), VSS 15.01 mV (2.15%)
     - VDD 8.11 mV (1.16%), VSS 10.94 mV (1.56%)
   * - sign-off's table (263.7 mW)
     - VDD 16.62 mV (2.37%), VSS 15.54 mV (2.22%)
     - VDD 8.42 mV (1.20%), VSS 11.93 mV (1.70%)

Neither solver was checked against a reference. In the tile the rows
draw their current along each strap, and the tile's own grid lies
between the segments, so an even share is the nearer model and the
single node is optimistic at the tiles and around them.

The own check as a chip-level check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We kept the own check and mended it into a chip-level check rather than
retiring it. Sign-off judges each level alone, the tile against its 1%
and the top against its 2%. The specification's 3% per rail is for the
whole chip, and the drop inside a tile adds to the top's drop at that
tile's pins, so no sign-off run judges the figure that the
specification sets. ``make ir-full-load`` now does. It covers three
things that sign-off does not:

- the top's drop and the tile's own drop added and judged against 3%,
- each tile's current spread over its 273 segments rather than pooled
  at the stiffest vias,
- the top's cells and the SRAMs' Liberty power over the steady
  interval of the full-load run (14.06 mW and 12.21 mW on eco-04,
  against the 12.29 mW and 9.42 mW that sign-off averages over the
  whole run).

The power table now counts every macro as sign-off does. Each tile
draws its Liberty power, which is zero, plus ``macro_mw.mlse_tile`` of
the top's configuration, and the table step fails if that key is
missing or below the tile's full-load run. Each SRAM draws its Liberty
power in the top's full-load run plus its ``macro_mw``. The top's cells
keep their power in that run.

The tile's drop is read from the ir items of its sign-off report and
scaled linearly from that run's power to the configured figure. The
grid is resistive, so the scaling holds as long as the tile's current
at full load is spread over its cells as in its own run. The top's
figure from the router's solver is printed against the top's 2% for
information only, because sign-off's ir check judges that limit. The
check fails above 3% on either rail, and also on a missing file, key
or report section, a line it cannot parse, a part that draws no power,
an analysis that fails, or one that runs over ``IR_TIMEOUT_S``
(600 s).

Figures on release 1.3
~~~~~~~~~~~~~~~~~~~~~~

We ran ``make ir-full-load`` on eco-04 with release 1.3's power runs
(``POWER_DIR=build/power_eco``), the scratch copy of release 1.3's top
configuration with ``macro_mw.mlse_tile = 28.0`` and the sign-off
report of tile-26, which is the tile of release 1.3 and of the tile's
full-load run. The output went to a scratch folder. The analysis fed
268.27 mW (383 mA a rail): top cells 14.057 mW, tiles 8 x 28.000 mW
and SRAMs 30.212 mW. It took 3 s.

::

  tile drop scaled linearly from its sign-off run's 19.356 mW to 28.000 mW (x 1.4466)
  VDD  top, own solver    16.620 mV   2.374 %  at u_tile_3 (399.354, 165.336), over the top's 2 % (for information)
  VDD  tile, own run       2.073 mV   0.296 %  at clkbuf_leaf_0__05947_ (10.26, 14.85), 19.356 mW
  VDD  tile, full load     2.999 mV   0.428 %  at 28.000 mW
  PASS  VDD  top and tile   19.619 mV   2.803 %  (specification at most 3 %: within)
  VSS  top, own solver    15.270 mV   2.181 %  at PHY_EDGE_ROW_401_Left_351 (0.054, 108.54), over the top's 2 % (for information)
  VSS  tile, own run       2.115 mV   0.302 %  at clkbuf_leaf_0__05947_ (10.26, 14.58), 19.356 mW
  VSS  tile, full load     3.060 mV   0.437 %  at 28.000 mW
  PASS  VSS  top and tile   18.330 mV   2.619 %  (specification at most 3 %: within)
  IR CHIP PASS

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - eco-04, full load
     - release 1.3 own check
     - chip-level check
   * - each tile
     - 27.384 mW, the tile's full-load run
     - 28.000 mW, configured
   * - 12 SRAMs
     - 18.000 mW, 1.5 mW each
     - 30.212 mW, Liberty plus 1.5 mW each
   * - total
     - 251.13 mW
     - 268.27 mW
   * - VDD
     - 2.32%, top alone
     - 2.80%, top 2.37% and tile 0.43%
   * - VSS
     - 2.15%, top alone
     - 2.62%, top 2.18% and tile 0.44%
   * - judged against
     - top 2% and specification 3%
     - specification 3%
   * - verdict
     - FAIL, a listed miss
     - PASS

The chip-level check passes eco-04 by 1.38 mV on VDD and 2.67 mV on VSS
of the 21 mV. The VDD sum is at a tile, where the two drops do add. The
top's worst VSS point lies at the west edge of the input channel and not
at a tile, so the VSS sum is pessimistic. The new step refuses the
earlier own-check output on eco-04, whose table counted each tile at
its own run's 27.384 mW.

The make rule ends with the new ``chip`` step instead of ``judge``. The
table step takes sign-off's powers with ``--signoff-power``, and without
it writes the table as before. ``make signoff`` does not call
``ir-full-load`` yet.

Not run: the check on release 1.4's top, whose layout does not exist
yet, a whole sign-off, a flat analysis with the tile's grid, an
analysis of the tile at 28 mW in place of the scaling, and any corner
but TT. Neither solver has been checked against a reference. The
sign-off runs above used scratch configurations outside the
repository, because release 1.3's top configuration left head. The own
check's first analyses were run by hand with the environment of its
make rule, and the solver comparison with the resistances written into
the technology instead of the platform's per-length values.

Release 1.4
~~~~~~~~~~~

On top-63 with tile-33 inside, sign-off's ir check with each tile at
28 mW read 1.20% (8.42 mV) on VDD at ``u_tile_7`` and 1.61% (11.30 mV)
on VSS at the west end of the input channel (top sign-off of top-63).
The chip-level check of the release run of 1.4 read the top alone at
2.37% and 2.11% with the layout tool's solver, and 2.81% and 2.54% with
the tile's 0.29%, scaled to 0.44% and 0.43% at 28 mW, added. The grid
was not changed.
