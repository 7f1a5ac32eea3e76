Changzhi-MLSE interface
=======================

The block has a sample stream on the west edge, a decision stream on
the east edge and an AHB-Lite control port on the north edge. The core
runs on ``clk`` and the control port on ``hclk``, which is asynchronous
to ``clk``. This document gives what is seen at the ports and registers
of ``mlse_top`` and ``mlse_tile``. The function and arithmetic are in
the detector specification (doc/spec.rst).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.47 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - input beat accepted
   * - ``in_data``
     - in
     - 64
     - ``clk``
     - eight samples, symbol ``8b + i`` of beat ``b`` in bits ``8i + 7 : 8i``
   * - ``in_tag``
     - in
     - 5
     - ``clk``
     - bit 4 start of window, bits 3:0 parameter set
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - output beat valid
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - output beat accepted
   * - ``out_data``
     - out
     - 16
     - ``clk``
     - one chunk of eight decisions
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - last beat (chunk 15) of a window
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 9
     -
     - scan chains 0 to 7 on ``clk``, chain 8 on ``hclk``

Every input of the ``clk`` and ``hclk`` interfaces is captured by a
register, and every output of the top is driven by a register, except
``out_valid``, ``out_data`` and ``out_last``. Each of those is driven by a
two-input multiplexer that the registered ``out_ready`` switches between
two registers, so it can change more than once shortly after a rising
edge of ``clk`` and is settled well before the next one.

Input stream
------------

A beat is transferred at a rising edge of ``clk`` where ``in_valid``
and ``in_ready`` are both high. ``in_valid`` must stay high and the
beat unchanged until it is transferred. A window is exactly 20 beats.
The first beat carries ``in_tag[4] = 1`` and the window's parameter set
in ``in_tag[3:0]``. ``in_tag`` is ignored on beats 1 to 19.

Framing errors are counted and never stop the stream:

- A beat that is expected to be a first beat but has ``in_tag[4] = 0``
  is dropped and counts in ``FRAME_ERR``.
- A beat with ``in_tag[4] = 1`` in the middle of a window is taken as a
  data beat of the current window and counts in ``FRAME_ERR``.

``in_ready`` is low while the core is in reset and for the first cycle
after it, while ``CTRL.EN`` is 0, while the next beat is due as a
first beat, whatever its tag, and its tile's buffer or the reorder has
no free window slot, and while a set change is under way. A first beat
that needs a set change is held in the input stage together with any
beats that follow it,
``in_ready`` falls no later than the third cycle after that first beat,
and it stays low until the reload is done. Clearing ``CTRL.EN`` in the middle of a window pauses the
stream, and setting it again resumes the same window. With space in
the tiles and the reorder and one parameter set, ``in_ready`` stays
high and the block takes one beat every cycle.

Output stream
-------------

A beat is transferred at a rising edge of ``clk`` where ``out_valid``
and ``out_ready`` are both high. Once ``out_valid`` is high it stays
high with ``out_data`` and ``out_last`` unchanged until the beat is
transferred. ``out_last`` is low whenever ``out_valid`` is low, and
both are low after a core reset. A window leaves as 16 beats, chunk 0 first, with
``out_last`` on chunk 15. Windows leave in acceptance order. Chunk
``k`` holds the decisions of symbols ``16 + 8k`` to ``23 + 8k`` of its
window, symbol ``16 + 8k + j`` in bits ``2j + 1 : 2j``. ``out_ready``
low holds the stream. The tiles never stall, so a held output fills the
reorder, and ``in_ready`` falls once the reorder has no free window
slot. A reorder slot is free again a few cycles after its window's last
beat is transferred, so at most 96 windows are accepted and not yet sent.

Control port
------------

The slave follows AHB-Lite. A transfer is taken in the address phase
where ``hsel``, ``hready`` and ``htrans[1]`` are high. Only word
transfers (``hsize = 2``) at word-aligned addresses in the register
map are served. Any other size, an address with ``haddr[1:0]`` not
zero, or an address outside the map (0x01C to 0x7FC) gets the
two-cycle ERROR response with no wait state before it and has no
effect, and ``hrdata`` keeps the data of the last completed read. This holds while the core is in reset
as well.

