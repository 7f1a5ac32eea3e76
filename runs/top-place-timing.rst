Top-level paths closed at placement (top-09 to top-19)
======================================================

The top is placed as in the earlier runs: full size, SS, 5% derates on cells
and wires, 20 ps of setup uncertainty, ideal clocks and the 680 ps clock, with
the tile view of top-08. The top RTL changed in the stream ports, the feeders'
sample path, the splitter's buffer writes and the reorder's chunk queues. The
tiles are untouched.

.. list-table::
   :header-rows: 1

   * - figure
     - top-14 (top-08 RTL)
     - top-18 (new RTL)
   * - setup WNS (ps)
     - -149.0
     - +14.5
   * - setup TNS (ps)
     - -1,126.2
     - 0
   * - failing endpoints
     - 35
     - 0
   * - hold WNS (ps)
     - +21.3
     - +38.9
   * - cells after placement
     - 61,888
     - 63,647
   * - registers after synthesis
     - 20,420
     - 21,481
   * - cell area (um2)
     - 11,602
     - 12,050
   * - utilization
     - 0.612
     - 0.636

Before and after by path group:

.. list-table::
   :header-rows: 1

   * - group
     - before (ps)
     - after (ps)
   * - ``in_valid`` to ``in_ready_q``
     - -148.9
     - +69.2 or better (the register's worst path now starts at ``frame_last``)
   * - ``out_ready`` to the reorder's read counters
     - -74.0
     - +23.8 (``out_ready`` to ``skid_fill``)
   * - ``turn`` to ``smp_data_q``
     - -63.6
     - +54.0
   * - ``write_data_q`` to the buffers' ``wd_in``
     - -67.5 in top-07, +42.1 in top-08
     - +211.0
   * - queue ``read_select`` to ``older``
     - -12.0
     - gone, the stamp comes from a register

Stream ports
------------

The input stage counted the framing at the pins, so ``in_valid`` passed the
position counter, the tile number and the space check of the next window
before it reached ``in_ready_q``: 11 gates after 270 ps of input delay and
100 ps of wire. The beat now goes into a plain port register, and the
framing and tag decode work on that register. Behind it a queue of three
entries (the head and two skid entries) loads at a write pointer, so the
admission decision moves only the read pointer and the count. ``in_ready``
is formed from registered state, and ``in_valid`` and the admission decision
enter at its last two gates. The queue has room for the beat in the port
register and one more, so the stream still runs at one beat a cycle
(``decided_per_kcycle`` 6400).

The output side had the same fault from the east pin. The word buffer now
hands a beat to a send register by the banks whenever the output queue at the
pins has room for it, counted from registers alone. The output register and
two skid entries stand at the pins, and ``out_ready`` steers only their
loads, their pointers and the skid count, whose two outcomes are formed ahead.

Both ports take their reset from the synchronizer output itself, so
``in_ready`` and ``out_valid`` are low from the first edge that sees the core
reset. Before, they followed one cycle later, and the bench's reset test
failed on that.

Spine and tiles
---------------

The feeder's sample select sat behind a chain of ten priority multiplexers,
and its register was drawn towards the tile pins. ``turn`` is one-hot, so the
slots are now merged by AND-OR, and the byte of the slot whose turn comes next
is decoded a cycle ahead into a one-hot ``byte_select``. Two plain register
stages without an enable carry ``smp_*`` from the select registers to the
tile pins, which stand up to 300 um away for the far lanes. The placer still
puts the select register of lane 0 130 um from its logic in some runs
(top-15), and the shorter select absorbs that.

The decision chunks cross on one plain stage before the reorder's input
registers, because in top-10 ``chunk_valid`` stood 200 ps of wire away from
the arbiters. The end of a window goes to the splitter's counts from a
register, and the last output beat comes back to the reorder's occupancy over
one more register. The broadcast bus keeps its single stage: its worst tile
pin meets by 125 ps.

The splitter writes the buffers from one copy of the write address and data
for each edge of the spine. Four copies (top-09 to top-16) bought nothing
over two, with which the worst write path meets by 211 ps. In the chunk queues, the body head's stamp is kept in a register, so the
19-entry read multiplexer no longer feeds the age comparison, and the one-hot
read pointer has a second copy for the low half of the entry.

The latest paths of top-18::

    slack_ps  failing   ends  from -> to
        14.5        0      8  u_tile_3/scan_out[] -> u_tile_4/scan_in[]
        21.0        0     20  u_reorder.g_queue[].u_queue.head_valid_q -> u_reorder.older[][]
        23.0        0     52  u_reorder.older[][] -> u_reorder.older[][]
        23.8        0      2  out_ready -> u_reorder.skid_fill[]
        33.1        0      6  u_reorder.g_queue[].u_queue.body_count[] -> u_reorder.older[][]
        36.9        0     30  u_reorder.g_queue[].u_queue.head_q[] -> u_reorder.older[][]
        40.7        0      5  g_lane[].u_feeder.active[] -> g_lane[].u_feeder.smp_valid_q
        42.9        0     16  u_reorder.chunk_number[][] -> u_reorder.g_queue[].u_queue.head_q[]

Behaviour at the ports
----------------------

The decided symbols are unchanged, and every bench test passes (below). What
moved is the timing inside the block:

- A first beat that needs a set change reaches the head two cycles after the
  pins, so ``in_ready`` falls on the third cycle after that beat, one cycle
  later than before, and two more beats of its window wait in the queue.
- The tag of a beat taken at position 0 is decoded only in the port register,
  so the beat after it is also held to the space check of a first beat. After
  a real first beat that space is still free, so no cycle is lost.
- The space of each tile is registered once more for that check.
- Samples reach the tiles two cycles later, chunks reach the queues one cycle
  later, and an output beat leaves one cycle later than before.

Bench
-----

The top bench was built with Verilator from ``rtl/``, the SRAM views and the
kit's sequential cell models, and run for each of its eight tests with seeds 1
to 8: 64 runs, all ``BENCH PASS``. ``workload`` gives
``decided_per_kcycle`` 6400 and ``half`` 3200 at every seed. Before the change,
``resets`` failed three times a run on ``in_ready 1 out_valid 1 on edge 4 of
core reset``.

The new assertions were seen to fail on broken RTL: the input queue overflow
with ``in_ready`` freed of the queue count and of the waiting head
(``setchange``), the output queue
overflow with one more beat of credit (``gaps``), and the byte select check
with the decode taken from the current slot instead of the next
(``workload``). The bench never fills the input queue while the head leaves,
so the term of ``in_ready`` that guards that case is not exercised, and
dropping it alone still passes.

Open and unchecked
------------------

- The cell area grew by 448 um2, and the utilization of 0.636 fails the
  floorplan check, whose limit is the 0.62 target plus 0.01. Keeping the
  target needs about 490 um2 more free area, a spine about 2 um wider.
- The tile view in the build folder has since changed to a smaller tile. With
  it (top-19), the new RTL meets by 24.3 ps, but the floorplan has not been
  resized and the utilization is 0.784.
- Placement varies by up to 60 ps on paths of unchanged logic from one netlist
  to the next. The scan paths from ``scan_in`` to ``u_tile_0`` and from
  ``u_tile_3`` to ``u_tile_4`` went from +20 ps to -40 ps and back, and the
  ``scan_en`` tree reached -144 ps in top-11. These are set by the chain
  order of the interface specification and by the tree built at placement.
- No clock tree, routing, hold repair at FF or equivalence check was run on
  the new netlist.
