Run r23: reach of a linear receiver at one sample per symbol, model study
=========================================================================

Model only, ``model/`` of the commit that adds this record. The RTL, the
benches and the layout were not changed.

Two receiver faults stay open: the link is lost while ``mu`` sweeps at a
clock offset (limitation C1), and at some far-end phases the timing loop
settles away from the pulse peak, so receive timestamps move by up to 9 ns
(bench ``test=timestamps``, first part). The run asked whether any setting of
the timing loop (hunt, eye check, lock rule, detector, loop filter, NCO) can
clear them. Those units only choose the timing and, through the decisions,
the taps. So we bounded every linear receiver: in each case the least-squares
equalizer, which is the best that any adaptation can reach. Where that bound
lies above the decision distance, no timing loop can hold the link there.

Method
------

``model/dsp_performance.py reach --pulse P --taps N --noise Z`` takes 2,900
random PAM8 symbols through the pulse (the raised cosine of the timestamp
bench, roll-off 0.6, or the channel of the specification) and fits an
``N``-tap equalizer to the 1 + D target three ways:

- on the samples themselves, taken ``t``/16 sample after the pulse peak;
- on the cubic's output at ``mu``, with the interpolated timing at the
  pulse peak;
- on the cubic's output with one common timing and one decision delay for
  every ``mu``, which is what a single receiver at a clock offset needs.

The look-ahead ``L`` is the decision delay. The output decides the symbol
``L`` before the one whose peak lies nearest the equalizer's newest input,
together with the symbol before it. ``L`` = 0 is the present design, with
the cursor on the newest tap. Every sample of look-ahead delays the
detector by one symbol, that is 3 cycles, so the 10-cycle loop carries none.
The figures are the worst error over the symbols, in 1/8 level, and the
decision distance is 8.

Results
-------

Worst error over every ``mu`` of one receiver after the cubic (best common
timing), and worst error over every sampling phase without an interpolator:

.. list-table::
   :header-rows: 1

   * - pulse, taps, noise (LSB)
     - cubic, look-ahead 0
     - cubic, look-ahead -1 to 4
     - samples, look-ahead 0
     - samples, look-ahead 0 to 4
   * - raised cosine, 6, 0
     - 12.8
     - 8.0 (look-ahead 2)
     - 15.7
     - 7.4
   * - raised cosine, 6, 1.0
     - 13.4
     - 8.6 (2)
     - 16.0
     - 7.8
   * - raised cosine, 8, 0
     - 13.0
     - 7.0 (2)
     - 16.1
     - 5.1
   * - raised cosine, 8, 1.0
     - 13.3
     - 7.1 (3)
     - 16.3
     - 6.0
   * - channel, 6, 0
     - 16.0
     - 8.2 (2)
     - 19.6
     - 5.2
   * - channel, 6, 1.0
     - 17.1
     - 9.3 (2)
     - 20.3
     - 7.1
   * - channel, 8, 0
     - 16.6
     - 6.5 (3)
     - 19.7
     - 4.7
   * - channel, 8, 1.0
     - 17.0
     - 7.5 (3)
     - 20.4
     - 6.4

With the timing at the peak of the raised-cosine pulse, 6 taps and no noise,
the error by ``mu`` is:

.. code-block:: text

    $ python3 model/dsp_performance.py reach --pulse raised --taps 6 --noise 0
    cubic interpolator by mu / 64, timing at the pulse peak, look-ahead 0, 1, 2, 4
    mu  0    0.0    0.0    0.0    0.0
    mu  8    1.8    1.1    0.9    3.7
    mu 16    7.1    3.9    2.7    9.8
    mu 24   13.0   10.9    9.9   14.3
    mu 32   13.6   15.3   15.2   13.4
    mu 40   13.0   11.7    9.5   12.7
    mu 48    9.3    5.6    3.0    7.2
    mu 56    3.7    2.1    1.0    1.8

(every fourth row shown). The eye is open only for ``mu`` within about 0.25
of zero, which is the band that the closed loop holds at 0 ppm (far-end peaks
0 to 16/64 and 53 to 63/64 after our samples, plan/receive_dsp.rst, Lock
point). Port 2 of the timestamp bench needs ``mu`` of about 54/64, where the
bound is 3.7 to 6.3 of 8 with no noise.

Findings
--------

- With the cursor on the newest tap, no timing keeps the error below the
  decision distance at every ``mu``. The best single receiver reaches 12.8
  to 17.1 on both pulses, with 6 and 8 taps, with and without noise. Since
  the bound is a least-squares fit, no hunt, eye check, lock rule, detector,
  loop filter or NCO can hold the link while ``mu`` sweeps.
- Without an offset the loop may settle at any timing, and the far end's
  phase then fixes ``mu``. For samples taken 4/16 to 7/16 sample after the
  raised-cosine peak (4/16 to 6/16 on the channel) no timing brings the
  error below 8.7 without look-ahead, even without noise, so no lock point
  exists at those phases. The four phases of the timestamp bench do have
  one: samples 0.8/16 to 2.4/16 after the peak and 14.1/16 and 15.2/16 give
  0.8 to 5.3 without noise at 6 taps, so there the loop's lock point, not
  the bound, makes the timestamps wrong.
- With look-ahead, which the loop budget does not allow, 6 taps still fail
  (8.0 to 9.3). 8 taps come to 6.5 to 7.5 at one timing and 2 or 3 symbols
  of look-ahead, that is 6 to 9 cycles more in the loop.
- On the samples themselves, an equalizer with up to four samples of
  look-ahead stays below the decision distance at every sampling phase (6
  taps 5.2 to 7.8, 8 taps 4.7 to 6.4). The cubic followed by a constant-delay
  equalizer loses what the samples carry. Without look-ahead the samples fail
  too (15.7 to 20.4), so the cursor on the newest tap is the other half of
  the cause.

The limitation therefore lies in the receiver's structure that the
specification fixes (one sample per symbol, an interpolating loop ahead of a
constant-delay equalizer, and the 10-cycle loop that puts the cursor on the
newest tap), not in the loop's settings. Clearing it needs an equalizer with
look-ahead and a timing loop that does not wait for it (for example a
detector on tentative decisions), an equalizer on the samples that takes up
the sampling phase itself, more than one sample per symbol, or a front-end
clock that follows the far end. Each changes that structure, so none was
built.

What was not run
----------------

- No closed-loop run of any new structure, no RTL, no synthesis and no bench
  run. The four failing bench runs stay in ``signoff/pending``.
- The bounds come from 2,900 random symbols, so their worst errors are
  samples of a tail, not limits. The common timing was searched in steps of
  1/16 sample and ``mu`` in steps of 4/64.
- Only the cubic was bounded here; the windowed sinc and the fitted filters
  of run r11 were not run again with look-ahead.
