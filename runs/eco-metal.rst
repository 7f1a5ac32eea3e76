Release 1.3 metal-only ECO on the 1.2 top (eco-03, eco-04)
==========================================================

Release 1.3 lets a write to ``FRAME_ERR`` clear the framing-error count
(interface specification, Control port). The change was made on the
routed 1.2 top (top-56, final DEF ``e6e1058b``, which the flow of head
rebuilds byte for byte from ``rtl/`` with ``eco/release-1.2-control.patch``
applied) by reconnecting spare cells, with no cell added, removed,
moved or resized. ``make eco-layout`` runs it; the release layout is
eco-04, the third attempt (eco-03) with its inputs taken as the first
sign-off run required.

From change to patch
--------------------

The 1.3 RTL was synthesized with the 1.2 settings, and
``scripts/eco_cones.py`` compared it with the 1.2 netlist: 7,265
endpoints came out restructured and 33 changed, the 32
``u_control.frame_errors`` D pins and the enable of ``clockgate$_14``,
the counter's inferred gate.

``scripts/eco_spares.py`` then looked for pins of the routed 1.2
netlist, within three gates of those endpoints, whose fan-out reaches
changed endpoints alone, and simulated each with the pin held at 0 and
at 1 on 32,768 shared random patterns. A pin where every pattern has a
value that gives the revised endpoints is a place for new logic. One
revised net serves all of them: ``_030075_``, the 1.3 netlist's core
reset AND NOT clear, which feeds its counter's next-value gates and its
gate enable. The pins fall into seven groups on seven nets of the reset
tree, 34 pins in all (the AO33 of bit 31 reads the reset twice):

.. list-table::
   :header-rows: 1

   * - group
     - old net (reaches)
     - pins
     - new function
     - spare group, distance from the pins' centre
   * - 0
     - ``net4360`` (M7)
     - 1, the enable NAND of ``clockgate$_14``
     - reset AND NOT clear
     - 17, 4.7 to 6.1 um
   * - 1
     - ``net3319`` (M4)
     - 9
     - reset AND NOT clear
     - 18, 10.9 to 12.3 um
   * - 2
     - ``net3325`` (M4)
     - 8
     - reset AND NOT clear
     - 13, 20.5 to 21.8 um
   * - 3
     - ``net4020`` (M4)
     - 7
     - reset AND NOT clear
     - 12, 20.1 to 21.5 um
   * - 4
     - ``_034644_`` (M5)
     - 4
     - reset inverted OR clear
     - 16, 34.4 to 35.8 um
   * - 5
     - ``net3304`` (M5)
     - 3
     - reset inverted OR clear
     - 28, 44.2 to 45.5 um
   * - 6
     - ``net3309`` (M6)
     - 2
     - reset AND NOT clear
     - 11, 46.7 to 48.1 um

Each group gets its own copy of the logic, mapped by synthesis onto the
spare types (``tools/eco_map.tcl``), so that no x1 spare drives more
than its group. The clear is ``access_write`` (``_028076_``) AND NOT
``_029820_``, the 1.2 netlist's decode of a finished register access
that is not to word 5. Groups 0 to 3 and 6 take four cells::

  INV   (_029820_)                      -> not_other
  NAND2 (_028076_, not_other)           -> clear_n
  NAND2 (reset, clear_n)                -> new_n
  INV   (new_n)                         -> moved pins

and groups 4 and 5, whose pins read the inverted reset, take two INV and
two NAND2 for (inverted reset) OR clear. The reset comes from a net of
its own buffer and inverter chain nearest to the group, on M4 or below
and not driven by an x1 cell. 28 spares are used: 14 NAND2x1 and 14
INVx1 in seven groups, each group's cells in one spare group
(``build/mlse_top_eco/work/spares.txt`` lists name, place and distance).

Layout
------

``flow/mlse_top/spare_eco.tcl`` takes the spares' inputs off their
group's tie nets and connects them, and moves the 34 pins. Nets that
lose pins and lie on M1 to M4 alone are routed again whole, because
their wires over a lost pin shut it off from the new net (the first try
stopped with DRT-0073 on five such pins). Nets that reach higher keep
their wires, and ``scripts/eco_routes.py cut`` drops the statements
that led only to lost pins: the shapes on a lost pin, then any piece
that hangs on the rest by one shape and reaches no kept pin, spurs whose
end touches nothing and vias with one side joined to nothing.
``flow/eco_route.tcl`` routes the new and rerouted nets on M2 to M4 in
a scratch design in which every other net is a special net with its
wires, so that the router moves nothing else, and ``eco_routes.py
splice`` puts their wires back into the patched DEF.

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - layers
   * - new
     - 28
     - M1 to M4
   * - routed again whole: the patch's inputs (``_029820_``,
       ``_028076_`` and five reset nets), ``net3319``, ``net3325``,
       ``net4020`` and the tie nets of the seven spare groups
     - 24
     - M1 to M4
   * - cut: ``_034644_`` (18 of 143 statements), ``net3304`` (11 of
       148), ``net3309`` (2 of 81), ``net4360`` (4 of 309)
     - 4
     - M1 to M3

