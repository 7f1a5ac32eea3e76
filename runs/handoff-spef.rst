Hand-off parasitics and constraints from sign-off (tile-21, top-35, eco-01)
===========================================================================

The chip's integrator times the block with the netlist, SPEF, SDC and
Liberty of the hand-off. Up to release 1.0 the SPEF came from the
layout tool's own extraction, about 10% above the capacitance that
sign-off timed (22.91 against 20.57 pF in tile-21), so the integrator
would not have seen the slacks that were signed off. ``make handoff`` now
hands off sign-off's own parasitics, and a new check, run by the same
target, times the hand-off files as sign-off times the layout and
compares the worst setup and hold slack of every mode and corner with
the figures of the sign-off report, within 1 ps.

How sign-off times
------------------

Sign-off's scripts and logs in its output folder were read
(``timing/MODE/CORNER/sta.tcl``, ``parasitics/SS.tcl``,
``layout/export.tcl``, ``report.json``):

- One openroad run for each mode (func, shift) and corner (SS, TT
  and FF, which it calls slow, typical and fast), on the final DEF
  read back into OpenROAD, with the tiles and SRAMs by their Liberty.
- One extraction with the kit's RC rules and its own via resistances,
  written three times as ``parasitics/SS.spef``, ``TT.spef`` and
  ``FF.spef``.
- The SPEF is read, then the committed SDC with ``clock_tree_built``
  set, so that ``at_mean_arrival`` returns a reference register, then
  the SPEF again.
- Every real clock is propagated, the analysis is on-chip variation with
  the SDC's derates, and recovery, removal and clock gating checks are
  on.
- The kit's sequential cells are read from sign-off's own copies, in
  which ten timing groups of each file (the CLK to GCLK arcs of the ICG
  clock gates) have no ``when`` condition.
- The figure ``setup_slack_MODE_CORNER_ns`` is the timer's worst slack
  over every endpoint, outputs included.

Cause and fix
-------------

Three differences stood between the 1.0 hand-off files and sign-off.
Each was needed to reach 1 ps.

*Parasitics.* The hand-off SPEF is now a copy of sign-off's, per corner
(``LEVEL_slow.spef`` from ``SS.spef`` and so on). The copy is refused
unless the sign-off run was whole, ended in PASS or OPEN, passed its
parasitics check and read the same final DEF (by its SHA-256 in
``report.json``).

*Output budgets.* The plain SDC moves each port budget from the mean
clock arrival to the clock edge by the arrival at the reference
register. Release 1.0 took the early arrival for output ``-max`` and
the late one for output ``-min``, as the layout tool's timer does.
Sign-off's timer takes the late arrival for ``-max`` and the early one
for ``-min`` at outputs as at inputs, and removes no common clock path
pessimism. The 1.0 copy was therefore pessimistic at every output by
the reference register's early to late spread, 52.3 ps at SS in the tile
(257.72 to 310.03 ps), and ``scan_out[0]`` became the tile's worst
setup path. The constraints are now resolved in openroad on the
hand-off netlist and sign-off's SPEF, and the plain copy takes the late
arrival for ``-max`` and the early one for ``-min`` at both. Two
attempts fell short and are kept here:

- In the layout tool with sign-off's SPEF, its timer chose
  ``u_branch.low_im[11][12]`` as the tile's reference register at SS
  (256.93 to 310.71 ps) where sign-off chose ``u_head.history[127]``
  (257.72 to 310.03 ps), and the hold slack at ``prm_valid`` came out
  0.73 ps low.
- In ``sta`` without a database, ``at_mean_arrival`` cannot tell the
  SRAMs' and tiles' clock pins from the registers', and the top's mean
  ``clk`` arrival came out 496.19 against 496.29 ps at SS. Another
  reference register followed, and the top's worst slacks at SS were
  1.43 ps (setup) and 1.99 ps (hold) above sign-off's.

