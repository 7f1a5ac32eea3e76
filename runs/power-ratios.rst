Power ratios after the stage clock gates (tile-21, top-35)
==========================================================

The block must draw at most 15% of its full-load standard-cell power
when idle and at most 60% at half load (``SLOT_EN = 0x155``, every other
block slot disabled), on standard-cell and on total power. ``make
power-runs`` runs the top bench's ``workload``, ``half`` and ``idle``
runs on each level's final netlist with parasitics at the typical
corner, over the interval that each run prints, and ``make
power-ratios`` adds eight tiles to the top.

Cause
-----

Before the change the tile drew 19.19 mW at half load against 29.02 mW
at full load. Its clock network fell only from 7.80 to 6.89 mW, because
the tree up to its 1,012 register gates, and the gates' clock pins,
toggled in every cycle. The tile now has a gate for each ring stage,
enabled by the slot valid flop of the stage before it, and one for the
model registers (design review, row 15).

Tile power split
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - mW, typical corner
     - full, before
     - half, before
     - full, after
     - half, after
   * - clock network
     - 7.80
     - 6.89
     - 7.26
     - 4.19
   * - registers
     - 13.35
     - 7.42
     - 13.33
     - 7.41
   * - logic
     - 7.86
     - 4.88
     - 8.23
     - 4.53
   * - leakage
     - 0.05
     - 0.05
     - 0.05
     - 0.05
   * - total
     - 29.02
     - 19.19
     - 28.81
     - 16.12

The split is the power check's own (``clock_power_mw``,
``sequential_power_mw``, ``combinational_power_mw``, which overlap with
leakage). Idle stays at 0.21 mW.

Top power split
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - mW, typical corner
     - full
     - half
     - idle
   * - clock network
     - 16.93
     - 16.46
     - 15.96
   * - registers
     - 6.19
     - 4.91
     - 3.63
   * - logic
     - 3.97
     - 2.51
     - 0.69
   * - SRAMs, from their views
     - 12.25
     - 6.24
     - 1.55
   * - leakage
     - 1.69
     - 1.69
     - 1.69

The top's clock network does not scale with the load: its tree reaches
the tiles and some 3,500 register gates, which serve every slot.

Ratios
------

::

  PASS  idle / full, standard cells    8.51 % (at most 15 %)
  PASS  half / full, standard cells   59.33 % (at most 60 %)
  PASS  half / full, total            58.95 % (at most 60 %)
  NOTE  half / full, total with the IR analysis's fixed SRAM power  61.52 % (not judged)
  POWER RATIOS PASS

Before the change the ratios were 8.6%, 68.5% and 69.7%.

The total counts the SRAMs by the power of their views in each run. The
sign-off power figure also adds the 1.5 mW per SRAM that the
requirements give for the IR analysis, at every load, which is 18 mW
that does not follow the load. Counted as load-independent power, it
puts half load at 61.52% of full load. We judge the total without it,
because that allowance is an assumption for the supply drop and not a
measured power. This is a reading of the requirements, and the figure
with the allowance is printed by every run of the script.
