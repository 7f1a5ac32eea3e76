Hand-off views and the top's timing model (tile-20, top-33)
===========================================================

The top (mlse_top, ASAP7, clk at 680 ps and hclk at 2.5 ns) holds eight
copies of the hardened mlse_tile. ``make handoff`` writes each level's
views for integration from its final database into
``build/handoff/LEVEL``, the top first. ``make handoff-check`` then times
the top's Liberty model in a small parent and compares every port with
the top's final layout. Both ran on the tile-20 and top-33 layouts,
together with ``make handoff-check-bad``, in under two minutes from an
empty folder on four threads.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - mlse_top
     - mlse_tile
   * - GDS
     - the merged stream, 141.5 MB
     - the merged stream, 40.5 MB
   * - LEF
     - written anew: 199 signal pins on M4, M5 and M7, 81 supply straps
       on M8 and M9, obstructions on 15 layers
     - the abstract the top was built with: 90 signal pins, 26 M5
       straps beside the M1 and M2 rails
   * - Netlist
     - 66,453 cells and 20 macros, with 254,138 fillers and taps; a
       second copy with supply pins
     - 31,837 cells with 90,296 fillers and taps; the same two copies
   * - SPEF
     - 67,841 nets, 86.8 pF, one file per corner
     - 33,763 nets, 22.4 pF, one file per corner
   * - SDC
     - func and shift at slow, typical and fast (six files)
     - the same six
   * - Liberty
     - one model per corner: 199 pins, 121 setup, 119 hold and 124
       clock-to-output arcs, clock insertion delay on clk and hclk
     - the tile's own three views

The netlist is the one that equivalence reads (``write_verilog`` from the
final database). The kit's RC rules hold a single model, so the three
SPEF files of a level carry one extraction, as sign-off's do.

Abstract supply pins
--------------------

The abstract writer gives the top's supply pins as its block terminals,
short stubs at the die edge on M1, M2, M6 and M8, and it blocks the pins'
own layers over them. Its output failed the project's check against the final DEF:

::

  obstructions: 199 faults
    pin clk lies under an obstruction on M5
  supply pins: 307 faults
    VDD has a pin shape on M6, outside M8 M9
  ABSTRACT CHECK FAIL

The make rule therefore replaces each supply pin by the net's M8 and M9
straps, read from the database, and opens the obstructions over every
pin by its layer's spacing. M8 and M9 have only a spacing table, so
they take its widest entry (1.0 um). The result passes:

::

  build/handoff/mlse_top/mlse_top.lef: 201 pins for 201 ports, 81 supply straps on M8 M9,
    obstructions on 15 layers, 434.646 x 217.35 um
  ABSTRACT CHECK PASS

Parasitics
----------

The first extraction ran without the libraries loaded. The layer values
of the platform's ``setRC.tcl`` then halved the extracted resistance of
the top (11.0 against 22.3 Mohm summed over the nets). The session now
reads the libraries first, as the flow does. Against sign-off's own
extraction of the same layouts the hand-off files differ as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Hand-off against sign-off's SPEF
     - mlse_top
     - mlse_tile
   * - Total capacitance
     - 86.8 pF against 78.7 (+10.3%)
     - 22.4 pF against 20.1 (+11.3%)
   * - Median net capacitance
     - +17%
     - +16%
   * - Median net resistance
     - -2%
     - -2%

Constraints
-----------

The constraints take their port budgets from ``at_mean_arrival``. Once
the clock tree is built it returns ``-clock CLK -reference_pin PIN``,
where PIN is the clock pin of the rising-edge register whose arrival,
midway between early and late, is nearest the clock's mean at every
corner of the session. Macros and clock gates are left out, and before
the tree it returns ``-clock CLK`` alone. The timer launches an input at
that pin's late arrival for ``-max`` and its early arrival for ``-min``,
and captures an output at the early arrival for ``-max`` and the late
one for ``-min``.

Each hand-off SDC is sign-off's file read on the final layout in one
mode and corner and written out again, with that arrival added to every
input delay and subtracted from every output delay. Its header states
the convention and gives the clock's mean and the reference register's
arrivals:

::

  # clock      mean_ps  early_ps   late_ps  register
  # clk         440.18    404.11    476.24  u_reorder.g_queue[1].u_queue.body[3][8]$_DFFE_PP_/CLK
  # hclk        231.26    215.20    247.30  u_ahb.bundle_addr[8]$_DFFE_PP_/CLK
  set_input_delay 1347.3029 -clock [get_clocks {hclk}] -max -add_delay [get_ports {haddr[0]}]

