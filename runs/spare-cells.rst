Spare cells in both levels (tile-22, tile-23, top-36 to top-38)
===============================================================

Both levels now carry fixed groups of spare gates, placed in the
floorplan step (doc/plan.rst, Spare cells). The layouts without them
were built again from commit 8a96d13 first, in the same build folder
and with four threads: tile-21 came out with exactly its recorded
figures, and the top on it is top-36. The top's figures depend on the
tile's views, so each top run stands on the tile run before it. The
first run with spares (tile-22, top-37) was built through the check
targets, which make the layouts they read but no stream or picture.

Cause
-----

In the first run with spares (tile-22, top-37) every group was built
with one TIEHI and one TIELO driving all of its inputs. Repair in the
placement step then gave each tied input a tie cell of its own, placed
loose beside the group and not fixed. The floorplan check failed on the
placed tile:

::

  mlse_tile spare_cells 864
  check_floorplan: FAIL mlse_tile: 552 spare cells are not fixed, such as ['spare_0_10_1220', ...]

and on the top with 1,403 such cells. The spare gates themselves stayed
fixed and tied.

Fix
---

The group's two tie nets are marked dont_touch once they are wired
(``flow/spares.tcl``), so they stay whole and the ties stay in the
group. The flop's clock pin is on the low tie net and no spare cell is
dont_touch, so the clock tree never sees the spare flops. In tile-23
and top-38 the floorplan checks count 312 and 793 spare cells, all
fixed and all tied.

The comments of ``flow/spares.tcl`` were reworded after tile-23 and
top-38 had been checked. ``make flow`` with the committed scripts then
built both levels again and repeated their final figures and spare
summaries exactly.

Results
-------

Final stage, from ``build/LEVEL/reports/final.summary``, and
utilization from the floorplan check on ``final.def``:

.. list-table::
   :header-rows: 1

   * - run
     - spares
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
     - cell area (um2)
     - utilization
   * - tile-21
     - none
     - +16.5
     - 0
     - +8.6
     - 34,200
     - 5,200.8
     - 0.682
   * - tile-22
     - 312, ties split
     - +9.0
     - 0
     - +7.8
     - 35,160
     - 5,262.2
     - not measured
   * - tile-23
     - 312
     - +5.1
     - 0
     - +8.6
     - 34,603
     - 5,236.7
     - 0.687
   * - top-36
     - none
     - +21.7
     - 0
     - +7.9
     - 69,033
     - 12,631.8
     - 0.628
   * - top-37
     - 793, ties split
     - +26.8
     - 0
     - +11.2
     - 69,786
     - 12,623.3
     - 0.628
   * - top-38
     - 793
     - +29.5
     - 0
     - +11.4
     - 68,345
     - 12,583.3
     - 0.626

At placement the floorplan check read 0.655 and 0.660 in the tile, and
0.592 and 0.596 at the top, without and with spares.

The tile's worst setup path moved from ``u_branch.error_magnitude`` to
``u_branch.branch_metric`` (+16.5 ps) to ``u_branch.low_re`` to
``u_branch.cross_term`` (+5.1 ps), a group that was third in tile-21
at +21.4 ps. Its clock arrivals are the same in both runs (315.8 and
259.5 ps against 315.6 and 257.8 ps for the worst path of tile-21), so
the loss is in the data path, and it shows from global routing on
(+6.8 against +12.8 ps there). The path's cells stand 6 to 10 um from
the nearest group's centre, so no group stands in it. We take the loss
for a change of placement, without a proof, and the tile still meets
with no failing endpoint. The top gained 7.8 ps of setup and 3.5 ps of
hold.

Checks on tile-23 and top-38
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check, placed tile and top, finished top
     - pass, with 312 and 793 spare cells fixed and tied
   * - floorplan check, finished tile (run by hand)
     - pass, utilization 0.687
   * - scan shift
     - pass, tile 8 chains, top 9 chains
   * - clock gating, finished netlists
     - pass: tile 99.93%, top 92.03%, chip 97.45%, with 24, 61 and 253
       spare flops counted apart
   * - threshold mix, finished layouts
     - pass: SLVT 9.1% tile, 8.7% top, 9.0% chip
   * - equivalence with the RTL, routed netlists with the spares in
     - equivalent, tile and top
   * - sign-off of the tile, slack and electrical groups
     - both groups pass (electrical 13 of 13, slack 30 of 30); setup
       slack 13.8 ps (func, SS), hold slack 8.5 ps (func, FF)
   * - the project's script tests
     - 40 passed

The sign-off run ends, as an ``--only`` run must, with::

  PASS  electrical   13 of 13 items passed, 172 s
        note: neither Liberty nor the SDC limits fanout
  PASS  slack        30 of 30 items passed, 172 s
  SIGNOFF PARTIAL mlse_tile (not signed off): 2 passed; not run: ...

The floorplan step samples each row every 1 um for the reach. A
separate count from ``floorplan.def``, every 0.5 um, gave 18.0 um for
the tile and 23.6 um for the top, against 18.0 and 23.4 um.

The equivalence check needed no change: the spare cells stand in its
copy of the netlist, and their open outputs reach no compared point.

Not run: the whole sign-off of either level, the top's sign-off, the
mutant equivalence check, the unknowns-after-reset check and the
hand-off. A metal-only fix with the spares has not been tried. The tile
picture does not mark the spares, because the picture script's drawing
tool can select no instances without a window.
