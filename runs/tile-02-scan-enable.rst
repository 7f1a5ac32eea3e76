Tile placement: scan enable budget (tile-01, tile-02)
=====================================================

The first placement of the tile (tile-01) missed by 79 ps, and every failing
path started at ``scan_en``. The flow reads the constraints without a mode, so
``scan_en`` is free there and was timed like the other inputs, with 60% of the
period outside the tile. Its buffer tree reaches 7,000 SE pins and the root
clock gate, and the scan flop's SE setup is 92 ps at SS::

  408.0  408.0 v input external delay
  ...
   21.5  609.8 v rebuffer3861/Y (BUFx6f_ASAP7_75t_SL)
   36.7  646.5 v u_branch.cross_im[6][18]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)
  -92.5  567.5   library setup time
                 -79.0 slack (VIOLATED)

Both sign-off modes hold ``scan_en`` by case analysis, so no budget of the
specification applies to it. The constraints now time it from the clock edge in
the flow alone, which still builds a buffer tree that settles within a cycle
and keeps the shift paths in hold repair.

.. list-table::
   :header-rows: 1

   * - run
     - scan_en delay
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - tile-01
     - 408 ps
     - -79.0
     - not recorded
     - ``scan_en`` to SE pins
   * - tile-02
     - 0
     - +13.6
     - 0
     - ``u_branch.power`` to ``u_branch.error`` (stage 4)

The summary of tile-01 printed its slack in seconds, so its TNS was not kept;
the figures now come out in ps. The top's constraints take the same form.
