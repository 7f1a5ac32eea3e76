Operand isolation in the branch unit (tile-21)
==============================================

The branch-metric multipliers take their operands from registers that
load only for a valid candidate. These are the stage 1 state parts that
feed the squares and the cursor products (``u_head.narrow_re``,
``narrow_im``, ``operand_re``, ``operand_im``) and the stage 5 error
magnitudes that feed the error squares (``u_branch.error_magnitude``).
For an empty slot the stage clock gates already hold them. We measured
what the candidate enables save by building a copy of commit f02af92
with the enables taken off and comparing its power with tile-21, the
unchanged tile of the same commit. The design itself is unchanged.

Patch
-----

The copy keeps the stage clocks, so the registers still hold in an
empty slot. The history, ``power_large`` and ``error_large`` registers
keep their enables.

.. code-block:: diff

   --- a/rtl/mlse_tile_branch.sv
   +++ b/rtl/mlse_tile_branch.sv
   @@ -234,9 +234,12 @@ module mlse_tile_branch
          always_ff @(posedge stage_clk[5]) begin
            if (load[5][s]) begin
              error_large[C] <= error[C] > ERR_W'(255) || error[C] < -ERR_W'(255);
   -          error_magnitude[C] <= error[C] < 0 ? MAG_W'(-error[C]) : MAG_W'(error[C]);
            end
          end
   +
   +      always_ff @(posedge stage_clk[5]) begin
   +        error_magnitude[C] <= error[C] < 0 ? MAG_W'(-error[C]) : MAG_W'(error[C]);
   +      end
        end
      end

   --- a/rtl/mlse_tile_head.sv
   +++ b/rtl/mlse_tile_head.sv
   @@ -101,18 +101,19 @@ module mlse_tile_head
        always_ff @(posedge stage_clk) begin
          if (next_survivor_valid[s]) begin
            history[s] <= start ? '0 : return_history[s];
   -        narrow_re[s] <= next_state_re[s][NARROW_W-1:0];
   -        narrow_im[s] <= next_state_im[s][NARROW_W-1:0];
            power_large[s] <= next_state_re[s] < -1024 || next_state_re[s] > 1023 || next_state_im[s] < -1024 || next_state_im[s] > 1023;
          end
        end

   +    always_ff @(posedge stage_clk) begin
   +      narrow_re[s] <= next_state_re[s][NARROW_W-1:0];
   +      narrow_im[s] <= next_state_im[s][NARROW_W-1:0];
   +    end
   +
        for (genvar l = 0; l < LEVELS; l++) begin : g_operand
          always_ff @(posedge stage_clk) begin
   -        if (next_survivor_valid[s]) begin
   -          operand_re[LEVELS*s+l] <= next_state_re[s];
   -          operand_im[LEVELS*s+l] <= next_state_im[s];
   -        end
   +        operand_re[LEVELS*s+l] <= next_state_re[s];
   +        operand_im[LEVELS*s+l] <= next_state_im[s];
          end
        end

Synthesis then gates 474 bits fewer (66 narrow parts, 312 operand
parts and 96 magnitudes), with 80 register gates fewer:

::

  tile-21   878 clock gates for 5108 bits
  patched   798 clock gates for 4634 bits

Both tiles were built with ``make tile-final THREADS=4``. The tile-21
DEF from that build is identical to the one in the main build.

.. list-table::
   :header-rows: 1

   * - tile
     - cells
     - cell area (um2)
     - setup WNS (ps)
     - hold WNS (ps)
     - register gates
   * - tile-21
     - 34,200
     - 5,200.8
     - +16.5
     - +8.6
     - 890
   * - patched
     - 34,245
     - 5,222.7
     - +11.9
     - +10.0
     - 810

Power
-----

Each load was run as the power make rules run it, for example:

