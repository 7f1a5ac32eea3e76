Release 1.1 decode ECO on top-35
================================

Release 1.1 answers an access outside the control port's register map
with ERROR (interface specification, Control port). The change was made
as a functional ECO on the finished top of release 1.0 (top-35, built
from commit 065b22a's flow), with the tile, the SRAMs, the pins and the
clock tree left in place. ``make eco-layout`` runs it: the patch in
``eco/`` is applied to a copy of the RTL, the copy is synthesized with
the release settings, ``scripts/eco_cones.py`` compares the two
netlists and writes the patch, and ``flow/mlse_top/decode_eco.tcl``
applies it to ``build/mlse_top/final.odb``.

Changed cones
-------------

Synthesis numbers its nets afresh, and 9,140 of the top's endpoints
(register and clock-gate inputs, macro inputs and output ports) came out
with a different structure. Each of those was simulated in both
netlists on 32,768 shared random patterns, with the cells' Liberty
functions and four input biases. Nine differ, and none is held at one
value by the patterns::

  clockgate$_3 .. clockgate$_8 ENA     hrdata_q load enables (6 gates, 32 registers)
  u_ahb.state[0] D                     ERROR_FIRST is entered on an unmapped address
  u_ahb.hreadyout_q D, u_ahb.hresp_q D

The revised cones of these nine endpoints hold 44 gates back to
registers, clock gates, macro pins and ports, and each is copied whole.

Two earlier patches shared released gates with the new cones and were
wrong:

- Matching released nets by simulated value joined a core-clock signal
  into an ``hclk`` clock gate's enable (a rare-valued decode aliased on
  the patterns). The stage's timing report showed it as a new ``clk`` to
  ``hclk`` path with 183 ps of slack.
- Matching by structure in the released netlist gave 29 new gates, but
  the equivalence check of the routed netlist against the patched RTL
  failed at ``hreadyout``. Net ``_027063_`` is ``!state[2]`` in the
  synthesized netlist, and timing repair had put an inverter pair on
  ``state[2]``, moved the inverted loads to the first inverter's output
  and left ``_027063_`` carrying ``state[2]`` itself. A released net's
  name does not tell its function in the routed database.

So nothing inside a released cone is shared now. The simulation only
tells changed endpoints from restructured ones, and the equivalence
checks prove the result (below).

Layout
------

The new cells start at the mean position of the cells they connect to,
the fillers within 1.5 um of each are removed, and every other cell is
locked while ``detailed_placement`` legalizes the new ones. Gates left
without a reader are removed back through their inputs. Only the nets
whose pins changed lose their wires; incremental global routing and
detailed routing then route them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - changed endpoints
     - 9
   * - cells added, removed, resized
     - 44, 13, 0 (all RVT, from the revised netlist)
   * - fillers removed and placed again
     - 977 removed in the windows, gaps refilled
   * - nets whose wires were removed and routed again
     - 84
   * - setup WNS (func SS, flow extraction), before and after
     - +14.2 ps, +14.1 ps
   * - hold WNS (func FF, flow extraction), before and after
     - +10.8 ps, +10.8 ps
   * - router markers
     - 0
   * - run time of the stage, 8 threads
     - 0.3 minutes (53 s for ``make eco-layout`` with the GDS merge)

The first database from this patch (eco-01) connected the new gates
straight to the control input ports. Sign-off failed it at
``electrical:port_buffers`` (16 ports meet logic with no buffer). A new
cell that reads a port now reads the output of the port's input buffer
(eco-02, the figures above), and each port drives its buffer alone.

No repair was needed: the changed cones are on ``hclk`` (2.5 ns), and no
slew, capacitance or fanout limit was broken on the changed nets, so
neither ``repair_design`` nor ``repair_timing`` was run.

Equivalence
-----------

``make equiv-mlse_top_eco`` proves the changed top's routed netlist equal
to the patched RTL (exit 0, 25 s), with the revised synthesis's hints.
The same check failed on the second patch above, with a trace at
``hreadyout``, as it must.
