Floorplan sizing: tile outline and spine width
==============================================

The tile's outline and the top's spine width are set from measured cell area,
and the tile's aspect then keeps the top's die at 2:1.

Outline and spine at M = 3 (tile-19, tile-20, top-20 to top-24)
---------------------------------------------------------------

At M = 3 the tile keeps its area of about 7,615 um2 (68% of 5,127 um2 after
the tree and hold repair, plus 1% for routed repair). The 74.142 x 102.870 um
outline with the 123.33 um spine left the top 15,450 um2 of free area, and
its placed cells filled 0.78 of it (top-19). The die is 2:1 when the spine is
4 (h - w) + 8.42 um, so a taller tile widens the spine and the free area with
it. Each step of one row moves the free area by about 400 um2, and the width
must stay an odd number of sites, so that mirrored copies keep their pins on
the M3 tracks.

We placed the top with a first guess (tile 72.090 x 105.840 um, spine
143.42 um, tile-19 and top-20) and built its clock tree with hold repair at SS
and FF (top-21). The tree and repair took the top from 12,112 to 12,497 um2
(+3.2%), so 62% asks for 20,156 um2 free. The nearest step is the
72.198 x 105.570 um tile with a 141.908 um spine, which leaves 20,104 um2:

.. list-table::
   :header-rows: 1

   * - run
     - tile (um)
     - spine (um)
     - free area (um2)
     - stage
     - cell area (um2)
     - utilization
   * - top-19
     - 74.142 x 102.870
     - 123.33
     - 15,452
     - place
     - 12,115
     - 0.784
   * - top-20
     - 72.090 x 105.840
     - 143.42
     - 20,509
     - place
     - 12,112
     - 0.591
   * - top-21
     - 72.090 x 105.840
     - 143.42
     - 20,509
     - tree, hold at SS and FF
     - 12,497
     - 0.609
   * - top-33
     - 72.198 x 105.570
     - 141.908
     - 20,104
     - tree, hold at SS and FF
     - 12,530
     - 0.623
   * - top-33
     - 72.198 x 105.570
     - 141.908
     - 20,104
     - finished
     - 12,778
     - 0.636

The die is 434.646 x 217.350 um. The tile in its new outline routes clean
with positive slack (tile-20): +15.1 ps of setup and +11.1 ps of hold at the
end, no router marker, 67.5% of the outline. Its abstract passes the pin
check in all four orientations. The tile's place and repair moved the cell
area by under 0.2% against the old outline.

The top's area after the tree depends on the repair settings as much as on
the outline: with repair buffering every net into or over the tiles against
crosstalk (top-25) it grew by 6% at global routing, and without it by 1.3%.
The figures above are without.

Tile
----

The first outline (96.12 x 112.32 um) came from the synthesized area. The
trial placement (tile-03) and two trials of the clock tree (tile-04, tile-05)
gave the growth after placement: the tree and hold repair at SS and FF added
about 1.7% of cell area, and hold repair at FF put in 375 buffers, where SS
alone needed 109. With about 1% more for repair on routed wires, the outline
that fills 68% at the end is 10,200 um2.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - stage
     - cell area (um2)
     - utilization
   * - tile-02
     - 96.12 x 112.32
     - place
     - 6,852
     - 0.635
   * - tile-03
     - 89.37 x 117.45
     - place
     - 6,855
     - 0.653
   * - tile-05
     - 89.37 x 117.45
     - tree, hold at SS and FF
     - 6,869
     - 0.654
   * - tile-06
     - 87.64 x 116.37
     - place
     - 6,787
     - 0.665
   * - tile-07
     - 87.64 x 116.37
     - tree, hold at SS and FF
     - 6,902
     - 0.677

Top
---

The top's own logic is larger than the plan's estimate: 20,400 registers, and
11,600 um2 of placed cells with scan, taps and repair (top-05). At 62% of the
free area that asks for about 19,000 um2 free, and the spine grew from the
planned 75 um to 123 um. The die is 477.8 x 239.0 um, 2:1. The first check
(top-02) subtracted each macro's halo box whole, also where halos overhang the
die edge, and read 0.654; the check now takes the union of the boxes inside the
die, as the architecture defines free area.

.. list-table::
   :header-rows: 1

   * - run
     - spine (um)
     - free area (um2)
     - cell area (um2)
     - utilization at placement
   * - top-03
     - 120.7
     - 18,631
     - 11,473
     - 0.616
   * - top-04
     - 122.9
     - 19,161
     - 11,496
     - 0.600
   * - top-05
     - 123.3
     - 18,948
     - 11,594
     - 0.612

The top had no clock tree yet, so its utilization after the tree and hold
repair was an estimate (about 0.63 at top-05). Both levels' RTL was still
changing during these runs, and each new netlist moved the cell area by 1 to 2%.

Floorplan check
---------------

``scripts/check_floorplan.py`` passes on both placed levels. It was seen to
fail on bad inputs:

- the tile's floorplan DEF, before placement and stitching::

    check_floorplan: FAIL mlse_tile: 40649 cells are not placed, such as ['_43205_', '_43206_', '_43207_']
    check_floorplan: FAIL mlse_tile: chain 0: net scan_in[0] reaches 0 scan inputs, not one
    check_floorplan: FAIL mlse_tile: 7622 of 7622 scan flops are in no chain

- the top's placed DEF with ``u_tile_2`` turned to R0 and one inverter moved
  into the keep-out::

    check_floorplan: FAIL mlse_top: u_tile_2 is R0, not MY
    check_floorplan: FAIL mlse_top: u_tile_2's pins do not face the spine
    check_floorplan: FAIL mlse_top: _054079_ lies in the keep-out

- a DEF that does not exist::

    check_floorplan: FAIL mlse_tile: cannot check: DEF build/mlse_tile/missing.def is missing
