Design review
=============

The plan was reviewed before the RTL was written, by reading the
requirements and the plan alone and working concrete cases through it.
A second pass of the same kind followed, a third on the clock gating
of release 1.2 (rows 17 to 28), a fourth on the FRAME_ERR clear of
release 1.3 (rows 29 to 44), which read only the requirements, the
control-port section of the interface document and the plan's section
on the change, and a fifth on release 1.4's hold repair and power grid
(rows 45 to 56), which read only the requirements and the plan's
sections on the power grid, the clock trees and scan. The fifth came
after the trial layouts tile-27 to tile-31 and top-57 and top-58, while
tile-32, top-59 and top-60 were being built, and before tile-33 and
top-61 to top-63; it read the plan with the tile's skew limit of 10 ps,
which was dropped afterwards (row 56). A sixth, on release 1.5's speed
grade (rows 57 to 68), read only the requirements, the plan's sections
on clocks and modes, port budgets, the power grid, the clock trees and
the new Speed grade section, and the interface document's sections on
the stream ports and resets. It was given the plan of commit
``697e807``, before the first 1.5 layout (tile-34), and its findings
came in while tile-34 and top-64 were being built. A seventh, on the
registered ``out_ready`` of the reorder (rows 69 to 79), read only the
requirements, the plan's sections Port budgets and Speed grade with the
new Registered out_ready, and the interface document's sections on the
stream ports and resets, before the first layout with the change
(top-76). Each row gives the failing
case, its severity, the fix or the reason for none, and the test or run
that covers it. Severity is high (the design fails or misses a target),
medium (a target or a test is at risk) or low.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With one word per block slot the next word can be read only in
       the 10 cycles after the current word runs out, and a 20-beat
       write burst has priority, so one idle input cycle puts the burst
       over the read window and the slot steps on a stale word.
     - high
     - Two words per slot, the next read as soon as the current one is
       loaded, earliest deadline first, about 80 cycles of slack.
     - bench run ``gaps`` (random idle input cycles), bit-exact
   * - 2
     - A clock-root enable of "any valid slot" alone loses the first
       sample after idle, stops before chunk 15 leaves and never opens
       in reset from an all-invalid start.
     - high
     - The enable also takes ``smp_valid`` and ``prm_valid`` from the
       ungated port registers, a pending chunk and reset.
     - bench runs ``idle``, ``setchange`` (set change after idle) and
       ``resets`` (random start state)
   * - 3
     - After reset the set register equals window 0's set, so no load
       happens and every tile runs on reset values; a rewrite of the
       loaded set never reaches the tiles.
     - high
     - A loaded flag, cleared by core reset and by any AHB write into
       the loaded set, forces a reload.
     - bench run ``setchange``: bring-up with set 0 first, rewrite of
       the loaded set in mid-traffic
   * - 4
     - A registered ``in_ready`` lets the triggering beat in before its
       tag is seen, and an idle check on the tiles reads true while an
       accepted window is still in a buffer, which then runs on the new
       set.
     - high
     - The first beat is held in the input stage, and empty is judged
       from per-tile window counts at the top.
     - bench run ``setchange``: set change right after another on an
       idle block, and at full rate
   * - 5
     - ``hresetn`` during a crossing can change the request's address
       and data while the core samples them, a stale acknowledge can
       complete the first access after a short ``hresetn``, and
       ``rst_n`` held low leaves ``hreadyout`` low for ever.
     - high
     - Four-phase handshake, a request only with the synchronized
       acknowledge low, bundled registers not reset, and ERROR for core
       accesses while the synchronized core-in-reset flag is set.
     - bench run ``resets``: each reset alone in every cycle of a
       crossing, the first access after each reset
   * - 6
     - Tiles ``t`` and ``t + 4`` finish chunks in the same cycles and,
       with 32 windows a macro, both need one write port; a queue of
       two overflows and read-out hangs.
     - medium
     - Words interleaved over the three macros by address mod 3, a
       queue of twenty entries per tile (two chunks per block slot,
       since chunks 14 and 15 come ten cycles apart), oldest-first
       arbitration. The plan's ten entries overflowed in a trial run
       that opened ``SLOT_EN`` on full buffers.
     - depth bound in the reorder RTL notes and an overflow assertion in
       the RTL, exercised by bench run ``gaps``, and the chunk queue run
       ``burst``, which fills one queue to all twenty entries
   * - 7
     - Start offsets in a tile cycle through 0 to 9, so the output
       pattern repeats every 1600 cycles; a 1000-cycle interval read
       6384 decided symbols per kcycle on a correct design.
     - medium
     - The figure is taken over whole 1600-cycle rounds.
     - bench run ``workload``, figure ``decided_per_kcycle`` against
       the goal of 6400
   * - 8
     - With 10 um channels the channels alone exceed the top's whole
       free-area allowance at 62%, and the top would sit near 30%.
     - high
     - Row neighbours 2 um apart inside their halos, a 6 um central
       channel counted as free area, spine width set from the measured
       top area.
     - floorplan check script on every placed top
   * - 9
     - A compare-exchange network for the best 4 of 16 needs six to
       nine levels of about 265 ps at SS, against two stages.
     - high
     - A rank sorter: all pairs compared in one level, wins counted,
       one-hot survivor selects.
     - placed timing of the tile at SS with scan flops, gates, OCV and
       uncertainty
   * - 10
     - The kit's SRAM views charge about 1.3 pJ on every clock edge, so
       15 free-running SRAM clock pins draw about 59 mW against the
       1.5 mW a macro assumed for IR drop, and it does not fall at half
       load.
     - medium
     - Each SRAM clock pin behind its own clock gate, enabled for an
       access.
     - per-macro power in the sign-off power report, half-load ratio on
       total power
   * - 11
     - Sizing the tile outline from synthesis ends at 82 to 94% after
       scan, tree and repair.
     - medium
     - The outline and M are set from the trial placement.
     - tile utilization from the floorplan check script on the placed
       and routed tile
   * - 12
     - After renormalization survivor metrics stay far below the 16-bit
       saturation, so no run covers it.
     - low
     - None: the customer asks for saturating metrics. The bound is
       derived in the detector specification.
     - the bound in the detector specification (Selection); any coverage
       exclusion or mutant verdict on the saturation cites it
   * - 13
     - The samples are signed and an equalizer normally centres PAM4 on
       zero, but the intensity that they are compared with is never
       negative and the plan held no offset. Samples of -96 and -32
       would both be decided as the lowest level, while a bench that
       makes its samples from the same intensity model passes.
     - high
     - Each parameter set carries a signed sample offset ``YOFF`` (entry
       28), added to the sample at the loop head. The sample's zero
       point and scale are specified.
     - parameter set 0 of the test cases has samples centred on zero;
       bench runs are bit-exact on it, and the model's error rate on it
       is compared with a threshold slicer
   * - 14
     - The plan did not say when a window counts as written. If the
       write pointer moves at beat 0, a pause after beat 2 lets the
       feeder run past the written words. If it moves after beat 19,
       a window whose last beats are still in the input pipeline reads
       as absent, and a set change after it reloads the tiles under it.
     - high
     - A window starts only after beat 19 is in the buffer. Empty is
       judged by a per-tile count that rises when a window's first beat
       is written and falls when its chunk 15 returns.
     - bench run ``gaps`` (a long pause inside a window) and run
       ``setchange`` (a window of another set directly after a lone
       window)
   * - 15
     - The tile's clock tree up to its 1,012 register gates, and the
       gates' own clock pins, toggle in every cycle at any load, so at
       half load (``SLOT_EN = 0x155``) the tile drew 19.2 mW against
       29.0 mW at full load and the block missed the 60% bar (68.5%).
       The change puts a gate at each ring stage, enabled by the slot
       valid flop of the stage before it, and a gate on the model
       registers. Working it through found no register that loads in
       a different cycle: the slot valid bits and the open and pending
       flags, which must clear behind an empty slot, stay on the root
       clock, each stage enable is a flop through one gate, the root
       enable still covers every stage enable, and every new gate has
       ``scan_en`` on its test enable. The arrays written under several
       stage clocks draw a multiple-driver lint warning, which no reader
       in the flow rejects.
     - medium
     - Stage and model gates below the root gate. Layout effects (enable
       setup at the gates, skew of the port registers) are judged by the
       tile's sign-off.
     - both benches bit-exact; a lock-step simulation of the old and new
       tile (full, half and random load, resets and model writes in
       traffic, 400,000 cycles) with no mismatch, which fails on a copy
       with stage 10's flags moved to the stage clock; equivalence of
       the new netlist with the old RTL; the power ratios of the
       sign-off run
   * - 16
     - Release 1.1 answers an access outside the register map
       (0x01C to 0x7FC) with ERROR. The decode adds the unmapped case to
       the existing ERROR branch, so it takes the wrong-size path through
       the state machine: no handshake request rises, ``hrdata`` loads
       nothing, and the access is refused the same way whether or not
       the core is in reset. ``STATUS_H`` stays the only address served
       without the core. Nine endpoints change in the netlist: the state
       register's low bit, ``hreadyout`` and ``hresp``, and the six
       clock gates of ``hrdata``.
     - low
     - RTL and bench as patches in ``eco/``, applied to a copy; a
       functional ECO on the 1.0 top's routed database, with the tile,
       the SRAMs, the pins and the clock tree left in place.
     - ``+test=unmapped`` fails on the 1.0 RTL and passes on the copy
       with the other eleven top runs; equivalence of the changed top's
       routed netlist with the patched RTL; the changed top's own
       sign-off run with its frozen table
   * - 17
     - A register gate with up to 64 bits behind it has its clock pin a
       subtree ahead of its registers, so its enable has one or two
       buffer levels less of the period than a register's D pin would.
       A hop that closed with little slack on the data fails on the
       enable.
     - medium
     - No RTL change. The gated enables are flop outputs or shallow
       logic, and setup repair sees the gate pins after the tree.
     - the gating and setup slack of each level's sign-off run on the
       1.2 layouts
   * - 18
     - The proposed gating of the feeders' and the reorder's reach stages
       moves their capture point to a gate pin that stands a subtree
       ahead, on wires that need most of the period.
     - medium
     - The reach-stage gating and the feeders' on-change ``SLOT_EN``
       copy were dropped: a layout with them drew 0.27 mW more at full
       load and the same at half load, and needed 1,700 more hold
       buffers. The RTL is unchanged.
     - the power runs of that layout against the one without
       (power recovery record)
   * - 19
     - A synchronous reset cannot reach registers behind a closed stage
       gate, so at idle a reset would leave them unknown.
     - medium
     - No fault. No register behind a stage gate has a reset. The slot valid
       flops run on the root gate's clock, whose enable includes reset,
       and every register behind a stage gate is read only under a slot
       valid.
     - bench run ``resets`` (random start state) and the four-state
       check on the RTL and the synthesized netlists
   * - 20
     - The tile's sample register is read between loads, so after reset
       the ring reads an unknown sample.
     - medium
     - No fault. The head reads the sample register only in the cycle after a
       valid sample loads it, through the stage 1 enable.
     - the four-state check; both benches bit-exact
   * - 21
     - ``scan_en`` opens the SRAM clock gates, so during shift every
       SRAM is clocked with the shifting flops on its enable, write and
       address pins, and a capture after shift reads unknown SRAM data.
     - low
     - None in release 1.2. Shift does not pass through the SRAMs, and
       no capture pattern is run.
     - the scan flush of every chain; capture through the SRAMs is not
       tested (open)
   * - 22
     - A 50 ps skew limit does not hold every register on a port path
       within 5% of the period (34 ps) of the mean arrival: one register
       50 ps early among many late ones is 50 ps from the mean.
     - low
     - The plan now says that sign-off's clock check judges the port
       registers, and that the limit is the tree's aim.
     - the clocks check of the top's sign-off run
   * - 23
     - The deeper tree behind the register gates adds insertion delay,
       and with it derate, on every stage-to-stage path of the ten-cycle
       loop.
     - low
     - None in the RTL. The loop is timed after the tree.
     - the setup slack of the tile's sign-off run on the 1.2 layout
   * - 24
     - A slot disabled by ``SLOT_EN`` while it holds a window gets no
       clock under its event gate, stalls in mid-window, and the reorder
       then waits on it for ever.
     - high
     - No fault in the design: the slot's turn counts as an event while
       its active flag is set, whatever ``SLOT_EN`` holds, so the window
       finishes. The plan now says that ``SLOT_EN`` stops only new
       assignments.
     - bench run ``gaps``, which writes ``SLOT_EN`` with windows
       running (``0x2AA``, later ``0`` at full input rate), bit-exact and
       in order
   * - 25
     - The slot gate's enable has no rule that ties it to a flop, unlike
       the stage gates, and its clock pin stands a leaf buffer ahead of
       its registers.
     - low
     - The plan gives the enable's deepest term (the grant, some eight
       levels from flops); sign-off judges the gate's setup.
     - the gating slack of the top's sign-off run on the 1.2 layout
   * - 26
     - The least-urgency register has no reset. After a one-cycle reset
       from power-up it holds an unknown value, the search gate's
       enable is unknown, the register keeps it, and the first request
       gives an unknown grant in a four-state simulation.
     - medium
     - The register has a synchronous reset; the reset term opens its
       gate. A reset of the specified minimum length cleared it before.
     - bench run ``resets`` (random start state); the four-state check
   * - 27
     - The plan said the search registers settle one cycle after the
       last request, but the pick clears only two cycles after.
     - low
     - Wording fixed; the enable already includes a pick that is not
       zero.
     - the four-state check and both benches bit-exact
   * - 28
     - If the copy of ``SLOT_EN`` came from the AHB clock, the choice
       gate's enable would cross clocks and could clip the gated clock.
     - medium
     - No fault: ``SLOT_EN`` is a register on ``clk`` behind the
       control handshake. The plan says so.
     - the sign-off crossings check of the top
   * - 29
     - If the clear strobe were the whole busy span of the handshake, some 10 to 15 core cycles, every framing error in that span would be lost.
     - medium
     - No fault. The strobe is ``register_done`` with the write flag and word 5, and ``busy`` falls in the cycle of ``register_done``, so it lasts one cycle per access. The plan now says so.
     - the probe of run ``bench-frameclear`` (one strobe cycle per write to word 5); bench run ``frameclear`` with a framing error in every cycle of the access
   * - 30
     - A clear with no framing error near it must open the counter's clock gate, or the zero never loads and the write still answers OKAY. A test of a clear in the cycle of an error passes on such a design.
     - medium
     - The RTL puts the clear in the counter's own if chain, so synthesis folds it into the gate's enable, and the patch moves the enable NAND's reset input onto the new net.
     - ``frameclear`` clears at rest, read back twice; equivalence of the changed top with the 1.3 RTL (the gate's enable is compared); the probe's check that the count is zero after every clear
   * - 31
     - One spare cell driving all 33 moved pins, over some distance, risks slew, load and the clock gate's enable, which has a subtree less of clock than the counter.
     - medium
     - Each group of moved pins gets its own copy of the logic on the spare group nearest to it, and the group feeding the enable is placed first. The patch reads only nets on M1 to M4 that are not driven by x1 cells.
     - the run record Release 1.3 metal-only ECO (three attempts, +17.5 ps through the patch by the layout's extraction); the changed top's sign-off timing and electrical checks
   * - 32
     - Synthesis may reach some bits' reset by another gate or polarity, so that moving pins by count or name leaves a bit on the old reset.
     - low
     - The pins are found by forced-pin simulation against the resynthesized netlist, not by name, and two polarities of the reset were found (5 nets ANDed, 2 ORed).
     - equivalence of the changed top with the 1.3 RTL; ``eco-gatesim`` (frameclear on the routed netlists)
   * - 33
     - The AHB slave of 1.2 might answer a write to a read-only word itself, so that the core never sees it.
     - low
     - No fault. Words 0 to 5 and the table cross to the core, writes included; only ``STATUS_H`` and the error cases stay in ``hclk``.
     - ``frameclear`` (the clear takes wait states and acts)
   * - 34
     - A core reset shorter than the flag's latency could let a waiting clear run after the reset.
     - medium
     - No fault. The interface's Resets section gives the minimum length of ``rst_n`` (64 ``clk`` and 12 ``hclk`` cycles), which covers the handshake round trip, and says a cut-off write may or may not have been done.
     - bench runs ``resets`` (seeds 6 and 10) and ``frameclear`` (a clear in core reset gets ERROR)
   * - 35
     - If ``hresetn`` reset the bundle registers, a core access could load an address in change and turn a clear into a write of CTRL or SLOT_EN.
     - medium
     - No fault. The bundle registers have no reset and load only when the request rises; ``hresetn`` resets the request alone.
     - the sign-off crossings check (qualified bundle); bench run ``resets``
   * - 36
     - A very short ``hresetn`` could leave a stale acknowledge that completes the next clear at once.
     - medium
     - No fault. ``hresetn`` has the same minimum length, and the slave raises no request until the synchronized acknowledge is low.
     - bench run ``resets``; interface section Resets
   * - 37
     - With both resets, ``hresetn`` released first, the slave could take a transfer while the core is in reset.
     - low
     - No fault. The core-in-reset synchronizer is not reset and shows the core's real state, so the access gets ERROR.
     - bench run ``resets`` with both resets at their minimum length
   * - 38
     - The clear cycle and the counter cannot be seen at a port, so a bench from the interface cannot tell whether an error during the write is counted.
     - medium
     - The interface gives the port-level outcome; the exact cycle is judged by a probe inside the design. A clear that wins and one a cycle earlier that loses give the same count at the ports.
     - ``frameclear`` (bounds at the ports, clears with an error in their cycle counted); ``bench-frameclear`` (the cycle rule)
   * - 39
     - Cases the directed test must hold: writes of any data, byte, halfword and misaligned writes (ERROR, no clear), a table write at 0x814 and a STATUS_H write (no clear), a read (no clear), and a clear during errors.
     - medium
     - All in ``frameclear``. Wrap at 2^32 cannot be reached in simulation; it is the 1.2 increment, unchanged, and proved by equivalence.
     - ``frameclear``; equivalence of the changed top
   * - 40
     - The plan did not say where the change is kept, and an edit of rtl/ stops make from rebuilding the 1.2 database.
     - low
     - rtl/ holds release 1.3, and eco/release-1.2-control.patch turns a copy of it back into 1.2, from which the flow rebuilds the 1.2 top byte for byte.
     - make signoff from a clean clone (the run record Release 1.3)
   * - 41
     - Software that writes every register word in a loop now clears FRAME_ERR.
     - low
     - Said in the integration notes.
     - none in the design
   * - 42
     - A read right after a clear, back-to-back clears and a clear behind a waiting access keep their order.
     - low
     - No fault. A test must not expect zero from such a read while errors arrive.
     - ``frameclear`` back-to-back clears with reads between
   * - 43
     - The new gates add no crossing, and the enable glitches do not reach the gated clock.
     - low
     - No fault. The strobe comes from ``clk`` flops, and the gate is a latch-based ICG.
     - the changed top's sign-off crossings and clock-gating checks
   * - 44
     - Shift and the chains are unchanged, but capture responses change where a pattern loads a write to word 5.
     - low
     - No fault in the design; capture patterns come from the changed top's netlist.
     - scan shift through every chain of the changed top
   * - 45
     - The top's IR figure cannot stand for the specification's 3% per rail: the drop inside a tile adds to the top's at the tile's pins, and the tile's own check runs at its own run's 19.36 mW, not at full load.
     - high
     - The own full-load check adds the tile's worst drop from its sign-off run, scaled linearly to the configured 28 mW, to the top's drop at full load, and fails above 3% per rail.
     - ``make ir-full-load`` in the whole sign-off
   * - 46
     - The full-load tile figure comes from release 1.3's run, and the top's own cells still count at sign-off's average over the bench run.
     - medium
     - ``make tile-power-check`` fails when the configured 28 mW falls below the release's own full-load tile run. The own full-load check counts the top's cells at their full-load run.
     - ``make tile-power-check`` and ``make ir-full-load`` on the release layouts
   * - 47
     - The plan's sizing table is for the old current, and it has no row for the thin places (the west edge of the input channel, the channel, the keep-out's edges).
     - medium
     - The table is redone at full load. Sign-off's ir check names the worst point of each rail, which on eco-04 at full load was the west end of the input channel (VSS, 1.70%). No region-by-region list is made.
     - sign-off's ir check at full load
   * - 48
     - The supply that the percentages refer to is not stated, and 2% of the SS supply is less than 2% of 0.7 V.
     - low
     - The plan states once that every percentage is of the 0.7 V supply at the typical corner, at which the power runs are made.
     - the plan's Power grid section
   * - 49
     - Nothing checks that the power grid's rails and via stacks stop at the keep-out, where no routing below M5 may stand.
     - medium
     - The floorplan check on the finished top counts every wire, via and supply shape on M1 to M4 and V1 to V4 that overlaps the keep-out, and fails on any.
     - ``make top-final-check``; 0 shapes on eco-04
   * - 50
     - The tile's power is given three ways in the plan (21.2, 21.4 and 24.3 mW) without runs, and the segmented pins have no figure after the fix.
     - medium
     - The plan keeps one figure for each use with its run: 19.36 mW for tile-26's sign-off run, 27.38 mW for its full-load run and 28 mW configured. The figures before and after the segments are in the IR record (top-33). No count of V5 vias a segment is made; sign-off's LVS and ir checks pass over the tiles.
     - sign-off's lvs and ir checks on the release top
   * - 51
     - If hold is repaired on the functional constraints alone, no scan input is repaired and shift-mode hold fails at FF.
     - high
     - No fault in the flow: the flow's constraints leave ``scan_en`` free, so shift paths are timed and repaired with the functional ones. Sign-off times shift mode at FF, and flat timing runs both modes across the hierarchy.
     - sign-off's shift-mode hold; ``make flat-timing`` in the shift mode
   * - 52
     - Every boundary between groups, every hop from one tile's chain to the next and from the last tile to the top's flops is a shift path between branches, and needs hold buffers or lockup latches.
     - medium
     - Hold buffers serve, because shift at 200 MHz leaves ample setup. The scan-shift class of the hold listing counts them (351 buffers at the top of top-63 against 6,631 on eco-04). No lockup latch is added.
     - ``make check-hold-mlse_top``; scan shift through every chain
   * - 53
     - The setup of the register gates' enables, whose clock pins stand a subtree ahead, is not budgeted in the plan.
     - low
     - No change. Sign-off times the gating checks of every clock gate at SS with the rest of setup, and the tile's ECO stage aims setup at 20 ps.
     - sign-off's slack check at SS
   * - 54
     - With only misses repaired at the top's tree stage, every SRAM input needing 50 ps of hold is padded at the routed ECO stage, on a routed layout among the macro pins.
     - high
     - Kept: the ECO stage routed clean on every trial top (0 router markers), and sign-off times SRAM hold at FF. The SRAM pins' class and its buffers are listed; their hold figures rest on typical-only SRAM views, an open item since release 1.2.
     - ``make check-hold-mlse_top``; sign-off's slack and routing checks
   * - 55
     - Stitching by place can let a synchronizer's first stage drive another flop's scan input, splitting a possibly metastable net.
     - medium
     - No fault: each first stage goes right before its own second stage in the chain, so its output still reaches that one flop alone, and no chain ends on one.
     - sign-off's crossings check
   * - 56
     - The tile's 10 ps skew limit is checked by nothing, and the hold listing reads FF only.
     - low
     - The skew limit was dropped after trial tile-30 for its clock power (2.2 mW a tile more at full load). Hold binds at FF, where the listing reads; at SS hold has more in hand.
     - the release's power runs; ``make hold-classes-LEVEL``

   * - 57
     - The chip-level IR figure at 1.60 GHz comes to about 3.1% on VDD against 3%, with tiles at about 31 mW, and the Speed grade section promises a grid change that Power grid does not derive.
     - high
     - The grid is strengthened at the die's east and west edges beyond the outermost bump column of each rail, and the change is derived in Power grid; the figures at each grade are in the run record Speed grade.
     - ``make ir-full-load`` at each grade; sign-off's ir check in both configurations
   * - 58
     - The tile's 1% share is never judged at full load: its own sign-off reads the bench's average power, and the chip figure does not show the tile's part apart from the top's.
     - medium
     - The chip-level check prints the top's part, the tile's part from its own run and the tile's part scaled to the configured full-load power, each rail apart, at each grade. The scaling is linear and not an analysis of the tile at full load, which stays an open item.
     - ``make ir-full-load`` at each grade
   * - 59
     - 28 mW per tile may not cover the 1.5 tile at 1.47 GHz, and a full-load window given in ns would read low at 625 ps.
     - medium
     - ``make tile-power-check`` runs for each grade on the 1.5 layouts. No fault in the window: the bench prints its steady interval in the run itself (``steady_start_ns``, ``steady_end_ns``), and the power run reads it from that run at the signed-off period.
     - ``make tile-power-check`` for each grade
   * - 60
     - Early port registers are never moved, and moving a late ``out_ready`` capture register up its tree costs that path's setup.
     - medium
     - Sign-off's clock check judges the window both ways at each grade. The ECO stage's move read later arrivals on estimated wires and moved 20 registers on top-64 (-318 ps); it now reads every arrival first and routes moved registers before repair (``c668203``). On the release top it moved none.
     - sign-off's clocks check at 625 and 680 ps; the ECO stage's log
   * - 61
     - The ``out_ready`` rewrite covers only the output queue; other registers that change on a transfer, and clock gates that synthesis may infer on the hold form, are not listed.
     - medium
     - Every endpoint of ``out_ready`` is in the stream port class of ``make setup-classes-mlse_top`` (the output register, the skid pointers and count, ``out_valid``, ``out_last`` and ``sent_at_port``). Synthesis folded the select back into enable logic at first (top-64 to top-67), so the next values are kept as nets of their own (``249e83d``).
     - ``make setup-classes-mlse_top``; sign-off's slack check at 625 ps
   * - 62
     - Hold buffers on port paths lengthen the paths that must gain setup, and the hold bounds were kept without a 1.5 count.
     - medium
     - Seen on top-64: global routing's setup repair padded ``in_data`` with six to seven buffers that the routed layout did not need. The hold buffer counts of the 1.5 layouts are judged against the same bounds and reported against 1.4's, and the flow repairs the stream inputs' hold with 10 ps of margin, at a minimum input delay of -10 ps.
     - ``make check-hold-LEVEL``; sign-off's hold at SS and FF
   * - 63
     - A share of the period is the wrong rule at the tile's edge, where each part of a path has a fixed delay, and flat timing and the block budgets can disagree.
     - medium
     - The share stays, because the top's side holds one register, the channel wire and repeaters, and the tile's side a pin buffer ahead of one register, both well inside their shares at 625 ps. Flat timing of the top with its eight tiles is judged at both periods, which covers the case where the budgets pass and the paths fail. On the 1.5 candidate the paths between levels keep +60.03 ps at 625 ps (func SS); flat timing fails there by 3.04 ps on ``out_ready``, a top port path whose reference register the flat session picks among the tiles' registers too (open, the run record Speed grade).
     - ``make flat-timing`` at 625 and 680 ps
   * - 64
     - A stage or view that misses ``CORE_PERIOD`` silently closes at 680 ps.
     - medium
     - Each stage's summary records its period, and ``check-period-LEVEL`` fails unless every stage closed at the Makefile's period. Every sign-off and hand-off recipe passes the period of its grade.
     - ``make check-period-mlse_tile``, ``make top-final-check``
   * - 65
     - Closure of the tile at 625 ps was asserted without a run.
     - medium
     - Tile-34, synthesized and laid out at 625 ps, read +16.6 ps setup and +8.2 ps hold in sign-off's timing group at 625 ps, with 17.1% SLVT.
     - runs/runs.csv tile-34; the tile's sign-off at 625 ps
   * - 66
     - The interface document does not say what a core reset does to a beat offered or taken in the cycle of the reset.
     - low
     - No change: a core reset clears the output register, so ``out_valid`` falls without a transfer, and clears the reorder's state, as in every earlier release. The interface document is left as it is; the bench's ``resets`` runs reset the core in mid-traffic.
     - the bench's ``resets`` runs
   * - 67
     - Clocks and modes, Port budgets and Clock trees still gave 680 ps figures alone.
     - low
     - Both grades' figures are given there (``3e657d8``).
     - this document
   * - 68
     - The flow times scan paths at the core period with ``scan_en`` free, which costs buffers on paths that only shift at 5 ns.
     - low
     - Kept, so that the shift paths get hold repair in the flow. The top's core scan ports get 30% of the period in the functional mode (``669993c``).
     - sign-off's shift mode at SS and FF
   * - 69
     - ``out_ready`` toggling every cycle in both phases, held low for 200 cycles, and changing as a first beat appears: worked cycle by cycle, the receiver takes the same beats on the same edges as with release 1.4. The rows below are what the case leaves open.
     - low
     - No fault. The plan now states the two rules that keep a pair exact (the register for ``out_ready`` low loads the selected value, and no pair sits behind a clock gate that synthesis did not derive from those values).
     - ``make bench-handshake`` (toggle run); ``make bench-lockstep``
   * - 70
     - A pair register that keeps its own output instead of the selected value, or a pair behind a clock gate that misses one edge after the queue empties, offers a stale or repeated beat once ``out_ready`` toggles; runs with ``out_ready`` always high or always low do not see it.
     - medium
     - Rules written in Registered out_ready. The netlist has no clock gate on a pair or on ``out_ready_q`` (all 50 registers on ``clk`` directly, top-76's synthesis).
     - ``make bench-lockstep`` (fails on a copy with the data select swapped and on one acting on ``out_ready`` a cycle late); ``make bench-handshake``
   * - 71
     - A wrong reset value in one register of a pair shows only in reset cycles where the registered ``out_ready`` picks that register.
     - medium
     - No change to the design. The handshake bench asserts the core reset in mid-traffic with ``out_ready`` high, low and toggling, and the lockstep run compares every output in every cycle through those resets.
     - ``make bench-handshake`` (reset run, three core resets); ``make bench-lockstep`` (3 resets with a beat offered)
   * - 72
     - A core reset whose first edge meets a transfer ends the window without ``out_last``, and the interface did not say what the receiver sees.
     - low
     - Behaviour as release 1.4, which the lockstep run shows. The interface's Resets section says that a core reset clears every window in flight; what a receiver does with a cut window lies outside the block and is left open.
     - ``make bench-lockstep``
   * - 73
     - ``out_ready_q`` has no reset, so in four-state simulation of the netlist the outputs behind it can be unknown until ``out_ready`` is driven, and the interface listed handshake registers as reset.
     - low
     - Kept without a reset, because a reset would change ``out_data`` in the cycle after a reset against release 1.4. The interface's Resets section now names the exception and its reason.
     - ``make check-xprop-rtl`` and ``check-xprop-synth`` (four-state runs from an unknown start); the gate-level frameclear run
   * - 74
     - Nothing showed that the pins match release 1.4 in every cycle: the equivalence check compares the netlist with the new RTL only.
     - medium
     - Release 1.4's reorder runs beside the new one in a lockstep bench on the same inputs, and every output, unknown bits included, is compared in every cycle. A formal sequential proof against 1.4 was not made.
     - ``make bench-lockstep`` (four runs, 45,000 cycles)
   * - 75
     - The outputs now leave through a multiplexer whose select fans out to 25 loads, which on the plan's figures could miss the 340 ps output delay by 10 to 30 ps.
     - high
     - Judged on the layout before any split of the select register: see the run record Speed grade for the output paths' slack on top-76 at both periods.
     - sign-off's slack check at both periods; flat timing
   * - 76
     - A port path repaired to the flow's aim at the top signs off 5 to 7 ps lower and loses 11 ps more in the flat chip, so any input port can end where ``out_ready`` did.
     - high
     - The flow repairs the stream inputs' setup against 12 ps more than their input delays (``d2afb5c``), and flat timing judges every port at both periods.
     - flat timing at 625 and 680 ps
   * - 77
     - The flat chip's mean arrival is 11 ps later, so a top port register up to 21 ps early against the top's mean can stand outside 31.25 ps of the chip's, which the top's sign-off does not see.
     - medium
     - Not judged at chip level: the top's sign-off judges the bound against the top's mean. Listed as open.
     - not covered
   * - 78
     - The requirements give one input delay, 270 ps, and the 340 ps on ``out_ready`` that this change rests on has no written source.
     - low
     - The architecture's port plan holds ``out_ready`` to 340 ps as the stricter reading, and the specification's limits for the top (``out_*``, 0.340 ns both ways) lock it.
     - sign-off's sdc check
   * - 79
     - The paths that now start behind the multiplexer (the word buffer's take, the slot count, the sent flag) have no figures, and the sent flag is now a gate output.
     - low
     - The sent flag feeds only the slot count in the core domain, not a crossing. These paths are timed at the top at both periods.
     - sign-off's slack and crossings checks
