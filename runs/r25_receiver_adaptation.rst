Run r25: adaptation of a receiver with look-ahead, model study
==============================================================

Model only, ``model/dsp_performance.py`` of the commit that adds this
record. The RTL, the benches and the layout were not changed by it.

Run r23 bounded every linear receiver by its least-squares equalizer. After
the cubic, at one common timing for every ``mu``, an equalizer with two or
three symbols of look-ahead came to 8.2 (9.3 with noise) eighths of a level
with 6 taps and 6.5 (7.5) with 8 taps, against a decision distance of 8. So
the open question was whether a receiver that adapts by itself, with a
timing loop that does not wait for the look-ahead, reaches that bound. We
took the timing loop out of the question first: in the runs below the
timing is held on the far end's symbols at the common timing of run r23, so
only the equalizer adapts. A timing loop can do no better than that.

Method
------

``dsp_performance.py adaptation`` runs the channel of the specification with
1.0 LSB of noise and the design's cubic. The equalizer's 1 + D start taps
sit ``L`` taps back, so it decides ``L`` symbols late (``LeadFfe``). Each
``mu`` step is a far-end phase at 0 ppm. Three cases:

- the design's sign-error LMS from its start taps, decision-directed, which
  is how the receiver acquires;
- exact LMS (step 2e-6) trained on the sent symbols all along, which no
  receiver has, so it stands for the best that adaptation can reach;
- at 100 and 200 ppm, with the timing following the far end, exact LMS on
  the sent symbols for 8,000 symbols and on its own decisions for 32,000
  more, which is tracking once the link is up.

``dsp_performance.py acquisition --lead L`` runs the whole present loop
(Mueller-Muller detector on the equalized sample, the hunt and the eye
check) with that equalizer, at the 16 far-end phases. ``dsp_performance.py
detector`` holds the timing at steps of 1/64 sample and finds where a
detector on the interpolated samples alone, ``(r[n] - r[n-1]) q[n]``, has
zero mean, with the chip's 4 taps adapting. Its zero does not depend on the
taps, which is what a loop that pins the receive timestamp would need.

Results
-------

Symbol error rate over symbols 4,000 to 8,000, by ``mu`` (256 a sample),
timing held:

.. code-block:: text

    $ python3 model/dsp_performance.py adaptation --symbols 8000
    symbol error rate, sign-error LMS of the design from its start taps, by mu / 256
    taps look-ahead timing       0     16     32     48     64     80     96    112    128    144    160    176    192    208    224    240
       6          0    0/16  0.0000 0.0000 0.0062 0.7067 0.5535 0.5585 0.5820 0.6038 0.6162 0.6115 0.6120 0.5762 0.6255 0.0968 0.0018 0.0000
       6          2    2/16  0.0000 0.0000 0.0000 0.0000 0.0000 0.6073 0.7130 0.6935 0.6947 0.7055 0.6370 0.6440 0.6475 0.6367 0.4802 0.0000
       8          0   15/16  0.0000 0.0000 0.0068 0.4185 0.3872 0.4982 0.5717 0.6718 0.6100 0.7163 0.6133 0.6015 0.6475 0.0000 0.0000 0.0000
       8          3    1/16  0.0000 0.0000 0.0000 0.0000 0.0000 0.6398 0.5080 0.7050 0.7903 0.7495 0.7450 0.6240 0.5215 0.6068 0.0000 0.0000
    symbol error rate, exact LMS (step 2e-06) on the sent symbols, by mu / 256
       6          0    0/16  0.0000 0.0000 0.0030 0.0707 0.2205 0.2950 0.2445 0.0703 0.0050 0.0132 0.1510 0.3023 0.2302 0.0415 0.0002 0.0000
       6          2    2/16  0.0000 0.0000 0.0000 0.0000 0.0000 0.0000 0.0002 0.0040 0.0000 0.0025 0.0038 0.0000 0.0072 0.0000 0.0000 0.0000
       8          0   15/16  0.0000 0.0000 0.0022 0.0720 0.2285 0.3057 0.2530 0.1078 0.1180 0.1915 0.2993 0.2080 0.0208 0.0000 0.0000 0.0000
       8          3    1/16  0.0000 0.0000 0.0000 0.0000 0.0000 0.0000 0.0000 0.0005 0.0000 0.0022 0.0008 0.0010 0.0000 0.0000 0.0000 0.0000

At an offset, timing following the far end, by ``mu`` in eighths of a
sample, after the switch to decisions:

