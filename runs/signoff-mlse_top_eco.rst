Changed top sign-off (release 1.1 decode ECO, eco-02)
=====================================================

The whole sign-off of ``signoff/mlse_top_eco.toml`` ran with ``--record``
on the changed top that ``make eco-layout`` of commit 4a713c5 wrote
from top-35 (eco-02), after the tile's and the 1.0 top's runs had passed
on this machine, and ended in ``SIGNOFF PASS`` in 43 minutes at eight
threads.

Excerpt::

  PASS  electrical   13 of 13 items passed, 239 s
  PASS  slack        36 of 36 items passed, 248 s
  PASS  frozen       7 of 7 items passed, 252 s
          note: placement: frozen.except allows 13 changes
  PASS  equiv        6 of 6 items passed, 253 s
  PASS  bench        16 of 16 items passed, 690 s
  PASS  rtl          6 of 6 items passed, 899 s
  PASS  ir           2 of 2 items passed, 1283 s
  PASS  gatesim      24 of 24 items passed, 1597 s
  PASS  drc          3 of 3 items passed, 2405 s
  PASS  mutants      2 of 2 items passed, 2535 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS mlse_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The first whole run, on eco-01, failed one item::

  FAIL  electrical   12 of 13 items passed, 321 s
          fail port_buffers: 16 ports meet logic with no buffer or pad between: haddr[10], haddr[11], haddr[2], haddr[3], haddr[4] and 11 more

The new decode gates read the control ports directly. The ECO stage now
connects them to the ports' input buffers (``runs/eco-decode.rst``), and
the second run passed.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 top (top-35)
     - changed top (eco-02)
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks (frozen judged)
   * - setup slack, func SS
     - +18.8 ps
     - +18.7 ps
   * - hold slack, func FF
     - +10.7 ps
     - +10.6 ps
   * - port register skew, clk at SS (limit 34 ps)
     - 20.5 ps
     - 20.5 ps
   * - static IR drop, worst rail (limit 2%)
     - 1.32%
     - 1.32%
   * - power at TT, whole workload run
     - 216.9 mW
     - 216.9 mW
   * - cells added, removed, resized, moved
     -
     - 44 (goal at most 44), 13 (at most 13), 0, 0
   * - nets rerouted (sign-off count)
     -
     - 100 (goal at most 126)
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 90% and 90%, with +test=unmapped in the bench

The bench ran the patched copy's twelve top runs, ``+test=unmapped``
among them, and measured 6400 decided symbols per 1000 cycles. The
tile's own 1.0 run stands for the eight copies (``levels``). Not run on
the changed top here: flat timing, the power ratios, the hand-off views
and the model check, which ``make signoff`` and ``make handoff`` run, and
``--release``.

Release bars
------------

``signoff run signoff/mlse_top_eco.toml --release`` ran on the eco-02
layout (final DEF md5 ``ca765fa0``, built from ``build/mlse_top/final.def``
md5 ``af266725`` and the tile's ``6d892ab2``), with the project's files of
commit ``3b2a2d9`` and the hand-off work beside them, from 18:48 to 19:17
(29 minutes, all cores, peak 15 GB). The layouts are those that
commit ``b64fd40`` builds; the clean ``make signoff`` of that commit is
recorded in Release 1.1, clean sign-off run. Excerpt::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  slack        36 of 36 items passed, 261 s
  PASS  frozen       7 of 7 items passed, 288 s
  PASS  mutants      2 of 2 items passed, 1691 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mlse_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Beside the 30 checks of the whole run, the release run judged
``record``: the 21 figures that the ``--record`` run of eco-02 wrote
came out again within their bounds.