The mean itself would have moved each input's setup budget by half the
early to late spread, 36 ps for clk at the top's slow corner, in the
optimistic direction. The means of the hand-off sessions are within
4.4 ps (2%) of sign-off's figures, which come from its own extraction:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mean arrival (ps)
     - slow
     - typical
     - fast
   * - top clk
     - 440.2 (sign-off 444.6)
     - 316.5 (320.3)
     - 245.2 (248.6)
   * - top hclk
     - 231.3 (235.0)
     - 162.7 (165.5)
     - 123.9 (126.2)
   * - tile clk
     - 248.5 (247.2)
     - 179.1 (178.5)
     - 140.4 (140.0)

Every hand-off SDC is checked on the layout it came from: the same
session is timed again with the plain copy, and each port's worst setup
and hold slack is compared with the slack under sign-off's file. Inputs
must agree within 0.5 ps and outputs may only come out lower. All 12
checks passed. Inputs agreed to 0.00 ps. Outputs lose the credit for the
clock path that their launching register shares with the reference
register, which no plain number can carry:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Largest output loss (ps)
     - slow
     - typical
     - fast
   * - mlse_top
     - 40.9 (in_ready)
     - 18.0 (scan_out)
     - 26.3 (scan_out)
   * - mlse_tile
     - 15.8 (scan_out)
     - 11.0 (scan_out)
     - 8.3 (scan_out)

The shift mode lost the same amounts as the functional mode.

Model check
-----------

The parent is one instance of mlse_top whose 199 port bits are wired to
parent ports of the same names. It is read with the top's hand-off LEF
and model of the corner and the top's functional hand-off SDC of that
corner, so its ports carry the top's budgets, BUFx2 drivers, 4 fF loads,
uncertainty and derates. ``handoff_check.py budgets`` confirms at every
corner that these budgets meet each ``[[timing.port]]`` entry of the
top's sign-off configuration for the functional mode (199 port matches,
``PORT BUDGETS PASS``). The reference is the top's final layout timed
with the same SDC and SPEF. Largest difference of the worst slack per
port, model less flat:

.. list-table::
   :header-rows: 1
   :widths: 28 12 10 10 10 10 10 10

   * - Port class (ports)
     - direction
     - slow setup
     - slow hold
     - typical setup
     - typical hold
     - fast setup
     - fast hold
   * - input stream (70)
     - input
     - 0.08
     - 0.08
     - 0.06
     - 0.06
     - 0.04
     - 0.09
   * - in_ready
     - output
     - 0.18
     - 0.50
     - 0.31
     - 0.39
     - 0.25
     - 0.44
   * - out_ready
     - input
     - 0.02
     - 0.02
     - 0.01
     - 0.04
     - 0.03
     - 0.07
   * - output stream (18)
     - output
     - 0.66
     - 0.99
     - 0.59
     - 0.49
     - 0.50
     - 0.48
   * - control port (39 timed)
     - input
     - 0.72
     - 0.14
     - 0.43
     - 0.15
     - 0.37
     - 0.17
   * - control port (34)
     - output
     - 0.68
     - 0.32
     - 0.48
     - 0.08
     - 0.46
     - 0.16
   * - scan (9)
     - input
     - 0.03
     - 0.12
     - 0.05
     - 0.13
     - 0.08
     - 0.15
   * - scan (9)
     - output
     - 0.61
     - 0.56
     - 0.48
     - 0.25
     - 0.45
     - 0.28
   * - rst_n, hresetn (2)
     - input
     - +401.94
     - none
     - +291.69
     - none
     - +228.05
     - none

The tolerance is 5 ps and the largest judged difference is 0.99 ps. The
13 unread control inputs have no path on either side. The model passes
on every data port at all three corners:

::

  make handoff-check
  mlse_top func slow: 364 port slacks, model less flat, tolerance 5 ps
    resets           input  setup     2    +401.94  rst_n (623.24, 1025.17)  not judged
  MODEL CHECK PASS

The resets are not judged. Sign-off bounds them with
``set_max_delay -ignore_clock_latency``, while the model's arcs count from
its clock pin, so through the model the reset ports gain the clock
insertion delay. A parent must bound rst_n and hresetn to the top's pins
itself and must not rely on the model's reset arcs.

Against sign-off's own constraints, with the reference register, the
inputs still agree within 0.72 ps. The outputs come out lower by the
common clock path credit given above, up to 41.4 ps at in_ready at the
slow corner, because neither a plain constraint nor a Liberty model
carries it.

Wrong models
------------

``make handoff-check-bad`` adds 30 ps to the cell_rise and cell_fall
tables of the clock arcs of out_valid in a copy of the slow model. The
comparison fails on that port, and the target passes only because it
does:

::

  out_valid setup: 14.51 ps through the model, 45.87 flat, -31.36 ps against a tolerance of 5
  out_valid hold: 122.40 ps through the model, 94.36 flat, +28.04 ps against a tolerance of 5
  MODEL CHECK FAIL
  the skewed model fails the model check, as it must

