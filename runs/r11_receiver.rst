Run r11: receiver at clock offsets, model study
===============================================

Model only, ``model/`` of commit b163d5a, Python with numpy. The RTL, the
benches and the netlist were not changed. The run was to check the cause of
limitation C1 before a longer Farrow interpolator went into ``rx_interp``,
and the check failed, so nothing further was built.

Cause
-----

With the far end off by up to 200 ppm, ``mu`` sweeps every value, and the
cubic interpolator followed by the post-cursor equalizer loses lock for
``mu`` between about 0.25 and 0.7. A longer interpolator was the planned
fix, on the view that 4 samples are too short. We replaced the cubic in the
model by a Kaiser-windowed sinc of 64 and of 256 samples and ran the closed
loop at 0, +/-100 and +/-200 ppm on the channel of the specification (50 m
of PMMA fiber, 1.0 LSB of noise), with ``mu`` binned in steps of 1/64. The loop still loses lock for ``mu`` between
0.2 and 0.4 at every offset:

.. code-block:: text

    $ python3 model/dsp_performance.py sweep --interp sinc --taps 6
    +100 ppm: locked 0.42 of symbols, in 43 of 64 mu steps; worst 13, 24 steps at 8 or more
    -100 ppm: locked 0.64 of symbols, in 27 of 64 mu steps; worst 49, 15 steps at 8 or more
    +200 ppm: locked 0.40 of symbols, in 41 of 64 mu steps; worst 51, 19 steps at 8 or more
    -200 ppm: locked 0.62 of symbols, in 17 of 64 mu steps; worst 13, 6 steps at 8 or more

The pulse is 8.3 dB down at 20 MHz and 13.2 dB down at 25 MHz, with 4.7% of
its energy above 20 MHz (``dsp_performance.py alias``). At one sample per
symbol this content folds onto the band, and the folding depends on the
sampling phase, so interpolated samples do not equal samples taken at that
timing, however long the interpolator is. Only samples taken at the timing
itself, as from a front-end clock that follows the far end, keep the eye
open with 6 taps.

Results
-------

Closed loop, steps of ``mu`` (of 64) with lock after symbol 3000 and worst
error against the sent level in 1/8 level (decision distance 8), from
``dsp_performance.py sweep --interp I --taps N [--half 128]``:

.. list-table::
   :header-rows: 1

   * - offset
     - cubic, 6 taps
     - sinc 64, 6 taps
     - sinc 256, 6 taps
     - sinc 64, 8 taps
   * - 0 ppm
     - 18, 8
     - 8, 6
     - 19, 25
     - 10, 6
   * - +100 ppm
     - 37, 18
     - 43, 13
     - 43, 56
     - 43, 29
   * - -100 ppm
     - 26, 12
     - 27, 49
     - 20, 18
     - 22, 19
   * - +200 ppm
     - 34, 12
     - 41, 51
     - 40, 14
     - 41, 15
   * - -200 ppm
     - 22, 38
     - 17, 13
     - 16, 13
     - 20, 14

Best least-squares equalizer, any decision delay, best common timing,
1.0 LSB of noise, worst error over every step of ``mu`` in 1/8 level
(``dsp_performance.py eye --interp I --taps N``):

.. list-table::
   :header-rows: 1

   * - samples
     - 6 taps
     - 8 taps
     - 16 taps
   * - direct, no interpolator
     - 3.0
     - not run
     - not run
   * - cubic
     - 8.4
     - 6.4
     - not run
   * - sinc 64
     - 8.9
     - 6.7
     - 5.2
   * - fitted, 8 samples
     - 7.8
     - not run
     - not run
   * - fitted, 16 samples
     - 5.7
     - not run
     - not run
   * - direct, band-limited 1 + D pulse
     - 3.6
     - not run
     - not run
   * - sinc 64, band-limited 1 + D pulse
     - 5.6
     - not run
     - not run

A filter fitted per step of ``mu`` from the samples to those at one timing
of the channel (``--interp fitted --half 8``, 16 samples) holds lock far
more often but still fails in one band of ``mu``:

