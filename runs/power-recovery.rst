Power recovery for release 1.2 (tile-23, tile-26, top-38 to top-56)
===================================================================

Release 1.1 met its load ratios by thin margins, and its top drew about
the same clock power at every load. Release 1.2 has these targets, each
measured on the final layouts by ``make power-runs`` (the ``workload``,
``half`` and ``idle`` runs of the top bench, on each level's final
netlist with sign-off's parasitics at the typical corner, over the
interval that each run prints) and judged by ``make power-ratios``:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2 target
   * - half load / full load, standard cells
     - 59.33%
     - at most 57%
   * - half load / full load, total with the SRAMs by their views
     - 58.95%
     - at most 57%
   * - half load / full load, total with every SRAM at 1.5 mW
     - 61.52%
     - at most 60%
   * - full-load standard-cell power, eight tiles and the top
     - 257.603 mW
     - at most 249.875 mW (97%)
   * - idle / full load, standard cells
     - 8.51%
     - at most 15%

The split tables below come from ``scripts/power_split.py``, which reads
each power run's figures (clock network, registers, logic, leakage,
macros) and counts the clock buffers, clock gates, hold buffers and
spare cells in its instance table. Every layout named here was built
from a commit with ``make flow`` at eight threads, and its six power runs
were made in the same build folder.

Cause
-----

The base of 1.2 (tile-23 and top-38, commit ``2eaaf03``, rebuilt with their recorded
figures) has the 1.1
gating and the spare cells. Its ratios equal those of 1.1 (59.33%, 58.95%
and 61.52%), so it stands for 1.1 in the tables.

Two things kept the base's power from following the load:

- At the top, synthesis had inferred 3,542 clock gates of about six
  register bits each, chosen by cost. The clock tree ran in every cycle
  down to all of them. Its 736 buffers drew 12.80 mW at full load and
  12.62 mW idle, and the gates' own clock pins 3.99 and 3.31 mW, while
  the registers behind most gates loaded in a few percent of cycles.
- In the tile, 890 register gates stood below the stage gates and were
  open in nearly every cycle in which their stage ran. Their clock pins
  drew 3.89 mW at full load, more than the tile's 244 clock buffers
  (3.35 mW), and saved little.

The power check of the base run puts it so (mW, typical corner):

::

  top-38                  full     half     idle
  clock network         16.794   16.366   15.921
  clock buffers (736)   12.803   12.715   12.616
  clock gates (3542)     3.991    3.652    3.305

  tile-23                 full     half     idle
  clock network          7.243    4.165    0.138
  clock buffers (244)    3.351    1.906    0.110
  clock gates (890)      3.893    2.258    0.028

Fixes
-----

Each fix is a commit. Its layouts were built from that commit, so each
row adds one change to the row above (chip standard cells are eight
tiles and the top, from ``make power-ratios``):

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 11 11

   * - layouts, commit, change
     - chip cells, full (mW)
     - half / full, cells
     - half / full, total
     - half / full, fixed SRAM
     - idle / full
     - top cells, full (mW)
   * - tile-23, top-38, ``2eaaf03``: base (1.1 gating, spare cells)
     - 257.317
     - 59.33%
     - 58.95%
     - 61.52%
     - 8.45%
     - 26.841
   * - tile-26, top-53, ``dd85ccc``: up to 64 bits behind one inferred gate
     - 235.824
     - 57.38%
     - 57.06%
     - 59.96%
     - 4.73%
     - 16.755
   * - top-54, ``9c1b7b4``: feeder slot, search and choice gates
     - 234.164
     - 56.90%
     - 56.60%
     - 59.56%
     - 3.73%
     - 15.096
   * - top-51, ``aa0fae6``: the top's leaf clusters, slew aim and gate pairing
     - 233.542
     - 56.83%
     - 56.54%
     - 59.51%
     - 3.52%
     - 14.473
   * - top-56, ``7eb2b8d``: release 1.2 (port registers, packed feeder
       arrays, ECO setup margin)
     - 233.125
     - 56.79%
     - 56.50%
     - 59.48%
     - 3.44%
     - 14.056

