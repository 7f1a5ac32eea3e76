Mutant campaigns
================

The sign-off command's mutant check draws 30 mutants over all modules
and 20 more in control logic. Both levels pass its bars. The first top
campaign left six survivors. Only one was a gap in the bench, and it
is now caught. The others change nothing that can be seen at the ports.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - top, first campaign
     - 26 of 30
     - 18 of 20
   * - top, with the new checks
     - 27 of 30
     - 18 of 20
   * - tile, with the new checks
     - 29 of 30
     - 19 of 20

Survivors and answers:

- ``mlse_top_ahb``: ``load_reply`` stuck at 1 on ``hrdata_q``, so
  ``hrdata`` followed the core's reply data between reads. The bench now
  checks ``hrdata``, ``hreadyout`` and ``hresp`` on every ``hclk`` edge
  against the interface specification, and catches it.
- ``mlse_tile_model``: ``start_write`` missing one ``F[k][0]`` entry. At
  the top the loader always sends all 32 entries in ascending order, so
  the last cursor-tap write re-sums the start state, and no top test can
  see it. The tile bench now loads entries in random order with one
  cursor tap rewritten last, which catches it at the tile level.
- ``mlse_tile_branch``: bit 2 of ``cross_sum`` stuck at 0. It cannot
  carry into the kept bits, because the only later addend, the level
  term, has zeros in bits 5:0 and stage 3 keeps bits 22:7. It is an
  equivalent mutant.
- ``mlse_top_chunk_queue``: one bit of one queue entry's age stamp
  inverted. The stamp only orders the writes of different tiles into one
  bank, which the interface leaves free. The deepest queue reached 14 of
  20 entries with this mutant across twelve seeds of the ``gaps`` run,
  so it causes no overflow.
- ``mlse_top_feeder``: ``active[7]`` stuck at 1 in ``present``. It adds
  ``smp_valid`` pulses without ``smp_first`` for an empty slot, which the
  tile ignores by its specification. Only the tile's clock gate opens
  more often.
- Tile, ``intensity_sum``: bit 5 of the 4095 saturation constant (4063).
  ``yi`` is at most 638, so every intensity above 893 saturates the
  branch metric either way.
- Tile, ``start_write`` stuck at 1: the start state always equals the
  sum of the five cursor-tap registers, so extra updates give the same
  value.

Coverage over all runs was 99.6% of lines and 99.0% of branches at the
top and 100% and 97.8% at the tile. It was read with the sign-off
command's coverage check, which does not yet run in CI.

Campaigns on tile-21 and top-35
-------------------------------

