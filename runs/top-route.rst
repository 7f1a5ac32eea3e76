Top through the clock tree and routing (top-20 to top-33)
=========================================================

The top now goes from the placed netlist through the clock tree, global and
detailed routing, an ECO on extracted wires and fillers to a GDS stream that
holds the tiles' own stream. Both levels run the same routing scripts
(``flow/grt.tcl``, ``route.tcl``, ``eco.tcl``, ``final.tcl``) with their own
settings. The floorplan is the one of Floorplan sizing (72.198 x 105.570 um
tiles, 141.908 um spine).

Clock tree
----------

``clk`` enters at the north end of the spine and reaches the eight tile clock
pins and 21,400 top registers. The tree builder balances the tile pins against
the tiles' insertion delay from their views (230 to 350 ps at SS), so the tile
pins are clocked about 250 ps before the top's registers. Each SRAM clock pin sits behind its own
clock gate; the pins are taken off before the tree is built and put back after,
so each gate is a sink of the register tree. ``hclk`` serves the 86 AHB
registers. From the finished layout, at SS:

.. list-table::
   :header-rows: 1

   * - sinks
     - arrival (ps)
   * - top registers, mean
     - 440
   * - top registers, 5% to 95%
     - 434 to 451
   * - tile clock pins
     - 174 to 205
   * - SRAM clock pins (behind their gates)
     - 486 to 564

The first tree (top-23) missed by 83 ps where ``out_ready`` feeds the clock
gates of the output register ``out_data_q``. A gate's clock pin stands a gate
and a subtree ahead of its registers, so the port's 340 ps budget lost about
155 ps::

   476.1  476.1   clock network delay (propagated)
   340.0  816.1 ^ input external delay
    ...
     5.9 1008.9 ^ clockgate$_160/ENA (ICGx5_ASAP7_75t_L)
   320.4 1000.4   clock network delay (propagated)
   -54.2  926.3   library setup time
                 -82.6 slack (VIOLATED)

Synthesis now leaves that register its enable multiplexer (the Makefile's
``mlse_top_UNGATED_REGISTERS``), and the tree met by +7.4 ps (top-24).

Sign-off then found six input registers at the west edge 38 ps after the mean
arrival at SS, over the 34 ps (5% of the period) that port registers may lie
from it. The tree is now built with ``-max_skew 50`` ps, and the clocks check
passes (top-32).

Repair buffering over the tiles
-------------------------------

At global routing, repair buffered 6,275 nets into or over the tiles against
crosstalk (6,892 buffers), and the cell area grew 6% to 13,178 um2 (top-25).
Sign-off does not time crosstalk, so that buffering is off at the top, and
global routing repair now adds about 1.5%.

Global routing
--------------

With the tile's layer adjustment of 0.25, 3 to 20 gcell edges in the channel
at the tile pins ended one track over the reduced capacity, each with free
tracks left (top-26). The top uses 11% of its tracks (the tile 30%), so its
adjustment is 0.10. The first route then ends with no overflow. The
incremental routes after repair leave 1 to 10 edges over the reduced capacity,
all with free tracks, and detailed routing has cleared them in every run.

Detailed routing
----------------

The first detailed route (top-28) ended with 389 markers:

.. code-block:: text

   Violations left: 122 Metal Spacing on M4, 97 Lef58SpacingEndOfLine on M4,
     72 Short on M4, 47 Lef58EolKeepOut on M4, 13 Metal Spacing on M9,
     9 Short on M6, 7 Lef58EolKeepOut on M6, 7 Metal Spacing on M8.
   21 at ( 246.07 74.89 ) - ( 246.12 76.29 ): pins or wires hemmed in by
     obstructions or supply wires

- The register file pins lie on every M4 track of the west edge. The third
  file stood 4 um (its halos) from the back of the second, with an M5 strap
  pair right at its pin edge. In the next run the second file, also 4 um from
  its neighbour, failed the same way (top-29). The files now stand 6 um apart
  with no rows in the corridor, and every SRAM pin edge keeps 0.5 um from the
  M5 strap pairs.
- Input pins on the west edge and AHB pins on the north edge lay under M6, M5
  and M7 straps. The grid also puts an M6 pair along the middle of the
  channel. Pins are now placed after the grid, clear of every strap that meets
  an edge on a pin layer.
- The M8 and M9 straps were 1.6 um wide and 0.8 um apart, where the kit asks
  1.0 um of wires over 1 um wide on a long run.

Since then every detailed route has ended with no marker.

Power grid
----------

The first sign-off of the routed top (top-31) read 3.1% of static drop at the
register files, against 2%, with the tiles' power left out. Counted at their
own 21.4 mW each, the tiles drew 6.2%. The solver draws a block's current from
the middle of each of its supply pins, which are the tiles' narrow M5 straps,
so most of that drop lies in those straps up to the next crossing M6 strap and
in its vias. The grid now has:

.. list-table::
   :header-rows: 1

   * - layer
     - top-31
     - top-33
   * - M6 straps
     - 0.288 um, 10.8 um pitch
     - 0.288 um, 5.4 um pitch
   * - M8 and M9 straps
     - 1.6 um, 0.8 um apart, 32 um pitch
     - 2.0 um, 1.0 um apart, 16 um pitch
   * - bumps, for each rail
     - 64 x 64 um, three points a pad
     - 48 x 45 um, five points a pad

With M6 straps every 5.4 um the input and output pins no longer fit between
them in the band at the channel, so they stand on M4 in the channel, on every
track.

Stages
------

Setup is the worst at SS and hold the worse of SS and FF, from the flow's own
reports; from detailed routing on the wires are extracted.