- **Gate granularity** (``dd85ccc``). Synthesis now puts up to 64
  register bits behind one inferred gate at both levels, so a feeder
  word or a queue entry has one gate, and the layout builds a subtree
  behind it. The top's free-running tree ends at 812 gates instead of
  3,542, and its clock network falls from 16.79 to 6.66 mW at full load
  and from 15.92 to 5.72 mW idle. More buffers are built (1,376), but
  most of them now stand behind a gate. The tile's 890 gates become 128,
  and its clock network falls from 7.24 to 5.70 mW at full load and from
  4.17 to 3.18 mW at half load. The tile is unchanged by the later
  commits (tile-26, final DEF md5 ``d90f8f6a``).
- **Feeder enables** (``9c1b7b4``). The feeders' slot state, search
  registers and ``SLOT_EN`` copy load behind explicit gates whose
  enables are exactly the cycles in which they can change (the
  implementation plan, section Clock gating). An empty slot takes no
  clock. The top's register power falls from 6.20 to 5.06 mW at full
  load, 4.92 to 3.69 at half load and 3.63 to 2.30 idle. The change was
  worked through by a review before it was made (design review, rows 17
  to 28).
- **Tree structure at the top** (``aa0fae6``). Leaf buffers take up to
  16 sinks within 40 um, the tree aims at a 60 ps slew at SS, and a
  register gate is placed beside the gate that launches its data. The
  tree needs 1,668 buffers instead of 1,849, and the clock network falls
  from 5.88 to 5.14 mW at full load.

The last row changes no power on purpose. top-51 failed sign-off's port
skew (44 ps against 34), which the ECO stage's port-register move
(``37f7896``, top-52) cured. top-52 then failed sign-off's rtl check,
which could not map the feeders' unpacked arrays written from eight
gated clocks. Packed arrays (``94837b7``, top-55) passed it and missed
setup by 1.7 ps on ``in_data[46]``, and a 10 ps setup margin in the
top's ECO stage (``7eb2b8d``, top-56) closed that. The ratio script's
full output for top-56:

::

  load       chip cells  chip total  tile cells  tile total  top cells  SRAM views  top own
  workload      233.125     245.337      27.384      27.384     14.056      12.212   44.268
  half          132.402     138.624      15.194      15.194     10.847       6.222   35.069
  idle            8.010       9.557       0.135       0.135      6.931       1.547   26.478

  TARGET MET    half / full, standard cells                            56.79 % (target at most 57 %)
  TARGET MET    half / full, total with the SRAMs by their views       56.50 % (target at most 57 %)
  TARGET MET    half / full, total with every SRAM at the fixed power  59.48 % (target at most 60 %)
  TARGET MET    idle / full, standard cells                             3.44 % (target at most 15 %)
  TARGET MET    full load, standard cells (mW)                         233.125 (target at most 249.875)
  POWER TARGETS MET

Full-load standard-cell power is 90.5% of release 1.1's 257.603 mW. The
clean ``make signoff`` of the release (the run record Release 1.2) gave
the same standard-cell figures. There the top's power runs read the
tile's sign-off power for the tile instances, so the top's own total
differs by 0.034 mW, and the ratio with the fixed SRAM power reads
59.47%.

Power split, before and after
-----------------------------

.. list-table:: Tile, tile-23 (before) and tile-26 (after)
   :header-rows: 1

   * - mW, typical corner
     - full, before
     - half, before
     - idle, before
     - full, after
     - half, after
     - idle, after
   * - clock network
     - 7.243
     - 4.165
     - 0.138
     - 5.699
     - 3.181
     - 0.075
   * - registers
     - 13.319
     - 7.402
     - 0.010
     - 13.285
     - 7.387
     - 0.011
   * - logic
     - 8.248
     - 4.550
     - 0.041
     - 8.400
     - 4.627
     - 0.049
   * - leakage
     - 0.051
     - 0.052
     - 0.063
     - 0.045
     - 0.046
     - 0.057
   * - total
     - 28.810
     - 16.116
     - 0.189
     - 27.384
     - 15.194
     - 0.135
   * - hold buffers
     - 1,915: 0.640
     - 0.361
     - 0.000
     - 2,539: 0.901
     - 0.499
     - 0.000
   * - spare cells, leakage
     - 312: 0.029 uW
     - 
     - 
     - 312: 0.029 uW
     - 
     - 

