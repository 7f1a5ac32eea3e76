Integration notes
=================

The block goes to chip integration as ``mlse_top``, a hard macro of
434.646 x 217.350 um in ASAP7. It holds eight placed copies of its
hardened partition ``mlse_tile`` (``u_tile_0`` to ``u_tile_7``) and
twelve SRAMs. The stream pins are on the west and east edges at the
central channel, the clocks, resets, control port and scan pins on the
north edge over the spine, and the supply comes in from above through
the M8 and M9 mesh. The core runs on ``clk`` at 625 ps (1.60 GHz) or
680 ps (1.47 GHz) and the control port on ``hclk`` at 2.5 ns, and the two clocks are asynchronous. The
ports and registers are defined in the interface specification and the
floorplan in the implementation plan, section Floorplan.

Release 1.6 is the same block in two speed grades of one layout:
tile-37 and top-78, closed at 625 ps (1.60 GHz) and signed off at 625 ps
and at 680 ps (section Release 1.6 below). The outline, the signal pins
with their layers and boxes, and the port sides are those of release
1.4, which the floorplan and pin checks hold. Figures in the sections
after Release 1.4 are of older layouts unless they name a 1.5 or 1.6
layout; where the Release 1.6, 1.5 or 1.4 section gives a figure anew,
the newest holds. The figures of releases 1.0 to 1.5 are in the release
notes (Releases).

An access to 0x01C to 0x7FC, outside the register map, gets the
two-cycle ERROR response (the interface specification, section Control
port). Release 1.0 answered OKAY and read zero there. Release 1.1 made
the change as an ECO on top-35 (layout eco-02), and release 1.2 carries
it in the RTL, so top-56 was laid out with it. The bench test
``unmapped`` passes in the top sign-off run of top-56.

Release 1.6
-----------

The tile is tile-37 of release 1.5, so its views are unchanged. The top
is a new layout, top-78, and its views are written anew into
``build/handoff/mlse_top`` and ``build/handoff/mlse_top_1600``. For the
integrator:

- Function. ``FRAME_ERR`` counts a framing error at the second ``clk``
  edge after the port takes its beat, also while a first beat is held
  for a set change, so a clear written then also clears the errors of
  the beats already taken. Nothing else changes at the pins.
