Reference model and test cases
==============================

The reference model (``model/mlse_model.py``) is the detector of the
specification written out in Python integers, one window at a time. It
follows the sections Arithmetic, Survivor state, Selection and Decisions
of the detector specification step by step, and the RTL is checked
against its output chunk for chunk. ``model/mlse_batch.py`` runs the same
arithmetic with NumPy on many windows at once. It serves the long
error-rate runs and must give exactly the reference's chunks, which the
model tests check on every committed case.

Model
-----

``detect_window(samples, entries, m)`` takes the 160 samples of a window,
the 32 entries of a parameter set and ``M``, and returns the 16 chunks.
The arithmetic helpers (``rnd``, ``satu``, ``square_term``,
``cross_term``, ``intensity_term``, ``branch_metric``, ``add_metric``)
carry one line of the specification's table each. A step extends every
survivor by the four levels, ranks the candidates by (not valid, ``m'``,
``c``), renormalizes and keeps ``M`` of them.

Where the specification leaves a choice, the model takes the following
readings:

- The content of an invalid survivor is free. The model starts every
  survivor with survivor 0's start content (metric 0, history of level 0
  and the all-level-0 field state) and marks only survivor 0 valid.
  Invalid content never reaches a decision, so the RTL may start them
  with anything, but a step trace compared against the RTL must mask
  the invalid survivors.
- The error ``e = yi - I`` is computed exactly. Its range is -4735 to
  638, one bit more than the 13 bits given in the specification.
  Every value outside 13 bits has a magnitude of 256 or more, and so does
  its 13-bit wrap, so the branch metric is 4095 in both cases and a 13-bit
  error register gives the same result. A test proves this over the whole
  input range.
- Candidate metrics reach at most 12,285 (8190 + 4095) for ``M`` of 5
  or 6, so "below 12,285" in the metric bound reads as "at or below".

The model checks its own widths as it runs: ``yi`` in 11 bits, ``X`` in
16 bits and both parts of ``S'`` in 13 bits. For debugging, a step trace
of one window of the case files is printed with

.. code-block:: text

   python3 model/mlse_model.py --set 0 --window 3 --m 4 --trace

It lists per step every candidate (valid bit, ``P``, ``X``, ``I``, ``e``,
``B``, ``m'``, rank) and every survivor (valid bit, metric, history with
``h[i]`` in bits ``2i + 1 : 2i``, field state).

Channel
-------

``model/channel.py`` builds the parameter sets and the received samples
from a directly modulated laser on a C-band link at 26.5625 GBd:

- The field pulse of a symbol is a one-symbol pulse through a Gaussian
  filter of 0.75 times the baud rate, with amplitude ``sqrt(P)``. The
  four power levels are equally spaced from ``P3 / ER`` to ``P3``.
- Transient chirp integrates to a phase of ``alpha/2 ln(P)`` per level.
  Adiabatic chirp is a carrier offset per level, proportional to power,
  with the given step from level 0 to level 3.
- Standard single-mode fibre (17 ps/nm/km at 1550 nm) is applied to each
  level's pulse in the frequency domain.
- The received field is sampled at symbol spacing from the chosen timing
  instant, which gives ``F[k][l]`` for the six detector taps. The taps
  ahead of the cursor and beyond tap 5 are kept in the samples at a tenth
  of their amplitude. This stands for the residual that the equalizer
  ahead of the detector leaves. We do not model that equalizer.
- The sample is the squared magnitude of the field sum over all taps,
  plus white Gaussian noise, minus ``YOFF``, rounded and clipped to
  8 bits.

The table is scaled so that ``|E|^2 / 256`` of the integer field is the
intensity in sample steps. ``Q[l]`` is ``satu(rnd(|F[0][l]|^2, 8), 12)``
from the rounded ``F[0][l]``. The timing of every link comes from a sweep
of the sampling instant (``python3 model/channel.py --sweep SET``). The
M-algorithm needs a strong cursor, so the best timing puts the leading
edge of the dispersed pulse at tap 0. The scale then puts about 1 in 10^4
noiseless samples above 127.

.. list-table:: Parameter sets
   :header-rows: 1

   * - set
     - link
     - alpha
     - adiabatic (GHz)
     - ER (dB)
     - YOFF
     - noise (steps rms)
   * - 0
     - 20 km
     - 2.0
     - 3
     - 6
     - 110
     - 5
   * - 1
     - 30 km
     - 1.5
     - 3
     - 7
     - -4
     - 3
   * - 2
     - 40 km
     - 2.5
     - 3
     - 6
     - 97
     - 3
   * - 3 to 14
     - 20 to 40 km
     - 1.0 to 3.0
     - 2 to 5
     - 5 to 8
     - 0 to 108
     - 2 to 4
   * - 15
     - none
     -
     -
     -
     - -20
     -

Sets 0 and 2 are centred on zero (``YOFF`` at the mean intensity). Set 1
has non-negative samples, with a small negative ``YOFF`` for a dark
offset. Sets 1 to 15 carry filler in the bits and entries that the
detector ignores (bits 19:12 of the ``Q`` entries, bits 19:10 of the
``YOFF`` entry, entries 29 to 31). Set 0 has zeros there.

Set 15 is no link. Its taps are drawn wide, with level 0 at the negative
limit on taps 1 to 3 and level 3 at the positive limit on taps 0 to 2,
and its samples are uniformly random. Every saturation of the arithmetic
except the metric's acts on it, while the decisions still depend on the
samples.

Case files
----------

