Implementation plan
===================

Changzhi-MLSE is hardened in two levels: eight copies of the detector
tile ``mlse_tile`` (``u_tile_0`` to ``u_tile_7``) and the top
``mlse_top`` with its own logic and twelve SRAMs. Both are built in
ASAP7 for 680 ps at SS (0.63 V, 100 C). The function is in the detector
specification (doc/spec.rst) and the ports in the interface
specification (doc/interface.rst). This note gives the clocks, modes,
budgets, floorplan, power grid and the sizes that were derived from
trial runs. Figures name the run in ``runs/`` that gave them.

Survivor count
--------------

``mlse_pkg::M`` is set from cell counts. The synthesized tile has the
following size at SS with the flow's register policy:

.. list-table::
   :header-rows: 1

   * - M
     - cells
     - flops
     - clock gates
   * - 2
     - 21,002
     - 4,182
     - 722
   * - 3
     - 31,463
     - 5,885
     - 1,012
   * - 4
     - 41,878
     - 7,622
     - 1,304
   * - 5
     - 55,187
     - 9,393
     - 1,602
   * - 6
     - 69,175
     - 11,198
     - 1,905

The placed tile with scan flops, the clock tree and hold repair is the
deciding count (see Survivor count decision in ``runs/``). The table is
from the RTL before the stage clock gates; with them, M = 3 synthesizes
to 30,065 cells with 890 register gates below 12 placed gates.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``hclk``
     - ``scan_en``
   * - ``func``
     - 680 ps, or 625 ps in the 1.60 GHz grade
     - 2,500 ps
     - 0 (case analysis)
   * - ``shift``
     - 5,000 ps
     - 5,000 ps
     - 1 (case analysis)

Uncertainty is 20 ps for setup and 8 ps for hold on every clock. All
cells and nets carry 5% early and late derates, and the SRAMs 10%,
because their views are typical only. The flow reads the same SDC with
``scan_en`` free, so that repair sees both the functional and the shift
paths.

``clk`` and ``hclk`` are asynchronous. Every crossing passes a two-flop
synchronizer or a handshake whose data are held while the request is
high, so each crossing path is bounded to one functional core period
(``set_max_delay`` of 680 or 625 ps with ``-ignore_clock_latency``) with
its hold check removed. ``rst_n`` and ``hresetn`` enter only through their
synchronizers and carry the same bound.

Port budgets
------------

The top's budgets in ``func`` are the specification's: 270 ps on the
``in_*`` inputs, 340 ps on ``in_ready`` and both ways on ``out_*``, and
1.1 ns both ways on the AHB ports, counted from the mean clock arrival
at the registers. Every input port is one register from its pin. Every
output port is one register from its pin, except ``out_valid``,
``out_data`` and ``out_last``, which are one two-input multiplexer after
a pair of registers and the registered ``out_ready`` (Speed grade,
Registered out_ready).

The tile's ports face the central channel, where the top's feeder
outputs and decision inputs have pipeline registers at the pin end of
each tile. The wire between a top register and a tile pin is at most
about 60 um of channel with repeaters, so we give the top side 60% of
the period each way (408 ps at 680 ps, 375 ps at 625 ps) and leave the
tile the rest after uncertainty (252 and 230 ps) from its pin to its own
port register. In ``shift`` the
tile's scan ports get 3 ns of the 5 ns period.

The top's port paths are the closest to their limit, because each has
only its pin buffer and the hold buffers ahead of one register. On the
routed top the layout's extraction read them 5 to 7 ps better than
sign-off (top-55: ``in_data`` to the splitter +5.0 against -1.7 ps;
top-62: ``out_ready`` to the skid buffer +10.0 against +5.0 ps), so the
top's ECO stage aims setup repair 15 ps above zero. Port registers
later than 15 ps after the mean arrival at SS are moved up their tree by
one buffer in the same stage, against sign-off's 5% of the period
(34 ps at 680 ps, 31.25 ps at 625 ps). A late ``out_ready_q`` delays
every output through the multiplexer and widens ``out_ready``'s hold
check, and the flow repairs the stream inputs' hold with 10 ps of margin
(a minimum input delay of -10 ps).

Floorplan
---------

The die is a cross: two rows of four tiles with a central channel
between the rows, and a vertical spine between the second and third
tile of each row.

