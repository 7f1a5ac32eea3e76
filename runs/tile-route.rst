Routed tile at M = 3 (tile-12 to tile-18)
==========================================

Outline
-------

At M = 3 the tile held 5,127 um2 of cells after the tree and hold repair
(tile-m3). With about 1% more for repair on routed wires, 68% asks for
7,615 um2. The top's die is 4 tiles + 2 gaps of 2 um + the 123.33 um spine
wide and 2 tiles + the 6.21 um channel high, so a 2:1 die needs a tile
28.73 um taller than wide. Rounded to whole sites and rows, the tile is
74.142 x 102.870 um (1373 sites by 381 rows, 7,627 um2), and the top's die
becomes 423.898 x 211.950 um.

The routed tile came out at 5,147 um2 with taps, 67.5% by sign-off's count.

Pins against the supply straps
------------------------------

The first route in the new outline (tile-12) ended with three markers on M3,
all at the bottom edge::

  Violations left: 1 Lef58EolKeepOut on M3, 1 Metal Spacing on M3, 1 Short on M3.
    3 at ( 51.25 -0.02 ) - ( 51.32 0.02 ): pins or wires hemmed in by obstructions or supply wires

  violation type: Short
      srcs: net:prm_data[1] net:VSS
      bbox = (51.3000, 0.0000) - (51.3180, 0.0170) on Layer M3

The pins ``prm_data[1]`` and ``prm_data[3]`` had been placed under the VSS
strap at x = 51.30 um, whose via stack from the edge rail up to M5 has an M3
landing. The floorplan now keeps the pins out of a band around every strap
pair (0.25 um beyond the straps on either side). Detailed routing then ends
with no marker, and the ECO and the fillers keep it so.

Stages
------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cell area (um2)
     - utilization
     - overflow
     - router markers
   * - tile-13
     - place
     - +18.7
     - 0
     - +19.4
     - 5,029
     - 0.659
     -
     -
   * - tile-14
     - tree, hold at SS and FF
     - +11.9
     - 0
     - +6.4
     - 5,103
     - 0.669
     -
     -
   * - tile-15
     - global route and repair
     - +7.6
     - 0
     - +9.5
     - 5,138
     - 0.674
     - 0
     -
   * - tile-16
     - detailed route, extracted
     - +6.5
     - 0
     - +8.6
     - 5,138
     - 0.674
     - 0
     - 0
   * - tile-17
     - ECO on extracted wires
     - +6.5
     - 0
     - +10.4
     - 5,147
     - 0.675
     - 0
     - 0
   * - tile-18
     - fillers
     - +6.5
     - 0
     - +10.4
     - 5,147
     - 0.675
     - -
     - 0

Hold is the worse of SS and FF. Global routing first overflowed on 489 tracks
and was clean after three extra rounds, with the tightest gcell at 96% of what
detailed routing can fill. M4 carries the most (42% of its tracks). The ECO
found no endpoint that failed, but padded 149 that met hold by less than the
margin for coupling, with 125 buffers.

A clean run from the RTL took these times on 8 threads, about 1.1 minutes in
all:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 5
   * - floorplan and power grid
     - 2
   * - placement
     - 7
   * - clock tree
     - 15
   * - global route
     - 7
   * - detailed route
     - 6
   * - ECO
     - 7
   * - fillers
     - 3
   * - GDS
     - 4
   * - abstract and three timing views
     - 8

The final DEF of that run equals the one from the stepwise build, byte for
byte.

Sign-off
--------

``timing`` and ``layout`` pass: 13 checks, with slack, clocks, electrical,
routing, grid, power and IR drop among them. ``decks`` pass too: LVS traced
every pin, and DRC found no marker outside the rules that stock blocks break
(13,486 such markers in 9 rules, on 36 of the 88 windows).

.. list-table::
   :header-rows: 1

   * - figure
     - flow (tile-18)
     - sign-off
   * - setup slack at SS
     - +6.5 ps
     - +11.2 ps
   * - hold slack
     - +10.4 ps
     - +10.2 ps (FF)
   * - clock skew
     -
     - 22 ps
   * - clock latency
     -
     - 241 ps
   * - power
     -
     - 21.4 mW
   * - IR drop
     -
     - 0.41%

The worst setup path runs from ``u_model.cursor_re[25]`` to
``u_branch.high_re[6][15]``, the worst hold path from ``dec_data[0]`` to
``dec_addr[4]`` at FF.

Views for the top
-----------------

The abstract blocks M1 to M5 over the outline, and its obstructions are then
opened over every pin by the layer's spacing, outwards past the outline for
pins on it. Before, the M3 obstruction covered the signal pins. The check
``make tile-abstract-check`` places four copies as at the top (R0 and MY
above the channel, MX and R180 below it) and routes every signal pin of each
upper copy to the same pin of the copy below:

.. list-table::
   :header-rows: 1

   * - abstract
     - result
   * - obstructions over the pins
     - 360 shorts on M3
   * - obstructions opened
     - 180 nets routed, no marker, no wiring fault

Tile origins at the top must lie on the M3 pitch (0.036 um). Placed off it
(x = 3.0 um), all 180 pins of the pair had no access point (DRT-0073).

The timing views come from the final database with routed parasitics, one
session for each corner (SS, TT, FF), in the functional mode and from the
constraints without driving cells. ``dec_valid`` leaves the tile 339 ps after
the clock at SS, 233 ps at TT and 172 ps at FF, with an ideal clock edge and
the least load.

Floorplan check
---------------

Repair put a clock inverter (``CKINVDCx20``) into the ``scan_en`` tree, which
the floorplan check did not take for a repeater::

  check_floorplan: FAIL mlse_tile: 32 of 6897 clock gates and scan flops take no scan_en on SE, such as ['clockgate$_677', 'clockgate$_679', 'clockgate$_685']

The check now counts the kit's clock inverters as inverting repeaters. It
still fails when an inverter of the tree is swapped for a buffer, so that
``scan_en`` arrives inverted::

  check_floorplan: FAIL mlse_tile: 6897 of 6897 clock gates and scan flops take no scan_en on SE, such as ['clockgate$_1', 'clockgate$_10', 'clockgate$_100']

Not checked
-----------

The tile's full sign-off (bench, equivalence, crossings and the rest) was
not run on this layout. The timing views have not been read by a top. DRC
ran on a sample of windows, as sign-off does for a die of this size.
