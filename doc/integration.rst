Integration notes
=================

The block goes to chip integration as ``mlse_top``, a hard macro of
434.646 x 217.350 um in ASAP7. It holds eight placed copies of its
hardened partition ``mlse_tile`` (``u_tile_0`` to ``u_tile_7``) and
twelve SRAMs. The stream pins are on the west and east edges at the
central channel, the clocks, resets, control port and scan pins on the
north edge over the spine, and the supply comes in from above through
the M8 and M9 mesh. The core runs on ``clk`` at 680 ps and the control
port on ``hclk`` at 2.5 ns, and the two clocks are asynchronous. The
ports and registers are defined in the interface specification and the
floorplan in the implementation plan, section Floorplan.

The figures come from the top-33 layout with the tile-20 layout inside
it (rows of runs/runs.csv), and from the sign-off runs of both levels
on those layouts, recorded in runs/signoff.csv. The layouts will be
rebuilt with a new tile abstract, so every position, delay, power and
drop figure below is provisional until the rebuilt layouts have passed
sign-off.

Pins
----

Signal pins are placed by the pin placer after the power grid, at
least 0.5 um clear of every supply strap that meets the edge on a pin
layer. Within a group the bits are not in numerical order. The placer
orders them for wire length, so the exact position of each bit must be
read from the PINS section of the top's final DEF, and it will change
when the top is rebuilt. Positions in the table are pin centres along
the edge, from the top-33 final DEF.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position (um)
   * - west (x = 0)
     - M4
     - ``in_valid``
     - y = 105.708
   * - west
     - M4
     - ``in_tag[4:0]``, ``in_ready``, ``in_data[63:0]``
     - y = 106.908 to 110.268, mixed, on every M4 track (0.048 um)
   * - east (x = 434.646)
     - M4
     - ``out_ready``, ``out_last``, ``out_valid``
     - y = 105.804, 105.852 and 106.572
   * - east
     - M4
     - ``out_data[15:0]``
     - y = 105.708 to 105.948 (six bits) and 110.556 to 111.660 (ten bits)
   * - north (y = 217.350)
     - M5, M7
     - ``scan_in[8:0]``, ``hwdata[31:27]``
     - x = 151.376 to 151.740
   * - north
     - M5, M7
     - ``haddr[11:0]``, ``hwrite``, ``hsize[2:0]``, ``htrans[1]``, ``hready``,
       ``hsel``, ``hresetn``
     - x = 196.716 to 198.636
   * - north
     - M5, M7
     - ``hwdata[19:0]``, ``hclk`` (M7), ``hresp`` (M5), ``hreadyout`` (M7)
     - x = 199.260 to 200.464
   * - north
     - M5, M7
     - ``hrdata[31:0]``, ``scan_out[8:0]``
     - x = 201.232 to 212.892, ``scan_out`` from 207.132
   * - north
     - M5
     - ``clk``, ``scan_en``, ``rst_n``
     - x = 214.524, 214.956 and 216.540
   * - north
     - M5, M7
     - ``hwdata[26:20]``, ``htrans[0]``
     - x = 282.924 to 283.116

The stream pins stand in the central channel (y = 105.570 to 111.780),
the only part of those edges that the tiles leave free. North pins
alternate between M5 and M7 and stay at least 5 um inside the spine (x =
151.369 to 283.277). The pin shapes are 0.084 x 0.024 um on M4, 0.024 x
0.084 um on M5 and 0.032 x 0.069 um on M7.

``htrans[0]`` and ``hwdata[31:20]`` are read by nothing inside the
block, because every transfer with ``htrans[1]`` high is served alike
and no register is wider than 20 bits. They may be driven freely.

Keep-out
--------

A 25 x 25 um keep-out stands over the chip's thermal and process
monitor. Its lower-left corner is at (W/2 - 15, H/2 + 40) um, which is
(202.323, 148.675) to (227.323, 173.675) um in the block, in the
spine's centre column in the north half. It holds a placement blockage
and routing blockages on M1 to M4, and the floorplan check found no
cell or wire below M5 in it on top-33.

The layers above are not free. In the top-33 final DEF the block's
straps on M5 to M9 cross the keep-out, and so do signal wires of about
80 nets on M5, 65 on M6 and 36 on M7. No corridor to a block edge was
reserved, so the monitor's own wiring must be agreed with us before
the layouts are rebuilt.