Release 1.0 answered an access outside the map with OKAY, read it as
zero and ignored the write. Release 1.1 changes only this decode, so
that software that strays outside the map is stopped by the bus fabric.

Accesses to the core registers and the table cross into the ``clk``
domain and insert wait states (``hreadyout`` low) until the core has
answered. While the core is in reset, as seen through the
synchronized core-in-reset flag, such an access gets the ERROR
response, and an access that is waiting when the flag rises ends with
ERROR. ``STATUS_H`` is in the ``hclk`` domain and answers with no wait
state at any time.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - 0: ``EN``, the input stream is accepted
   * - 0x004
     - ``SLOT_EN``
     - RW
     - 0x3FF
     - 9:0: block slots in which feeders may start windows
   * - 0x008
     - ``STATUS``
     - RO
     -
     - * 0: ``LOADED``, the tiles hold the set in 7:4. Set when a load ends,
         cleared by a core reset, by a write into that set and when a
         reload starts. It stays set, with the old set, through the drain
         of a set change.
       * 1: ``LOADING``, set while a set is read from the table and sent to
         the tiles (about 40 cycles), not during the drain.
       * 2: ``EMPTY``, no window in the tiles, as judged for a set change.
         Windows in the reorder and a first beat held in the input stage
         do not count.
       * 7:4: the set last loaded or being loaded. They read 0 after a core
         reset and keep their value when ``LOADED`` clears.
   * - 0x00C
     - ``WIN_IN``
     - RO
     - 0
     - windows accepted (first beat written), wraps at 2^32
   * - 0x010
     - ``WIN_OUT``
     - RO
     - 0
     - windows sent (last beat transferred), wraps at 2^32
   * - 0x014
     - ``FRAME_ERR``
     - RO, W clears
     - 0
     - framing errors, wraps at 2^32; a write with any data sets it to zero
   * - 0x018
     - ``STATUS_H``
     - RO
     -
     - 0: core in reset, as synchronized into ``hclk``
   * - 0x800 to 0xFFC
     - ``TABLE``
     - RW
     - not reset
     - entry ``e`` of set ``p`` at ``0x800 + 128p + 4e``, bits 19:0

Bits of ``CTRL``, ``SLOT_EN``, ``STATUS`` and ``STATUS_H`` that the table
does not list read as 0, and writes to them are ignored.

``hrdata`` holds the data of the last completed read until the next
read completes, and is zero after ``hresetn``. ``hresp`` is low except
in the two cycles of an ERROR response. Writes to ``RO`` registers are
ignored and respond OKAY, except for ``FRAME_ERR``. A write to
``FRAME_ERR`` responds OKAY and clears the count in the ``clk`` cycle
in which the core completes the write, so that software can restart the
count after a link retrain without a core reset. A framing error in that
same cycle is not counted, as in a core reset. Like every core-register
access, the write gets ERROR while the core is in reset. Release 1.2 and
earlier ignored writes to ``FRAME_ERR``. A ``TABLE``
read returns the stored 20 bits with bits 31:20 zero. ``SLOT_EN`` is
read by each feeder when it chooses the slot of its next window, so a
change affects windows that start after it. ``SLOT_EN = 0`` stops new
windows from starting; the input stream then stops once the buffers
are full. The core registers are reset by the core reset only.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AHB table access while the loader reads the table
     - the access waits (``hreadyout`` low) until the load is done, then completes
   * - AHB write into the loaded set with windows in flight
     - the windows in flight finish on the tiles' copy of the old values; ``LOADED`` clears,
       and the next window's first beat starts a drain and reload
   * - AHB write into another set
     - no effect on the tiles until a window of that set arrives
   * - first beat of a window with another set while windows are in flight
     - held in the input stage; every earlier window finishes on the old set, then the tiles
       are reloaded and the held window proceeds
   * - buffer write and feeder read in one cycle
     - the write is done, the read is retried in a later cycle
   * - chunks of several tiles for one reorder macro in one cycle
     - written one a cycle, oldest first; the order between tiles is free and is not seen at
       the output, which follows the window order
   * - ``SLOT_EN`` written while windows run
     - running windows finish; later windows start only in enabled slots
   * - write to ``FRAME_ERR`` while framing errors arrive
     - an error whose beat the input port took before the write's address
       phase is cleared with the count, and one taken after its OKAY is
       counted; for one taken in between the outcome is free, and an error
       in the core cycle of the clear is not counted

