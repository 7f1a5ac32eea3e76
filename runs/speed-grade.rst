Speed grade (release 1.5)
=========================

Release 1.5 runs the 1.4 design at 1.60 GHz (625 ps) as well as at
1.47 GHz, on one layout per level closed at 625 ps. This record gives
where the time went on the 1.4 layouts, the fixes, the trial layouts
and what the grade buys at 680 ps.

Where the time went
-------------------

Before any change, sign-off's timing group timed tile-33 and top-63 at
625 ps with the grade's configurations (``--only timing``):

::

  mlse_tile_1600  fail setup/func/SS: -0.030573 ns, u_branch.error_magnitude[10][3] to
                  u_branch.branch_metric[10][10]; 715 of 11892 endpoints miss
  mlse_top_1600   fail setup/func/SS: -0.047466 ns, out_ready to u_reorder.skid_fill[1];
                  73 of 45453 endpoints miss
                  fail min_period/func/SS: -0.034963 ns, u_tile_0/clk

``make setup-classes-LEVEL CORE_PERIOD=625 SLACK_LIMIT=30`` sorted the
endpoints within 30 ps of failing on the same layouts and sign-off's
extraction. It reads 0.5 ps worse than sign-off in the tile (736
failing endpoints against 715) and 1.6 ps worse at the top (79 against
73); the layout tool lets a gate's inputs switch together, which
sign-off's timer does not.

.. list-table:: Tile-33 at 625 ps
   :header-rows: 1

   * - class
     - failing
     - within 30 ps
     - worst (ps)
     - logic depth
     - wire (um)
   * - branch metrics
     - 584
     - 938
     - -31.1
     - 14 + 3 inverters
     - 14.4
   * - candidate field states
     - 86
     - 149
     - -30.0
     - 13 + 1 buffer
     - 25.9
   * - survivor select
     - 9
     - 18
     - -28.6
     - 11 + 2 inverters
     - 35.1
   * - sorter
     - 42
     - 81
     - -28.1
     - 7 + 3 inverters
     - 35.4
   * - model registers
     - 14
     - 18
     - -27.1
     - 13 + 3
     - 36.8
   * - stage 1 head
     - 1
     - 1
     - -12.9
     - 10 + 6 inverters
     - 26.1
   * - ring stages, register exchange, ports
     - 0
     - 8
     - +15.5 and more
     -
     -

.. list-table:: Top-63 at 625 ps
   :header-rows: 1

   * - class
     - failing
     - within 30 ps
     - worst (ps)
     - logic depth
     - wire (um)
   * - stream ports
     - 35
     - 98
     - -49.1
     - 3 + 1 buffer + 3 inverters
     - 184.0
   * - reorder
     - 40
     - 90
     - -36.1
     - 16
     - 104.2
   * - scan links between tiles
     - 4
     - 16
     - -11.1
     - 4 inverters
     - 331.3
   * - feeder, clock gate enables, loader
     - 0
     - 9
     - +11.7 and more
     -
     -

SRAM pins (+42.9 ps), the broadcast to the tiles (+47.2 ps), the tiles'
outputs (+243.8 ps) and the crossings (+356.9 ps) kept more than 30 ps.
The tile's classes all ended about 20 to 30 ps above zero at 680 ps,
where the ECO stage had stopped at its 20 ps aim, so the tile was
short everywhere by about the 55 ps of the period. At the top the
stream ports lost the whole 55 ps, since their delays are absolute,
and four of the 35 stream port endpoints are output ports that the
layout tool reads 42 ps worse than sign-off.

Fixes
-----

Each fix is at the cause that the paths showed, the largest deficit
first. The trial layouts are in ``runs/runs.csv`` (tile-34 to tile-36,
top-64 onwards) with the commit that builds each.

- Period. Synthesis and every layout stage close at 625 ps
  (``CORE_PERIOD``), and each stage's summary records the period it
  closed at. Synthesis at 625 ps maps the tile's datapath into 2.4%
  more cell area.
- Tile. Laid out at 625 ps with the 1.4 flow, tile-34 met the tile at
  625 ps in sign-off (+16.6 ps) with 17.1% SLVT: the repair had stopped
  at its 20 ps aim at 680 ps, and the classes all had the cells to go
  faster. No RTL change was needed, and the recursion keeps its ten
  cycles.