.. code-block:: text

   +-------+-------+---------+-------+-------+
   |  T0   |  T1   |  spine  |  T2   |  T3   |   north row
   |  R0   |  R0   |   KO    |  MY   |  MY   |
   +=======+=======+         +=======+=======+   central channel
   |  T4   |  T5   |         |  T6   |  T7   |   south row
   |  MX   |  MX   |         | R180  | R180  |
   +-------+-------+---------+-------+-------+

- Tile outline 72.198 x 105.570 um. All signal pins are on the edge that
  faces the channel, at the end nearer the spine, so the mirrored copies
  put every pin edge against the channel and the spine. The tile is an
  odd number of sites wide and every copy's origin lies on the 0.036 um
  M3 pitch, so the pins of mirrored copies also fall on the top's tracks.
- Tiles in a row stand 2 um apart inside their 1 um halos, because those
  edges carry no pins. The central channel is 23 rows (6.21 um), enough
  for the port and pipeline registers of the tile buses.
- The spine (141.908 um) holds the top's logic and all twelve SRAMs. The
  eight sample buffers stand along its west and east edges beside their
  tiles with pins facing the spine's centre. The model table and the
  three reorder register files stand in the centre column, the register
  files 6 um apart so that each one's pins have a corridor of their own.
  Every SRAM pin edge keeps clear of the M5 strap pairs.
- The keep-out is 25 x 25 um with its lower-left corner at
  (W/2 - 15, H/2 + 40) um, in the spine's centre column in the north
  half. It has a placement blockage and routing blockages on M1 to M4.
- ``in_*`` pins are on the west edge at the channel, ``out_*`` on the
  east edge at the channel, and clocks, resets, AHB and scan pins on the
  north edge at the spine. From release 1.4 each of the top's signal
  pins keeps the layer and box that release 1.3 gave it
  (``flow/mlse_top/pins.tcl``, read from eco-04), so that a chip
  floorplan drawn for 1.3 stands. The finished top is checked against
  that list.

Sizes. The tile outline is set so that the final tile fills 68%. At
M = 3 the tile held 5,127 um2 of cells after the tree and hold repair,
and with 1% more for repair on routed wires that asks for 7,615 um2.
The die is 4 tiles + 2 gaps of 2 um + the spine wide and 2 tiles + the
channel high, so it is 2:1 when the spine is 4 (h - w) + 8.42 um for a
tile of width w and height h. The spine in turn sets the top's free
area, the core less the tiles and SRAMs with their halos and the
keep-out, with the channels counted as free. The top's placed cells
after the tree and hold repair at SS and FF came to 12,497 um2, which at
62% needs 20,156 um2 free. The tile's aspect and the spine are chosen
together for both conditions:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - tile
     - 72.198 x 105.570 um (1,337 sites by 391 rows, 7,622 um2)
   * - spine
     - 141.908 um
   * - die
     - 434.646 x 217.350 um
   * - free area at the top
     - 20,104 um2
   * - top cells after the tree and hold repair
     - 12,530 um2 (0.623)
   * - top cells at the end
     - 12,778 um2 (0.636)

A tile one row taller or shorter moves the free area by about 400 um2,
so this is the nearest step to 62%. ``scripts/check_floorplan.py``
measures the free area on every placed and finished top.

Routing layers. Tile signals route on M2 to M5 and top signals on M2
to M7. Long buses over the tiles use M6 and M7. M8 and M9 carry power.

Power grid
----------

The tile has M1 and M2 rails with straps up to M5, and its supply pins
are on M5. The top adds its own rails and straps in the spine and the
channels, with M8 and M9 as the mesh over the whole die, and joins the
tiles' M5 pins from above. The specification allows a static drop of 3%
per rail for the whole chip. We share it as 1% in the tile and 2% at
the top, because the drop inside a tile adds to the top's drop at that
tile's pins. Every percentage here is of the 0.7 V supply at the typical
corner, at which the power runs are made, so the top may drop 14 mV and
tile and top together 21 mV.

The top's M6 straps cross the tiles' M5 supply pins every 5.4 um, the
tiles' own strap pitch, because those pins are narrow. M8 and M9 carry
a mesh of 2 um straps at a 16 um pitch, 1 um apart, the spacing that
the kit asks of wide wires over a long run. The top is fed by bumps
48 um apart in x and 45 um in y for each rail, in rows at
y = 18.7 + 45k um, with VDD over the M9 straps at x = 11 + 48k um and
VSS at x = 40 + 48k um. Each 16 um pad feeds its strap at five points
over 10 um, and the drop is judged from those points with each tile
drawing its full-load power.