- Top timing. Setup slack at SS is +8.3 ps at 625 ps and +63.3 ps at
  680 ps, hold slack +11.6 ps, and registers on port paths stand within
  15.7 ps of the mean arrival (the release run's sign-offs). Every
  stream input keeps at least 21.8 ps of hold at FF on sign-off's
  extraction (run record Stream inputs' hold guard).
- Hold buffers: 746 in the tile and 3,239 at the top (2,756 in 1.5).
- Power and IR: the block's standard cells draw 257.40 mW at full load at
  1.60 GHz and 237.19 mW at 1.47 GHz. The chip-level IR check reads
  2.33% on VDD and 2.30% on VSS at 1.60 GHz, and sign-off's top ir 1.20%
  and 1.58%, with the worst VSS drop at a hold buffer beside the west
  stream inputs (the release run of ``078d9d7``).

Release 1.5
-----------

Both levels are new layouts of the 1.4 function at 625 ps, so every view
is written anew into ``build/handoff/mlse_top`` and
``build/handoff/mlse_tile``, with the constraints of the 1.60 GHz grade
in ``build/handoff/mlse_top_1600`` and ``build/handoff/mlse_tile_1600``.
For the integrator:

- One layout serves both clocks. Use the grade's SDC (``clk`` at 625 ps,
  the crossing and reset bounds at 625 ps) for 1.60 GHz and the 1.4 SDC
  (680 ps) for 1.47 GHz. Port delays, ``hclk`` at 2.5 ns and the 5 ns
  scan shift are the same in both; the core scan ports get 30% of the
  period in the functional mode (40% in 1.4). GDS, LEF, netlists, SPEF
  and Liberty are one set.
- Pins, outline and LEF. Unchanged from release 1.4 (``make
  top-final-check``). The top's grid adds M8 straps at half the mesh
  pitch past the outermost bump column of each rail, near the east and
  west edges (the implementation plan, Power grid).
- Tile timing views. For a rising edge with a 20 ps transition at its
  clock pin, the tile-37 views give a clock tree path of 253.2 to
  305.8 ps at SS, 182.2 to 222.8 ps at TT and 140.3 to 176.8 ps at FF
  (tile-33: 269.2 to 314.9, 196.8 to 230.6 and 153.0 to 184.2 ps). The
  views hold no period, so they serve both grades.
- Output stream. ``out_ready`` is registered at its pin, and
  ``out_valid``, ``out_data`` and ``out_last`` leave through a
  multiplexer that the registered value switches between two registers.
  The pins keep release 1.4's value in every cycle, but they can change
  more than once shortly after a rising edge of ``clk``, so the
  receiver must sample them on the clock, as the output delay of
  340 ps assumes (the interface specification, section Top-level ports).
- Top timing. The top's mean register arrival of ``clk`` is 499.9 ps at
  SS (521.5 on top-75, 549.6 on top-63), and registers on port paths
  stand within 17.1 ps of it (31.25 ps allowed at 625 ps). Setup slack
  at SS is +19.3 ps at 625 ps and +74.3 ps at 680 ps, and hold slack
  +3.2 ps (the top's record runs). In the flat chip the tiles' registers
  draw the port reference about 11 ps later than the top's own; flat
  timing with this reference is met at both periods.
- Power. A tile draws 30.17 mW at full load at 1.60 GHz and 27.80 mW
  at 1.47 GHz (``test=workload``, seed 1, typical corner), and the top's
  IR analysis counts each tile at 31 mW and 28 mW, those figures rounded
  up. The block's standard cells draw 257.16 mW at full load at
  1.60 GHz and 236.97 mW at 1.47 GHz (eight tiles and the top's own
  15.84 and 14.58 mW), and the SRAMs 13.14 and 12.22 mW by their views
  (the release run of ``cfa0fbc``). The chip-level IR check reads
  2.33% on VDD and 2.11% on VSS at 1.60 GHz, and sign-off's top ir
  1.19% and 1.42%.
- Hold buffers: 746 in the tile and 2,756 at the top (780 and 2,823 in
  1.4).

Release 1.4
-----------

Both levels are new layouts of the same RTL, constraints and outlines,
so every view is written anew: GDS, DEF, LEF, netlists, SPEF, SDC and
Liberty of the top (top-63) and of the tile (tile-33), into
``build/handoff/mlse_top`` and ``build/handoff/mlse_tile``. For the
integrator:

- Pins and outline. The top's 199 signal pins keep the layer and box
  that release 1.3 gave each of them, and the supply pins, the M8 and M9
  mesh and the outline are unchanged (``make top-final-check`` compares
  every pin with the kept list). The tile's pins and outline are those
  of tile-26.
- Tile timing views. The tile's insertion delay grew by 13 to 18 ps. For
  a rising edge with a 20 ps transition at its clock pin, the tile-33
  views give a clock tree path of 269.2 to 314.9 ps at SS, 196.8 to
  230.6 ps at TT and 153.0 to 184.2 ps at FF, against 256 to 297, 185 to
  218 and 139 to 173 ps for tile-26. Each view is written in a session
  with its corner alone.
- Top timing. The top sign-off run of top-63 puts the mean register
  arrival of ``clk`` at 549.6 ps at SS, 398.4 ps at TT and 311.9 ps at
  FF (528.3, 386.6 and 304.0 ps on top-56), and of ``hclk`` at 181.8,
  130.7 and 102.0 ps. Registers on port paths stand within 32.0 ps of the
  mean at SS, against 34 ps allowed (23.9 ps on top-56). The worst setup
  slack is +7.5 ps at SS, on ``out_ready`` to the reorder's skid buffer,
  and the worst hold slack +6.2 ps at FF. The hand-off model's insertion
  delays are in the run record Release 1.4.
- Power. A tile draws 26.73 mW in its full-load run (tile-33,
  ``test=workload``, seed 1, typical corner), and sign-off's IR analysis
  of the top counts each tile at 28 mW, that figure rounded up to the
  whole mW. At full load the block's standard cells draw
  228.05 mW (eight tiles of 26.73 mW and the top's own 14.23 mW) and the
  SRAMs 12.23 mW by their views, 240.28 mW in all, against 233.13 mW of
  standard cells in release 1.3 (the release run's power runs). Sign-off's
  top run counts 263.92 mW, with each tile at 28 mW and each SRAM at its
  Liberty power plus 1.5 mW.
- Hold buffers: 780 in the tile (2,539 in tile-26) and 2,823 at the top
  (9,255 in eco-04), listed by class in the run record Hold repair at
  its cause.

Software that writes every register word in a loop, such as a save
and restore of the register map, clears ``FRAME_ERR`` when it writes
0x014, as in release 1.3, and should leave that word out. A write to
``FRAME_ERR`` while framing errors arrive may or may not count an error
that the input port took during the write's wait states.

Pins
----

Signal pins are placed by the pin placer after the power grid, at
least 0.5 um clear of every supply strap that meets the edge on a pin
layer. Within a group the bits are not in numerical order. The placer
orders them for wire length, so the exact position of each bit must be
read from the PINS section of the top's final DEF or from the top's
hand-off LEF. Positions in the table are pin centres along the edge,
from the top-56 final DEF, which has 199 signal pins (90 on M4, 64 on
M5 and 45 on M7).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position (um)
   * - west (x = 0)
     - M4
     - ``in_tag[4:0]``, ``in_ready``, ``in_data[63:0]``
     - y = 106.908 to 110.460, mixed, on M4 tracks 0.048 um apart with
       five tracks left empty
   * - west
     - M4
     - ``in_valid``
     - y = 111.228
   * - east (x = 434.646)
     - M4
     - ``out_valid``, ``out_last``, ``out_ready``
     - y = 105.708, 105.756 and 105.804
   * - east
     - M4
     - ``out_data[15:0]``
     - y = 106.620 to 107.436
   * - north (y = 217.350)
     - M5, M7
     - ``scan_in[8:0]``, ``hwdata[31:27]``
     - x = 151.376 to 151.740
   * - north
     - M5, M7
     - ``hwdata[19:0]``, ``haddr[11:0]``, ``rst_n`` (M5), ``hresetn`` (M5),
       ``hsize[2:0]``, ``hwrite``, ``hready``, ``hsel``, ``hclk`` (M5),
       ``htrans[1]``, ``hresp`` (M5)
     - x = 198.864 to 210.348
   * - north
     - M5, M7
     - ``hrdata[31:0]``, ``hreadyout`` (M5), ``scan_out[8:0]``,
       ``scan_en`` (M5)
     - x = 211.068 to 215.376, ``scan_out`` from 212.268
   * - north
     - M7
     - ``clk``
     - x = 216.080
   * - north
     - M5, M7
     - ``hwdata[26:20]``, ``htrans[0]``
     - x = 282.924 to 283.116

The stream pins stand in the central channel (y = 105.570 to 111.780),
the only part of those edges that the tiles leave free. North pins
alternate between M5 and M7 and are held to x = 151.369 to 283.277,
5 um inside the spine's edges. The pin shapes are 0.084 x 0.024 um on
M4, 0.024 x 0.084 um on M5 and 0.032 x 0.069 um on M7.

The pins were placed again for top-56, so a chip floorplan drawn for
release 1.0 or 1.1 must be updated. ``in_valid`` moved to the top of the
west group and ``out_data`` closed up on the east edge. On the north
edge ``rst_n`` now stands among the address pins, and ``clk`` moved from
M5 to M7 while ``rst_n``, ``hresetn``, ``hclk``, ``hreadyout`` and
``hresp`` moved from M7 to M5. Only ``out_valid``, ``out_last``,
``out_ready`` and the two outer north groups kept their places.

``htrans[0]`` and ``hwdata[31:20]`` are read by nothing inside the
block, because every transfer with ``htrans[1]`` high is served alike
and no register is wider than 20 bits. They may be driven freely.

Keep-out
--------

A 25 x 25 um keep-out stands over the chip's thermal and process
monitor. Its lower-left corner is at (W/2 - 15, H/2 + 40) um, which is
(202.323, 148.675) to (227.323, 173.675) um in the block, in the
spine's centre column in the north half. It holds a placement blockage
and routing blockages on M1 to M4. In the top-56 final DEF no cell
stands over it (the floorplan check of the finished top) and no wire or
via below M5 lies in it.

The layers above are not free. In the same DEF the block's straps on
M5 to M9 cross the keep-out, and so do signal wires of 72 nets on M5,
41 on M6 and 35 on M7. No corridor to a block edge was reserved, so the
monitor's own wiring must be agreed with us.

Power
-----

The chip connects to the M9 and M8 mesh. Both layers carry 2 um straps
at a 16 um pitch, VDD and VSS in pairs 1 um apart, over the whole die
(the top's power settings and the top-56 final DEF).

.. list-table::
   :header-rows: 1

   * - layer
     - net
     - strap centres (um)
     - extent (um)
   * - M9, vertical
     - VDD
     - x = 11 + 16k, 11 to 427 (27 straps)
     - y = 10 to 204
   * - M9, vertical
     - VSS
     - x = 8 + 16k, 8 to 424 (27 straps)
     - y = 7 to 217
   * - M8, horizontal
     - VDD
     - y = 11 + 16k, 11 to 203 (13 straps)
     - x = 0 to 434.646
   * - M8, horizontal
     - VSS
     - y = 8 + 16k, 8 to 216 (14 straps)
     - x = 0 to 434.646

In the DEF the supply pins are the straps' ends at the west and east
edges, on M1, M2, M6 and M8, and the M9 straps have no pin shape. The
hand-off LEF gives the M8 and M9 straps as the supply pins instead,
because the block is meant to be reached from bumps above.

The IR analysis fed each rail from bumps 48 um apart in x and 45 um in
y, 45 a rail, in rows at y = 18.7 + 45k um (18.7 to 198.7). VDD bumps
stand on the M9 straps at x = 11 + 48k um (11 to 395) and VSS bumps at
x = 40 + 48k um (40 to 424). Each 16 um pad feeds its strap at five
points 2.5 um apart over 10 um in y, 225 points a rail, and the points
were taken as ideal supplies (top sign-off configuration, section
power). A chip grid that feeds the block more sparsely than this needs
the drop checked again.

In release 1.4 sign-off's IR analysis counts each tile at 28 mW, its
full-load power rounded up, and each SRAM at its Liberty power plus the
1.5 mW per SRAM that the requirements give. On top-63 it reads 1.20% (8.42 mV) on VDD at
``u_tile_7`` and 1.61% (11.30 mV) on VSS at the west end of the input
channel, within the top's 2%. The project's
own check (``make ir-full-load``) analyses the same grid at full load in
the layout tool, whose solver spreads each tile's current over its pin
segments where sign-off's ties them to one node, and adds the tile's
own drop scaled to 28 mW. On top-63 it reads 2.37% on VDD at ``u_tile_3``
and 2.11% on VSS at ``u_tile_0`` for the top alone, and 2.81% and 2.54%
with the tile's 0.44% and 0.43% added, within the 3%. The chip's supply and its drop
should be judged against the full-load figures.

Release 1.2's figures, for comparison: the top drew 194.6 mW at TT in
the workload run, counting each tile with the 19.36 mW of the tile
sign-off run of tile-26, and the full-load power runs gave 27.38 mW a
tile and 245.3 mW for the block with the SRAMs by their views.

At half load (``SLOT_EN = 0x155``) the block draws 56.93% of its
full-load standard-cell power and 56.62% of its total power (59.65% with
every SRAM at 1.5 mW), and when idle 3.65% of its standard-cell power
(the release run of 1.4, top-63 on tile-33).

The drop requirement is 3% per rail. It is split as 1% in the tile
and 2% at the top, because the drops of the two levels add. The chip's
bumps, package and grid above the supply points are outside these
shares.

.. list-table::
   :header-rows: 1

   * - level
     - share at 0.7 V
     - worst static drop
     - run
   * - tile
     - 1% (7 mV)
     - 0.29% (2.05 mV) on VDD and on VSS, at clock buffers near the
       tile's south-west corner, at the tile's own run power (18.9 mW)
     - tile sign-off of tile-33
   * - top
     - 2% (14 mV)
     - 1.20% (8.42 mV) on VDD at ``u_tile_7``, 1.61% (11.30 mV) on VSS at
       the west end of the input channel, each tile at 28 mW
     - top sign-off of top-63
   * - whole block
     - 3% (21 mV)
     - 2.81% on VDD and 2.54% on VSS, the top by the layout tool's solver
       at full load and the tile's drop scaled to 28 mW, added
     - ``make ir-full-load`` in the release run of 1.4

The analysis feeds a hardened block's current in at the centre of each
of its supply pin shapes. The tile's abstract therefore writes each M5
supply strap as segments one M6 pitch (5.4 um) long, so that the
current enters along the strap as the rows draw it. With whole
105.6 um straps the top-33 analysis read 3.76% and 4.65% at the tiles
(the run record Top static IR drop). An analysis of the chip that reads
the tile's LEF must keep the segments. The grid is sized in the
implementation plan, section Power grid.

Clocks
------

The clock trees are built in the block, and the clocks are propagated
in every figure below. An insertion delay is the arrival at the
register clock pins, taken midway between the early and late arrival
with the 5% derates.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, top registers (mean)
     - ``clk``, tile clock pins
     - tile pin to tile registers
     - ``hclk``, registers (mean)
   * - SS (0.63 V, 100 C)
     - 528.3 ps
     - 201 to 248 ps
     - 256 to 297 ps
     - 179.2 ps
   * - TT (0.70 V, 25 C)
     - 386.6 ps
     - 151 to 189 ps
     - 185 to 218 ps
     - 129.2 ps
   * - FF (0.77 V, 0 C)
     - 304.0 ps
     - 122 to 154 ps
     - 139 to 173 ps
     - 100.9 ps

The means come from the top sign-off run of top-56. The arrivals at the
eight tile clock pins (early to late) were read in a separate timing
run on the top-56 database with the sign-off run's constraints,
libraries and parasitics, which gave its reference register arrivals to
0.01 ps at every corner. They are not a sign-off figure. The tile's own
delay is the minimum and maximum clock tree path of the tile-26 timing
view at each corner, for a rising edge with a 20 ps transition at its
pin. The tile sign-off run of tile-26 puts its mean register arrival at
282.9, 204.4 and 160.3 ps. Registers on port paths stand within 23.9 ps
(``clk``) and 6.2 ps (``hclk``) of the mean at every corner, against
34 ps and 125 ps allowed, both worst at SS. The SRAMs' fifteen clock pins
stand between 27.1 ps before and 32.5 ps after the register mean at SS,
18.1 ps before and 20.0 ps after it at TT, and 13.4 ps either side of it
at FF (the same timing run).

The hand-off Liberty model of the top gives the insertion delay as its
minimum and maximum clock tree path. For a rising edge with a 20 ps
transition at the pin, the models written from top-56 give the
following.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``
     - ``hclk``
   * - slow
     - 475.2 to 572.9 ps
     - 166.8 to 183.0 ps
   * - typical
     - 348.7 to 418.3 ps
     - 123.1 to 134.4 ps
   * - fast
     - 270.3 to 328.2 ps
     - 98.2 to 106.1 ps

Port budgets count from the mean clock arrival at the registers, not
from the clock pin (the sign-off command's timing help, and the top's
sign-off configuration, sections timing.port). A chip register that
exchanges data with the block must therefore see its clock edge at the
block's mean arrival, for example 528.3 ps after the edge at ``clk`` at
SS, or the difference is taken from the chip's own share. Every port is
modelled with a BUFx2 driver and a 4 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay, max
     - outside delay, min
   * - ``in_valid``, ``in_data``, ``in_tag``
     - ``clk``
     - 270 ps
     - 0
   * - ``in_ready``, ``out_ready``, ``out_valid``, ``out_data``, ``out_last``
     - ``clk``
     - 340 ps
     - 0
   * - AHB inputs and outputs
     - ``hclk``
     - 1.1 ns
     - 0
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 30% of the core period (187.5 ps at 625 ps, 204 ps at 680 ps, 1.5 ns in shift)
     - 0
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``hclk``
     - 40% of the period (1 ns, 2 ns in shift)
     - 0
   * - ``rst_n``, ``hresetn``
     - none
     - bounded to 680 ps from the pin to the synchronizer
     -
   * - ``scan_en``
     - none
     - held at one value in each mode
     -

In the top sign-off run of top-56 the worst setup path of the
functional mode starts at a port at every corner, and so does the worst
hold path at TT and FF. At SS the worst hold path (+24.9 ps) stays
inside a feeder. The margins at the ports are:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, inputs
     - setup, outputs
     - hold, inputs
     - hold, outputs
   * - SS
     - +7.1 ps (``in_data[45]``)
     - +117.0 ps (``out_data[6]``)
     - +29.8 ps (``out_ready``)
     - +112.1 ps (``scan_out[8]``)
   * - TT
     - +91.9 ps (``out_ready``)
     - +172.5 ps (``in_ready``)
     - +16.3 ps (``hwdata[14]``)
     - +71.2 ps (``scan_out[8]``)
   * - FF
     - +133.2 ps (``out_ready``)
     - +199.8 ps (``in_ready``)
     - +10.6 ps (``hwdata[14]``)
     - +47.1 ps (``scan_out[8]``)

An input must not change before the mean arrival of its clock.

``clk`` and ``hclk`` need no phase relation. Every crossing passes a
two-flop synchronizer or a handshake whose data are held while the
request or acknowledge is high (the interface specification, section
Control port). Inside the block each crossing path is bounded to
680 ps with clock latency ignored and has no hold check. The chip must
not time paths between the two clocks. The crossings are listed in the
top's sign-off configuration:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - ``rst_n``
     - ``u_reset_sync.meta`` (``clk``)
     - reset synchronizer
   * - ``hresetn``
     - ``u_ahb.u_reset_sync.meta`` (``hclk``)
     - reset synchronizer
   * - ``u_ahb.request_q`` (``hclk``)
     - ``clk``
     - two-flop synchronizer
   * - ``u_control.acknowledge_q``, ``core_in_reset`` (``clk``)
     - ``hclk``
     - two-flop synchronizer
   * - ``u_ahb.bundle_write``, ``bundle_wdata``, ``bundle_addr`` (``hclk``)
     - ``clk``
     - held while the request is high, loaded after the synchronized request rises
   * - ``u_control.reply_q`` (``clk``)
     - ``hclk``
     - held while the acknowledge is high, loaded after the synchronized acknowledge rises

The crossings check of the top sign-off run of top-56 found 69
crossings in the functional mode, every one under these entries.

Resets and bring-up
-------------------

Both resets are asynchronous at the pins, active low, and each passes a
two-flop synchronizer in its own domain. Both clocks must run while a
reset is held. The minimum lengths are those of the interface
specification, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - at 680 ps and 2.5 ns
     - clears
   * - ``rst_n``
     - 64 ``clk`` cycles and 12 ``hclk`` cycles, whichever is longer
     - 43.5 ns
     - the core, ``CTRL`` and ``SLOT_EN``
   * - ``hresetn``
     - 12 ``hclk`` cycles and 64 ``clk`` cycles, whichever is longer
     - 43.5 ns
     - the AHB slave and its handshake request

The table contents are not reset. The block comes up through the AHB
registers (the interface specification, section Control port) as
follows:

1. Hold ``rst_n`` and ``hresetn`` low for the minimum length with both
   clocks running, then release them. Start the first access at the
   third ``hclk`` edge after ``hresetn`` rises or later.
2. Read ``STATUS_H`` (0x018) until bit 0 is 0. Until then every access
   to the core registers and the table ends with an ERROR response.
3. Write every parameter set that the stream will use into ``TABLE``,
   entry ``e`` of set ``p`` at 0x800 + 128p + 4e, with word transfers
   only. Entries 0 to 28 are used (the detector specification, section
   Channel model and parameter sets).
4. Leave ``SLOT_EN`` at 0x3FF, unless block slots are to be held out.
5. Write 1 to ``CTRL``. ``in_ready`` then rises and the stream may
   start with a first beat (``in_tag[4]`` = 1, set in ``in_tag[3:0]``).
6. The first window loads its set into the tiles. ``STATUS`` shows
   ``LOADED`` and the set number once the load is done, and
   ``WIN_IN``, ``WIN_OUT`` and ``FRAME_ERR`` count from zero.

Scan
----

In test mode ``scan_en`` is high and both clocks shift at 200 MHz
(5 ns). Chains 0 to 7 run on ``clk`` from ``scan_in[i]`` through chain
``i`` of ``u_tile_0`` to ``u_tile_7`` in turn and then through the
top's own ``clk`` flops to ``scan_out[i]``. Chain 8 holds the 86
``hclk`` flops. Capture uses the functional mode with ``scan_en`` low.
The lengths below come from the flow's chain lists of top-56 and
tile-26. The scan shift check, run on the final netlists of top-56 and
tile-26 outside sign-off, shifted 192 bits through every chain at these
lengths and found the inversions given.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - in the tiles
     - in the top
     - length
     - inverts
   * - 0
     - ``clk``
     - 8 x 735
     - 2,674
     - 8,554
     - no
   * - 1, 3, 4, 6
     - ``clk``
     - 8 x 736
     - 2,674
     - 8,562
     - no
   * - 2, 5
     - ``clk``
     - 8 x 735
     - 2,675
     - 8,555
     - yes
   * - 7
     - ``clk``
     - 8 x 736
     - 2,675
     - 8,563
     - yes
   * - 8
     - ``hclk``
     -
     - 86
     - 86
     - no

The longest chain takes 42.8 us to load at 200 MHz. A chain may invert,
because the ASAP7 scan flop has only an inverting output, and the
inversions change whenever the layout is rebuilt. In the top sign-off
run of top-56 the shift mode has +341.4 ps of setup at SS and +10.6 ps
of hold at FF. ``scan_en`` is held at one value in each sign-off mode,
so its own switching is not timed. The flow built its buffer tree to
settle within one core period of a ``clk`` edge. No test patterns have
been generated and no fault coverage has been measured, and the SRAMs
are reached only through their functional ports.

Spare cells
-----------

Both levels carry groups of spare gates for metal-only fixes. The tile
has 24 groups of 13 cells (312 cells, 33.24 um2) in every copy, so the
block holds 192 tile groups, and the top has 61 groups of its own
(793 cells, 84.49 um2). These counts are the floorplan step's figures
for tile-26 and top-56, and the final DEFs of both layouts hold the
same cells. Each group stands in one row, 5.13 um wide, and holds the
following RVT cells:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs tied to
   * - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - (drives the high net)
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - (drives the low net)
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - high
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - low
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - low
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - low
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - high
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - low
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - low
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - low (D, SI, SE and CLK)

Every instance is named ``spare_<group>_<cell>`` (``spare_0_12`` is the
flop of group 0), so that a table can select them all as ``spare_*``,
and the tie nets of a group are ``spare_<group>_high`` and
``spare_<group>_low``. In both final DEFs every spare cell is
``FIXED``, every input is driven by the group's own tie cell and every
output is left open. The groups were placed in the floorplan step
before any placement, on rows and clear of every macro with its halo
and every placement blockage, which keeps them out of the keep-out (the
implementation plan, section Spare cells).

A metal-only change can reach any of these gates and the flop. The kit
has no two-input mux, so a mux is made from the AO22 and one of the
group's inverters on the select. The reach, the longest distance along x
plus y from a row point to the nearest group centre, is 18.0 um in the
tile and 23.4 um at the top (the same floorplan figures). By the
implementation plan's estimate, one reach of wire adds about 20 ps
(tile) and 26 ps (top) to the spare's own delay at SS, and a fix that
runs to a group and back pays this twice. A change inside the tile
changes all eight copies. No metal-only fix with the spares has been
tried (the run record Spare cells in both levels).

The spare flop's clock pin is on the group's low tie net, so the clock
trees do not reach it and a fix that uses it must also connect its
clock. The spare flops stand outside the scan chains, whose lists name
no spare cell, and outside the gated-flop figure. The clock gating
check on the final netlists of tile-26 and top-56 counts the 24, 61 and
253 spare flops of the tile, the top and the chip apart, and gives
99.93%, 95.53% and 98.55% of flops behind clock gates (99.53%, 95.26% and
98.19% with the spare flops counted as ungated). Because every input is
tied, the spare cells draw leakage alone, 0.029 uW for the 312 cells of
a tile and 0.073 uW for the 793 cells of the top at TT (the run record
Power recovery for release 1.2).

Release 1.3 used 28 of the top's spare cells for the ``FRAME_ERR``
clear. Release 1.4 builds that logic in the base layout, so all 793 of
the top's spares and all 312 of each tile's are free again.

Hand-off views
--------------

``make handoff`` writes the views of the top into
``build/handoff/mlse_top`` and those of the tile into
``build/handoff/mlse_tile``. Each set is written from the level's final
database and from its whole sign-off run (``build/signoff/mlse_top``
or ``build/signoff/mlse_tile``), which must have read the same final DEF.
The views of release 1.4 are written from top-63 and tile-33. The table
below describes those of release 1.2 (top-56, tile-26); the 1.4 views
have the same kinds, pins and arcs, and the counts that differ are in
section Release 1.4.
Their GDS and netlists hold the spare cells, like every other instance
of the final database. The views are:

.. list-table::
   :header-rows: 1

   * - view
     - ``mlse_top``
     - ``mlse_tile``
   * - GDS
     - the merged stream of top-56
     - the merged stream of tile-26
   * - LEF
     - written anew from top-56: 199 signal pins (90 on M4, 64 on M5,
       45 on M7), the 83 M8 and M9 straps as supply pins, obstructions on
       15 layers
       opened over every pin
     - the tile-26 abstract the top was built with: 90 signal pins and
       26 M5 supply straps in 5.4 um segments
   * - netlist
     - the one that equivalence reads, and a copy with supply pins
     - the same two
   * - SPEF
     - sign-off's own extraction, one file per corner, all three of one
       extraction (``slow`` is sign-off's SS, ``typical`` TT, ``fast`` FF)
     - the same
   * - SDC
     - func and shift at slow, typical and fast, port delays as plain numbers
     - the same six
   * - Liberty
     - one model per corner, functional mode: 121 setup, 119 hold
       and 124 clock-to-output arcs, and the clock insertion delay of
       ``clk`` and ``hclk``
     - the tile-26 timing views, one per corner, each with 52 setup, 52
       hold and 72 clock-to-output arcs
   * - kit Liberty
     - ``liberty/``: the kit's nine sequential cell files as sign-off reads
       them, with ``files.tsv`` listing what each changes
     - the same
   * - reports
     - ``reports/``: the LEF against the DEF, each plain SDC against the
       constraints as sign-off reads them, and the hand-off files against
       sign-off's worst slacks
     - the same

Up to release 1.0 the SPEF came from the layout tool's extraction, about
10% above the capacitance that sign-off timed (22.91 against 20.57 pF in
the tile, 84.6 against 76.8 pF at the top). The views now carry
sign-off's own files, so the chip is timed on the wires that were signed
off.

Sign-off reads the kit's sequential cells from copies in which the
``CLK`` to ``GCLK`` arcs of the ICG clock gates have no ``when``
condition, ten timing groups in each file. With the kit's files as they
are, an open timer stops the clock at the clock gates in the shift mode,
where ``scan_en`` is held at 1, and most registers are left unclocked
(in the release 1.0 tile only 4 of 89 data ports had a timed path). The
chip must read the copies in ``liberty/`` in place of the kit's files of
the same names. The functional mode timed the same with either in the
runs of the record "Hand-off parasitics and constraints from sign-off".

Each plain SDC is sign-off's constraint file read on the hand-off
netlist and SPEF in openroad, as sign-off reads it, and written again.
A port budget counts from the mean clock arrival at the block's
registers, which sign-off's timer takes from a reference register (the
late arrival for ``-max``, the early one for ``-min``, at inputs and
outputs alike). The plain copy adds that arrival to each input delay
and subtracts it from each output delay, and its header gives the
clock's mean and the reference register's arrivals. In the runs of the
same record (tile-21, top-35 and eco-01), every port of both levels, in both
modes and at all three corners, kept its slack under sign-off's file to
within 0.005 ps when timed with the plain copy. The plain SDC of release
1.0 followed the layout tool's timer at outputs, which takes the early
arrival for ``-max``, and was pessimistic there by the reference
register's early to late spread (52 ps at SS in the tile).

``make handoff`` checks the views as the chip would time them. Each
mode and corner is timed in OpenSTA with the netlist, the SPEF, the
plain SDC, the kit's Liberty with the copies in ``liberty/`` and, at the
top, the tile's views, on chip variation with the SDC's derates, the
clocks propagated, recovery and removal checks on, and the SPEF read
after the SDC. The worst setup and hold slack must equal sign-off's
within 1 ps (``reports/spef_check.txt``). On the views of top-56 and
tile-26 the largest difference over the 12 slacks of each level is
0.00 ps. On those of top-35, eco-02 and tile-21 every slack agreed to
0.00 ps (the run record Hand-off parasitics and constraints from
sign-off).

``make handoff-check`` times the top's Liberty model in a parent that
holds one instance of it with the top's functional hand-off SDC, and
compares each port's worst setup and hold slack with the top's final
layout timed with the same SDC and SPEF. The method is in the run record
Hand-off views and the top's timing model. On the model of top-56 it
agreed with the layout within 1.18 ps at every corner (``out_data[13]``
setup at slow), and within 0.05 ps on the reset ports, against a
tolerance of 5 ps (the run record Release 1.2). On top-35 and eco-02 it
agreed within 0.83 ps (the run record Release 1.1: make signoff from a
clean clone).

The reset ports are judged as well. The model carries a setup arc for
``rst_n`` to ``clk`` and for ``hresetn`` to ``hclk``, counted from the
clock pin like every other arc, and no hold arc, because the hold
check on the resets is cut in sign-off's constraints. The model check
times both resets as inputs of those clocks with no outside delay, in
place of sign-off's bound, in the parent and on the layout. A
parent that times the resets so gets the block's answer. A parent must
not bound them with ``set_max_delay -ignore_clock_latency`` through the
model, as the block's own constraints do from its pins, because the
model then reads optimistic by the synchronizer's clock latency (435 ps
at SS in the release 1.0 check). The block meets its own 680 ps bound
from each reset pin to its synchronizer, so the chip needs to bound only
its reset distribution up to the pins.

Not analysed, and estimates
---------------------------

Crosstalk was not analysed at either level. The top's repair against
it is turned off, because sign-off does not time it and at the top it
added 6,900 buffers (the run record Top through the clock tree and
routing).

The SRAMs have typical timing views and abstract power only. Every
path that touches an SRAM is an estimate, carried with a 10% derate
each way. The power and IR drop figures rest on the SRAMs' Liberty
power and an assumed 1.5 mW each, so they are estimates too.

The sign-off runs of top-56 and tile-26 left out or noted the
following:

.. list-table::
   :header-rows: 1

   * - check
     - left out or noted
   * - timing (slack)
     - the tiles are timed at the top by their tile-26 timing views, not
       flat
   * - timing (corners)
     - one set of RC rules serves the slow and the fast corner
   * - timing (constrained)
     - ``rst_n`` and ``hresetn`` are timed by their 680 ps bound alone, with
       no port budget
   * - timing (electrical)
     - neither the cell libraries nor the constraints limit fanout
   * - crossings
     - the shift mode was not searched. An input timed against a clock is
       taken as synchronous unless a crossing entry names it. The check is
       structural, so Gray coding, pulse widths and the stability of held
       data are left to the bench
   * - structure
     - the 13 unread control inputs (``htrans[0]``, ``hwdata[31:20]``) are
       listed and allowed
   * - equivalence (equiv, rtl)
     - compared with ``scan_en`` = 0 only, and the ``scan_out`` outputs are
       not compared. In the tile 519 of 17,683 compare points rest on
       20,000 random cycles, the branch unit's metric and multiplier
       registers and the model's start state
   * - power
     - activity from a simulation without cell delays, so glitch power is
       left out. Each tile counts 19.36 mW from its own run
   * - ir
     - static only, from ideal supplies at the 225 points of each rail at
       the top and over the 13 M5 supply pins of each rail in the tile. No
       dynamic drop and no electromigration limit were judged
   * - drc
     - the deck ran on 194 of the top's 968 windows and 36 of the tile's 88.
       149,848 markers in 15 rules at the top and 12,799 in 9 rules in the
       tile lie in rules that stock blocks break too and are not judged. The
       SRAMs are black boxes taken as their LEF pins
   * - lvs
     - ASAP7 has no LVS deck. Metal and vias were traced to the cell pins and
       no device was extracted. The tiles were traced to their pins and not
       inside, and the SRAMs are black boxes
   * - antenna
     - not checked, because the kit has no antenna rules
   * - routing
     - nets with a non-default rule were held to the LEF spacing, not to the
       rule's
   * - size
     - cells inside the tiles are not counted at the top
   * - bench, coverage (tile)
     - the tile is exercised through the top's bench, as ``u_tile_0`` to
       ``u_tile_7``. The tile's own bench alone reaches 100% of lines and
       94.7% of branches
   * - mutants
     - 26 of 30 and 18 of 20 control mutants are caught at the top, 29 of 30
       and 18 of 20 in the tile (86.7% and 85.0% by the tile's own bench
       alone). At the top 8 mutants were set aside by rule without proof
       and redrawn, because each changes only an SRAM's idle pins, unused
       reads, the order of words or the scan mode. The top's survivors are
       those argued in the run record Mutant campaigns, section Campaigns
       on tile-21 and top-35, and one more, bit 29 of a chunk queue entry
       stuck at 1 where its follow stamp is selected, which has not been
       argued
   * - frozen, rebuilt, faults, record
     - nothing was listed for the first three. The record runs wrote the
       figures to the sign-off record, and the ``--release`` runs compared
       them

The hand-off views leave the following unchecked. The netlists were not
compared with the layout, and the copies of the GDS were not checked
again. The model check's parent has ideal wires and no floorplan, and
the top's LEF was checked against its own DEF only, not placed and
routed in a parent. Only the functional mode has a Liberty model, at
both levels, and the SDC is written per mode and corner because its
resolved delays depend on the corner. The check of the hand-off files
compares the worst slack of each mode and corner, not every path, and
uses the open timer that sign-off runs. Another timer may read
reference registers or ``when`` conditions otherwise.
