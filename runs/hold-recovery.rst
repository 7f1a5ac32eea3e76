Hold repair at its cause (release 1.4)
======================================

Release 1.3 carried 2,539 hold buffers in the tile (tile-26) and 9,255
at the top (eco-04, whose cells are top-56's). This record lists the
paths they sat on, the changes that removed most of them, the trial
layouts that judged each change, and the paths that are left.

Hold buffers are the cells that hold repair names ``hold*``. A chain is
a run of them between two other cells. ``make hold-classes-LEVEL``
(``flow/hold_classes.tcl``, ``scripts/hold_classes.py``) reads a
finished layout at FF with a parasitics file, finds for each pin a chain
ends on the worst hold path through it, and sorts the chains by the
capturing register or pin. For each class the tables give the chains,
the buffers, the chains whose launch and capture registers hang under
the same clock gate, the clock skew the hold check sees (the capture
clock's late arrival less the launch clock's early one, before the
common path's pessimism is taken back), the nominal skew (the mean
arrivals' difference) and the buffers' power in the level's full-load
run (``test=workload``, seed 1, typical corner). A tile's clock pin
stands for its registers, so the skew of a path from a tile leaves out
the tile's own insertion delay.

Before
------

Tile-26 on its sign-off run's FF parasitics, with the power of its
full-load run (``build/power_eco/mlse_tile_workload``):

::

  class                                    chains  buffers  same gate  skew mean  skew max  nominal     mW
  scan shift                                 1721     1795          0       28.0      42.8      1.6  0.629
  register-exchange history                   432      460          0       30.3      37.5      4.0  0.204
  input ports                                  45       87          0          -         -        -  0.015
  carry control stages                         75       82          0       30.3      35.2      4.8  0.028
  branch and sorter pipeline                   49       52          0       30.3      37.5      4.2  0.012
  head, select, model and field registers      37       38          0       32.4      39.3      6.2  0.009
  output ports                                 25       25          0          -         -        -  0.002
  all                                        2384     2539                                           0.901

Eco-04 on its sign-off run's FF parasitics, with the power of the top's
full-load run (``build/power_eco/mlse_top_workload``):

::

  class                                    chains  buffers  same gate  skew mean  skew max  nominal     mW
  scan shift                                 5303     6631         17       44.0      64.8      1.9  0.106
  tile outputs to top registers               189     1102        189      204.6     214.5    175.3  0.064
  SRAM pins                                   368      688          0       47.9      61.3      6.0  0.238
  feeder (next-word shift and slots)          346      500          1       46.3      60.7      4.3  0.013
  input ports                                  90      300          0          -         -        -  0.121
  reorder queues                               20       21          1       46.0      58.3      3.5  0.003
  other top registers                           9       13          0       54.2      54.3     12.8  0.002
  all                                        6325     9255                                           0.548

Three things stand out. Scan shift holds 71% of the buffers at both
levels, and not one tile chain launches and captures under the same
gate: the chains were stitched by place alone, so a shift neighbour
hung under another register gate nearly every time. The nominal skew
of every class is 2 to 13 ps, but the hold check sees 28 to 50 ps,
because the 5% derate falls on the 150 to 330 ps of clock path that
launch and capture do not share. And the paths from the tiles' outputs
to the reorder's capture registers carry 5.8 buffers a chain, with 50
to 150 ps of hold slack to spare once routed.

The last came from the stage estimates. On top-59 the path from
``u_tile_4/dec_data[9]`` to ``u_reorder.reach_data[4][9]`` met hold by
21 ps at the clock tree stage after two buffers, and global routing's
estimate then put the capture clock at 401.8 ps where the routed wires
give 337.1 ps. Each of the ten buffers of that branch read 2 to 17 ps
slower on global routes, 65 ps in all, against 26 ps for the three
levels to the tile's clock pin, so the setup repair at global routing
added three more buffers and the routed path ended with 66.8 ps to
spare.

Changes
-------

- Scan chains by clock gate (``c30e439``): within a chain each gate's
  flops form a group, flops behind no gate form squares of 10 um in the
  tile and 20 um at the top, and the groups are walked by their centres.
- No hold repair at global routing (``9d81c2b``).
- At the top, the clock tree stage repairs only ends that miss
  (``635e8e6``); the routed ECO stage repairs to the 5 ps margin at
  both levels as before.
- The tile's ECO stage aims setup at 20 ps (``c3743b0``), which keeps
  sign-off's setup slack above release 1.3's.

The top's pin placer had ordered 173 of the 199 signal pins anew for
the 1.4 netlist on top-61. From ``fab295e`` on, the pins stand where
release 1.3 had them, which changed the top's placement and its hold
buffers once more (top-62). Top-63 is top-62 with the ECO stage's
setup aim raised to 15 ps (``b7dba84``), which brought sign-off's setup
slack at the top from +5.0 ps back above release 1.3's. Tile-33 and
top-63 are the layouts of release 1.4.

Trial layouts
-------------

Each idea was judged by the hold buffers after the clock tree stage and
at the end, by the flow's setup slack, and for the tile also by
sign-off's timing group (``--only timing``) and the full-load power
run where it was close to a choice. Each row names the commit whose
flow files built the layout, in a folder of its own with the earlier
stages copied in. Only tile-33 and top-63 were built again from their
commits and compared, byte for byte, in CI and in the release run.

.. list-table:: Tile
   :header-rows: 1
   :widths: 10 36 14 12 16 12

   * - layout
     - change
     - hold buffers, tree / global route / end
     - flow setup (ps)
     - sign-off setup, hold (ps)
     - full load (mW)
   * - tile-26
     - release 1.3
     - 1,751 / 2,144 / 2,539
     - 13.4
     - +19.3, +8.1
     - 27.384
   * - tile-27
     - chains by gate (``c30e439``)
     - 383 / 744 / 1,147
     - 9.4
     - +15.4, +2.8
     - not run
   * - tile-28
     - chains in strips first, by gate within each (``b32f6cd``)
     - 652 / 1,008 / 1,411
     - 9.9
     - not run
     - not run
   * - tile-29
     - tree bounded to 20 ps of skew (``ee3f724``)
     - 542 / 943 / 1,328
     - 10.5
     - not run
     - not run
   * - tile-30
     - tree bounded to 10 ps of skew (``de6524c``)
     - 186 / 599 / 1,008
     - 15.8
     - +17.8, +10.2
     - 29.270
   * - tile-32
     - unbounded tree, ECO setup aim 20 ps (``c3743b0``)
     - 383 / 744 / 1,147
     - 20.2
     - +23.9, +2.8
     - 26.882
   * - tile-33
     - no hold repair at global routing (``9d81c2b``)
     - 383 / 385 / 780
     - 20.0
     - +24.4, +4.3
     - 26.727

Tile-31, tile-30 with an ECO setup aim of 10 ps, came out the same as
tile-30 (the same DEF), because its setup slack was already above 10 ps.

.. list-table:: Top
   :header-rows: 1
   :widths: 10 36 16 12 14

   * - layout
     - change
     - hold buffers, tree / global route / end
     - flow setup (ps)
     - tile inside
   * - top-56
     - release 1.2, the cells of eco-04
     - 3,543 / 8,049 / 9,255
     - 12.3
     - tile-26
   * - top-57
     - chains by gate (``c30e439``)
     - 1,549 / 2,958 / 3,089
     - 16.6
     - tile-27
   * - top-58
     - early stages repair misses only (``482bf6d``)
     - 748 / 1,024 / 2,771
     - 10.0
     - tile-30
   * - top-59
     - the same on tile-32 (``635e8e6``)
     - 1,702 / 2,225 / 3,254
     - 9.5
     - tile-32
   * - top-60
     - hold margin of 5 ps at every stage (``c3743b0``)
     - 1,896 / 4,371 / 4,495
     - 10.0
     - tile-32
   * - top-61
     - no hold repair at global routing (``9d81c2b``)
     - 1,904 / 1,904 / 3,397
     - 11.1
     - tile-33
   * - top-62
     - pins kept where release 1.3 had them (``fab295e``)
     - 1,511 / 2,043 / 2,823
     - 10.0
     - tile-33
   * - top-63
     - ECO stage aims setup at 15 ps (``b7dba84``); release 1.4
     - 1,511 / 2,043 / 2,823
     - 15.0
     - tile-33

Tried and not kept
~~~~~~~~~~~~~~~~~~

- Strips first (tile-28). Cutting the die into one strip a chain before
  grouping by gate starts every chain at the pin edge, but splits the
  gates' groups between strips, and the tile kept 264 more buffers
  than tile-27.
- A skew limit on the tile's tree (tile-29, tile-30). At 20 ps it gave
  more buffers than none. At 10 ps it gave the fewest, 1,008, and sign-off
  read +17.8 ps setup, but the tree's clock power at full load rose from
  5.70 to 7.91 mW a tile, 29.27 mW in all against 27.38, which the eight
  tiles would have paid with 15 mW over release 1.3's chip power. The
  nominal skew of the paths that keep buffers hardly moved (2.4 to
  4.9 ps), because the hold check's skew is the derate on the unshared
  clock path, which a tighter limit does not shorten.
- Margin of 5 ps at every stage at the top (top-60): 1,241 more buffers
  than top-59.

After
-----

Tile-33 on its sign-off run's FF parasitics, with the power of its
full-load run (the same load as before, on tile-33):

::

  class                                    chains  buffers  same gate  skew mean  skew max  nominal     mW
  register-exchange history                   446      447          0       32.0      40.5      4.3  0.197
  input ports                                  45       88          0          -         -        -  0.015
  branch and sorter pipeline                   65       88          0       36.6      44.3      8.4  0.016
  carry control stages                         70       71          0       33.5      40.5      6.9  0.024
  head, select, model and field registers      48       48          0       31.8      37.3      5.0  0.010
  scan shift                                   33       37          1       30.8      43.1      3.4  0.006
  output ports                                  1        1          0          -         -        -  0.000
  all                                         708      780                                           0.268

Top-63 on its sign-off run's FF parasitics, with the power of the top's
full-load run in the release run of 1.4:

::

  class                                    chains  buffers  same gate  skew mean  skew max  nominal     mW
  SRAM pins                                   445      827          0       44.1      74.8      1.4  0.234
  tile outputs to top registers               196      747        196      210.0     223.3    181.4  0.044
  feeder (next-word shift and slots)          426      490          0       45.1      66.3      2.4  0.005
  input ports                                  86      366          0          -         -        -  0.155
  scan shift                                  288      351         32       47.9      68.2      5.2  0.012
  reorder queues                               35       35          0       53.9      60.1     12.8  0.003
  other top registers                           7        7          0       50.5      55.2      7.6  0.001
  all                                        1483     2823                                           0.454

Scan shift fell from 1,795 to 37 buffers in the tile and from 6,631 to
351 at the top. The hold buffers' power at full load fell from 0.90 to
0.27 mW a tile and from 0.55 to 0.45 mW at the top, and the chip's
full-load standard-cell power from 233.13 to 228.05 mW, within release
1.3's figure, so the cut is not paid for in clock power. Setup at
sign-off is +24.4 ps in the tile and +7.5 ps at the top, against 1.3's
+19.3 and +6.8 ps.

What is left
------------

- The tile's register-exchange history (447 buffers). Each stage's
  history registers hang under that stage's gate, and the shift from one
  stage into the next crosses two stage gates whose branches part right
  after the tile's root gate, so some 150 ps of clock path at FF is not
  shared and the derate takes about 15 ps of it. A shared subtree for
  neighbouring stage gates would cure it in the tree, and was not tried.
- Ports. The tile's inputs carry a minimum input delay of zero from the
  mean register arrival in the locked constraints, so a register clocked
  after the mean needs a buffer or two on its input (88 in the tile).
- At the top, the paths from the tiles' outputs to the reorder's
  capture registers (747 buffers in 196 chains on top-63) still end with
  17 to 76 ps to spare, 48 ps at the median. Global routing no longer
  repairs hold, but its setup repair mends the hold misses it sees on the
  same late clock estimate. Removing those buffers on the routed layout,
  or an estimate of the clock on global routes that matches the routed
  wires, would take most of them; neither was tried.
- The SRAM pins (827 buffers) need the SRAMs' 50 ps of hold on top of
  the derate, and their figures rest on typical-only SRAM views.
- The top's input ports (366 buffers in 86 chains) carry a minimum input
  delay of zero from the mean clock arrival in the locked constraints,
  and their registers stand within 34 ps of that mean.
- Hold at sign-off is thinner than in release 1.3: +4.3 ps in the tile
  (+8.1 before) and +6.2 ps at the top (+10.6 before), at FF. The
  margin of 5 ps that repair keeps on the layout's extraction reads a few
  ps smaller in sign-off's.