``python3 model/gen_cases.py`` writes ``tests/cases/`` from fixed seeds
in about 30 s with two processes. ``--check`` compares instead of
writing and exits 1 on a stale file. Every file starts with the line
``// generated by model/gen_cases.py``, which ``$readmemh`` skips, and
holds one hexadecimal value per line.

.. list-table::
   :header-rows: 1

   * - file
     - values
     - content
   * - ``params.hex``
     - 512 of 5 digits
     - entry ``e`` of set ``p`` at value ``32p + e``
   * - ``set{P}_in.hex``
     - 1920 of 16 digits
     - 96 windows of 20 beats, sample ``i`` of beat ``b`` (window symbol ``8b + i``) in bits ``8i + 7 : 8i``
   * - ``set{P}_m{M}_exp.hex``
     - 1536 of 4 digits
     - 96 windows of 16 chunks from the reference model, ``M`` = 2 to 6
   * - ``set{P}_sym.hex``
     - 1536 of 4 digits
     - the sent symbols 16 to 143 of each window, packed as chunks

Streams exist for ``P`` = 0, 1, 2 and 15, and the symbol files for 0, 1
and 2. Consecutive windows of sets 0 to 2 overlap as in operation: window
``w`` covers stream symbols ``128w`` to ``128w + 159``, so its decided
symbols follow those of window ``w - 1``. Each window's file content is
its own 160 samples.

Error rates
-----------

The symbol error rates below were measured by
``python3 model/gen_cases.py`` on the committed streams (12,288 decided
symbols per set) and by ``python3 model/channel.py --rates --windows
2000`` on longer streams of other seeds (256,000 symbols per set). The
slicer decides each sample with thresholds midway between the mean
samples of adjacent levels, taken from the sent symbols, at the best
delay. Its eye is closed at every timing. Even at its own best sampling
instant (the slicer column of ``--sweep``) its error rate is 0.23, 0.32
and 0.42 on sets 0, 1 and 2.

.. list-table:: Symbol error rate
   :header-rows: 1

   * - set
     - stream
     - M = 2
     - M = 3
     - M = 4
     - M = 5
     - M = 6
     - slicer
   * - 0
     - committed
     - 6.5e-3
     - 3.6e-3
     - 3.3e-3
     - 2.7e-3
     - 2.6e-3
     - 0.50
   * - 0
     - long
     - 4.7e-3
     - 2.2e-3
     - 1.9e-3
     - 1.7e-3
     - 1.7e-3
     - 0.50
   * - 1
     - committed
     - 6.7e-3
     - 2.8e-3
     - 1.7e-3
     - 1.5e-3
     - 1.1e-3
     - 0.42
   * - 1
     - long
     - 8.4e-3
     - 3.0e-3
     - 2.7e-3
     - 2.2e-3
     - 2.1e-3
     - 0.42
   * - 2
     - committed
     - 4.8e-2
     - 7.2e-3
     - 2.7e-3
     - 2.3e-3
     - 9.0e-4
     - 0.47
   * - 2
     - long
     - 5.1e-2
     - 6.7e-3
     - 4.4e-3
     - 2.4e-3
     - 1.8e-3
     - 0.47

Value ranges
------------

Ranges over the candidates of valid survivors, summed over ``M`` = 2 to
6 on the committed streams:

.. list-table::
   :header-rows: 1

   * - quantity
     - set 0
     - set 1
     - set 2
     - set 15
   * - ``yi``
     - 7 to 237
     - 5 to 123
     - -3 to 221
     - -148 to 107
   * - ``P``
     - 10 to 84
     - 12 to 106
     - 4 to 121
     - 1 to 4095
   * - ``X``
     - -31 to 115
     - -29 to 52
     - -44 to 100
     - -14,855 to 9465
   * - ``I``
     - 20 to 236
     - 11 to 124
     - 3 to 223
     - 0 to 4095
   * - ``e``
     - -195 to 202
     - -100 to 101
     - -202 to 199
     - -4243 to 107
   * - ``B``
     - 0 to 2550
     - 0 to 638
     - 0 to 2550
     - 0 to 4095
   * - ``m'``
     - 0 to 2568
     - 0 to 777
     - 0 to 2556
     - 0 to 11,595
   * - survivor ``m``
     - 0 to 1066
     - 0 to 385
     - 0 to 785
     - 0 to 7500

No saturation acts on the link streams. On set 15, of 1,221,888
candidates, ``P`` saturates 131,472 times, ``I`` is clamped at 0 28,512
times and at 4095 88,885 times, ``B`` saturates 984,696 times and ``e``
leaves 13 bits 56,377 times. The metric saturation at 65535 never acts,
as the specification's bound says. Ties between valid candidates are
common: in sets 0 to 2, ranks 0 and 1 tie in 1411 to 4184 steps and
ranks ``M - 1`` and ``M`` in 1983 to 7608 steps of 76,800.

Tests
-----

``python3 -m pytest -q tests/test_model.py`` runs in about 35 s. It
checks the arithmetic against hand-computed cases (half-up rounding of
negative values, saturation edges, a first step worked by hand, the tie
rule, invalid candidates behind valid ones, the start state), the
decision step mapping and chunk packing on a channel without memory,
the metric bound on set 15, the file formats, the reference and the
batch model against the committed chunks, the error rates of sets 0 to 2
and, by regeneration, that no committed case is stale. The regeneration
depends on NumPy's FFT and random generator, so a NumPy release that
changes either can flag every file as stale.
