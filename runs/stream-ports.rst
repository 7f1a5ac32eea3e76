Stream inputs' hold guard and framing errors (release 1.6)
==========================================================

Release 1.6 changes two things that both reach the laid-out top, so they
share one new top layout on the unchanged tile-37.

Framing errors on held beats
----------------------------

The splitter formed its framing-error strobe from the head of the input
queue. A beat that waits behind a first beat held for a set change
reaches the head only after the drain and reload, so its error was
counted some 1,700 cycles after the port took it, and a ``FRAME_ERR``
clear written in between left it counted. The strobe now comes from the
port register, which tracks the same framing (``0769120``).

``make bench-frameheld`` runs the case at 680 and 625 ps: two error
beats taken behind the held first beat, ``FRAME_ERR`` read 50 cycles
later, a clear written while ``in_ready`` is still low, and a read after
the reload.

::

  before 0769120, 680 ps:  held cycles: 1663 frame_err while held: 0 frame_err after reload: 2 BENCH FAIL
  after, 680 ps:           held cycles: 1663 frame_err while held: 2 frame_err after reload: 0 BENCH PASS
  after, 625 ps:           held cycles: 1667 frame_err while held: 2 frame_err after reload: 0 BENCH PASS

It also fails on a copy that ignores the clear and on one that counts
the error 100 cycles late. It does not sweep the clear across the error
beats, so a count up to some 50 cycles late would still pass, and its
M = 6 runs were made on a scratch copy only, outside CI.

The hold guard's sign
---------------------

The flow-only line that was meant to repair the stream inputs' hold with
10 ps to spare set ``set_input_delay -min 10``. A larger minimum input
delay makes the outside data change later, so that line eased the check
by 10 ps against sign-off's minimum of 0. It is now ``-min -10``
(``97329ad``). The released top-76 had its thinnest hold, +3.2 ps on
``out_ready``, by chance of the layout, not by the guard.

Layouts
-------

top-77 carried both changes with the flow otherwise as in 1.5. The
flow's own final timing missed on the routed layout, so CI's gate
failed it:

::

  flow_gate: FAIL mlse_top: setup WNS -13.7 ps     (u_reorder.out_ready_q to out_data[0])
  flow_gate: FAIL mlse_top: hold WNS -3.9 ps       (out_ready to u_reorder.out_ready_q, FF, guard -10 ps)

On the flow's extraction every port register stood after the mean
arrival at SS, the output registers and ``out_ready_q`` 17 to 19 ps
after it, just inside the ECO stage's 20 ps window. A late
``out_ready_q`` delays every output through the multiplexer and widens
``out_ready``'s hold check. Sign-off's timing group passed top-77 at
625 ps (worst setup +8.0 ps, ``in_data``), and flat timing at 625 ps
read +11.52 ps setup and +6.54 ps hold in the functional mode; its
shift-mode sessions did not run, because their inputs were removed
mid-run.

top-78 moves port registers later than 15 ps after the mean up one
buffer (``028b122``). The ECO stage moved 16 of 108, ``out_ready_q``
and 15 output registers:

::

  port register u_reorder.out_ready_q$_DFF_P_: 18.7 ps after the mean at slow, moved up to clkbuf_leaf_271_clk's input
  port registers: 108 checked, 16 moved up the tree
  mlse_top final: setup 7.0 ps, hold 8.4 ps, router markers 0.0, unrouted nets 0
  flow_gate: PASS mlse_top

Stream input slack
------------------

``make port-slack-mlse_top`` on sign-off's extraction of each layout
(``--only timing`` at 625 ps), functional mode, sign-off's minimum input
delay of 0, so the guard asks for 10 ps of hold here:

.. list-table::
   :header-rows: 1

   * - input
     - hold SS, top-76
     - hold SS, top-78
     - hold FF, top-76
     - hold FF, top-78
     - setup SS, top-76
     - setup SS, top-78
   * - ``in_valid``
     - 18.2
     - 75.1
     - 22.5
     - 39.7
     - 58.9
     - 16.6
   * - ``in_data``
     - 13.9
     - 74.4
     - 12.3
     - 22.6
     - 44.1
     - 9.1
   * - ``in_tag``
     - 50.7
     - 71.1
     - 31.9
     - 21.8
     - 63.1
     - 14.5
   * - ``out_ready``
     - 25.6
     - 41.2
     - 3.1
     - 22.2
     - 46.4
     - 18.4

Every stream input now holds at least 21.8 ps at FF, the guard's 10 ps
and the flow's 5 ps margin with 6.8 ps to spare. The price is setup,
since hold buffers are slow at SS (on top-77, ``in_data[33]`` passed
eight of them, 219 ps at SS), and ``in_data`` keeps 9.1 ps at 625 ps,
inside the flow's own 12 ps setup guard. The top's hold buffers rose from 2,756 (top-76) to 3,246
(top-77) and 3,239 (top-78), against the bound of 4,627.

Not covered here
----------------

- The table reads the layouts' ``--only timing`` runs; the whole
  sign-offs and flat timing of top-78 are in the release record.
- The flow and sign-off read the port paths differently by up to some
  10 ps, in either direction, from their extractions; the flow's guards
  of 10 ps (hold) and 12 ps (setup) are sized to that, not derived.