Power
-----

The chip connects to the M9 and M8 mesh. Both layers carry 2 um straps
at a 16 um pitch, VDD and VSS in pairs 1 um apart, over the whole die
(the top's power settings and the top-33 final DEF).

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

The M8 straps run to the west and east edges and are supply pins
there, together with the ends of the M1, M2 and M6 straps. The M9
straps have no pin shape in the DEF. They are meant to be reached from
bumps above.

The IR analysis fed each rail from bumps 48 um apart in x and 45 um in
y, 45 a rail, in rows at y = 18.7 + 45k um (18.7 to 198.7). VDD bumps
stand on the M9 straps at x = 11 + 48k um (11 to 395) and VSS bumps at
x = 40 + 48k um (40 to 424). Each 16 um pad feeds its strap at five
points 2.5 um apart over 10 um in y, 225 points a rail, and the points
were taken as ideal supplies (top sign-off configuration, section
power). A chip grid that feeds the block more sparsely than this needs
the drop checked again.

The top draws 223.6 mW at TT in the workload run (``test=workload``,
seed 1), which is 319 mA on each rail at 0.7 V and about 7.1 mA a
bump. Each tile counts 21.19 mW (30.3 mA) from its own sign-off run.
These figures come from the top sign-off run recorded in
runs/signoff.csv, and only the typical corner was analysed.

The drop requirement is 3% per rail. It was shared as 1% in the tile
and 2% at the top, because the drops of the two levels add. The chip's
bumps, package and grid above the supply points are outside these
shares.

.. list-table::
   :header-rows: 1

   * - level
     - share at 0.7 V
     - static drop
     - run
   * - tile
     - 1% (7 mV)
     - 0.40% on VDD, 0.36% on VSS
     - tile sign-off (tile-20)
   * - top
     - 2% (14 mV)
     - 3.76% on VDD, 4.65% on VSS, at the tiles (fails)
     - top sign-off (top-33)
   * - top, tile supply pins in segments
     - 2% (14 mV)
     - 1.18% on VDD, 1.39% on VSS
     - sign-off solver rerun on top-33, not a sign-off run
   * - whole block
     - 3% (21 mV)
     -
     -

The failure came from the way the analysis feeds a hardened block's
current into its pins, and the rerun with the tile's M5 supply pins
written as segments is described in the run record Top static IR drop
(top-33 layout). The grid is sized in the implementation plan, section
Power grid. The next sign-off of the rebuilt top decides the figure.

Clocks
------

The clock trees are built in the block, and the clocks are propagated
in every figure below. The insertion delay is the arrival at the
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
     - 444.6 ps
     - 178 to 212 ps
     - 221 to 261 ps
     - 235.0 ps
   * - TT (0.70 V, 25 C)
     - 320.3 ps
     - 133 to 161 ps
     - 161 to 190 ps
     - 165.5 ps
   * - FF (0.77 V, 0 C)
     - 248.6 ps
     - 107 to 130 ps
     - 127 to 151 ps
     - 126.2 ps

The means come from the top sign-off run recorded in runs/signoff.csv.
The arrivals at the eight tile clock pins (early to late) were read in
a separate timing session with the sign-off constraints, layout and
parasitics of that run, which gave the same means. They are not a
sign-off figure. The tile's own delay is the minimum and maximum clock
tree path of the tile's timing view at each corner, for a rising edge
with a 20 ps transition at its pin. The tile's own sign-off puts its
mean register arrival at 247.2, 178.5 and 140.0 ps. Registers on port
paths stand within 20.0 ps (``clk``) and 2.5 ps (``hclk``) of the mean
at SS, against 34 ps and 125 ps allowed. The SRAM clock pins stand 50
to 120 ps after the registers that write them (the run record Top
through the clock tree and routing).

Port budgets count from the mean clock arrival at the registers, not
from the clock pin (the sign-off command's timing help, and the top's
sign-off configuration, sections timing.port). A chip register that
exchanges data with the block must therefore see its clock edge at the
block's mean arrival, for example 444.6 ps after the edge at ``clk`` at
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
     - 40% of the period (272 ps, 2 ns in shift)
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

The margins inside the block are thin at two ports. The worst setup
path at SS starts at ``out_ready`` (+11.1 ps) and the worst hold path at
FF starts at ``hwdata[8]`` (+9.2 ps), in the top sign-off run. An input
must not change before the mean arrival of its clock.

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

The whole top sign-off ran before these entries were written and
failed its crossings check on 69 unlisted crossings. A later run
of the structure and crossings checks alone on the same layout passed
(the run record Top sign-off (top-33 layout)).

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
   clocks running, then release them.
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
The lengths below come from the flow's chain lists of top-33 and
tile-20.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - in the tiles
     - in the top
     - length
   * - 0
     - ``clk``
     - 8 x 735
     - 2,674
     - 8,554
   * - 1, 3, 4, 6
     - ``clk``
     - 8 x 736
     - 2,674
     - 8,562
   * - 2, 5
     - ``clk``
     - 8 x 735
     - 2,675
     - 8,555
   * - 7
     - ``clk``
     - 8 x 736
     - 2,675
     - 8,563
   * - 8
     - ``hclk``
     -
     - 86
     - 86

The longest chain takes 42.8 us to load at 200 MHz. A chain may invert,
because the ASAP7 scan flop has only an inverting output. The inversion
of each chain is given by the project's scan shift check. The last one
on record ran on an earlier placement of the top, with chains of 8,421
to 8,430 flops, so the inversion of the top-33 chains is not yet known.
In the top sign-off run the shift mode has +373 ps of setup at SS and
+9.2 ps of hold at FF. ``scan_en`` is held at one value in each sign-off
mode, so its own switching is not timed. The flow built its buffer tree
to settle within one core period of a ``clk`` edge. No test patterns
have been generated and no fault coverage has been measured, and the
SRAMs are reached only through their functional ports.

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

No abstract (LEF) or timing view (Liberty) of ``mlse_top`` was written
for the top-33 layout. Until such views exist, the chip must work from
the final DEF, GDS and netlist.

The sign-off runs left out or noted the following (top sign-off and
tile sign-off, recorded in runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - check
     - left out or noted
   * - timing (slack)
     - the tiles are timed at the top by their timing views, not flat. The
       flat timing of the top with eight tile netlists last ran on the top
       layout before top-33
   * - timing (corners)
     - one set of RC rules serves the slow and the fast corner
   * - timing (constrained)
     - ``rst_n`` and ``hresetn`` are timed by their 680 ps bound alone, with
       no port budget
   * - timing (electrical)
     - neither the cell libraries nor the constraints limit fanout
   * - crossings
     - the shift mode was not searched. An input timed against a clock is
       taken as synchronous unless a crossing entry names it
   * - equivalence (equiv, rtl)
     - compared with ``scan_en`` = 0 only, and the ``scan_out`` outputs are
       not compared. In the tile 128 of 17,791 compare points rest on
       20,000 random cycles
   * - power
     - activity from a simulation without cell delays, so glitch power is
       left out. Each tile counts 21.19 mW from its own run
   * - ir
     - static only, from ideal supplies at the 225 points of each rail.
       No dynamic drop and no electromigration limit were judged
   * - drc
     - the deck ran on 194 of the top's 968 windows and 36 of the tile's 88.
       148,029 markers at the top and 12,995 in the tile lie in rules that
       stock blocks break too and are not judged. The SRAMs are black boxes
       taken as their LEF pins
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
   * - mutants
     - five mutants survive at the top and two in the tile (the run record
       Mutant campaigns)
   * - bench (tile)
     - the tile is exercised through the top's bench, as ``u_tile_0`` to
       ``u_tile_7``
   * - frozen, rebuilt, faults, record
     - nothing was listed for the first three. The figures were written to
       runs/signoff.csv and not compared with earlier ones

Two misses stay open in the sign-off pending list:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - top static IR drop
     - 3.76% on VDD and 4.65% on VSS against 2%, at the tiles' M5 supply
       pins and the vias up to the nearest M6 strap (top-33)
   * - power at half load
     - 68.5% of full load on standard-cell power and 69.7% on total power,
       against 60%, because the clock trees of the tile and the top do not
       scale with the load (measured on the top layout before top-33)

The block is not signed off.