- ``out_ready``. The reorder's output queue now forms each register's
  next value twice from registers and lets ``out_ready`` select in the
  last gate (``9f8613d``). Synthesis folded the select back into the
  enable logic (top-64 to top-67: three gates and a 16-load inverter
  behind the pin buffer), so the next values are kept as nets of their
  own (``249e83d``), which took the flow's worst ``out_ready`` path
  from -48.8 ps to -18.2 ps. The new RTL was proved equivalent to
  top-63's netlist, so the function and cycle behaviour at the pins are
  unchanged.
- ECO stage. On top-64 the port register move read later arrivals on
  clock wires it had already cut, moved 20 registers up their tree and
  the hold pass then padded ``out_ready``'s paths to -318 ps. The stage
  now reads every arrival first and routes moved registers before any
  repair (``c668203``).
- Scan ports. The top's core scan ports get 30% of the period in the
  functional mode, where they carry no traffic (``669993c``); with 40%
  the path from ``scan_in`` through the top to tile 0's first scan flop
  missed by 19 to 33 ps.
- Repair effort. At 625 ps the repair stopped where it judged 1% of the
  period worth 1.3% of area, short of the stream ports. Both levels now
  repair at 20% of area per period (the layout tool's own setting, in
  ``tools/``), which took tile-35's +4.2 ps to +21.5 ps on tile-36.
- Timer. The layout tool's timer let a gate's inputs switch together,
  which sign-off's does not; it read complex gates about 5 ps slower on
  setup and up to 7 ps faster on hold, and ``out_ready``'s hold at SS
  passed in the flow and failed at sign-off (top-69, -0.7 ps). It is
  now set as sign-off's.
- Port reference. With both corners loaded, the flow's constraints
  counted the port budgets from one register for both corners, which
  stood up to 13 ps off the mean at SS (top-73: the ECO stage read
  +2.5 ps on ``out_ready`` where a session of SS alone read +15.5 ps,
  and sign-off failed its hold by 4.9 ps). The flow now counts them
  from the register nearest the SS mean, as sign-off's SS session does,
  and picks it again on the ECO stage's extracted wires.
- Grid. The top's M8 straps stand at half the mesh pitch past each
  rail's outermost bump column (``e31a5f0``), derived in the plan's
  Power grid section.

- Flat port reference. Flat timing at 625 ps of the first candidate
  (tile-37 in top-75) missed by 3.04 ps on ``out_ready`` to
  ``sent_at_port``, where the top's own sign-off read +7.9 ps. Port
  budgets count from the register nearest the mean clock arrival; in the
  flat netlist the tiles' registers, two thirds of all, draw that
  reference 11 ps later (a tile register at 570.5 ps against the top's
  mean of 521.5 ps at SS), so every input port loses 11 ps there.
  ``out_ready`` is now registered at its pin and every register that it
  steered is held as a pair picked by the registered value after the
  registers (``25c654a``, plan section Registered out_ready), and the
  flow repairs the stream inputs' setup against 12 ps more than their
  input delays (``d2afb5c``). On top-76 the pin's only path ends at
  ``out_ready_q`` (+46.4 ps at the top, 625 ps), and flat timing at
  625 ps passes with +19.34 ps setup.

Tried and not kept
------------------

- Global routing's setup repair without its last steps
  (``-skip_last_gasp``, top-66). It padded fewer hold buffers onto the
  stream inputs, but left the reorder's age matrix 25 ps short.
- A hold margin of -40 ps on the same repair (top-67). The layout did
  not change: the option does not reach that repair's own hold pass.
- The flow's minimum input delay of 10 ps on the stream inputs
  (``aef62d5``, kept). On top-71 sign-off still failed ``out_ready``'s
  hold at SS by 7.7 ps, because the flow read the port budgets from the
  wrong register (Port reference above).
- The top without the area setting (top-70): setup met in the flow, but
  repair left a 10 ps hold miss at ``out_data_q``.
- The timer setting without the area setting (tile-35): sign-off's setup
  slack in the tile fell to +4.2 ps at 625 ps, as repair stopped early.

Release layouts
---------------

Tile-37 is the release tile, unchanged since commit ``56e0557``; it is
tile-36 with the ECO stage's constraints read again on its extracted
wires. Top-76 is the release top of commit ``25c654a`` onwards (later
commits change documents and records only): top-75's flow with the
registered ``out_ready`` and the stream inputs' flow margin. Sign-off's
figures from the record runs:

.. list-table::
   :header-rows: 1

   * - figure
     - tile at 625 ps
     - tile at 680 ps
     - top at 625 ps
     - top at 680 ps
   * - setup slack (SS)
     - +21.5 ps
     - +47.2 ps
     - +19.3 ps
     - +74.3 ps
   * - hold slack
     - +6.4 ps
     - +6.4 ps
     - +3.2 ps
     - +3.2 ps
   * - port registers from the mean (SS)
     - 17.3 of 31.25 ps
     - 17.3 of 34 ps
     - 17.1 of 31.25 ps
     - 17.1 of 34 ps
   * - clock slew (TT)
     - 26.0 ps
     - 26.0 ps
     - 45.1 ps
     - 45.1 ps

At 680 ps the grade buys setup margin on the same layouts: +47.2 ps in
the tile against release 1.4's +24.4 ps, and +74.3 ps at the top
against +7.5 ps. Hold does not change with the period (+6.4 and
+3.2 ps, against 1.4's +4.3 and +6.2 ps).

At 680 ps the tile's setup slack is held by its port paths, whose
budget is a share of the period, so it gains 26 ps where the internal
paths gain 55 ps. ``make setup-classes-LEVEL CORE_PERIOD=625
SLACK_LIMIT=30`` on the release layouts and the grade's extraction
lists 43 tile endpoints within 30 ps (branch metrics +21.5 ps worst,
candidate field states, sorter, scan input ports). At the top, top-75
had 17 (stream ports +8.0 ps, ``out_ready`` to ``sent_at_port`` through
one gate, and the reorder's age matrix +25.6 ps), and top-76 has 39: the
reorder's age matrix (25 endpoints, +19.4 ps worst), the splitter's
write addresses (+21.0 ps), one SRAM enable and six ``out_data`` pins
through the output multiplexer (+26.8 ps worst). The stream inputs now
have +44.1 ps (``in_data``) and +46.4 ps (``out_ready``). Every class
that failed on the 1.4 layouts now has at least 19 ps.

What the grade costs
--------------------

- Cells. The tile grew from 32,375 to 33,527 cells in the flow
  (4,938.5 to 5,065.4 um2 of cell area, utilization 64.8% to 66.5%)
  and its SLVT share from 10.6% to 18.3%. The top's cell area is
  12,182.3 um2 on top-76 (12,023.6 on top-75, 11,882.1 on top-63) with
  8.9% SLVT.
- Hold buffers. ``make hold-classes-LEVEL``: tile 746 (780 on tile-33),
  top 2,756 on top-76 (3,047 on top-75, 2,823 on top-63), both within
  the bounds of 1,269 and 4,627. At the top the SRAM pins take 839, the
  feeder 741, the tile outputs 407, scan shift 369 and the input ports
  191.
- Power. The chip's full-load standard-cell power is 257.160 mW at
  1.60 GHz (target 260.6) and 236.971 mW at 1.47 GHz (target 239.4) on
  tile-37 and top-76 (256.951 and 236.773 mW with top-75), against
  228.046 mW on release 1.4. A tile draws 30.165 mW at full load at
  1.60 GHz and 27.799 mW at 1.47 GHz (26.727 mW on tile-33), the top's
  own cells 15.838 and 14.576 mW. Idle is 3.69% of full load and half
  load 56.79%, 56.48% and 59.20% at 1.60 GHz (the release run of
  ``cfa0fbc``).
- Clock slew at the top rose from 40.9 ps on top-63 to 55.2 ps on
  top-75 and 45.1 ps on top-76, against 60 ps.
- Hold at sign-off is thinner: +3.2 ps at the top on top-76 (+3.0 on
  top-75, +6.2 on top-63), +6.4 ps in the tile (+4.3 on tile-33).

What was left
-------------

- Flat timing took two attempts at 625 ps. The first candidate
  (top-75, selects of ``out_ready`` in the last gate) missed by 3.04 ps
  on ``out_ready`` to ``sent_at_port``, because the flat reference stands
  11 ps later than the top's own. The second (top-76, ``out_ready``
  registered at its pin and the flow's input margin) passes at 625 ps
  with +19.34 ps setup (the reorder's age matrix, as at the top) and
  +5.70 ps hold (func FF, the loader into the table SRAM). The flat
  check does not judge the port registers' spread against the chip's
  own mean, which stands 11 ps later than the top's (design review
  row 77).
- The top's setup slack at 625 ps is +19.3 ps, in the reorder's age
  matrix; its hold slack +3.2 ps at SS on ``out_ready`` to
  ``out_ready_q``. The output pins now leave through the multiplexer
  with +26.8 ps at 625 ps.
- The flow reads the port budgets from one register at SS; hold at FF
  on port paths rests on the 5 ps hold margin and on sign-off.
- The tile's 1.47 GHz full-load power is within 0.2 mW of the 28 mW
  that the top's configuration counts for it.
