Placed timing of both levels (tile-06 to tile-09, top-01 to top-07)
===================================================================

Both levels are placed at full size at the 680 ps clock, at SS, with scan
flops, clock gates, 5% derates on cells and wires, 20 ps of setup uncertainty
and ideal clocks. The target at placement is a WNS no worse than -34 ps (5% of
the period).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - cell area (um2)
   * - tile-06
     - tile
     - place
     - +15.9
     - 0
     - +18.7
     - 43,962
     - 6,787
   * - tile-07
     - tile
     - tree, hold at SS and FF
     - +2.0
     - 0
     - +6.8
     - 44,459
     - 6,902
   * - top-06
     - top
     - place
     - -150.0
     - -1,146.5
     - +39.9
     - 61,483
     - 11,570
   * - tile-08
     - tile
     - place, layer ranges set
     - +19.9
     - 0
     - +19.0
     - 44,029
     - 6,790
   * - tile-09
     - tile
     - tree, hold at SS and FF
     - +1.8
     - 0
     - +6.5
     - 44,574
     - 6,905
   * - top-07
     - top
     - place, layer ranges set
     - -138.0
     - -2,247.4
     - +20.1
     - 61,883
     - 11,600

The tile meets with 16 ps to spare. Its latest paths by register group, as
``make tile-place`` writes them to ``build/mlse_tile/reports/place.groups``::

   slack_ps  failing   ends  from -> to
       15.9        0    177  u_model.cursor_im[] -> u_branch.low_im[][]
       17.7        0     13  write_address[] -> u_model.start_im[]
       19.4        0     84  u_head.narrow_re[] -> u_branch.square_re[][]
       20.2        0    200  u_model.intensity[] -> u_branch.cross_term[][]
       21.1        0     36  u_branch.low_im[][] -> u_branch.cross_term[][]
       21.7        0      8  u_sorter.beats[][] -> u_sorter.level[]
       21.9        0    187  u_branch.power[][] -> u_branch.error[][]
       23.9        0    125  u_field.far_re[][] -> u_field.state_re[]
       29.8        0    196  u_branch.error_magnitude[][] -> u_branch.branch_metric[][]

The slack is spread evenly over the ring stages: the cross-term products, the
intensity sum and error, the error square, the sorter and the field state all
lie between 16 and 32 ps. After the clock tree (288 to 309 ps of latency, 21 ps
of skew) every stage still meets, by 2 to 6 ps.

The top misses by 150 ps on three port paths and on the feeders' sample
registers::

   slack_ps  failing   ends  from -> to
     -150.0        1      1  in_valid -> u_splitter.in_ready_q
      -70.4       15     64  g_lane[].u_feeder.turn[] -> g_lane[].u_feeder.smp_data_q[]
      -66.7        2      2  out_ready -> u_reorder.word_count[]
      -49.8        3      4  in_valid -> u_splitter.port_position[]
      -39.7        3      3  in_valid -> u_splitter.port_tile[]
      -35.2        1      2  out_ready -> u_reorder.beat[]
      -25.2        1      1  out_ready -> u_reorder.word_head
       -7.7        1     23  u_reorder.g_queue[].u_queue.read_select[] -> u_reorder.older[][]

- ``in_valid`` to ``in_ready_q``: after 270 ps outside, the path crosses about
  100 ps of wire from the west pin and 11 gates to the register. Logic that
  reads a port must stay within a gate or two of its register.
- ``turn`` to ``smp_data_q``: the sample select runs in the spine and the port
  register stands at the tile's pins, up to 120 um down the channel for the
  outer tiles (T0, T3, T4, T7); three repeaters take 160 ps::

     0.0    0.0 ^ g_lane[4].u_feeder.turn[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    88.4   88.4 ^ g_lane[4].u_feeder.turn[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    ...
    14.4  508.4 ^ _074562_/Y (NAND2x1_ASAP7_75t_SL)
    31.4  539.9 ^ rebuffer2958/Y (BUFx3_ASAP7_75t_SL)
    52.5  592.3 ^ rebuffer2957/Y (BUFx3_ASAP7_75t_SL)
    59.3  651.7 ^ rebuffer2956/Y (BUFx3_ASAP7_75t_SL)
    18.9  670.5 ^ g_lane[4].u_feeder.smp_data_q[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                 -70.4 slack (VIOLATED)

  A register in the spine with no logic behind it, and a second stage in the
  channel for the outer tiles, would leave the wire a cycle of its own.
- ``out_ready`` to the reorder's read counters: as for ``in_valid``, from the
  east pin.

With the routing layer ranges set from the floorplan on (tile-08, top-07), the
placer weighs congestion on M2 to M5 in the tile and M2 to M7 at the top. The
tile gained 4 ps. At the top the same four groups lead, and the splitter's
write data to the eight sample buffers joined them::

   slack_ps  failing   ends  from -> to
      -67.5        2    512  u_splitter.write_data_q[] -> g_lane[].u_feeder.u_buffer.u_ram/wd_in[]

The write data fan out from one register to eight SRAMs that stand up to 170 um
apart along both edges of the spine. A copy of the register for each side of
the spine, or for each pair of buffers, would end this.

The first top placement (top-01) missed by 167 ps and had 8 more failing
groups, from ``scan_en`` to the tiles' ``scan_en`` pins. The tile's timing view
had been written with ``scan_en`` free, so it carried the tile's whole scan
enable tree as a setup arc at that pin. The view is now written in the
functional mode, where ``scan_en`` is held, and those paths are gone (top-02).

Not checked: the top has no clock tree yet, the tile's view has ideal clocks,
and no level is routed. The SRAMs have a typical view only, so their paths are
estimates. Hold at the fast corner is repaired at the tile only.