The stage clock gates changed the tile's RTL, so both levels drew new
mutants in their recorded sign-off runs.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - tile-21
     - 28 of 30 (2 more proved equivalent)
     - 18 of 20 (2 more proved equivalent)
   * - top-35
     - 27 of 30 (8 set aside by the command's rules and redrawn)
     - 17 of 20 (1 more proved equivalent)

Survivors:

- Tile, the root gate's clock inverted at its ICG. Every register behind
  the gate then takes the falling edge. In a simulation without delays
  the chunks still reach the ports inside the window that the tile bench
  allows, and the interface fixes no exact chunk latency. The sign-off
  rtl and equiv checks prove each register's clock and edge and fail on
  it, as does timing. The tile bench now catches it (next section).
- Tile, bit 5 of the 4095 saturation constant in ``intensity_sum``, and
  ``start_write`` stuck at 1 (twice in the control draw): argued above.
- Top, the model's ``start_write`` term stuck at 0 in tiles 0 and 7: the
  loader writes all entries in ascending order, so the last cursor-tap
  write re-sums the start state. The tile bench catches it.
- Top, bit 28 of one chunk queue entry inverted: the entry's age stamp,
  argued above for the first campaign.
- Top, bit 2 of ``cross_sum`` stuck at 0: equivalent, argued above.
- Top, the feeder's ``active[7]`` stuck at 1 in ``present``: argued
  above.

Coverage over all runs is 100% of lines and 94.7% of branches at the
tile, and 99.6% and 98.4% at the top.

Tile campaign with the chunk latency check
------------------------------------------

With the root gate's clock inverted, every register behind the gate
loads on the falling edge of ``clk``. The port registers stay on the
rising edge of the ungated clock, so the outputs still change only just
after a rising edge. A scratch copy of the tile bench that compared the
outputs at each falling edge with their value just after the rising
edge passed all four tile runs on the mutant. What does change is the
latency. The hand-over from the input registers into the ring and the
one from stage 10 into the output registers each take half a cycle
instead of a whole one, so every chunk leaves one edge early. The data
stay bit exact.

The tile bench therefore now requires every chunk to be loaded into the
output register exactly eleven edges after the input register took the
sample that completes it, one for each of the ten ring stages and one
for the output register. The count follows from the tile's ports being
registered on the ungated clock (interface specification, Tile ports)
and from the ring of exactly ten register stages (detector
specification, Tile). The real RTL gave 11 for every chunk of the four
tile runs, also with ``OPERAND_ISOLATION`` defined, and on simulation
copies of the current build's synthesized and routed tile netlists. The
sign-off gate-level check runs only the top bench, so it does not cover
this. A copy of the RTL with the root gate's clock inverted gave 10 and
failed all four runs (480, 661, 634 and 630 failures, one for each
chunk), for example::

  BENCH FAIL at 384.540 ns: chunk 0 of reorder slot 21 loaded at edge 565, 10 edges after its last sample, expected 11

We then ran the campaign again on the unchanged RTL, with ``$OUT`` a build
folder of its own. It drew the same 50 mutants as tile-21's sign-off
run:

::

  signoff run signoff/mlse_tile.toml --only bench,mutants --out $OUT/so_tile_mutants -j 4

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
   * - tile-21 sign-off
     - 28 of 30 (2 more proved equivalent)
     - 18 of 20 (2 more proved equivalent)
   * - with the latency check
     - 29 of 30 (2 more proved equivalent)
     - 18 of 20 (2 more proved equivalent)

Mutant 7, the root gate's clock, is now caught by the tile bench run
``test=full,set=0,seed=1``. The tile bench is an extra bench, which
counts for the bench and mutant checks but not at a release. By the top
bench alone the campaign still reaches 86.7% and 85.0%, as in tile-21's
sign-off run.

The survivors are the three argued above: bit 5 of the 4095 saturation
constant in ``intensity_sum``, and ``start_write`` stuck at 1, drawn
twice in the control logic.

Release 1.3 campaigns
---------------------

Release 1.2's campaigns (tile-26 and top-56) left at the top 4 of 30 and
2 of 20, and in the tile 4 of 30 and 3 of 20 by the tile bench alone.
The bench was open again in 1.3, and each survivor got a test or an
argument. Each was tried on a copy of the RTL with the mutation applied,
in a scratch folder, against the new runs.

.. list-table::
   :header-rows: 1

   * - survivor
     - outcome
   * - top, reorder queue 2, bit 28 of the body read inverted
     - killed by the new run ``bankmeet`` (seed 19): the one wrong stamp
       copy makes three heads on one bank each rank older than the next,
       and the bank never grants again (``no output for 6000 cycles``);
       the 1.3 campaign on eco-04 no longer lists it
   * - tile, root clock gate with its clock inverted
     - killed at the top by ``ringphase``: tile 0's windows leave at ring
       phase 1 against 2 for the others (``window 8 on tile 0: first
       output beat at ring phase 1, expected 2``)
   * - top and tile, the model's start-write term stuck at 0 (taps 1 to
       4), stuck at 1, or inverted
     - cannot change an output: the loader always writes all 32 entries
       in ascending order, so the last tap write re-sums the start state,
       and every extra update writes the same sum
   * - tile, bit 10 of the intensity write inverted; bit 8 of
       ``field_re[118]`` inverted
     - cannot change an output of a full load: the model registers stand
       behind a gate that runs on model writes only, so the flipped bit
       is flipped back an even number of times for the levels and entries
       that survive; the others fail every run
   * - top, bit 2 of ``cross_sum`` stuck at 0
     - cannot change an output: stage 3 keeps bits 22 to 7, and the level
       term has zeros in bits 5 to 0, so no carry reaches the kept bits
   * - tile, bit 5 of the saturation constant 4095
     - cannot change an output: the sample plus offset is at most 638, so
       any intensity above 893 saturates the branch metric either way
       (argued from the arithmetic; not simulated)
   * - top, reorder queue 6, bit 29 of ``follow_stamp`` stuck at 1
     - cannot change an output: the stamp orders only writes of different
       tiles into one bank, an order that the interface leaves free
   * - top, feeder lane 7, ``active[7]`` stuck at 1
     - cannot change an output: it adds samples without ``smp_first`` to
       an idle slot, which the tile ignores; in the RTL the feeder's own
       assertion fires, which the netlist mutants do not carry