Sign-off counts a hardened block at the power of its own sign-off run
unless ``power.macro_mw`` names it, and that run averages the tile over
the whole bench run (19.36 mW for tile-26). Under the top's sustained
workload every tile is busy for the whole steady interval, and the
tile's full-load power run (``test=workload``, seed 1, counted from 3092
to 5268 ns on tile-26) gives 27.38 mW. The top's configuration therefore
sets ``macro_mw.mlse_tile = 28.0``. Sign-off takes it in place of the
tile's own run, not on top of it, and its ir check on eco-04 fed each
tile 28.000 mW. We round up to the whole mW rather than the half because
the power run leaves glitches out, and 27.5 mW would keep only 0.12 mW
in hand. ``make tile-power-check`` fails when the configured figure
falls below the tile's full-load run. Each SRAM draws its Liberty power
plus the 1.5 mW that ``power.macro_mw`` gives it, 2.29 mW on average in
that ir check.

We size each layer from the current it carries at full load. A tile
draws 40 mA from each rail at its 28 mW, and the whole top about 377 mA
at the 263.7 mW of sign-off's ir check on eco-04 with that setting, so
each of the 45 bumps of a rail delivers about 8.4 mA.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Layer
     - Straps
     - Current
     - Drop
   * - M9 and M8
     - 2 um at 16 um, 3.2 ohm a segment
     - 8.4 mA spread from each bump
     - about 9.5 mV, the largest share
   * - M7
     - 0.544 um at 10.8 um, 0.74 ohm/um
     - 6 mA a strap over a tile, fed every 16 um
     - about 1 mV
   * - M6
     - 0.288 um at 5.4 um, 1.32 ohm/um
     - 2 mA a strap over a tile, fed every 10.8 um
     - about 0.5 mV
   * - V5 to the tile
     - 260 two-cut vias a rail and tile, 5.9 ohm each
     - 0.15 mA a via
     - under 1 mV

The grid therefore stays as it is. At full load on eco-04, sign-off's
ir check reads 1.20% on VDD and 1.70% on VSS. ``make ir-full-load``
analyses the same grid in the router, whose solver spreads each tile's
current over its pin segments, and adds the tile's own drop from its
sign-off run, scaled linearly to 28 mW. On eco-04 it reads 2.80% on VDD
and 2.62% on VSS against the 3%.

