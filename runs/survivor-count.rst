Survivor count decision (tile-11, tile-m3)
==========================================

The plan sets ``mlse_pkg::M`` to the value whose placed tile, after
scan, the clock tree and hold repair, comes nearest 38,000 cells. We
placed the tile at M = 4 (tile-11) and at M = 3 (tile-m3), both in the
87.64 x 116.37 um outline sized for M = 4, with the same flow, and read
the cell count after the tree and hold repair at SS and FF.

.. list-table::
   :header-rows: 1

   * - run
     - M
     - synthesized cells
     - cells after tree and repair
     - cell area (um2)
     - distance from 38,000
     - WNS (ps)
   * - tile-m3
     - 3
     - 29,972
     - 32,812
     - 5,127
     - 5,188
     - +11.3
   * - tile-11
     - 4
     - 40,646
     - 44,095
     - 6,883
     - 6,095
     - +8.9

M = 3 comes nearer, so the package now sets M = 3. The reference
model's error rate on the committed test streams rises from 3.3e-3 to
3.6e-3 on set 0 and from 2.7e-3 to 7.2e-3 on set 2 (doc/model.rst).

The M = 3 tile was placed in the larger outline at about 51%, so it
needed less repair than it will at 68%. The outline and the spine are
derived again for M = 3. The other counts (M = 2, 5, 6) are synthesized
only (see the plan, Survivor count); M = 2 and M = 5 lie further from
38,000 by synthesis alone (21,002 and 55,187 cells).
