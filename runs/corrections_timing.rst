Timing loop at the 5.1 reset gains
==================================

Release 5.0 resets ``TIMING_GAIN`` to 0x0063 (``tkp`` = 3, ``tki`` = 6), and
at that value the timing loop does not settle. The timing error is taken
from the segment-sync integrals, which leak 1/16 per segment and so act as a
lag with its pole at 15/16 per segment. The loop filter's zero lies at
1/(1 + 2^(tkp - tki)) per segment, which is 8/9 for the 5.0 gains. With the
timing NCO and the filter's integrator, the loop then has no phase margin.
Release 5.1 resets the register to 0x0082 (``tkp`` = 2, ``tki`` = 8), which
moves the zero to 64/65, closer to 1 than the lag's pole
(``eco/corrections/rtl.patch`` and the model patch beside it).

The runs below measure where the phase-0 samples lie against the symbol
centres of a clean signal at the locked bench's source level, 48 LSB per
unit level (level 7 at 336 LSB, the pilot at 1.25 levels), with a linear
pulse between symbol instants. They come from ``eco/corrections_timing_bench/tb.patch``,
which adds the runs to a copy of the locked bench, applied after the
release's patches. The patch's head describes the signal, how each output
instant is placed against the source's symbol times, and the bounds. Every
figure here is from the runs made with the targets below on the RTL: the
first three on top of commit a9c8d67, and ``make corrections_timing_spread``
at commit e099b60, where the first three were run again with the same
results.

.. list-table::
   :header-rows: 1

   * - Target
     - Sources
     - Runs
     - Result
   * - ``make corrections_bench_timing``
     - 5.1 (``build/corrections/timing/src``)
     - ``test=timing_quarter``, ``test=timing_rate``, compared with the model
     - both pass, no mismatch
   * - ``make corrections_bench_timing_before``
     - 5.0 RTL with the corrected model and bench
       (``build/corrections/timing_before/src``)
     - the same two, without the model comparison
     - both fail on the phase check, so the target passes
   * - ``make corrections_timing_figures``
     - 5.1 (``build/corrections/timing/src``)
     - 46 runs of ``test=timing_figures``, 300 segments each, compared with
       the model
     - 46 pass the comparison, table printed at the end
   * - ``make corrections_timing_spread``
     - 5.1 (``build/corrections/timing/src``)
     - 512 runs of ``test=timing_figures``, 420 segments each, every one
       with its own data seed and its own symbol of a segment at which the
       stream begins, compared with the model
     - 512 pass the comparison, table in
       ``build/corrections/timing/spread/spread.tsv`` and summary printed
       at the end

Before and after
----------------

Both judged runs send no register write. ``test=timing_quarter`` starts the
phase-0 samples 0.25 symbol early at the nominal rate, and
``test=timing_rate`` starts them on the centres with the symbol rate 7 ppm
high. Segment lock rises in segment 7 in all four runs, and the loop acts
from then on. The table gives the mean offset of the phase-0 samples in
symbols, unwrapped, so a value past 0.5 means the samples have moved to the
next symbol.

.. list-table:: Mean offset of the phase-0 samples by segment
   :header-rows: 1

   * - Segment
     - Quarter, 5.0
     - Quarter, 5.1
     - 7 ppm, 5.0
     - 7 ppm, 5.1
   * - 0
     - -0.250
     - -0.250
     - 0.003
     - 0.003
   * - 20
     - -0.173
     - -0.159
     - 0.105
     - 0.100
   * - 40
     - 0.084
     - 0.010
     - 0.105
     - 0.116
   * - 60
     - 0.307
     - 0.095
     - -0.016
     - 0.079
   * - 80
     - 0.262
     - 0.096
     - -0.162
     - 0.035
   * - 100
     - -0.058
     - 0.067
     - -0.181
     - 0.008
   * - 120
     - -0.368
     - 0.049
     - -0.013
     - 0.001
   * - 140
     - -0.345
     - 0.031
     - 0.231
     - 0.017
   * - 160
     - 0.060
     - 0.011
     - 0.320
     - 0.033
   * - 180
     - 0.516
     - -0.007
     - 0.097
     - 0.018