Edge straps (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.60 GHz a tile draws about 31 mW, 44.3 mA a rail. The last VDD
bump column stands at x = 395 um and the first VSS column at x = 40 um,
about 40 um from the die edge, and 55% of ``u_tile_3`` and ``u_tile_7``
(VDD) and of ``u_tile_0`` and ``u_tile_4`` (VSS) lie beyond them, so
about 41 mA of each rail leaves its outer bump column sideways. M7 and
M9 run north to south, so the current crosses that strip on M8, with a
fifth of it on M6. The kit allows M8 no wider than 2 um, so the rail's
M8 straps in the strip stand at 8 um instead: each added strap lies
midway between two of the mesh's, 3 um from the other rail's strap,
runs from the bump column's M9 strap to the die edge, and joins the
rail's M7 and M9 straps with copies of the mesh's own vias.

The figures are for VDD from the chip-level check's solver at 1.60 GHz
powers (each tile 31 mW, the top's cells at 1.60/1.47 of their 1.4
power), on top-63 and on a trial of top-63 with the edge straps. VSS
mirrors them.

.. list-table::
   :header-rows: 1
   :widths: 30 26 22 22

   * - Layer
     - Straps
     - Current
     - Drop
   * - M8 past the bump column, mesh alone (top-63)
     - 13 straps, 2 um at 16 um, 8 ohm over the 40 um run
     - 32 mA, 1.6 to 3.7 mA a strap
     - 9.7 mV on average, 13.7 mV at most
   * - M8 with the edge straps
     - 26 straps at 8 um
     - 36 mA, 0.6 to 2.4 mA a strap
     - 5.6 mV on average, 8.6 mV at most
   * - M9 from the pad down to M8
     - 2 um
     - up to 4.9 mA
     - 4.9 mV, under 0.1 mV where an edge strap passes under the pad
   * - M7 above the last VDD M8 strap
     - 0.544 um at 10.8 um
     - up to 0.45 mA a strap
     - 2.4 mV at the corner of ``u_tile_3``, 1.7 mV with the added strap at y = 211 um

On top-63 the chip-level check reads 3.11% on VDD and 2.82% on VSS at
1.60 GHz; on the trial 2.25% and 2.17%, and 2.06% and 1.97% at
1.47 GHz. Sign-off's ir check on the trial, with each tile at 28 mW,
reads 1.12% on VDD and 1.37% on VSS against top-63's 1.20% and 1.61%.
Wider M8 was not kept, because the router flags a 3 um strap as over
the kit's maximum width, and wider M9 over the edge columns moved the
check by under 0.02%, since M9 carries no current east to west. The
figures of the release layouts are in the run record Speed grade.

Note that the IR analysis feeds a hardened block's current in at the
centre of each of its supply pin shapes. With each tile strap written
as one 105 um shape, a tile's whole current entered two M6 straps at
the tile's mid-height, and a single two-cut via there carried 1.7 mA,
which read 26 to 33 mV at the tiles. The tile's abstract therefore
writes each M5 strap as segments one M6 pitch long, cut midway between
the top's M6 straps in every orientation of the tile, so that the
current enters along the strap as the rows draw it. The metal and the
vias are unchanged.

Clock trees
-----------

``clk`` enters at the spine's north end, runs down the spine to the
channel, and a balanced trunk along the channel reaches the eight tile
clock pins and the top's own registers. The top's tree allows for the
tiles' insertion delay from their timing views. The tree is built with
a skew limit of 50 ps. The registers on port paths must stay within 5%
of the period (34 ps, or 31.25 ps in the 1.60 GHz grade) of the mean
arrival, which the limit alone does
not ensure; sign-off's clock check judges it. Every SRAM clock pin is
behind its own clock gate, which hangs on the register tree. ``hclk``
serves only the AHB slave at the north end of the spine.

In the tile, ``clk`` passes the root gate and then eleven gates, one for
each ring stage and one for the model registers, and synthesis infers
the register gates below them. A stage gate's clock pin stands ahead of
its registers by the subtree below it, and its enable gets that much
less of the period. Each stage gate is therefore enabled by a slot valid
flop through one inverter, and stage 1 through one gate that merges
three flags. These flops are leaves of the tree and their clock arrives
after the gate's, which leaves the hold check at the gate the delay of
its subtree in hand. At half load (``SLOT_EN = 0x155``) five of the ten
slots are live, and each stage gate opens every other cycle.

Hold repair
~~~~~~~~~~~

Hold is repaired at SS and FF with 5 ps in hand, against sign-off's
8 ps of hold uncertainty and 5% OCV derate. The derate falls on the part
of the clock path that launch and capture do not share, so a path
between two gated branches sees some 30 ps in the tile and 45 to 50 ps
at the top between its capture clock's late arrival and its launch
clock's early one, though the mean arrivals differ by 2 to 10 ps. Data
that leaves a flop and reaches the next one through no logic, as in a
scan chain, then needs a hold buffer. Four rules keep that rare:

- Shift neighbours share a clock gate (see Scan), so their hold check
  shares the clock path down to the gate.
- Global routing repairs no hold. Its estimate put a deep clock branch
  up to 65 ps later than the routed wires and a shallow one 26 ps later,
  so buffers added on it were not needed once routed. Its setup repair
  still mends the hold misses it sees.
- At the top, the clock tree stage repairs only ends that miss. Padded
  at each stage, a path from a tile output to the reorder's capture
  registers gained a buffer or two every time and ended with four or
  five of them and 50 to 150 ps to spare.
- The routed ECO stage repairs every level to the 5 ps margin on
  extracted wires.

A skew limit on the tile's tree was tried and not kept: at 10 ps it cut
the tile's hold buffers to 1,008 but drew 2.2 mW more clock power a
tile at full load. The tile's ECO stage aims setup at 20 ps, so that
sign-off's setup slack stays at or above release 1.3's. The SRAM clock
pins stay on the register tree as described above. Hold buffers are
counted at each level from the cells that hold repair names, and each
class of path they sit on is listed from the routed layout at FF on
sign-off's extraction, with its buffers' power in the full-load run
(``make hold-classes-LEVEL``). ``make check-hold-LEVEL`` fails above
half of release 1.3's count (1,269 in the tile, 4,627 at the top).

Clock gating
------------

Release 1.1's power runs put the top's clock network at 16.9 mW at full
load and 16.0 mW idle. Its tree ran in every cycle up to some 3,500
register gates, most of which open in about 2% of cycles, and up to
some 1,700 registers without a gate. In the tile, some 870 register
gates below the stage gates were open in nearly every cycle in which
their stage ran, and their own clock pins drew 3.8 mW.

Release 1.2 gates deeper in the tree. Synthesis puts up to 64 register
bits behind one inferred gate at both levels, where it chose about six
by cost before. A feeder slot's 64-bit word or a queue entry then has
one gate, and the layout builds a subtree behind it. The top's
free-running tree ends at some 800 gates instead of 3,500, and the
tile's stage subtrees at some 110 gates instead of 870.

A register gate's clock pin now stands a subtree ahead of its registers,
so its enable gets the subtree's delay less of the period. In the tile
the register gates below the stage gates carry the operand isolation
enables of the recursion loop (``load[k]``, the survivor valid flops of
the stage before). These are flop outputs, and the stage gates in front
of them are unchanged. Every gate's test enable is ``scan_en``, so shift
clocks every register whatever the enables hold.

The feeders' slot state loads only in cycles where one of its
registers can change. For each block slot this is its active, armed,
next-word, in-flight and fetching flags, its sample, word and fetch
counts and its buffer slot, 23 bits behind one gate whose enable is the
OR of the slot's events: its turn while it runs, its start, a refill of
its current word, a fill of its next word, a grant or read for it, its
assignment to a window, and reset. Each register's next value is the
one it had before in every cycle, so the change is in the clock alone.
``SLOT_EN`` only stops new assignments: a slot that is disabled while it
holds a window keeps its turns until the window's last word has gone,
and takes no clock after that. An empty slot takes none, which at half
load is five slots of ten in every feeder. The enable's deepest term is
the feeder's grant, some eight levels of logic from flops, against a
gate clock pin one leaf buffer ahead of its registers.

Two more gates in each feeder follow the same rule. The search
registers (the least urgency, the slots that have it and the pick)
settle at zero once no slot asks for a word: the least urgency is zero
without a request, the slots that have it are zero a cycle later and
the pick two cycles later. Their gate opens on any request, on any of
them not zero, and in reset, and the least urgency has a reset of its
own, so that an unknown start value cannot hold the gate open. The copy
of ``SLOT_EN`` and the registered candidate slot load only when
``SLOT_EN`` or the candidate differs from the registered value, or in
reset. ``SLOT_EN`` is a register on ``clk``, so this enable crosses no
clock.

At the top the tree's lowest level takes up to 16 sinks within 40 um,
so that the free-running tree needs fewer leaf buffers to reach the
gates and the registers without one.

Scan
----

Flops are swapped to ASAP7's SDFH scan flops after the floorplan and
stitched by location after a first global placement. The tile has eight
chains. Within a chain the flops go by clock gate: each gate's flops
form a group, and flops behind no gate form groups of a square of 10 um
in the tile and 20 um at the top. The groups are walked by their
centres in rows of alternating direction, each group's flops by nearest
neighbour, and the walk is cut into chains of equal length. A shift
path then crosses between clock gates only where one group ends. A
chain's first and last flops can stand anywhere in the die, away from
the scan pins on the pin edge, which shift at 200 MHz leaves ample time
for. At the top, chains 0 to 7 run through the same chain of every
tile in turn and then through the top's own ``clk`` flops, and chain 8
holds the ``hclk`` flops. No chain crosses between clocks or ends on
the first stage of a synchronizer. ``scan_en`` drives the test enable of
every clock gate and gets a buffer tree.

Spare cells
-----------

Each level carries groups of spare gates for later metal-only fixes. A
group stands in one row and holds 13 RVT cells, 5.13 um wide and
1.39 um2 in all:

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

The kit has no two-input mux, so a mux is made from the AO22 and one of
the group's inverters on the select. Every output is left open. The two
tie cells of a group drive all its inputs, and their nets are marked
dont_touch, because repair would otherwise give each tied input a loose
tie cell of its own.

The groups are placed and fixed in the floorplan step, after the taps
and before any placement. The die is cut into squares of about the
level's pitch, and each square gets one group at the free row place
nearest its centre. Groups stand only on rows and clear of every macro
with its halo and every placement blockage, which also keeps them out
of the keep-out. A group closer than half a pitch to one already placed
is dropped, so that two squares that meet over a narrow strip of rows
do not both put a group there. Every instance is named
``spare_<group>_<cell>``, so that a frozen table can select them as
``spare_*``.

The figures below are from tile-23 and top-38, as the floorplan step
writes them to ``build/LEVEL/reports/spares.summary``. The reach is the
longest distance, along x plus y, from a row point to the nearest group
centre, with every row sampled on its centre line each 1 um. The kit's
signal wire estimate is 0.173 fF/um, so one reach of wire is 3.1 fF in
the tile and 4.1 fF at the top. An x1 RVT gate at SS takes about
6.4 ps/fF (INVx1), so that wire adds about 20 ps (tile) and 26 ps (top)
to the spare's own delay, and the wire's own RC is below 2 ps. A fix
that runs to a group and back pays this twice.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - pitch setting
     - 17 um
     - 23 um
   * - squares
     - 4 x 6 of 18.05 x 17.59 um
     - 19 x 9 of 22.88 x 24.15 um
   * - groups
     - 24
     - 61
   * - spare cells
     - 312 (0.90% of 34,603)
     - 793 (1.16% of 68,345)
   * - spare cell area
     - 33.2 um2
     - 84.5 um2
   * - reach
     - 18.0 um
     - 23.4 um
   * - final utilization without spares (tile-21, top-36)
     - 0.682
     - 0.628
   * - final utilization with spares (tile-23, top-38)
     - 0.687
     - 0.626

The spares alone take 0.44 points of the tile's free area and 0.42
points of the top's, and the targets of 68% and 62% stay. At the top
49 groups stand in the spine, among the control port's, feeders' and
reorder's cells and between the SRAMs, and 12 in the channel between
the tile rows.

The spare flops are not stitched into the scan chains. Each one's clock
is tied low, so it is no sink of the clock tree and cannot shift.
Stitching it would need a clock at its pin, which puts a load on the
tree for a flop that holds nothing. Keeping them off the chains also
lets a fix take a spare flop without cutting a chain, which would
change the chain lengths that the shift test and the tester's patterns
assume. A spare flop that a fix puts to use is therefore outside scan
until the chains are stitched again. ``flow/scan.tcl`` leaves every
``spare_*`` flop out when it stitches.

Release 1.3 took 28 of the top's spares for the FRAME_ERR clear
(run record Release 1.3 metal-only ECO): two NAND2x1 and two INVx1 from each of the groups
11, 12, 13, 16, 17, 18 and 28, the groups around the counter in the
spine. 765 spares are left at the top,
all 192 tile groups are untouched, and every group keeps its tie cells,
flop, BUF, AOI22, OAI22, AO22 and NOR2 pair. Within 50 um of the
counter (groups 12, 13, 16, 17, 18, 28 and 29) only group 29 still has
NAND2 and INV cells; the next fix there must build on NOR2, AOI22 and
OAI22, or reach one pitch further out. The floorplan check counts a
spare whose output drives a net as used, and holds only the unused
ones to their tie cells.

The gated-flop figure counts working flops only. A spare flop's clock
comes from a tie cell, and ``scripts/clock_gating.py`` lists such flops
apart and fails on a tied clock at any flop that is not a spare. Counted
as ungated, the spares would move the tile from 99.93% to 99.53% (24 in
5,909), the top from 92.03% to 91.76% (61 in 21,542) and the chip from
97.45% to 97.10%.

Clearing FRAME_ERR (release 1.3)
--------------------------------

Release 1.3 lets a write to ``FRAME_ERR`` clear the framing-error count.
The change is in ``mlse_top_control`` alone and is made on the routed
1.2 top in metal, with spare cells.

The core completes a register write in the cycle where its access is
busy, is not a table access and has the write flag (``register_done``
and ``access_write``). The clear is that strobe with the register word
5 (``access_addr[4:2] = 5``). The AHB slave sends only words 0 to 5 and
the table to the core, so word 5 is ``FRAME_ERR`` alone. The counter's
next value is then zero in reset, zero on a clear, the count plus one
on a framing error, and the count otherwise. A framing error in the
cycle of a clear is lost, as it is in a reset cycle.

- No new crossing. The strobe is made of the core's own ``busy``,
  ``access_addr`` and ``access_write`` flops, which load from the held
  bundle only after the synchronized request rises. The acknowledge
  rises one cycle after the clear, as for every register write.
- The counter's 32 flops stand behind one inferred clock gate whose
  enable is the framing error or reset. The clear must open it as well,
  or the zero would not load. Its test enable stays ``scan_en``.
- No flop is added. The chains, their lengths and the shift paths are
  unchanged, and the new gates sit between scan flops like any other
  logic, so capture reads them and shift does not.
- While the core is in reset the AHB slave answers ERROR and raises no
  request, so the clear cannot happen. An access that waits when the
  core-in-reset flag rises ends with ERROR. Such a write may or may not
  have been done, as for any core register, and the core reset clears
  the count anyway.
- ``hresetn`` alone leaves the core as it is. A clear that the core has
  already started completes, and the count is zero.

In the 1.2 netlist each counter bit's next value is an AND or OA gate
with the synchronized core reset as one input, and the gate's enable is
a NAND of the core reset and the inverted framing error. The patch we
expect therefore makes one new net, the core reset and not the clear,
and moves those 33 reset pins onto it. The clear strobe takes a few
gates from the existing ``busy``, ``access_write`` and address nets.
These are built from the spare groups nearest the control port in the
spine, and no cell is added, moved or resized.

Speed grade (release 1.5)
-------------------------

Release 1.5 is a 1.60 GHz grade of the same design: one layout per
level, closed at 625 ps at SS, and signed off twice on that layout,
with the grade's limits at 625 ps and with the specification's at
680 ps. Uncertainty (20 ps setup, 8 ps hold), the 5% derates, the
function, the ten-cycle recursion, M = 3, the memories, the outlines,
the top's pins and the keep-out stay as in release 1.4.

Period
~~~~~~

Both SDCs take the core period from ``CORE_PERIOD`` (ps), 680 when it
is unset. Synthesis and every layout stage run with 625, and the
grade's sign-off configurations set it in their functional mode. The
top's port delays stay absolute (270 and 340 ps, 1.1 ns on the AHB
port), so its stream ports lose the whole 55 ps, while the crossing and
reset bounds follow the period. ``hclk`` (400 MHz) and the 200 MHz scan
shift do not change.