*Clock gate conditions.* With the kit's own sequential Liberty, the
open timer stopped the clock at the ICG cells in the shift mode, where
``scan_en`` is held at 1, and only 4 of the tile's 89 data ports had a
timed path. The func mode was not affected. The hand-off now carries
sign-off's nine copies in ``liberty/``, with ``files.tsv`` listing the
lines that each changes in the kit's file, and the check reads them in
place of the kit's files of the same names.

The copy of the SPEF was also seen to refuse a run that judged another
layout: asked for the top-35 run with the eco-01 DEF, it stopped with
"build/signoff/mlse_top did not read build/mlse_top_eco/final.def".

The check
---------

For each set of views and each mode and corner, ``make handoff`` runs
three timer runs on the hand-off netlist and SPEF:

- openroad reads the committed SDC as sign-off does, writes it out with
  its reference registers, records their early and late arrivals, and
  times every port.
- ``scripts/handoff_sdc.py`` writes the plain copy, and ``sta`` times it
  with the kit's Liberty, the copies in ``liberty/`` and, at the top,
  the tile's hand-off views. It writes the worst setup and hold path and
  every port's slack.
- ``reports/sdc_MODE_CORNER.txt`` compares the ports under the two
  copies (0.5 ps), and ``reports/spef_check.txt`` compares the worst
  slacks with sign-off's ``report.json`` (1 ps). A mode or corner that
  either side lacks is a fault.

Each run also stops on a cell without Liberty that has a connected
pin, and on a driver with loads that has no wires in the SPEF. The
second stopped a run on a copy of the tile's SPEF without the net of
``dec_addr[0]``, with "1 drivers with loads have no wires in ..., such
as hold2682/Y".

``make handoff`` with ``make handoff-check-1.1`` took 30 minutes on
four threads from an empty folder, most of it in the 24 timer runs
of the two sets. All runs here held the final databases and the tile's
views as they stood (``make -o``) and wrote to a folder of their own
(``HANDOFF_DIR``), not to ``build/handoff``.

Results
-------

The hand-off files of tile-21 as the 1.0 rules write them (layout
tool's SPEF, 1.0 plain SDC, kit's Liberty, rebuilt from the same layout)
and the new files, both timed in ``sta`` as above, against the tile's
sign-off. Slack in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - sign-off setup
     - 1.0 files
     - new files
     - sign-off hold
     - 1.0 files
     - new files
   * - func SS
     - 19.36
     - 5.86
     - 19.36
     - 20.53
     - 20.80
     - 20.53
   * - func TT
     - 96.34
     - 76.35
     - 96.34
     - 13.81
     - 14.66
     - 13.81
   * - func FF
     - 131.18
     - 113.18
     - 131.17
     - 8.01
     - 8.56
     - 8.01
   * - shift SS
     - 1754.20
     - 1765.04
     - 1754.20
     - 20.53
     - 20.80
     - 20.53
   * - shift TT
     - 1824.34
     - 1827.85
     - 1824.34
     - 13.81
     - 20.06
     - 13.81
   * - shift FF
     - 1859.17
     - 1857.48
     - 1859.17
     - 8.01
     - 16.52
     - 8.01

The new files agree with sign-off to 0.00 ps at all 12 slacks of each
level. Excerpt of the top-35 views (``make handoff-1.0``) against the
top's sign-off run of top-35::

  mlse_top: worst slack with the hand-off files against build/signoff/mlse_top (SIGNOFF PASS), tolerance 1 ps
    mode   corner       check  sign-off  hand-off    diff  endpoint
    func   SS slow      setup     18.81     18.81  +0.000  u_reorder.sent_at_port$_SDFF_PP0_/D
    func   SS slow      hold      23.27     23.27  +0.000  u_splitter.beat_valid$_SDFF_PP0_/D
    func   FF fast      hold      10.68     10.68  +0.000  u_ahb.bundle_wdata[7]$_DFFE_PP_/SI
    shift  SS slow      setup    353.80    353.80  +0.000  u_control.table_request_q$_DFFE_PP_/D
    largest difference 0.00 ps over 12 slacks
  SPEF CHECK PASS

