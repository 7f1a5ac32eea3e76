Changzhi-MLSE detector specification
====================================

Changzhi-MLSE is a PAM4 sequence detector for one lane group of a 200G
receiver DSP. It takes equalized 8-bit samples in overlapping windows of
160 symbols, runs an M-algorithm search on each window in one of eight
identical tiles, and returns the 128 decided symbols of every window in
arrival order. The core clock is 1.47 GHz (680 ps) at the SS corner
(0.63 V, 100 C) of ASAP7.

This document fixes the function, the arithmetic and the block
structure. The ports, registers, framing and reset behaviour are in the
interface specification (doc/interface.rst). The Python reference model
in ``model/`` implements this text bit for bit, and the RTL is checked
against it.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``M``
     - 2 to 6 (``mlse_pkg::M``)
     - survivors kept per step
   * - ``WIN_LEN``
     - 160
     - symbols in a window (16 warm-up, 128 decided, 16 tail)
   * - ``SLOTS``
     - 10
     - block slots interleaved in a tile
   * - ``TAPS``
     - 6
     - symbols of channel memory, cursor included
   * - ``HIST``
     - 24
     - symbols of register-exchange history
   * - ``TILES``
     - 8
     - detector tiles

Channel model and parameter sets
--------------------------------

A parameter set holds 32 entries of 20 bits. Entries 0 to 23 are the
tap-level field products ``F[k][l]`` for tap ``k`` (0 to 5) and level
``l`` (0 to 3), at entry ``4k + l``, with the real part in bits 19:10
and the imaginary part in bits 9:0, both two's complement. Entries 24
to 27 are the level intensities ``Q[l]`` (bits 11:0, unsigned). Entry
28 is the sample offset ``YOFF`` (bits 9:0, two's complement). Entries
29 to 31 are stored and read back but not used by the detector. Bits
that an entry does not use are stored as written and ignored.

Software computes ``Q[l]`` from ``F[0][l]`` with the rounding below.
The detector uses the table value as given.

The field of a path whose symbols are ``a(n), a(n-1), ...`` is
``E(n) = sum_k F[k][a(n-k)]`` and its intensity is ``|E(n)|^2``. The
sample is compared with that intensity, scaled so that one sample step
is 256 units of squared field. ``YOFF`` moves the sample's zero point
into the intensity scale, so an equalizer output centred on zero (for
example levels at -96, -32, 32 and 96) is served by an offset of about
128 with the table scaled to match.

Arithmetic
----------

``rnd(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)``, a half-up rounding
towards plus infinity on two's complement values. ``satu(x, w)``
clamps ``x`` to ``0 .. 2^w - 1``. Every other operation is exact.

For a slot at step ``n`` with sample ``y`` (8-bit, two's complement):

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
     - range
   * - ``yi``
     - ``y + YOFF``
     - 11-bit signed
   * - ``P[s]``
     - ``satu(rnd(re(S[s])^2 + im(S[s])^2, 8), 12)``
     - 12-bit unsigned
   * - ``X[c]``
     - ``rnd(re(S[s]) re(F[0][l]) + im(S[s]) im(F[0][l]), 7)``
     - 16-bit signed
   * - ``I[c]``
     - ``satu(P[s] + Q[l] + X[c], 12)``
     - 12-bit unsigned
   * - ``e[c]``
     - ``yi - I[c]``
     - -4735 to 638
   * - ``B[c]``
     - ``satu(rnd(e[c]^2, 4), 12)``
     - 12-bit unsigned
   * - ``m'[c]``
     - ``min(m[s] + B[c], 65535)``
     - 16-bit unsigned
   * - ``S'[c]``
     - ``F[1][l] + F[2][h[s][0]] + F[3][h[s][1]] + F[4][h[s][2]] + F[5][h[s][3]]``
     - 13-bit signed, each part
   * - ``h'[c]``
     - ``h'[c][0] = l``, ``h'[c][i] = h[s][i-1]`` for ``i`` = 1 to 23
     - 24 symbols

The error can leave the 13-bit range only at a magnitude of more than
4096, where ``B`` saturates either way, so a 13-bit error register with
wrap-around gives the same ``B``.

Here ``s`` is a survivor (0 to ``M - 1``), ``l`` a level, and
``c = 4s + l`` the candidate index. ``X[c]`` is the cross term
``2 Re(S conj(F[0][l]))`` on the same scale as ``P`` and ``Q``, so that
``P + Q + X`` is ``|S + F[0][l]|^2`` up to rounding. ``h[s][0]`` is the
newest symbol of survivor ``s``'s history.

Survivor state
--------------

Each of the ``M`` survivors of a slot carries a valid bit, a path
metric ``m`` (16-bit unsigned), a history ``h`` of 24 two-bit symbols
and a field state ``S``: the sum of taps 1 to 5 over its own past
symbols (complex, 13-bit signed parts). A candidate takes its parent's
valid bit.

At step 0 of a window, survivor 0 is valid with metric 0, a history of
level 0 and field state ``S = F[1][0] + F[2][0] + F[3][0] + F[4][0] +
F[5][0]``, the state of an all-level-0 past. The other survivors are
invalid. The content of an invalid survivor is free and never reaches
an output.

Selection
---------

Candidates are ranked by the key (not valid, ``m'``, ``c``) in
ascending order, where ``m'`` counts as 0 for an invalid candidate. A
valid candidate beats an invalid one, a lower metric beats a higher
one, a tie goes to the lower candidate index, and invalid candidates
rank among themselves by index alone.
Keys are distinct, so the ranks are a permutation of 0 to ``4M - 1``.
The candidate of rank ``j`` becomes survivor ``j`` for ``j < M``.

The new survivor ``j`` takes the candidate's valid bit, ``S'`` and
``h'``. Its metric is ``m'[c] - m'[c0]``, where ``c0`` is the candidate
of rank 0, and 0 for an invalid candidate. Survivor 0 is therefore
valid at metric 0 after every step.

Metric bound. Survivor 0 has metric 0 before each step and its four
children have metrics of at most 4095. For ``M`` up to 4 the ``M``
best candidates therefore lie at or below 4095, and every survivor
metric stays at or below 4095 after renormalization. For ``M`` of 5 or 6
the bound is 8190 by the same argument over two steps. Candidate
metrics stay at or below 12,285, so the saturation at 65535 is never reached
in operation. It stays in the design because the customer asks for
saturating metrics, and no bench run can cover it.

Decisions
---------

The decision for a symbol is survivor 0's oldest history symbol after
a step. After step ``n`` (39 to 158) survivor 0's ``h[23]`` is symbol
``n - 23``, so symbols 16 to 135 are decided one a step. After step 159
symbols 136 to 143 are taken together from survivor 0's ``h[23]`` down
to ``h[16]``. Symbols 0 to 15 and 144 to 159 are not decided.

Decisions are packed into 16 chunks of eight symbols. Chunk ``k`` holds
symbols ``16 + 8k`` to ``23 + 8k``, symbol ``16 + 8k + j`` in bits
``2j + 1 : 2j``. Chunk ``k`` is complete after step ``46 + 8k`` for
``k`` up to 14, and chunk 15 after step 159. A decision is the level
index ``l``.

Tile
----

A tile holds ten block slots in a recursion ring of exactly ten
register stages. Each cycle one slot enters the ring head with its
sample, and the slot that entered ten cycles earlier returns from the
last stage with its updated survivors, so each slot steps every ten
cycles and the tile completes one step a cycle. The ring stages are:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - loop head: start state or returned state, sample merge ``yi``
   * - 2, 3
     - survivor squares ``P``, cross-term products ``X``
   * - 4
     - intensity sum ``I``, error ``e``
   * - 5, 6
     - error square ``B`` with rounding
   * - 7
     - metric add ``m'``
   * - 8, 9
     - rank sorter: all pairs of keys compared in one level, wins counted
   * - 10
     - survivor mux with one-hot selects, renormalization, decision packing

The parents' histories ride the ring from stage 1. ``S'`` of every
candidate is summed from the parent's history in stages 8 and 9, beside
the sorter, and ``h'`` is the selected parent's history with the new
level shifted in, so stage 10 only selects them.
The first placed timing decides where logic moves between stages. No
stage may be added to the ring.

The tile's slot order is set by its feeder: a sample presented with
``smp_first`` starts a window in the ring position that it enters, and
the following 159 samples of that window must follow at exactly ten
cycle intervals. A slot that receives no sample in its turn is empty
for that turn, and a window that it held is abandoned. A sample without
``smp_first`` for a slot that holds no window, or whose window has done
step 159, is ignored. The tile counts each slot's steps itself, packs
decisions per slot and sends each chunk with the window's reorder slot
``smp_win`` and the chunk number as ``dec_addr = {win, chunk}``.

The tile keeps its own copy of one parameter set in registers, written
entry by entry over ``prm_*``. The top writes it only while the tile
holds no window, so a window never sees a mixed set.

Power features of the tile:

- The data registers of each ring stage load only when the stage holds
  a valid slot. The slot valid bits themselves load every cycle.
- The branch-metric operand registers load only for a valid candidate,
  so the multipliers hold their inputs for an empty slot or an invalid
  candidate.
- The tile's clock root is gated. Its enable is any valid slot in the
  ring, ``smp_valid`` or ``prm_valid`` in the ungated port registers, a
  decision chunk still pending, or reset.
- Below the root gate each ring stage has a clock gate of its own. Stage
  ``k`` is enabled by the slot valid bit of stage ``k - 1``, and stage 1
  by its merge of a sample with the returning slot, so the clock of a
  stage runs only in cycles in which it takes a valid slot. The slot
  valid bits and the open and pending flags of stage 10 stay on the root
  clock, because they must clear behind an empty slot.
- The model registers have a clock gate of their own, enabled by a model
  write.

Top level
---------

.. code-block:: text

   west: in_* -> splitter -> 8 sample buffers (256x64) -> 8 feeders -> tiles
   tiles -> chunk queues -> reorder (3 x 128x64 1R1W, 96 windows) -> out_* :east
   north: AHB -> registers, model table (64x256) -> broadcast -> tiles

Splitter. A window is 20 input beats. Window ``w`` in acceptance order
goes to tile ``w mod 8`` and to reorder slot ``w mod 96``. The first
beat of a window is decoded in the input stage and held there until its
tile's buffer has a free window slot, the reorder has a free window
slot and the tiles hold the window's parameter set. The remaining 19
beats are then written without stalls on the block's side. The port
register tracks the framing too, so a framing error is counted at the
second edge after its beat is taken, also while a first beat is held.

Sample buffer and feeder. Each tile has a 256x64 single-port buffer
organized as 12 window slots of 20 words. A write has priority over a
read in the same cycle. A window counts as written once its beat 19 is
in the buffer, and only then can its feeder start it. The feeder starts
a written window in the next enabled block slot (``SLOT_EN``) in ring
order when that slot is free, and frees the buffer slot after the last
read. It holds two words per block slot, the current one and the next,
and requests the next word as soon as the current one is loaded. Among
waiting requests the one whose current word runs out first is served.
A word lasts 80 cycles, so a read has about 80 cycles of slack against
a 20-beat write burst.

Reorder. 384 words of 64 bits in three 128x64 1R1W macros hold 96
windows of four words. Chunk ``k`` of reorder slot ``r`` is written to
word ``A = 4r + k/4``, bits ``16(k mod 4) + 15 : 16(k mod 4)``, with the
word mask. Word ``A`` lies in macro ``A mod 3`` at row ``A / 3``, so the
chunks that tiles ``t`` and ``t + 4`` finish in the same cycle land in
different macros. Each tile has a chunk queue of twenty entries ahead
of an oldest-first write arbiter for each macro. A block slot sends
chunks 14 and 15 ten cycles apart, so it can have two chunks waiting,
and a tile can have twenty when a burst of windows starts together
(``SLOT_EN`` opened on full buffers). Every chunk is written within 80
cycles of its arrival, as the reorder's RTL notes argue, and an
assertion in the RTL fails on an overflow. A window
is read out in acceptance order once its 16 chunks are written, as 16
beats on ``out_data``.

Model table. One 64x256 macro holds 16 parameter sets of four 256-bit
words. Entry ``e`` of set ``p`` lies in word ``4p + e/8``, bits
``32(e mod 8) + 19 : 32(e mod 8)``. The table has no write mask, so an
AHB write is a read, merge and write of the whole word. A loaded flag is
cleared by core reset, by any AHB write into the loaded set and when a
reload starts. A
window whose set differs from the loaded one, or that arrives with the
flag clear, holds its first beat in the input stage until the block is
empty, the loader has sent all 32 entries of the set to every tile over
the broadcast bus, and the flag is set again. Empty is judged from top
level state alone: every tile's count of windows whose first beat has
been written and whose chunk 15 has not yet returned is zero.

Control. An AHB-Lite slave on ``hclk`` reaches the core registers and
the table through a four-phase request and acknowledge handshake with
two-flop synchronizers. The request is raised only while the
synchronized acknowledge is low, after a reset as well. The address,
write data and read data registers of the handshake are not reset, and
load only with a new request or a new acknowledge, so an access cut off
by a reset is done whole or not at all. A core-in-reset flag,
synchronized into ``hclk``, makes the slave answer core accesses with
an ERROR response instead of waiting.

SRAM clocks. Every SRAM clock pin is driven through its own clock gate,
enabled only in a cycle with an access, because the kit's SRAM views
charge about 1.3 pJ on every clock edge whatever the chip enable.

Throughput
----------

A tile steps one slot a cycle, so eight tiles decide
8 x 128 / 160 = 6.4 symbols a cycle, against 6.02 needed by a
26.5625 GBd lane group at 1.47 GHz with three detectors per lane. One
window enters every 20 cycles at full input rate, which is one beat a
cycle. Consecutive windows of a tile take consecutive block slots, so
their start offsets in the ring cycle through 0 to 9, and the output
pattern repeats every round of 80 windows (1600 cycles). The sustained
figure is measured over a whole number of rounds in steady state, and
the specification's goal is 6400 decided symbols per 1000 cycles.

A set change costs the drain of every window in flight (up to about
1,900 cycles after the last window of the old set was accepted) plus
the reload of 32 entries and four table reads, about 40 cycles. The
sustained rate assumes one set.