::

  signoff run signoff/power/mlse_tile.toml --only power -j 4 --out build/power_half_patched \
    -D power_run=test=half,seed=2 -D power_from=steady_start_ns -D power_to=steady_end_ns

Sign-off reports mode func at the TT corner with clk at 0.68 ns, and
all pins annotated. Half load (``test=half,seed=2``, SLOT_EN = 0x155) is
counted from 2997 to 5173 ns, and full load (``test=workload,seed=1``)
from 3092 to 5268 ns. The activity comes from a run without cell
delays, so glitch power is left out. The top bench passed in all four
runs (47 and 60 checks, no failure).

Register names survive the flat netlist, but the combinational cells
are named ``_NNNN_``. We charged every other cell to the modules of the
registers that its fanout reaches in the final netlist, through D pins,
clock pins and clock-gate enables. A cell reaching one module only is
charged to it, and otherwise to a shared row (0.88 to 0.93 mW at half
load).
The multipliers therefore count in the branch unit, while the stage 1
operand registers belong to ``u_head`` and are listed on their own.
The clock, sequential and combinational sums match the figures in the
report to 0.001 mW in all four runs.

.. list-table:: Power (mW) with and without the candidate enables
   :header-rows: 1

   * - 
     - half, with
     - half, without
     - full, with
     - full, without
   * - u_branch clock
     - 1.315
     - 1.461
     - 2.324
     - 2.589
   * - u_branch sequential
     - 2.725
     - 2.742
     - 4.950
     - 4.981
   * - u_branch combinational
     - 2.705
     - 2.741
     - 4.984
     - 5.043
   * - u_branch total
     - 6.745
     - 6.944 (+3.0%)
     - 12.258
     - 12.612 (+2.9%)
   * - stage 1 operand registers
     - 0.553
     - 0.588
     - 1.000
     - 1.063
   * - tile clock
     - 4.186
     - 4.280
     - 7.260
     - 7.484
   * - tile sequential
     - 7.407
     - 7.459
     - 13.327
     - 13.422
   * - tile combinational
     - 4.529
     - 4.521
     - 8.227
     - 8.209
   * - tile total
     - 16.121
     - 16.261 (+0.9%)
     - 28.814
     - 29.115 (+1.0%)

The output toggle rates show how little data the enables stop:

.. list-table:: Output toggles (1e9 per second)
   :header-rows: 1

   * - 
     - half, with
     - half, without
     - full, with
     - full, without
   * - stage 1 operand registers
     - 105.2
     - 105.7
     - 194.3
     - 195.0
   * - error magnitudes
     - 29.8
     - 29.8
     - 55.3
     - 55.3
   * - u_branch combinational cells
     - 3,247.7
     - 3,253.8
     - 6,004.6
     - 6,012.8

Result
------

Without the enables the branch unit draws 3% more at both loads, but
almost none of that comes from the multipliers. Their operands toggle
0.4% more and the branch unit's logic 0.2% more. By the RTL a candidate
is invalid only in step 0 of a window, because survivor 0's four
children make all three survivors valid from step 1, and the error
magnitudes toggle exactly as often in both tiles. The rise sits mostly in the clock
(+0.15 mW in u_branch at half load), where the operand flops now hang
on the stage trees instead of behind their own register gates, and in
layout differences between the two builds. Units that the patch does
not touch moved by up to 0.06 mW (u_sorter +0.064 mW at half load), so
the differences are of the order of the layout noise.

Taking the enables off therefore costs about 1% of the tile's power at
either load, mostly in the clock and the layout rather than in the
multipliers, and no more at half load than at full load. Half load
is 55.9% of full load on tile-21 and 55.8% without the enables.

Not checked
-----------

- Glitch power, which a zero-delay activity run cannot show.
- A copy with the operand registers on the root clock, which would also
  undo the stage clock gating for them. In an empty slot their inputs
  come from ring registers that hold, so such a copy would add clock
  power but hardly any data toggles.
- The shared row of the attribution is not split between the units.