Tile port budgets at 625 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's budgets stay a share of the period, 60% to the top's side.
At 625 ps that is 375 ps to the top and 230 ps, after uncertainty, to
the tile from its pin to its port register. The tile's side is a pin
buffer and at most a few repeaters ahead of one register, which the
tile's own sign-off judges against these budgets. The top's side is a
register at the tile's pin end, up to 60 um of channel and the
repeaters: on release 1.4's flat timing (tile-33 in top-63, func SS)
the worst path across a tile edge kept 62.3 ps at 680 ps, which leaves
about 7 ps at 625 ps if nothing moves. Flat timing of the top with its
eight tiles judges both periods, and the top's repair sees these paths
at 625 ps through the tile's timing view.

Where the time goes
~~~~~~~~~~~~~~~~~~~

Sign-off's timing group at 625 ps on the release 1.4 layouts reads
-30.6 ps in the tile (715 endpoints, the branch metrics' error to
metric path first) and -47.5 ps at the top (73 endpoints, ``out_ready``
to the skid buffer first), and the top's check of the tile view's
minimum period fails by 35 ps. The endpoints by class are in the run
record Speed grade.

- Tile. The tile's stages were repaired to the ECO stage's 20 ps aim at
  680 ps, so most classes end 20 to 30 ps above zero there and lose the
  same 55 ps at 625 ps. Synthesis at 625 ps maps the datapath faster
  (2.4% more cell area in the netlist) and the layout repairs to 625 ps
  with the same aims. Repair may move cells to SLVT up to the limit of
  a quarter of the cells; release 1.4 used 9.8%.