At 0x0063 the quarter-symbol run swings with a growing amplitude and slips
to the next symbol near segment 180, 0.623 symbol from the start at its
furthest. The 7 ppm run swings by up to 0.325 symbol and is still growing at
segment 200. At 0x0082 both settle. The lines of the check:

.. code-block:: text

   5.1  test=timing_quarter  TIMING PASS: segments 120 to 199 within 0.05 symbol in the mean, worst 0.049, and 0.10 in every sample
   5.1  test=timing_rate     TIMING PASS: segments 120 to 199 within 0.05 symbol in the mean, worst 0.033, and 0.10 in every sample
   5.0  test=timing_quarter  TIMING FAIL: 76 of 80 segments from segment 120 beyond 0.05 symbol in the mean or 0.10 in a sample
   5.0  test=timing_rate     TIMING FAIL: 70 of 80 segments from segment 120 beyond 0.05 symbol in the mean or 0.10 in a sample

Note that the quarter-symbol run on 5.1 meets the 0.05 bound at segment 120
by 0.001 symbol. Its pull-in, the first segment from which every segment
mean stays within 0.05 symbol, is segment 119 with seed 1. The three other
seeds below pull in earlier, but over 64 streams with other data and other
start symbols the pull-in from a quarter-symbol start reaches segment 174
(Data seeds and stream starts, below), so both judged runs hold their one
stream to a tighter bound than the specification gives.

Gains
-----

Each run starts 0.25 symbol early at the nominal rate and writes
``TIMING_GAIN`` before the stream starts. Pull-in is counted in segments from
the start of the stream. A run has settled when its pull-in lies within the
300 segments. The late swing is the largest segment mean in segments 200 to
299, and a slip is a phase-0 sample 0.5 symbol or more from the first.

.. list-table:: Gains from a quarter-symbol start
   :header-rows: 1

   * - ``tki - tkp``
     - ``tkp`` = 1
     - ``tkp`` = 2
     - ``tkp`` = 3
     - ``tkp`` = 4
   * - 3
     - 0x0041 slips
     - 0x0052 slips
     - 0x0063 slips
     - 0x0074 slips
   * - 4
     - 0x0051 swings 0.276
     - 0x0062 swings 0.127
     - 0x0073 swings 0.212
     - 0x0084 swings 0.227
   * - 5
     - 0x0061 settles at 264
     - 0x0072 settles at 98
     - 0x0083 settles at 234
     - 0x0094 swings 0.115
   * - 6
     - 0x0071 settles at 222
     - 0x0082 settles at 119
     - 0x0093 settles at 181
     - 0x00A4 settles at 277
   * - 7
     - 0x0081 settles at 220
     - 0x0092 settles at 134
     - 0x00A3 settles at 193
     - 0x00B4 swings 0.097

Every gain with ``tki - tkp`` = 3 slips a symbol or more, and at 4 the loop
swings without settling, as the zero at 16/17 lies next to the lag's pole. From 5
up the loop settles, fastest at ``tkp`` = 2. At ``tkp`` = 4 the loop is too
slow to settle within 300 segments at 5 and 7.

Start offsets and seeds at the reset gains
------------------------------------------

These runs begin at a segment boundary, with seed 1, and with seeds 2 to 4
as well for the start 0.25 symbol early.

.. list-table::
   :header-rows: 1

   * - Start (symbol)
     - Seed
     - Pull-in (segment)
     - Mean of segments 280 to 299
   * - -0.25
     - 1
     - 119
     - -0.012
   * - -0.25
     - 2
     - 95
     - 0.002
   * - -0.25
     - 3
     - 96
     - 0.002
   * - -0.25
     - 4
     - 107
     - 0.013
   * - 0.25
     - 1
     - 96
     - -0.013
   * - 0.45
     - 1
     - 115
     - -0.003
   * - -0.45
     - 1
     - 110
     - 0.019

No run slipped, and none lost segment lock after it first rose.

Symbol-rate offsets at the reset gains
--------------------------------------