.. code-block:: text

       6 taps, look-ahead 2, +100 ppm: 0.0000 0.0000 0.0112 0.2160 0.4085 0.2032 0.0029 0.0000
       6 taps, look-ahead 2, -100 ppm: 0.2646 0.2613 0.2458 0.2389 0.3384 0.3645 0.3089 0.3900
       6 taps, look-ahead 2, +200 ppm: 0.7631 0.7182 0.6114 0.5405 0.6056 0.6424 0.6883 0.7336
       6 taps, look-ahead 2, -200 ppm: 0.8223 0.8074 0.7504 0.6848 0.6368 0.5698 0.6841 0.8062
       8 taps, look-ahead 3, +100 ppm: 0.0000 0.0000 0.0000 0.0264 0.2005 0.0293 0.0000 0.0000
       8 taps, look-ahead 3, -100 ppm: 0.0000 0.0000 0.0000 0.0312 0.1253 0.0136 0.0051 0.0000
       8 taps, look-ahead 3, +200 ppm: 0.4218 0.4574 0.4313 0.5243 0.5216 0.3797 0.3307 0.3285
       8 taps, look-ahead 3, -200 ppm: 0.8410 0.8275 0.8146 0.8296 0.8168 0.7346 0.7984 0.8247

The whole present loop at 0 ppm, phases with no symbol error after symbol
1,500 (``acquisition --symbols 8000``):

.. list-table::
   :header-rows: 1

   * - taps, look-ahead
     - phases without errors
     - phases
   * - 4, 0 (the chip)
     - 5 of 16
     - 0.438 to 0.688
   * - 4, 1
     - 6 of 16
     - 0.438 to 0.750
   * - 6, 2
     - 6 of 16
     - 0.438 to 0.750
   * - 8, 3
     - 4 of 16
     - 0.500 to 0.688

The detector on the interpolated samples, at the phases where the eye is
open around its zero:

.. code-block:: text

    $ python3 model/dsp_performance.py detector
    phase  zero (position in the symbol period, eye open on one side at least)  mu there  symbols to average to 1/256 sample
    0.5000  none
    0.5625  0.6551  5.9/64  61759
    0.6250  0.6758  3.3/64  73750
    0.6875  0.6833  63.7/64  84314
    0.7500  none
    spread of the zeros: 1.8/64 sample

Findings
--------

- From its start taps the equalizer converges only where ``mu`` lies within
  about 1/16 below and 1/4 above the sample, with or without look-ahead.
  Elsewhere decision-directed adaptation never opens the eye, so a receiver
  with look-ahead acquires at no more far-end phases than the present one:
  the closed loop finds 4 to 6 of 16 phases, against 5 for the chip.
- Even trained on the sent symbols, exact LMS after the cubic leaves errors
  at mid ``mu``: up to 7.2e-3 of the symbols with 6 taps and 2.2e-3 with 8.
  That is what the bound of run r23 predicts once its worst error of 9.3 and
  7.5 eighths is taken as a tail. With 126 symbols a codeword and two
  corrected bit errors, 2.2e-3 leaves one codeword in about 350 uncorrectable
  and 7.2e-3 one in 16 (Poisson, one bit an error), so frames are lost at
  those far-end phases.
- Tracking fails outright. With the timing following the far end exactly and
  the taps trained on the sent symbols first, the decisions lose the stream
  where ``mu`` passes 3/8 to 5/8 at 100 ppm (2.6% to 20% errors in those
  eighths with 8 taps) and everywhere at 200 ppm. The best taps change
  quickly near ``mu`` = 0.5, where the cubic's zero crosses the unit circle,
  and adaptation slow enough to stay below the noise cannot follow them.
- A detector on the interpolated samples does not depend on the taps, but
  its zero still moves with the far end's phase: 1.8/64 sample over the
  three phases where the eye stays open around it, through the cubic's own
  error on this pulse. Its self-noise is large, because the samples carry
  the whole intersymbol interference, so holding its zero to 1/256 sample
  takes 60,000 to 85,000 symbols of averaging (1.5 to 2.1 ms).

The bound of run r23 therefore does not carry over to a receiver that has to
adapt. Within the structure that the specification fixes (an interpolating
loop ahead of a linear equalizer of 4 to 8 taps at one sample per symbol) no
equalizer holds the specified fiber at every far-end phase and at 100 or
200 ppm, even with the timing held exactly and the taps trained on the sent
symbols, so no timing detector, loop filter or look-ahead can. An equalizer
on the samples themselves has no interpolator, and its timestamps could not
take the interpolator's phase. Clearing limitation C1 still needs more than
one sample per symbol, a front-end clock that follows the far end, or a
receiver that is not a linear equalizer and slicer (decision feedback or
sequence detection), and each is a change of the requirements.

What was not run
----------------

- No RTL, synthesis or bench run of a receiver with look-ahead.
- Exact LMS stands for the best adaptation; other rules (normalized or
  recursive least squares) and training on a known sequence at link-up were
  not modelled. They could only approach the 0 ppm figures above, which
  already lose codewords at mid ``mu``.
- One noise seed and one data seed a case, 4,000 symbols counted at 0 ppm
  and 32,000 at an offset, so rates below about 5e-4 are not resolved.
- The detector study held the timing; no loop around it was run.