The whole sign-off of eco-04 then caught 27 of 30 and 18 of 20 at the
top, with survivors 1, 28 and 30 (the start write of tile 0, the cross
sum bit and the follow stamp bit) and control survivors 95 and 103 (the
feeder flag and the start write of tile 7), all in the table above. The
tile's campaign, repeated on tile-26 with the unchanged tile bench,
caught 26 of 30 and 17 of 20 by the tile bench alone.

Release 1.4 campaigns
---------------------

The release run of 1.4 drew the mutants on tile-33 and top-63, from the
same RTL as 1.3. Sign-off counts the tile at 29 of 30 and 18 of 20,
with the top's bench, and its own bench alone caught 26 of 30 and 17 of
20 (2 and 2 more proved equivalent). The top caught 27 of 30 (1 set
aside) and 18 of 20 (1 proved equivalent, 1 hung and counted caught).
The tile bench's survivors and the top's are mutation sites of the
table above: in the tile the root clock gate with its
clock inverted (7), bit 10 of the intensity write (17), bit 5 of the
saturation constant (18), bit 8 of ``field_re[118]`` (28) and the start
write (96, 104 and 108, control); at the top the start write of tile 0
(1), bit 2 of ``cross_sum`` (28), bit 29 of a follow stamp (30), the
feeder's ``active[7]`` (95, control) and the start write of tile 7
(103, control). Their tests or arguments are those given
above.

Release 1.5 campaigns
---------------------

The record runs of 1.5 drew the mutants on tile-37 and top-75, at both
grades with the same draws, since the bench runs at design.json's
period in both. The tile's RTL is 1.4's; the top's differs only in the
reorder's output queue, whose next values are formed twice and
selected by ``out_ready``. The tile caught 29 of 30 (2 more proved
equivalent) and 18 of 20 (2 proved equivalent); it kept bit 5 of the
saturation constant (18) and the start write (104 and 108, control).
The top caught 27 of 30 (1 set aside) and 18 of 20 (1 proved
equivalent, 1 hung and counted caught); it kept the start write of
tile 0 (1), bit 2 of ``cross_sum`` (28), bit 29 of a follow stamp (30),
the feeder's ``active[7]`` (96, control) and the start write of tile 7
(104, control). Every survivor is a mutation site of the table above,
with the test or argument given there; none lies in the changed output
queue.

The record runs of top-76 (``out_ready`` registered at its pin, the
output queue's registers held as pairs) drew the top's mutants again on
the new RTL. The top caught 27 of 30 (1 set aside) and 18 of 20 (1
proved equivalent). It kept the start write of tile 0 (1), bit 2 of
``cross_sum`` (28), bit 29 of a follow stamp (30), the feeder's
``active[7]`` (96, control) and the start write of tile 7 (105,
control), the same sites as on top-75, each argued in the table above.
No survivor lies in the output queue. The tile's RTL and draws are
unchanged, and its record runs on tile-37 caught as before.
