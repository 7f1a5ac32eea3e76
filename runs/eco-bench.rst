Release 1.1 bench: unmapped control-port addresses
==================================================

Release 1.1 answers an access to an address outside the register map
(0x01C to 0x7FC) with the two-cycle ERROR response, as release 1.0
answers a wrong size or an unaligned address. The access has no effect,
and ``hrdata`` keeps the data of the last completed read. Release 1.0
answered OKAY, read zero and ignored the write. The released bench files
stay as they are, so the 1.1 bench is the ECO patch
``eco/ahb-unmapped-error-tb.patch`` on ``tb/mlse_top_test_pkg.sv``, which
``make eco-source`` applies after the RTL patch.

Bench change
------------

The patch adds ``+test=unmapped`` to the top bench and turns the three
places in ``+test=ahb`` that expected OKAY at an unmapped address into
ERROR: the read, write and read again at ten unmapped addresses, the
read of 0x7FC after the table fill, and the read of 0x100 in the
back-to-back list.

``+test=unmapped`` fills the table (set 0 with data set 0, the other
sets with a pattern), sets ``SLOT_EN = 0x2AA`` and ``CTRL.EN`` and sends
30 windows of set 0 with idle gaps. While they run it visits 0x01C,
0x7FC, 13 fixed addresses between them and five drawn from the seed.
Several fixed addresses alias ``CTRL`` or ``SLOT_EN`` when address bit 10
is dropped (0x020, 0x024, 0x400, 0x404) or a table entry when bit 11 is
dropped. At each address a mapped read sets ``hrdata`` to a known
value, then a read, writes of zeros, ones and an inverted pattern, and
a second read follow. Each must end with ERROR after exactly one wait
state, with ``hrdata`` still at the mapped read's data. The stream must
then be bit exact with the counters matching, and ``CTRL``, ``SLOT_EN``
and all 512 table entries must read back unchanged.

The test then runs a pipelined list that mixes unmapped and mapped
transfers, four unmapped accesses during a core reset (``STATUS_H`` must
read 1 before and after them), and an unmapped access as the first
access after each of four AHB resets, on the third ``hclk`` edge after
``hresetn`` rises. The last of these is followed directly by a
``SLOT_EN`` read, which must be served. The table is read back after
the core reset and at the end.

Runs
----

All runs used a build folder of their own, written ``$OUT`` below. The
simulator ran the twelve top runs of the ECO design description through
``tools/sim.mk``'s ``simulate`` call with the file list of ``make
bench-queue`` (without the queue probe), on two source copies in
``$OUT``:

- ``src``: ``rtl/`` and ``tb/`` with both patches, the 1.1 sources.
- ``src10``: the release 1.0 ``rtl/`` with the patched ``tb/``.

``make eco-source ECO_SOURCE=$OUT/eco_source`` applied
both patches cleanly, and its output equals ``src``. Sign-off's bench
check (Verilator) ran the same twelve runs on both copies from two
configurations in ``$OUT/so_cfg``. They are the ECO
configuration with the source folder changed, because
``build/eco/source`` belongs to the ECO build and was not rewritten.

::

  signoff run $OUT/so_cfg/mlse_top_eco_bench.toml --only design,bench --out $OUT/so_eco -j 4
  signoff run $OUT/so_cfg/mlse_top_v10_bench.toml --only design,bench --out $OUT/so_v10 -j 4

.. list-table::
   :header-rows: 1

   * - sources
     - ``test=unmapped``
     - ``test=ahb``
     - other ten runs
     - sign-off bench
   * - 1.0 RTL, patched bench
     - BENCH FAIL, 227 failures
     - BENCH FAIL, 32 failures
     - BENCH PASS
     - FAIL, 14 of 16 items
   * - 1.1 RTL, patched bench
     - BENCH PASS, 2400 checks
     - BENCH PASS, 1242 checks
     - BENCH PASS
     - PASS, 16 of 16 items

On the 1.1 sources the workload run printed ``FIGURE
decided_per_kcycle 6400`` and the half-load run 3200, in both
simulators. In sign-off's run ``test=unmapped`` took 1.32 s, the longest
of the twelve (6.5 s together), and its 62,467 cycles become the ECO
design's ``bench_max_cycles``.

The 1.0 failure begins as follows (simulator log,
``$OUT/logs/top10/unmapped_12.log``):

::

  BENCH FAIL at 10565.299 ns: read: read 0x01c: response 0 after 0 wait states, expected ERROR in two cycles
  BENCH FAIL at 10565.299 ns: read: hrdata 00000000 after the read of 0x01c, expected 00002bd7 from the last read
  BENCH FAIL at 10572.799 ns: write of zeros: write 0x01c: response 0 after 0 wait states, expected ERROR in two cycles
  BENCH FAIL at 10572.799 ns: write of zeros: hrdata 00000000 after the write of 0x01c, expected 00002bd7 from the last read
  ...
  BENCH FAIL 227 failures

and ``test=ahb`` with ``read 0x01c size 2: response 0, expected 1``.
The ``hrdata`` lines after writes come from the OKAY read before them,
which set ``hrdata`` to zero. A copy of the bench with the print limit
raised showed that every part fails on 1.0: the pipelined list (13
failures), the core reset (8) and the AHB resets (6).

Bad inputs for the effect checks
--------------------------------

On 1.0 the responses fail first, so two copies of the 1.1 RTL were made
to show that the other checks bite on their own:

- ``hrdata`` loaded with zero by an unmapped read that gets ERROR. The
  test fails with ``read: hrdata 00000000 after the read of 0x01c,
  expected 00002bd7``, and the bench's check of ``hrdata`` in every
  cycle fails as well.
- Address bit 10 dropped from the decoder, so 0x400 to 0x414 reach the
  core registers. Besides the OKAY responses, the readback fails with
  ``read 0x004 SLOT_EN after unmapped accesses: 00000050, expected
  000002aa`` and ``read 0x000 CTRL after AHB reset round 2: 00000000,
  expected 00000001``.

Not checked
-----------

- ``signoff run signoff/mlse_top_eco.toml`` itself, which reads
  ``build/eco/source``. It must be rerun once ``make eco-source`` has
  rebuilt that folder with the bench patch.
- Gate-level simulation, coverage and mutants of the ECO design.
- Unmapped accesses whose address phase waits behind another slave's
  wait states, and SEQ transfers to unmapped addresses. Only 20 of the
  505 unmapped words are visited in a run.
- The test requires ERROR after exactly one wait state, that is the two
  ERROR cycles with no OKAY wait state ahead of them. The interface
  specification names only the two-cycle response, so a design that
  inserted wait states first would fail this test while still keeping to
  AHB-Lite.