- ``out_ready``. The pin's 340 ps input delay, the 28 ps setup of the
  scan flop, uncertainty and the 5% derates on both clock paths leave
  about 180 ps for the logic from the pin to a register whose clock
  arrives at the mean. On top-63 six gates stood between the pin and
  the skid pointers (184 ps), because synthesis folded ``out_ready``
  into the pointer and count logic. The release 1.5 candidate formed
  each next value twice from registers and let ``out_ready`` select in
  the last gate, which met the top's own sign-off by 7.9 ps but not
  flat timing. ``out_ready`` is now registered at its pin (Registered
  out_ready).
- Port registers. Registers on port paths must stand within 5% of the
  period of the mean arrival, 31.25 ps at 625 ps against 34 ps. The
  ECO stage's rule moves a port register that is later than 15 ps after
  the mean up its tree by one buffer, and the bound is judged by
  sign-off at each grade.

Registered out_ready
~~~~~~~~~~~~~~~~~~~~

Flat timing of the top with its eight tiles at 625 ps (release 1.5
candidate, tile-37 in top-75, func SS) read -3.04 ps from ``out_ready``
to the register that notes the last beat of a window leaving, where the
top's own sign-off reads +7.9 ps on the same path. Port budgets count
from the register whose clock arrives nearest the mean arrival over all
registers of the clock. In the top's own sign-off those are the top's
registers, since the tile is a timing view; in the flat netlist the
tiles' registers, two thirds of them (8 x 5,885 of 68,586 after
synthesis), draw the reference 11 ps later, so every input port loses
11 ps there. The flat figure is the chip's, and
``out_ready``, with the longest input delay and a fan-out of 25
registers behind the select, is the only input port with less than
11 ps at the top.