.. list-table:: Top, top-38 (before) and top-56 (after)
   :header-rows: 1

   * - mW, typical corner
     - full, before
     - half, before
     - idle, before
     - full, after
     - half, after
     - idle, after
   * - clock network
     - 16.794
     - 16.366
     - 15.921
     - 4.907
     - 4.398
     - 3.882
   * - registers
     - 6.200
     - 4.904
     - 3.634
     - 5.061
     - 3.686
     - 2.281
   * - logic
     - 3.847
     - 2.462
     - 0.682
     - 4.088
     - 2.763
     - 0.768
   * - SRAMs, from their views
     - 12.250
     - 6.242
     - 1.547
     - 12.212
     - 6.222
     - 1.547
   * - leakage
     - 1.701
     - 1.703
     - 1.710
     - 1.610
     - 1.612
     - 1.619
   * - top's own standard cells
     - 26.841
     - 23.733
     - 20.238
     - 14.056
     - 10.847
     - 6.931
   * - hold buffers
     - 4,141: 0.368
     - 0.139
     - 0.005
     - 9,255: 0.548
     - 0.229
     - 0.017
   * - spare cells, leakage
     - 793: 0.073 uW
     - 
     - 
     - 793: 0.073 uW
     - 
     - 

The split is the power check's own (``clock_power_mw``,
``sequential_power_mw``, ``combinational_power_mw``, which overlap with
leakage). The top's run also counts the eight tiles and the SRAMs as
macros; the top's own standard cells are the ratio script's figure,
which leaves both out. A hold-buffer cell gives the count and the
full-load power. Spare cells draw leakage alone, since their inputs are
tied, and are counted in every other figure too.

Hold buffers
------------

Hold buffers rose at both levels, and this is not recovered:

- tile: 1,915 (0.64 mW at full load) in tile-23, 2,539 (0.90 mW) in
  tile-26;
- top: 4,141 (0.37 mW) in top-38, 6,622 in top-53, 7,294 in top-54,
  10,214 in top-51 and 9,255 (0.55 mW) in top-56.

The cause is the gated subtrees. Each gate now has a subtree of its own
beside the free-running branches, so a path between two registers often
runs between different branches, whose uncommon part the OCV derates
count against hold. The hold repair also pads endpoints that meet hold
narrowly: in the ECO stage of top-56 it reported 1,475 such endpoints
and inserted 1,206 buffers.

Three changes to the tree were tried against it. A skew limit of 25 ps
in place of 50 gave more buffers, not fewer, and was not kept. Leaf
clusters of 16 sinks within 40 um and gates placed beside their
launching gate (``aa0fae6``) were kept for the clock power they saved,
but the top's hold buffers rose with them (7,294 to 10,214). The hold
buffers draw 1.2% of the top's own power at full load and 3.3% of the
tile's, so the power targets are met with them. Their area and routing
stay open.

Attempts that were not kept
---------------------------

These layouts were built on a build machine that was later replaced,
in clones whose settings were not committed. Only their outcome was
kept (``runs/runs.csv``):

- top-43: clock gates on the tile-reach stages of the top in the RTL
  drew 0.27 mW more at full load than without them.
- top-45: a clock slew aim of 80 ps in place of 60 was not kept,
  because sign-off bounds the clock slew at 60 ps.
- top-46: the feeder slot events as register enables in the RTL, in
  place of explicit gates: synthesis derived the same enables, with no
  gain over top-53.

The other experiment layouts of that machine (tile-24, tile-25, top-39
to top-42, top-44 and top-47 to top-50) left no record, and their
names are not used again.

Not covered
-----------

- Hold buffers, above.
- The power runs are one bench run each, at the typical corner, over
  the interval that the run prints. The SRAMs' power is that of their
  abstract views, so the total ratios are estimates.
- The margins are thin: 0.21 points on the standard-cell ratio, 0.50 on
  the total and 0.53 with the fixed SRAM power in the release run.