These runs start on the symbol centres with the symbol rate off the nominal
step from the first sample, so they show what the loop acquires, not what
it holds after an offset appears in a settled loop. The peak is the largest
distance of the phase-0 samples from the centres on the way.

.. list-table::
   :header-rows: 1

   * - Offset (ppm)
     - Pull-in (segment)
     - Peak (symbol)
     - Slip
   * - +3, -3
     - 0, 77
     - 0.050, 0.058
     - no
   * - +10, -10
     - 89, 82
     - 0.181, 0.166
     - no
   * - +25, -25
     - 93, 102
     - 0.430, 0.429
     - no
   * - +30, -30
     - none, 102
     - 2.542, 0.538
     - yes, +30 moves two symbols by segment 150 and then stays near the
       new centre, -30 passes half a symbol once and returns
   * - +35 to +50, -35 to -50
     - none
     - 7.5 to 11.9
     - yes, without end
   * - +100, -100
     - none
     - 24.4, 24.3
     - yes, without end

In these runs, one per offset with seed 1 and a stream begun at a segment
boundary, the loop follows 25 ppm, after a transient of 0.43 symbol, and 30
ppm is the first offset tried at which it slips. Over other data and stream
starts the 25 ppm transient reaches 0.480 symbol (below). At 50 ppm the
symbol phase slips continuously, by 11.9 symbols in 300 segments (0.04
symbol per segment, the whole 50 ppm drift), in either direction. Segment
lock is held throughout all the same: the segment sync follows the moving
peak, and no run lost segment lock after it first rose. The 5.0 gains
(0x0063, written) slip in the same way at 50 ppm, by 10.7 and 10.2 symbols.
A step 50 ppm off therefore gives segment lock without timing lock, with the
reset gains as with the old ones.

Data seeds and stream starts at the reset gains
-----------------------------------------------

The figures that :doc:`../doc/specification` (Timing loop) gives for the
reset gains rest on the runs of ``make corrections_timing_spread``, which
repeat each case with other data and another position of the stream start.
Every run sends the same clean signal as the runs above, at 53 Msps and 48
LSB per unit level, writes no register, lasts 420 segments, and has its own
data seed and its own symbol of a segment at which the stream begins, both
fixed by the run's index in ``scripts/timing_spread.py``. Segments are
counted from the start of the stream, so a segment is 832 consecutive
symbols from there and not the source's segment. A near start lies within
0.02 symbol of the centres. Pull-in, peak and slip are as defined above, and
the worst mean is the largest segment mean, against the nearest centre, from
segment 120 to 419.

.. list-table:: 512 runs at the reset gains, each with its own data and start symbol
   :header-rows: 1

   * - Case
     - Runs
     - Pull-in (segment)
     - Worst mean from segment 120
     - Runs beyond 0.05 from segment 120
     - Peak (symbol)
     - Slips
     - Segment lock lost
   * - start 0.25 early or late, nominal rate
     - 32 + 32
     - 87 to 174
     - 0.059
     - 2
     - 0.250
     - 0
     - 0
   * - start 0.45 early or late, nominal rate
     - 128 + 128
     - 102 to 176
     - 0.062
     - 13
     - 0.450 to 1.231
     - 1
     - 4 runs, once each
   * - +25 or -25 ppm, start on the centres
     - 40 + 40
     - 90 to 239
     - 0.061
     - 5
     - 0.419 to 0.480
     - 0
     - 0
   * - +25 or -25 ppm, near start
     - 40 + 40
     - 88 to 201
     - 0.064
     - 1
     - 0.418 to 0.474
     - 0
     - 0
   * - start on the centres, nominal rate
     - 32
     - 0 (every segment)
     - 0.049
     - 0
     - 0.018 to 0.050
     - 0
     - 0