A slow model written with the driving cells left in came out byte for
byte the same as the proper one. The tile's slow view written both ways
was also the same. The layout tool's model writer therefore ignores
``set_driving_cell``, so this model cannot fail the check:
``make handoff-check-bad-driven`` stops with "the driven model passed
the model check". Removing the driving cells from the views' constraints
stays harmless.

Not checked
-----------

- The SDC is written per mode and corner, because the resolved delays
  depend on the corner. There is no single file for a session with
  several corners.
- The netlists were not compared with the layout, and the copies of the
  GDS were not checked again.
- The parent has ideal wires and no floorplan. The top's abstract was
  checked against its own DEF only, not placed and routed in a parent.
- Only the functional mode has a model, as for the tile.
- The hand-off SPEF comes from the layout tool's extraction, not from
  sign-off's, and its capacitance is about 10% higher.
- The tile's abstract will be rebuilt with its M5 straps cut into
  segments. The abstract check covers segmented straps, but was run
  only on the current abstract and on small test cases.
- ``make handoff`` depends on the final databases through the flow's
  stamped stages. The RTL in the work tree has changed since, so these
  runs held the final databases, their GDS and the tile's views as they
  stood (``make -o``).

On the signed-off layouts
-------------------------

The release run (``make signoff`` from a clean checkout, top-35 with
tile-21 inside) repeated ``make handoff-check`` and
``make handoff-check-bad``. Every data port of the model again agreed
with flat timing of the real top, by at most 0.84 ps
(``out_data[15]``, hold, slow corner), and the skewed model failed the
check. The reset ports differ by 436, 322 and 256 ps at the slow,
typical and fast corners and are not judged, for the reason above.

Reset ports judged (top-35, eco-01)
-----------------------------------

The model's arc for a reset counts from the clock pin, like every other
arc, while sign-off bounds ``rst_n`` and ``hresetn`` to 680 ps from the
pin with the clock latency ignored. Compared under that bound, the
model is optimistic by the clock latency of the synchronizer, which is
why the resets were left unjudged. They are now judged under a constraint
that the model can hold. ``scripts/handoff_resets.py`` writes the plain
functional SDC of each corner again with the bound on the two resets
replaced by an input delay of 0 on the synchronizer's clock (``rst_n``
on ``clk``, ``hresetn`` on ``hclk``). The hold exception on the resets
stays, and the model has no hold arc for them. Both sides of the model
check read this copy (``check/model_CORNER.sdc``), so the data ports
are timed exactly as before and the resets are held to the same 5 ps.

The views now carry sign-off's SPEF (run record Hand-off parasitics and
constraints from sign-off), so the model and the flat reference were
both rebuilt on it. ``make handoff-check`` on the top-35 views:

.. list-table::
   :header-rows: 1

   * - largest difference, model less flat (ps)
     - slow
     - typical
     - fast
   * - data ports, setup
     - -0.76 (``hrdata[10]``)
     - -0.59 (``hrdata[28]``)
     - -0.46 (``out_data[7]``)
   * - data ports, hold
     - -0.83 (``scan_out[1]``)
     - -0.43 (``out_data[1]``)
     - -0.49 (``out_data[1]``)
   * - resets, setup
     - +0.02 (``hresetn``, 2587.89 flat)
     - -0.02 (``rst_n``, 957.71 flat)
     - +0.02 (``rst_n``, 897.05 flat)

``PORT BUDGETS PASS`` and ``MODEL CHECK PASS`` at all three corners.
``make handoff-check-bad`` now also adds 30 ps to the setup constraint
of ``rst_n`` in a copy of the slow model, and the check fails on it::

  rst_n setup: 1024.01 ps through the model, 1054.02 flat, -30.01 ps against a tolerance of 5
  MODEL CHECK FAIL
  the reset model fails the model check, as it must

The skewed ``out_valid`` model failed as before (-31.78 ps setup,
+27.78 ps hold).

``make handoff-check-1.1`` on the views of release 1.1 (eco-01) gave
the same picture: data ports within 0.76 ps at setup (``hrdata[10]``,
slow) and 0.83 ps at hold (``scan_out[1]``, slow), the resets within
0.02 ps (``rst_n``, typical), and ``PORT BUDGETS PASS`` and
``MODEL CHECK PASS`` at all three corners.

Through the model, a parent gets the block's answer for the resets when
it times them as inputs of ``clk`` and ``hclk`` at the block's pins.
Bounded with ``-ignore_clock_latency``, as inside the block, they read
optimistic by the synchronizer's clock latency. The block meets its own
680 ps bound from each reset pin to its synchronizer, so the parent
needs to bound only its own reset distribution up to the pins, and the
reset hold is not modelled. The integration notes, section Hand-off
views, give the same rule. These runs held the final databases and the
tile's views as they stood (``make -o``), and wrote to a folder of
their own (``HANDOFF_DIR``).