The views of release 1.1 (``make handoff``, eco-01 with tile-21)
against the sign-off run of eco-01::

  mlse_top_eco: worst slack with the hand-off files against build/signoff/mlse_top_eco (SIGNOFF PASS), tolerance 1 ps
    mode   corner       check  sign-off  hand-off    diff  endpoint
    func   SS slow      setup     18.73     18.73  -0.000  u_reorder.sent_at_port$_SDFF_PP0_/D
    func   SS slow      hold      23.19     23.19  +0.000  u_splitter.beat_valid$_SDFF_PP0_/D
    func   TT typical   setup    100.04    100.04  +0.000  u_reorder.skid_count[1]$_DFF_P_/D
    func   TT typical   hold      20.77     20.77  -0.000  u_ahb.bundle_wdata[7]$_DFFE_PP_/SI
    func   FF fast      setup    139.97    139.97  -0.000  u_reorder.skid_count[1]$_DFF_P_/D
    func   FF fast      hold      10.62     10.62  -0.000  u_ahb.bundle_wdata[7]$_DFFE_PP_/SI
    shift  SS slow      setup    353.81    353.80  -0.000  u_control.table_request_q$_DFFE_PP_/D
    shift  SS slow      hold      23.19     23.19  +0.000  u_splitter.beat_valid$_SDFF_PP0_/D
    shift  TT typical   setup    468.98    468.98  -0.000  u_control.table_request_q$_DFFE_PP_/D
    shift  TT typical   hold      20.77     20.77  -0.000  u_ahb.bundle_wdata[7]$_DFFE_PP_/SI
    shift  FF fast      setup    528.35    528.35  -0.000  u_control.table_request_q$_DFFE_PP_/D
    shift  FF fast      hold      10.62     10.62  -0.000  u_ahb.bundle_wdata[7]$_DFFE_PP_/SI
    largest difference 0.00 ps over 12 slacks
  SPEF CHECK PASS

Every ``sdc_MODE_CORNER.txt`` of the three sets passed, with no port
differing by 0.005 ps or more between the constraints as sign-off reads
them and the plain copy.

A wrong SPEF
------------

``make handoff-spef-check-bad`` times the tile's slow corner with a copy
of sign-off's SPEF in which every capacitance and net total is 10%
higher, with the proper plain SDC. It must fail, and the target passes
only because it does::

  func   SS slow      setup     19.36     18.30  -1.060  u_branch.branch_metric[5][8]$_DFFE_PP_/D
  func   SS slow      hold      20.53     16.10  -4.432  clockgate$_11/ENA
  shift  SS slow      setup   1754.20   1754.76  +0.568  u_carry.history[1081]$_DFFE_PP_/SI
  shift  SS slow      hold      20.53     16.10  -4.432  clockgate$_11/ENA
  SPEF CHECK FAIL
  the scaled parasitics fail the SPEF check, as they must

Not checked
-----------

- The check compares the worst slack of each mode and corner, not every
  path. A wrong SPEF that moves only paths with margin would pass it.
  The 10% copy moved the worst setup slack by 1.06 ps, just over the
  tolerance, and the worst hold slack by 4.43 ps. The port comparison
  of the two SDC copies runs on one SPEF and cannot see a wrong one.
- The timers are those that sign-off runs (openroad 26Q2 for the
  constraints and ``sta`` 3.1.0 for the timing here, openroad 26Q2 at
  sign-off). An integrator with another timer may read
  ``-reference_pin`` or ``when`` conditions otherwise, as the layout
  tool does.
- At the top, the tile is timed by its hand-off views, as at sign-off,
  so the check says nothing of those views against the tile's layout.
- The copies in ``liberty/`` are sign-off's change to the kit. Without
  them an open timer cannot time the shift mode. Why the condition
  stops the clock with ``scan_en`` at 1 was not traced; the hand-off
  follows sign-off in dropping it.
- The model check still runs in the layout tool, now on sign-off's
  parasitics. The SDC header and ``handoff_check.py budgets`` take the
  new convention for output delays.
- The hand-off views of both releases were built outside
  ``build/handoff``, so the files there are not yet of these rules.
