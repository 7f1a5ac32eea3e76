Top sign-off (top-35 layout)
============================

The whole sign-off ran with ``--record`` on the routed top of commit
065b22a (top-35, tile-21 inside), after the tile's run had passed, and
ended in ``SIGNOFF PASS``.

Excerpt::

  PASS  structure    7 of 7 items passed, 49 s
  PASS  crossings    7 of 7 items passed, 202 s
  PASS  macros       19 of 19 items passed, 242 s
  PASS  slack        36 of 36 items passed, 281 s
          note: paths that touch fakeram7_64x256, fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
  PASS  clocks       16 of 16 items passed, 801 s
  PASS  rtl          6 of 6 items passed, 913 s
  PASS  power        4 of 4 items passed, 973 s
          note: each mlse_tile counts with the 20.5 mW of its own run
  PASS  gatesim      22 of 22 items passed, 1035 s
  PASS  ir           2 of 2 items passed, 1169 s
          pass drop/VDD: 1.1616 % (at most 2), 8.13 mV at u_reorder.g_write[0].u_bank.u_ram (225.526, 86.928)
          pass drop/VSS: 1.3193 % (at most 2), 9.23 mV at clkbuf_leaf_288_clk (47.736, 107.46)
  PASS  drc          3 of 3 items passed, 1739 s
          note: the deck ran on 194 of the die's 968 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1920 s
  figures: ... cell_area_um2=12528 power_mw=216.87 period_ns=0.68 setup_slack_ns=0.018811 hold_slack_ns=0.010683
  SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-33
     - top-35
   * - verdict
     - SIGNOFF FAIL (structure, crossings, ir)
     - SIGNOFF PASS
   * - setup slack, func SS
     - +11.1 ps
     - +18.8 ps
   * - hold slack, func FF
     - +9.2 ps
     - +10.7 ps
   * - port register skew, clk at SS (limit 34 ps)
     - not recorded
     - 20.5 ps
   * - static IR drop, VDD and VSS (limit 2%)
     - 3.76% and 4.65%
     - 1.16% and 1.32%
   * - power at TT, whole workload run
     - 223.6 mW
     - 216.9 mW
   * - cell area (sign-off count)
     - 12,670 um2
     - 12,528 um2
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 17 of 20

The structure and crossings entries of top-33's run are in the
configuration, and the IR fix is in the IR record. Coverage over all
runs is 99.6% of lines and 98.4% of branches. DRC ran on 194 of the
die's 968 windows. The SRAM views are typical only, so every figure that
rests on them is an estimate, as the run notes.