From a quarter-symbol start the pull-in lies between segments 87 and 174
with a median of 101, and 2 of the 64 runs pass 0.05 symbol after segment
120: seed 1001 (0.25 early, stream begun at symbol 178) reaches 0.059 at
segment 150 and pulls in at segment 161, and seed 1042 (0.25 late, symbol
307) reaches 0.054 at segment 166 and pulls in at segment 174. From 0.45
symbol 13 of the 256 runs pass 0.05 symbol after segment 120, the furthest
0.062 at segment 120 (seed 2019), and the last pulls in at segment 176
(seed 2004). The excess is the second swing of the pull-in, which follows
the first approach to the centres. Seed 1001's segment means, every ten
segments from segment 0, are -0.250, -0.232, -0.158, -0.062, 0.020, 0.072,
0.097, 0.109, 0.103, 0.081, 0.050, 0.022, -0.007, -0.036, -0.056, -0.059,
-0.051, -0.033, -0.016, 0.000 and 0.014 at segment 200. A loop started on
the centres keeps its segment means within 0.049 symbol over 420 segments,
which is how far the data alone moves a settled loop in these runs.

One run from 0.45 symbol, seed 2110 (0.45 early, stream begun at symbol
319), moved its phase-0 samples on past half a symbol, 1.231 symbol from the
centres at the furthest near segment 70, and settled on the centres of the
neighbouring symbol; its pull-in, counted against those centres, is segment
122. Four runs from 0.45 symbol, seeds 2048, 2107, 2139 and 2192, lost
segment lock once in their first 20 segments, while the phase lay near half
a symbol (0.450 to 0.485), and regained it. No other run lost segment lock
after it first rose.

At 25 ppm no run slipped. The transient lies between 0.418 and 0.480 symbol
and is above 0.43 symbol in 150 of the 160 runs. The last pull-in is at
segment 239 (seed 3022, +25 ppm from the centres, 0.055 at segment 230), and
the furthest segment mean from segment 120 on is 0.064 at segment 183 (seed
4040, +25 ppm from 0.015 symbol late).

The specification gives a bound above the worst run of each figure: 0.07
symbol from segment 120 on (worst runs 0.059 from 0.25 symbol, 0.062 from
0.45 symbol, 0.064 at 25 ppm), 0.05 symbol from segment 180 on at the
nominal rate (last pull-in 176) and from segment 240 on at 25 ppm (last
pull-in 239), and a transient of up to 0.49 symbol (worst 0.480). The runs
end at segment 419, so "from segment 180 on" means to the end of the runs.

How many runs each figure of the specification rests on:

- the pull-in and the worst mean from a start 0.25 symbol off: 64 runs of
  ``make corrections_timing_spread``;
- those from a start 0.45 symbol off, the settling on the neighbouring
  symbol and the drop of segment lock: 256 runs;
- the 25 ppm transient, its pull-in and its worst mean: 160 runs, 80 from
  the centres and 80 from a near start;
- the wander of a settled loop: 32 runs from the centres;
- the slips from 30 ppm on: one run per offset and direction (30, 35, 40,
  45, 50 and 100 ppm), seed 1, of ``make corrections_timing_figures``;
- the gain table: one run per gain, seed 1, of the same target.

The table script was seen to fail: in the first try of the target, whose
runs did not start, it reported every run as having no log, and the target
failed. The bench ends a run with ``start_symbol=900``, which is not a
symbol of a segment.

What was not checked
--------------------

The runs are at 53 Msps on the RTL, at 48 LSB per unit level. No other
signal level was run. The timing error is proportional to the signal level
and nothing in the loop normalises it, so the loop gain, and with it the
pull-in time, the rate range and the gain table, holds for that level only;
a weaker signal pulls in more slowly and follows a smaller rate offset. The
60 Msps rate of the fast grade was not run with these gains, nor was any
netlist. Offsets between 25 and 30 ppm and a rate step applied to a settled
loop were not tried. The signal has no
noise, no carrier offset, no multipath and no field syncs, so the figures
are the loop's own dynamics and not a receiver's. The gain table comes from
one start offset and one seed per gain, and a run counts as settled only
within its 300 segments. The spread runs are at the reset gains only, from
the start offsets 0, 0.25 and 0.45 symbol and at 0 and 25 ppm; 0.45 symbol
is the only start offset near half a symbol that was run, and the figures
from segment 120 on cover segments 120 to 419 only. The measurement reads the timing NCO inside the
design and holds its first placed sample to the start offset of the stream,
which every run met.