.. list-table::
   :header-rows: 1

   * - stage (top-33)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cell area (um2)
     - utilization
     - overflow
     - router markers
   * - place
     - +24.9
     - 0
     - +21.3
     - 11,902
     - 0.592
     -
     -
   * - tree, hold at SS and FF
     - +15.5
     - 0
     - +5.9
     - 12,530
     - 0.623
     -
     -
   * - global route and repair
     - +2.3
     - 0
     - +5.3
     - 12,748
     - 0.634
     - 0
     -
   * - detailed route
     - +10.5
     - 0
     - +6.7
     - 12,748
     - 0.634
     - 0
     - 0
   * - ECO on extracted wires
     - +10.5
     - 0
     - +9.4
     - 12,778
     - 0.636
     - 0
     - 0
   * - fillers
     - +10.5
     - 0
     - +9.4
     - 12,778
     - 0.636
     -
     - 0

Hold repair is large at the top: 4,185 hold buffers at the tree, 2,276 at
global routing and 404 in the ECO. The SRAM clocks arrive 50 to 120 ps after
the registers that write them, behind their gates, and their inputs ask for
about 50 ps of hold.

GDS
---

The stream takes the kit's cell layouts and the tile's own stream. The tile's
stream carries its own copies of the kit's cells and vias, which are skipped
where a cell of that name already stands; a comparison of the 190 cells that
both streams hold found every one equal, the tile included. The fakeram and
fakeregfile models have no layout and stay empty cells, as black boxes.

Floorplan check on the finished top
-----------------------------------

The check read routed wires in the DEF as pins and stopped
(``cannot check: '142956'``), and it counted fillers as cells. It now reads
only the pins of each net and leaves fillers out. On the finished top it allows
two points over the target, for repair on routed wires. It was seen to fail on
the finished DEF with ``u_tile_2`` turned to R0 and one tile scan pin cut off::

   check_floorplan: FAIL mlse_top: u_tile_2 is R0, not MY
   check_floorplan: FAIL mlse_top: u_tile_2's pins do not face the spine
   check_floorplan: FAIL mlse_top: chain 3: net scan_in[3] reaches 0 scan inputs, not one
   check_floorplan: FAIL mlse_top: 2674 of 21481 scan flops are in no chain

and on the finished DEF read as a placement::

   check_floorplan: FAIL mlse_top: utilization 0.635 is outside 0.54 to 0.63 at place

Sign-off
--------

``timing`` and ``layout`` on the finished top (top-33), with the tile's
abstract, stream and three timing views:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - placement, grid, macros, parasitics, corners, electrical
     - pass
     -
   * - slack
     - pass
     - setup +11.1 ps (func, SS), hold +9.2 ps (func, FF)
   * - clocks
     - pass
     - latency 445 ps, skew 36 ps, port registers within 20 ps of the mean
   * - routing
     - pass
     - no router violation, 499,000 um of signal wire
   * - power
     - pass
     - 225.3 mW with each tile at 21.4 mW
   * - exceptions, constrained
     - pass
     -
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - ir
     - fail
     - 3.80% on VDD, 4.70% on VSS, against 2%
   * - sdc
     - fail
     - ``driver/func``: clk, hclk, hresetn and one more

The report lines of the two that fail::

   fail drop/VDD: 3.7957 % (at most 2), 26.6 mV at u_tile_7 (398.56, 52.652)
   fail drop/VSS: 4.6981 % (at most 2), 32.9 mV at u_tile_4 (36.082, 52.917)
   fail driver/func: clk, hclk, hresetn and 1 more: driven by BUFx2_ASAP7_75t_R,
     and no [[timing.port]] gives its driver

Every cell and SRAM outside the tiles sees at most 9.4 mV (1.3%); the eight
tiles read 17 to 33 mV at the node where their current enters. The ``sdc``
item asks for a ``[[timing.port]]`` entry in the functional mode that names the
driver of the clock and reset ports, which the configuration does not yet have.

The decks pass on the same GDS: LVS traced every pin (7 of 7 items), with the
SRAMs as black boxes by their LEF pins and the tiles traced to their pins, and
DRC found no marker outside the rules that stock blocks break (148,029 such
markers in 15 rules, on 194 of the die's 968 windows). DRC took 17 minutes.

Stage times
-----------

A clean run of both levels from the RTL, in a fresh copy of the sources on 8
threads, took 4.6 minutes and gave the same final DEF of each level, byte for
byte:

.. list-table::
   :header-rows: 1

   * - stage
     - tile (s)
     - top (s)
   * - synthesis
     - 7
     - 9
   * - floorplan and power grid
     - 3
     - 7
   * - placement
     - 12
     - 23
   * - floorplan check
     - 2
     - 8
   * - clock tree
     - 15
     - 30
   * - global route
     - 8
     - 17
   * - detailed route
     - 9
     - 30
   * - ECO
     - 8
     - 16
   * - fillers, GDS and picture
     - 15
     - 32
   * - views, abstract check, final check
     - 15
     - 11

Sign-off's ``timing`` and ``layout`` groups take about 11 minutes on 8 jobs.

Open
----

- Static drop at the tiles (above). The top's rails, straps and mesh hold the
  rest of the die under 1.4%.
- The incremental global routes after repair leave a few gcell edges over the
  reduced capacity, with free tracks; detailed routing has cleared them.
- Setup at SS is +11.1 ps at sign-off, against +35.9 ps in top-31 and +20.6 ps
  in top-32: the skew limit of the tree and then the denser M6 straps each
  took part of it.
- Hold is repaired with 6,900 buffers. The SRAM clocks stand 50 to 120 ps after
  the registers that write them.
- The rest of sign-off (bench, equivalence, crossings, levels and so on) was
  not run on this layout here.
