Tile sign-off (tile-21 layout)
==============================

The whole sign-off ran with ``--record`` on the routed tile of commit
065b22a (tile-21: stage and model clock gates, the sorter's pair array
packed, the retimed entry removed) and ended in ``SIGNOFF PASS``.

Excerpt::

  PASS  slack        30 of 30 items passed, 107 s
  PASS  equiv        5 of 5 items passed, 71 s
  PASS  clocks       10 of 10 items passed, 324 s
  PASS  coverage     3 of 3 items passed, 657 s
  PASS  drc          3 of 3 items passed, 718 s
          note: 12772 markers lie in 9 rules that stock blocks break too, and are not judged
  PASS  power        3 of 3 items passed, 804 s
  PASS  ir           2 of 2 items passed, 855 s
  PASS  gatesim      22 of 22 items passed, 865 s
  PASS  rtl          6 of 6 items passed, 929 s
          note: not a full proof: 523 of 17683 compare points rest on 20000 random cycles
  PASS  mutants      2 of 2 items passed, 995 s
  figures: ... cell_area_um2=5166.5 power_mw=20.503 period_ns=0.68 setup_slack_ns=0.01936 hold_slack_ns=0.008009
  SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile-20
     - tile-21
   * - setup slack, func SS
     - +18.5 ps
     - +19.4 ps
   * - hold slack, func FF
     - +10.5 ps
     - +8.0 ps
   * - power at TT, whole workload run
     - 21.2 mW
     - 20.5 mW
   * - static IR drop, VDD and VSS (limit 1%)
     - 0.41%
     - 0.30% and 0.35%
   * - cell area in 7,622 um2
     - 5,112 um2
     - 5,167 um2
   * - coverage, lines and branches
     - 100% and 97.8%
     - 100% and 94.7%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 18 of 20

The rtl check now pairs every register by name, with no retimed entry.
Its 523 compare points on random cycles are the branch unit's metric
and multiplier registers and the model's start state, whose cones the
proof does not finish. They were 128 on tile-20, where the retimed
entry kept the sorter out of the proof and the random runs covered it;
the old RTL on the old netlist without the entry leaves 557.

DRC ran on 36 of the die's 88 windows, as the command draws them. The
mutant survivors are argued in the mutant record.