Resets
------

``rst_n`` and ``hresetn`` are asynchronous at the pins and each passes
a two-flop synchronizer in its own domain. Every register then sees a
synchronous reset. Control registers (valid bits, counters, pointers,
state machines, handshake requests and acknowledges) are reset. Data
registers that a reset valid bit qualifies are not reset, and neither
are the table and buffer contents. The register that samples
``out_ready`` is not reset either. After a reset it picks between two
registers that hold the same reset value, or between two data registers
that count only with ``out_valid`` high.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - effect on the other domain
   * - ``rst_n``
     - 64 cycles of ``clk`` and 12 cycles of ``hclk``, whichever is longer
     - every window in flight, buffers, reorder, queues, counters, the loaded flag, the
       tiles' state; ``CTRL`` and ``SLOT_EN`` return to their reset values
     - AHB core accesses get ERROR while the core-in-reset flag is set; an access waiting
       when the flag rises ends with ERROR, and a write cut off so may or may not have been
       done; ``STATUS_H`` stays readable
   * - ``hresetn``
     - 12 cycles of ``hclk`` and 64 cycles of ``clk``, whichever is longer
     - the AHB slave state and the handshake request
     - the core finishes an access that it has already started, whole; nothing else in the
       core changes, and the stream goes on
   * - both
     - the longer of the two
     - both of the above
     -

The minimum lengths cover the synchronizers (two cycles each), the
tile's registered reset (two cycles), the ten ring stages, and one
whole handshake round trip, in which the core must see the request fall
and the acknowledge must fall back through its synchronizer, about
2 ns in ``clk`` and 7.5 ns in ``hclk``. The acknowledge synchronizer in
``hclk`` is not reset, so it shows the core's real acknowledge after a
reset, and the first request after ``hresetn`` waits for it to be low.

No port accepts a transfer while the logic behind it is in reset.
``in_ready`` and ``out_valid`` fall at the first ``clk`` edge that sees
the synchronized core reset, the third after ``rst_n`` falls, and a
transfer at that edge is cleared with the windows in flight. They stay
low until the cycle after the reset ends.
``hreadyout`` is high and no transfer is taken while the synchronized
AHB reset is active, which is from the second ``hclk`` edge after
``hresetn`` falls to the second edge after it rises. After a reset the
first access on each port is served normally once the synchronized
reset has ended.

Scan
----

In the ``shift`` mode ``scan_en`` is high and both clocks run at
200 MHz. Chains 0 to 7 run from ``scan_in[i]`` through chain ``i`` of
``u_tile_0`` to ``u_tile_7`` in turn, then through the top's own
``clk`` flops to ``scan_out[i]``. Chain 8 holds the ``hclk`` flops. No
chain crosses between clocks or ends on the first stage of a
synchronizer. The ASAP7 scan flop has only an inverting output, so a
chain may invert. Clock gates take ``scan_en`` on their test enable.

Tile ports
----------

The tile has one clock and a synchronous reset. All inputs and outputs
are registered at the tile's edge on the ungated clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from a top register
   * - ``smp_valid``
     - in
     - 1
     - a sample for the slot now entering the ring
   * - ``smp_first``
     - in
     - 1
     - the sample is step 0 of a window
   * - ``smp_data``
     - in
     - 8
     - the sample, two's complement
   * - ``smp_win``
     - in
     - 7
     - the window's reorder slot, read with ``smp_first``
   * - ``prm_valid``
     - in
     - 1
     - write one entry of the tile's parameter copy
   * - ``prm_addr``
     - in
     - 5
     - entry number, as in the parameter set
   * - ``prm_data``
     - in
     - 20
     - entry value
   * - ``dec_valid``
     - out
     - 1
     - a chunk is complete, for one cycle
   * - ``dec_data``
     - out
     - 16
     - the chunk
   * - ``dec_addr``
     - out
     - 11
     - window in bits 10:4, chunk number in bits 3:0
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains 0 to 7

The samples of a window must follow its first sample at exactly ten
cycle intervals, one per ring turn of its slot. ``prm_valid`` may be
high only while the tile holds no window and no window starts. A tile
emits at most one chunk a cycle and has no back-pressure.