``out_ready`` is therefore registered at its pin (``out_ready_q``), and
each register that it steered is held as a pair: one loaded with the
register's next value for ``out_ready`` high, the other with its next
value for ``out_ready`` low, both formed from the output queue's present
state. ``out_ready_q`` picks one of each pair after the registers. The
pairs are the output register (``out_valid``, ``out_last``, 16 data
bits) and the skid buffer's write and read pointers and its count. The
window-sent flag, which 1.4 loaded with a last beat leaving, becomes one
register that notes a last beat offered and an AND with
``out_ready_q``. This moves the select across the register, so the values at the
pins and in the queue are those of release 1.4 in every cycle, from any
state and through either reset: both registers of a pair take the same
reset value, so the pick is immaterial in the cycle after a reset, and
``out_ready_q`` takes the pin's value in every cycle, reset or not. No
cycle is added and the handshake of Interface, Output stream is
unchanged. The locked bench and the model's results judge it, the
equivalence check proves the netlist against this RTL, and a lockstep
run (``make bench-lockstep``) runs release 1.4's reorder beside this one
on the bench's own traffic and compares every output in every cycle.

Two rules keep the pairs exact. The register for ``out_ready`` low
loads the selected value of its pair when the queue holds, never its
own output, and no pair or ``out_ready_q`` sits behind a clock gate
whose enable is not derived by synthesis from those next values, since a
register that misses one edge keeps a value that the select can later
pick. ``out_ready_q`` is a sampled input rather than state, so it has no
reset, as an exception to the rule of Interface, Resets: after a reset
it only picks between two equal values.