.. code-block:: text

    $ python3 model/dsp_performance.py sweep --interp fitted --half 8 --taps 6 --timing 0.5625
    +100 ppm: locked 0.85 of symbols, in 64 of 64 mu steps; worst 16, 11 steps at 8 or more
    -100 ppm: locked 0.89 of symbols, in 57 of 64 mu steps; worst 21, 14 steps at 8 or more
    +200 ppm: locked 0.90 of symbols, in 64 of 64 mu steps; worst 45, 11 steps at 8 or more
    -200 ppm: locked 0.88 of symbols, in 58 of 64 mu steps; worst 24, 16 steps at 8 or more
    $ python3 model/dsp_performance.py eye --interp direct --taps 6
    worst peak by timing / 16: 7 4 6 5 4 4 3 3 3 3 3 3 3 3 4 5

The failing band, ``mu`` from about 0.35 to 0.55, is where the samples are
taken at timings 0 to 0.2. There the sampled response at 18 MHz is 2.1 to
4.4 LSB per level against 10.9 at timing 0.5625, so the filter needs up to
five times the gain near the band edge, and its noise-free fit ignores the
noise that this raises:

.. code-block:: text

    $ python3 model/dsp_performance.py alias
    sampled response at 18 MHz by timing / 16, LSB per level: 3.0 2.1 2.9 4.4 5.9 7.2 8.4 9.5 10.3 10.9 11.1 10.8 9.9 8.6 6.8 4.8

Fitted at timing 0.0625, where the eye study gives 5.7 at every ``mu``, the
loop holds lock in only 9% to 25% of the symbols, so it does not settle at
the timing that the fit assumes. Fitting with 1.0 LSB of noise in the
samples does not clear it at any of six timings from 0.1875 to 0.8125. The
best is timing 0.3125:

.. code-block:: text

    $ python3 model/dsp_performance.py sweep --interp fitted --half 8 --taps 6 --timing 0.3125 --fit-noise 1.0
    +100 ppm: locked 0.79 of symbols, in 64 of 64 mu steps; worst 17, 9 steps at 8 or more
    -100 ppm: locked 0.93 of symbols, in 64 of 64 mu steps; worst 14, 9 steps at 8 or more
    +200 ppm: locked 0.62 of symbols, in 64 of 64 mu steps; worst 14, 7 steps at 8 or more
    -200 ppm: locked 0.94 of symbols, in 64 of 64 mu steps; worst 13, 8 steps at 8 or more

At the other five timings 6 to 21 steps reach 8 or more at each nonzero
offset. The ideal interpolator is no better than the cubic in either study. On a
pulse without content above 20 MHz (``--pulse duobinary``, ``sinc(t) +
sinc(t - 1)``) the sinc comes within 2 of direct sampling, against 6 on the
channel. The
least-squares figures allow pre-cursor taps, which the loop budget does not,
so they bound the receiver from below.

Unit bench
----------

The model change only makes the interpolator of ``dsp.Receiver``
exchangeable. ``model/make_dsp_vectors.py`` writes the same files as
before, byte for byte, and ``tests/unit/dsp/run.sh`` was run again on the
unchanged RTL.

.. code-block:: text

    pass  t6_slow_mode3: symbols 2595, drain checks 0, cycles 6587, failures 0
    pass  t8_slow_mode3: symbols 2595, drain checks 0, cycles 6579, failures 0
    pass  planted_sample: planted error caught (mismatch mu at symbol 1510, cycle 4783)
    pass  planted_expect: planted error caught (mismatch bits at symbol 1199, cycle 3792)

All 18 receive runs at 4, 6 and 8 taps and the transmit run pass, and the
three planted errors fail as they must.

What failed or was not checked
------------------------------

- The gate on the cause failed, so step two onward was not done: no Farrow
  interpolator was sized or written, ``rx_sample_fifo``, the receive path
  delay and ``timestamp`` were not changed, and no vectors were
  regenerated.
- The bench runs ``sync_offsets``, ``line_errors`` and ``timestamps`` were
  not run again. They still fail for C1 and stay in ``signoff/pending``,
  and the zero-payload and constant-idle frames of case C2 have still not
  been seen passing at top level.
- No synthesis was run, since no RTL changed. The cell count stands at
  run r09 (72,837 logic cells).
- The specification has one channel, so only it was swept. The sinc uses
  a Kaiser window with beta 8, which loses some content close to 20 MHz,
  where the 1 + D target has little. The fitted interpolator is fitted to
  that one channel and would need refitting for any other.
- The eye figures use a least-squares equalizer with any decision delay,
  not the receiver's adaptive one, and 2,900 random symbols, so their
  worst peaks are samples of a tail, not bounds.
- The remedies named in ``plan.rst`` (less content above 20 MHz at the
  sampler, more than one sample per symbol, a front-end clock that follows
  the far end) were not modelled.