Against the 1.2 DEF, wires and vias differ on M1 (via pads), V1, M2,
V2, M3, V3 and M4, in 56 nets. V4 and everything above are the 1.2
masks, which the frozen check holds (below).

Three attempts
--------------

Timing is the layout's own extraction of the patched database
(``build/mlse_top_eco/reports/patch.timing``), worst path through a new
net. The first two ran on drafts of ``eco_spares.py`` and
``spare_eco.tcl`` that were not committed; their outcome is kept here,
and ``runs.csv`` holds only layouts that a commit rebuilds.

.. list-table::
   :header-rows: 1

   * - attempt
     - patch
     - setup through the patch (SS)
     - cause of the miss
   * - 1
     - one copy for all pins: 2 NOR2, 2 INV, 5 BUF in a buffer tree
     - -192.8 ps
     - the first NOR2 drove 13 loads (19.3 fF, 301 ps slew)
   * - 2
     - a copy for each group (14 NOR2, 7 INV), cells placed one by one
     - -125.6 ps (gate enable), -79.4 ps (D)
     - spares up to 48 um away; the decode net took 13 loads; x1 NOR2
       rising into 8 pins
   * - 3 (eco-03, and eco-04 after sign-off)
     - NAND form from the complement nets, a group's cells in one spare
       group, the gate's enable group placed first, then the largest;
       inputs on M4 or below and not x1-driven
     - eco-03 +19.8 ps, eco-04 +17.5 ps (gate enable); hold +95.7 ps
       (FF)
     -

In eco-04 the worst path of the whole top is +12.3 ps, the 1.2 port
path ``in_data[31]``, as in top-56. Before the inputs were kept off
x1-driven nets, the patch's extra load on ``rebuffer3330`` took a
feeder clock gate's enable to +2.2 ps.

Sign-off
--------

The first whole sign-off, on eco-03, (``signoff/mlse_top_eco.toml``)
failed three checks:

::

  FAIL  design       fail bench/runs: 16 runs (at most 12)
  FAIL  frozen       fail listed: 28 frozen.except names that match no change: spare_11_2, ...
  FAIL  equiv        fail registers: 4 of 21496 registers' next states differ from the synthesised netlist:
                     u_control.frame_errors[17], u_control.frame_errors[21], u_control.frame_errors[24], ...

The bench takes at most twelve runs, so four runs moved to the CI step
``bench-more`` (tb/README.rst). The frozen table had named the 28 spares
as exceptions, but no frozen item counts a spare that keeps its place
and master as changed, so the table names none. Group 4's reset had been
taken from ``_029195_``, an OR of the inverted reset with another net
that the random patterns never told apart from the reset. The layout
now takes an input only from a net of the same buffer and inverter
chain, and a test offers such a look-alike and fails on the earlier
script. The project's equivalence check of eco-04 against ``rtl/``
then ended ``EQUIVALENT (exit 0)``. Every other check of that first run
passed, among them slack at every mode and corner, electrical, routing,
LVS, crossings and gate simulation (32 of 32).

The record run on eco-04 then passed every check (``SIGNOFF PASS
mlse_top_eco: 30 passed``), setup +6.8 ps at SS and hold +10.6 ps at FF
over the whole top, with the frozen figures:

::

  PASS  frozen       15 of 15 items passed
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 56
  base_layers, pins, outline, ports, clock_tree: 0 changes
  layer/V4, M5, V5, M6, V6, M7, V7, M8, V8, M9: 0 changes

Spares left
-----------

765 of the top's 793 spares are left, and none of the tiles' is used.
Every group keeps its tie cells, flop, BUF, AOI22, OAI22, AO22 and both
NOR2. The seven groups used have no NAND2 or INV left; within 50 um of
the counter only group 29 still has them.

.. list-table::
   :header-rows: 1

   * - region
     - groups
     - NAND2 left
     - INV left
     - other cells left
   * - around the counter (within 50 um: groups 12, 13, 16, 17, 18, 28, 29)
     - 7
     - 2 of 14
     - 2 of 14
     - all 63
   * - rest of the top (groups 11 and the 53 others)
     - 54
     - 106 of 108
     - 106 of 108
     - all 486
