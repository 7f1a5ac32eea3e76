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
