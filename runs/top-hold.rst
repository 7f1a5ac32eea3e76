Hold repair at the top (top-33 to top-35)
=========================================

The top-33 layout carried 6,865 hold buffers, a tenth of the top's
cells. A tree built on the top-33 placement and timed before repair
showed 1,223 hold misses at FF, 811 of them at SRAM inputs (up to
-58.5 ps) and 412 at registers (mean -7.7 ps):

::

  clockgate$_3180/GCLK (ICGx2_ASAP7_75t_L)                    239.52   launching register's gate
  g_lane[4].u_feeder.u_buffer.u_clock_gate.u_icg/GCLK (ICGx2)  309.22   slew 84 ps, 25.6 fF
  g_lane[4].u_feeder.u_buffer.u_ram/clk (fakeram_256x64)        312.72
  library hold time                                              50.00
  slack (VIOLATED)                                              -58.53

Cause
-----

Each SRAM's clock gate hangs on the register tree as a sink, and an
ICGx2 drove the SRAM's 26 fF clock pin with an 84 ps slew (197 ps at
SS), so the pin arrived 50 to 70 ps after the registers that write the
SRAM at FF. The SRAMs' own 50 ps hold came on top of that.

Fix
---

After the tree is built (flow/mlse_top/cts.tcl), each SRAM clock gate
becomes an ICGx5, and its clock input moves up the register tree one
buffer at a time while that brings the SRAM pin nearer the mean
register arrival at FF, at most four levels. On the top-33 placement
the fifteen SRAM clock pins then arrive within 8 ps of the mean at FF,
and the tree stage inserts 2,579 hold buffers instead of 4,185.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - final layout
     - top-33
     - top-34
     - top-35
   * - hold buffers
     - 6,865
     - 5,304
     - 4,971
   * - their area (um2)
     - 563.1
     - not measured
     - 414.7
   * - top cells
     - 70,152
     - 68,543
     - 68,013
   * - setup and hold, flow (ps)
     - +10.5, +9.4
     - +6.4, +11.3
     - +14.2, +10.8

top-34 has the tile-20 inside and top-35 the tile-21. On top-35 the
hold buffers draw 0.52 mW at full load and 0.18 mW at half load
(instance power of the ``workload`` and ``half`` power runs). Their
power on top-33 was not measured.

What is left
------------

Most of the remaining buffers sit on register-to-register paths between
gated branches of the tree, chiefly the feeders' next word to current
word shift (366 chains) and the reorder queues (227), where launch and
capture differ by up to 48 ps under the 50 ps skew limit. A tighter
skew limit would trade them for tree buffers and clock power, and was
not tried.