Costs and effects:

- 25 more registers: a second register for each of 24 bits, and
  ``out_ready_q``. Synthesis infers no clock gate for them, since no
  register of a pair holds its own output.
- ``out_ready``'s only timing path ends at ``out_ready_q`` next to its
  pin: a pin buffer and the wire against the 340 ps input delay.
- ``out_valid``, ``out_data`` and ``out_last`` leave through a
  multiplexer whose select, ``out_ready_q``, drives these 18
  multiplexers, 6 for the skid state and the gate of the sent flag,
  against the 340 ps output delay. The mux can glitch at a
  clock edge, which the synchronous receiver, sampling at the next
  edge, does not see.
- ``out_ready_q`` has no reset. In four-state simulation it is unknown
  until the first clock edge with ``out_ready`` driven, and the outputs
  behind it are known as soon as both registers of each pair agree,
  which a reset makes them.
- Hold on ``out_ready`` now ends at one register by the pin.

Power and the grid
~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, so a tile at full load draws
about 28 mW x 1.60/1.47 = 30.5 mW at 1.60 GHz before the faster logic
adds its share. The top's configuration for the grade counts each tile
at its full-load power at 1.60 GHz rounded up, and ``make
tile-power-check`` judges it for each grade. At 1.47 GHz the chip-level
own check read 2.81% on VDD on top-63, so at 1.60 GHz it comes to about
3.1% against 3% if the grid stays. The worst points are at the die's
east and west edges, beyond the outermost bump columns of each rail
(VDD at x = 395 um with the die 434.6 um wide, VSS at x = 40 um). The
rail's M8 straps there stand at half the mesh pitch, as derived in
Power grid (Edge straps).

Hold and scan
~~~~~~~~~~~~~

Hold does not depend on the period, so the hold repair, its margins and
the bounds on the hold buffer count (1,269 in the tile and 4,627 at the
top) stay. Scan shift runs at 5,000 ps at both corners in both grades.
