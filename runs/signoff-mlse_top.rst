Top sign-off (top-33 layout)
============================

The whole sign-off ran on the routed top with ``--record``, after the
tile's run had passed (its levels check reads that run). It ended in
``SIGNOFF FAIL`` with 26 checks passed and three failed:

::

  FAIL  structure    5 of 6 items passed, 44 s
          fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": htrans[0], hwdata[20] ...
  FAIL  crossings    1 of 2 items passed, 147 s
          fail unlisted/func: 69 crossings with no [[crossing]] entry: core_in_reset (clk) to u_ahb.u_core_reset_sync.meta (hclk) ...
  PASS  slack        36 of 36 items passed, 466 s
  PASS  bench        15 of 15 items passed, 642 s
  PASS  coverage     3 of 3 items passed, 728 s
  PASS  clocks       16 of 16 items passed, 1006 s
  PASS  power        4 of 4 items passed, 1102 s
  FAIL  ir           0 of 2 items passed, 1412 s
          fail drop/VDD: 3.7584 % (at most 2), 26.3 mV at u_tile_7 (398.56, 52.652)
          fail drop/VSS: 4.652 % (at most 2), 32.6 mV at u_tile_4 (36.082, 52.917)
  PASS  gatesim      22 of 22 items passed, 1607 s
  PASS  drc          3 of 3 items passed, 2608 s
  PASS  mutants      2 of 2 items passed, 2771 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  figures: ... cell_area_um2=12670 power_mw=223.6 period_ns=0.68 setup_slack_ns=0.011061 hold_slack_ns=0.009158
  SIGNOFF FAIL mlse_top (not signed off): 26 passed; failed: structure, crossings, ir

Cause and fix:

- structure: ``htrans[0]`` and ``hwdata[31:20]`` are read by nothing,
  because every transfer type with ``htrans[1]`` high is served alike
  and no register is wider than 20 bits. They are now listed under
  ``[[allow]]`` with that reason.
- crossings: the configuration had no ``[[crossing]]`` entries yet. The
  two reset pins (scheme reset), the handshake request, acknowledge and
  core-in-reset flag (synchroniser), and the bundled address, data and
  reply (qualified) are now listed. A run of ``--only
  structure,crossings`` on the same layout then passed both (7 of 7 items
  each).
- ir: the drop is at the tiles. Outside them it is at most 9.4 mV
  (1.3%). The tiles' current enters through their narrow M5 supply pins
  and two-cut vias to the nearest M6 strap of the top. Wider or denser
  M6 and M7 straps over the tiles, or more vias to the tiles' pins, are
  the next steps; neither has been tried. The miss stands in
  signoff/pending.

The top's whole run was not repeated after the two configuration fixes,
so its record in runs/signoff.csv comes from this run.
