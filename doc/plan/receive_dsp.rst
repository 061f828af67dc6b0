Receive signal processing and transmit mapping
==============================================

The receive path turns one 8-bit sample per front-end cycle into one decided
symbol per far-end symbol. It is a chain of six units in ``clk_core``:
``rx_interp``, ``rx_ffe``, ``rx_slicer``, ``rx_ted``, ``rx_loop_filter`` and
``rx_nco``. The reference model is ``model/dsp.py``, and the RTL matches it bit
for bit.

We keep the model symbol-based. Every unit acts once per symbol, in symbol
order, and no decision depends on the cycle in which a symbol arrives. The RTL
enforces the few places where a symbol needs the result of an older one, so
the spacing of samples and symbols never changes a result. This is what lets a
bench compare the RTL against the model while samples arrive at any rate.

Data flow per symbol
--------------------

- ``rx_nco`` holds a queue of up to four pending symbols, each with its
  interpolator phase ``mu`` (8 bits) and the number of new samples (0, 1 or
  2) to take before it.
- ``rx_interp`` pops those samples, forms the four Farrow coefficients from
  its window of four samples and evaluates the cubic in three multiply-adds.
- ``rx_ffe`` multiplies the interpolated sample and the ``FFE_TAPS - 1``
  older ones by the taps, sums them and updates the taps by sign-error LMS.
- ``rx_slicer`` decides one of 15 levels, forms the error and the symbol
  bits, and drives ``sym_valid``, ``sym_bits``, ``sym_mu`` and ``sym_index``.
- ``rx_ted`` forms the Mueller-Muller error from the equalized sample and the
  decision of this symbol and the last.
- ``rx_loop_filter`` adds the proportional and integral paths, checks the eye
  once a window and steers the phase hunt.
- ``rx_nco`` adds one sample plus the correction to the phase and queues the
  symbol four after the one that made the correction.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - signal
     - bits
     - unit
     - rule
   * - sample ``s``
     - 8, signed
     - 1 LSB
     - from the FIFO
   * - ``mu``
     - 8, unsigned
     - 1/256 sample
     - top 8 of the 24-bit phase fraction; ``sym_mu`` is ``(mu + 2) >> 2``, rounded to the nearest 1/64
   * - Farrow coefficients ``c0`` to ``c3``
     - 12, signed
     - 1/2 LSB
     - twice the Catmull-Rom coefficients, so they stay integers
   * - Horner partial results ``h1``, ``h2``
     - 13, signed
     - 1/4 LSB
     - rounded, half up
   * - interpolated sample ``r``
     - 10, signed
     - 1/2 LSB
     - rounded, half up
   * - taps 0 and 1, multiplier operand
     - 10, signed
     - 1/256
     - top bits of a 19-bit register
   * - taps 2 and up, multiplier operand
     - 7, signed
     - 1/256
     - top bits of a 16-bit register
   * - products
     - 16, signed
     - 1/4096 of ``r``
     - 4 low bits dropped (floor)
   * - equalized sample ``y``
     - 10, signed
     - 1/8 level
     - sum plus 8, floor by 16, saturated in the slicer
   * - decision ``q``
     - 4, signed
     - 2 levels
     - ``floor((y + 8) / 16)`` limited to -7 to 7, so the level is ``2q``
   * - error ``e``
     - 11, signed
     - 1/8 level
     - ``y - 16 q``
   * - timing error ``z``
     - 15, signed
     - 
     - ``y[n] q[n-1] - y[n-1] q[n]``
   * - integrator (``loop_freq``)
     - 16, signed
     - 2^-22 sample per symbol
     - saturated; 200 ppm is 839
   * - correction ``v``
     - 24, signed
     - 2^-24 sample
     - saturated to just under half a sample
   * - phase
     - 24 fraction, 2 integer
     - 2^-24 sample
     - integer part is the sample advance

Interpolator
------------

With the window ``s[-1], s[0], s[1], s[2]`` and the phase measured from
``s[0]``:

.. code-block:: text

   c0 = 2 s[0]
   c1 = s[1] - s[-1]
   c2 = 2 s[-1] - 5 s[0] + 4 s[1] - s[2]
   c3 = -s[-1] + 3 s[0] - 3 s[1] + s[2]
   h1 = (c3 mu + 256 c2 + 64) >> 7
   h2 = (h1 mu + 512 c1 + 128) >> 8
   r  = (h2 mu + 512 c0 + 256) >> 9

Every shift is arithmetic. The rounding constants sit in the zero low bits of
the addend, so they cost no adder. The first two multiply-adds share one
multiplier in consecutive cycles, with the first at twice its scale
(``h1 = (2 c3 mu + 512 c2 + 128) >> 8``, the same value) so that both drop
8 bits. The coefficients are formed from three differences,
``d1 = s[1] - s[0]``, ``d0 = s[0] - s[-1]`` and ``d2 = s[2] - s[-1]``, as
``c2 = 4 d1 - d0 - d2`` and ``c3 = d2 - 3 d1``. The widths hold the extremes of every
window of full-scale samples, so nothing wraps. ``sym_index`` is the low 16
bits of ``smp_count`` of ``s[0]``, plus one when ``mu`` is 254 or 255 and so
rounds to the next sample.

After ``dsp_run`` rises the interpolator fills three samples, and the queue
starts with four symbols that each take one sample at ``mu`` = 128. The first
symbol therefore uses samples 0 to 3 and has ``s[0]`` at sample 1.

Equalizer
---------

The cursor is the newest tap and all other taps are post-cursor. Taps 0 and 1
start at 82/256 and the others at zero, which is the shape ``w (1 + D)`` that
equalizes a pulse sampled near its peak. Taps 2 and up are limited to
+/-63/256, well outside the values they take on the channels we tried, so
their registers and multipliers are narrower.

Adaptation, per symbol ``n`` and with ``adapt_enable`` set:

.. code-block:: text

   W[k] = W[k] + r[n-3-k]   when e[n-3] < -1
   W[k] = W[k] - r[n-3-k]   when e[n-3] > 1
   W[k] unchanged           when -1 <= e[n-3] <= 1

The register ``W`` counts 2^-17, so one update moves a tap by at most
1/256 of a unit tap. An error of -1, 0 or +1 (1/8 level) is the rounding
of a clean decision, and we skip it because every update moves all taps by a
whole sample. On a run of equal symbols the taps would otherwise step together,
and with 8 taps their sum swings the output past half the decision distance
before the delayed error turns.

The update uses the error three symbols old because three symbols always
take at least three cycles, which is the time from the slicer back to the
multipliers. The slicer keeps, for each of its last three errors, the sign
(``err_history``) and whether it lies within +/-1 (``err_quiet``). The
equalizer picks the pair that belongs to symbol ``n - 3`` from the number of
symbols still between itself and the slicer. The update of symbol ``n``
takes effect from symbol ``n + 1``.

``ffe_coef`` carries each register less its three lowest bits, sign-extended
to 16 bits, and zero for taps at or above ``FFE_TAPS``.

Shared multipliers
~~~~~~~~~~~~~~~~~~

Symbols reach the equalizer at least two cycles apart, because the
interpolator never issues a symbol in the cycle after another. We use the two
cycles after each symbol (the first and second slot) to form the post-cursor
sum of the next one, whose samples are then all known. Only the cursor product
waits for the new sample. The taps are grouped in pairs, the cursor with tap 1
and tap ``2i`` with tap ``2i + 1``, and each pair has one multiplier and one
update adder:

- In the symbol's own cycle the cursor multiplier forms the cursor product,
  and the adders update the odd taps.
- In the first slot the pair multipliers form the odd-tap products, the
  cursor multiplier forms the tap 1 product, and the adders update the even
  taps. The delay line has moved on by one symbol, so an odd tap and the even
  tap below it read the same line entry.
- In the second slot the pair multipliers form the even-tap products, and
  their sum with the first-slot products is registered as the post-cursor
  sum.
- The adder-tree cycle adds the cursor product, the post-cursor sum and the
  rounding constant.

Every product is still floored on its own and every update keeps the order of
the model, so the results are unchanged. With ``FFE_TAPS`` = 4, 6 and 8 the
equalizer has 2, 3 and 4 multipliers. An odd tap count leaves the top tap
without a partner, and it then multiplies in the first slot only.

Timing loop
-----------

.. list-table::
   :header-rows: 1

   * - parameter
     - value
   * - proportional gain
     - ``v = z * 2^11 + 4 I`` (2^-24 sample)
   * - integral gain
     - ``I = I + 2 z``, only while locked
   * - correction delay
     - 4 symbols, the correction of symbol ``n`` steers symbol ``n + 4``
   * - detector slope near lock
     - about 110 per sample, so the proportional loop gain is 1/75 a symbol
   * - eye check
     - 32-symbol windows; a window with at most 2 errors of 6/8 level or more is open
   * - lock
     - set by an open window, cleared after 4 closed windows in a row
   * - hunt
     - while unlocked, every fourth closed window adds 1/8 sample, clears the integrator and restarts the taps
   * - tap restart
     - taken by the equalizer at symbol 5 of the next window, so the order is fixed

The eye of the 15-level decision is only about +/-0.05 sample wide, and the
decision-directed detector gives no pull outside it. The hunt walks the
phase in eighths of a sample and gives the taps 128 symbols at each step to
converge from their start values.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle after the first multiply-add
     - unit
     - work
   * - -2 and earlier
     - ``rx_interp``
     - take the queue entry, pop 0 to 2 samples (one a cycle)
   * - -1
     - ``rx_interp``
     - Farrow coefficients
   * - 0, 1
     - ``rx_interp``
     - first and second multiply-add, on one multiplier
   * - 2
     - ``rx_interp``
     - third multiply-add
   * - 3
     - ``rx_ffe``
     - cursor product, odd-tap update
   * - 4
     - ``rx_ffe``
     - adder tree (also the first slot of the next symbol)
   * - 5
     - ``rx_slicer``
     - decision, error, symbol bits
   * - 6
     - ``rx_ted``
     - timing error
   * - 7
     - ``rx_loop_filter``
     - correction
   * - 8
     - ``rx_nco``
     - phase, queue entry of symbol ``n + 4``

The loop latency is therefore 9 cycles. A symbol may start only once its
queue entry exists, so after four symbols in a burst the interpolator waits
for the correction of the first. At the nominal spacing of three cycles this
never happens. The shared multipliers need symbols at least two cycles apart,
and the interpolator holds a symbol for one cycle when the previous one issued
in the cycle before. The stall costs no throughput, because the loop already
limits a burst to four symbols in nine cycles. With samples available in every
cycle the chain sustains 2.25 cycles a symbol (2.34 measured with the bench's
pauses, as before the stall was added), which covers the 200 ppm that the
clocks may differ.

``rx_nco`` measures the latency of one symbol at a time. A probe bit is set
on a symbol entering the first multiply-add while no probe is in flight,
travels with it, and stops the count in the cycle that writes its queue
entry. ``loop_latency`` holds the last count, and an assertion in
``rx_nco`` fails if it would exceed 10.

Unit ports
----------

The signals between the receive units, in addition to ``clk``, ``rst_n`` and
``dsp_run`` on every unit. While ``dsp_run`` is low every unit returns to its
start state.

.. list-table::
   :header-rows: 1

   * - from -> to
     - signals
   * - ``rx_nco`` -> ``rx_interp``
     - ``nco_valid``, ``nco_advance[1:0]``, ``nco_mu[7:0]``; ``nco_take`` back
   * - ``rx_nco`` <-> ``rx_interp``
     - ``probe_busy`` to the interpolator, ``probe_start`` back
   * - ``rx_interp`` -> ``rx_ffe``
     - ``itp_valid``, ``itp_sample[9:0]``, ``itp_mu[7:0]``, ``itp_index[15:0]``, ``itp_probe``; ``itp_valid`` is never high in two cycles in a row, and the data are valid only while it is high
   * - ``rx_ffe`` -> ``rx_slicer``
     - ``ffe_valid``, ``ffe_sum[14:0]``, ``ffe_mu[7:0]``, ``ffe_index[15:0]``, ``ffe_probe``; the data are valid only while ``ffe_valid`` is high
   * - ``rx_slicer`` -> ``rx_ffe``
     - ``err_history[2:0]`` (1 for a negative error) and ``err_quiet[2:0]`` (1 for an error within +/-1), bit 0 the newest
   * - ``rx_slicer`` -> ``rx_ted``
     - ``sym_valid``, ``slc_level[9:0]``, ``slc_decision[3:0]``, ``slc_bad``, ``slc_probe``
   * - ``rx_ted`` -> ``rx_loop_filter``
     - ``ted_valid``, ``ted_error[14:0]``, ``ted_bad``, ``ted_probe``
   * - ``rx_loop_filter`` -> ``rx_nco``
     - ``lf_valid``, ``lf_correction[23:0]``, ``lf_probe``
   * - ``rx_loop_filter`` -> ``rx_ffe``
     - ``restart``

Transmit mapping
----------------

``tx_pam8_map`` applies the Gray code and the precoder of the line format
and registers ``map_level`` as a 4-bit signed level. ``tx_preemph`` registers
``dac_code = 3 x[n] - ((c x[n-1]) >>> 3)``, which stays within -28 to 27.
The precoder state and the previous level are zero after reset, and
``tx_preemph`` uses ``preemph`` as it is in the cycle in which ``map_valid``
is high.

Channel model
-------------

The link is 50 m of 1 mm step-index PMMA fiber. Its modal dispersion gives
about 40 MHz of bandwidth, and with a 15 MHz red LED and a 50 MHz receiver
the link has 13 MHz at -3 dB, which is typical of such fiber at this length
(``model/dsp_channel.py``). The DAC holds each code for a full symbol with the
far end's reset pre-emphasis (``c`` = 2), taken as linear. The gain puts 7 LSB
per level on each of the two equal samples of the 1 + D point, so the largest
sample is 99 LSB.

``tests/cases/channel_pulse.hex`` holds the pulse for the testbench. After a
``//`` comment line it has 512 lines of 4 hex digits. Entry ``k`` is the
response, in 1/256 LSB and 16-bit two's complement, to one symbol of level
+1 at ``k/64`` of a symbol period after the symbol starts. The bench forms
ADC sample ``m`` at time ``t`` as

.. code-block:: text

   S = sum over n of x[n] * h[floor(64 (t - t_n) / T)],  only 0 <= index < 512
   sample = clamp(floor(S / 256 + 1/2) + floor(g + 1/2), -128, 127)

with ``t_n`` the start of symbol ``n``, ``T`` the far end's period and ``g``
Gaussian noise of standard deviation 1.0 LSB, drawn once a sample.

Results
-------

All runs use idle superframes with their scrambled zero payload, 1.0 LSB of
noise and 6 taps (``python3 model/dsp_performance.py``). The phase is the
fraction of a sample period by which symbol 0 starts before sample 0.

With no frequency offset between the far end and our front end, the link
locks from a cold start and then runs without errors for far-end phases
from 0.5 to 0.69 (``dsp_performance.py acquisition``):

.. list-table::
   :header-rows: 1

   * - phase
     - last symbol error
     - error rate after symbol 1500
   * - 0.500
     - 579
     - 0
   * - 0.562
     - 643
     - 0
   * - 0.625
     - 568
     - 0
   * - 0.688
     - 626
     - 0
   * - 0.750
     - 5439
     - 0.13
   * - 0.000 to 0.438, 0.812 to 0.938
     - no lock
     - 0.50 to 0.65

Phase 0.75 lies at the edge of this range, and there the result depends on
the noise. Over the noise seeds 0 to 3 (``--seed``) it ran without errors
after symbol 1500 in 0, 1 and 3 of the 4 runs with 4, 6 and 8 taps. Over all
16 phases and the same seeds, 16, 15 and 18 of the 64 runs did so.

With 200 ppm between the far end and the front end the link does not hold
lock. The error rate after symbol 1500, over four start phases and 16,000
symbols:

.. list-table::
   :header-rows: 1

   * - offset
     - mu 0-31
     - 32-63
     - 64-95
     - 96-127
     - 128-159
     - 160-191
     - 192-223
     - 224-255
   * - -200 ppm
     - 0.058
     - 0.442
     - 0.672
     - 0.664
     - 0.641
     - 0.579
     - 0.396
     - 0.161
   * - +200 ppm
     - 0.370
     - 0.519
     - 0.563
     - 0.621
     - 0.544
     - 0.402
     - 0.356
     - 0.300

Clean line
~~~~~~~~~~

On a clean line the far end runs on our clock with its peaks at the
samples, so each sample is 12.5 LSB per level, and there is no noise. The
levels are random, with runs of 4 to 23 equal symbols at -7 or +7 in about
one place in twenty. ``dsp_performance.py clean --symbols 40000`` runs six
such streams of 40,000 symbols for each tap count. It fails on any decision
error after symbol 4000 and on a receiver that is out of lock there.

.. list-table::
   :header-rows: 1

   * - taps
     - decision errors
     - worst error (1/8 level)
     - errors of 4 or more
     - last symbol out of lock
   * - 4
     - 0
     - 1
     - 0
     - 926
   * - 6
     - 0
     - 1
     - 0
     - 1214
   * - 8
     - 0
     - 1
     - 0
     - 798

With ``--quiet-error -1`` every error updates the taps, and the same runs
give 1, 644 and 8012 decision errors with 4, 6 and 8 taps (worst error 8,
25 and 69), so the check fails.

Limit of one sample per symbol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cause is the sampling rate, not the interpolator and not the loop. The
pulse of the channel is only 8.3 dB down at 20 MHz and 13.2 dB down at
25 MHz, and 4.7% of its energy lies above 20 MHz (``dsp_performance.py
alias``). At one sample per symbol that content folds onto the band, and how
it folds depends on the sampling phase. An interpolator shifts each folded
component by the phase of the frequency it folded to, not of its own, so
the discrete channel that the equalizer sees at ``mu`` differs from the
channel sampled at that timing. Only at ``mu`` = 0 do the samples pass
unchanged.

We ran the closed loop with the cubic replaced by a Kaiser-windowed sinc
(beta 8, floating point) of 64 and of 256 samples, at 0, +/-100 and
+/-200 ppm, with 1.0 LSB of noise (``dsp_performance.py sweep``). At 0 ppm
there are 16 runs with start phases 1/16 apart, at an offset four runs that
each sweep ``mu`` over at least one full sample. The table gives the number
of the 64 steps of ``mu`` in which the loop held lock after symbol 3000 and
the worst error against the sent level in those symbols, in 1/8 level. The
decision distance is 8.

.. list-table::
   :header-rows: 1

   * - offset
     - cubic, 6 taps
     - sinc 64, 6 taps
     - sinc 256, 6 taps
     - sinc 64, 8 taps
   * - 0 ppm
     - 21 steps, 5
     - 10 steps, 6
     - 18 steps, 44
     - 14 steps, 9
   * - +100 ppm
     - 40 steps, 18
     - 48 steps, 27
     - 39 steps, 13
     - 43 steps, 13
   * - -100 ppm
     - 22 steps, 12
     - 24 steps, 17
     - 24 steps, 24
     - 35 steps, 66
   * - +200 ppm
     - 33 steps, 13
     - 48 steps, 23
     - 40 steps, 60
     - 38 steps, 13
   * - -200 ppm
     - 19 steps, 14
     - 16 steps, 14
     - 18 steps, 14
     - 17 steps, 15

For ``mu`` between 0.2 and 0.4 the loop holds lock in 10 steps with the
64-sample sinc and 6 taps, with errors of 7 to 23, and in 3 steps with the
256-sample sinc, with errors of 28 to 44. Where the loop holds lock at an
offset, the error still exceeds the decision distance in some steps. The
ideal interpolator is no better than the cubic.

The best least-squares equalizer shows the same without the loop
(``dsp_performance.py eye``). At each ``mu`` it is fitted over 2,900
random symbols with 1.0 LSB of noise, any decision delay allowed, at the one
timing that is best over all ``mu``. Direct sampling at that timing stands
for a front end whose clock follows the far end. Worst error over all ``mu``, in 1/8 level:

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

The band-limited pulse is ``sinc(t) + sinc(t - 1)`` at the same gain
(``--pulse duobinary``), which has no content above 20 MHz. On it the sinc
comes within 2 of direct sampling at every ``mu``, while on the channel it
stays 6 above, which places the loss in the folding. The delays that give
these figures include pre-cursor taps, which the loop cannot afford, so the
receiver's own equalizer does worse.

An interpolator fitted to the channel, rather than to a delay, does better
but was not made to work at every ``mu``. For each step of ``mu`` a
16-sample filter was fitted, by least squares without noise, from the
samples to those that the channel gives at timing 0.5625 (``--interp fitted
--half 8 --timing 0.5625``). In the closed loop it holds lock in 80% to 95%
of the symbols at every offset, but the error exceeds the decision distance
in 7 to 12 steps, mostly for ``mu`` between about 0.3 and 0.55 (worst 14 to
21).
There the samples are taken at timings between 0 and 0.2, where the sampled
response at 18 MHz is 2.1 to 4.4 LSB per level against 10.9 at timing
0.5625 (``dsp_performance.py alias``). The filter then needs up to five
times the gain near the band edge, and its fit ignores the noise that this
gain raises. Fitted at timing 0.0625 instead, where the eye study gives 5.7
with 16 samples (7.8 with 8), the loop holds lock in only 3% to 23% of the
symbols (61% at -100 ppm), and errors of 8 or more remain in 5 to 18 steps,
so the loop does not settle at the timing that the fit assumes.

Fitted with 1.0 LSB of noise in the samples (``--fit-noise 1.0``), at six
timings 1/8 apart from 0.1875 to 0.8125, the filter still leaves errors of
8 or more in 5 to 23 steps at every nonzero offset. The best, timing
0.3125, holds lock in 79% to 96% of the symbols and in every step at
+/-100 and +/-200 ppm, with errors of 8 or more in 5 to 10 steps (worst 9
to 22). In each case the failing steps lie mostly where the samples fall
within about 0.2 sample after timing 0. Any fitted filter would also hold
only for the channel that it was fitted to.

A longer interpolator therefore cannot clear C1, and no Farrow interpolator
of 6 or 8 taps was built. Error-free decisions at every ``mu`` need less
content above 20 MHz ahead of the sampler, more than one sample per symbol,
a front-end clock that follows the far end, or an interpolator fitted to the
channel that the model shows to hold at every ``mu``.

The cubic kernel adds its own loss on top. For ``0 < mu < 0.5`` it has a
zero at ``-(1 - mu) / mu`` outside the unit circle, and for ``mu > 0.5`` one
inside it but close. The noise-free error of the best causal equalizer, over
every timing (``dsp_performance.py bound``):

.. list-table::
   :header-rows: 1

   * - mu
     - 0
     - 32
     - 64
     - 80
     - 96
     - 112
     - 128
     - 144
     - 160
     - 192
     - 224
   * - 6 taps, rms error in levels
     - 0.031
     - 0.036
     - 0.053
     - 0.099
     - 0.187
     - 0.229
     - 0.037
     - 0.210
     - 0.160
     - 0.059
     - 0.037
   * - 8 taps
     - 0.031
     - 0.034
     - 0.047
     - 0.091
     - 0.178
     - 0.228
     - 0.037
     - 0.154
     - 0.081
     - 0.040
     - 0.036

One or two pre-cursor taps with the cubic left 0.18 and 0.11 level rms at
``mu`` = 96 and one timing.

Reach of a linear receiver
~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing loop only chooses the timing and, through its decisions, the
taps. We therefore bounded every linear receiver by its least-squares
equalizer, the best that any adaptation can reach, fitted over 2,900 random
symbols (``dsp_performance.py reach --pulse P --taps N --noise Z``). The
look-ahead is the decision delay in symbols, counted from the symbol whose
peak lies nearest the equalizer's newest input. The present design has none,
because each symbol of look-ahead adds 3 cycles to the loop. Worst error in
1/8 level, over every ``mu`` for one receiver after the cubic at its best
common timing, and over every sampling phase for the samples themselves:

.. list-table::
   :header-rows: 1

   * - pulse, taps
     - cubic, no look-ahead
     - cubic, best look-ahead
     - samples, no look-ahead
     - samples, look-ahead up to 4
   * - raised cosine, 6
     - 12.8 (13.4)
     - 8.0 (8.6)
     - 15.7 (16.0)
     - 7.4 (7.8)
   * - raised cosine, 8
     - 13.0 (13.3)
     - 7.0 (7.1)
     - 16.1 (16.3)
     - 5.1 (6.0)
   * - channel, 6
     - 16.0 (17.1)
     - 8.2 (9.3)
     - 19.6 (20.3)
     - 5.2 (7.1)
   * - channel, 8
     - 16.6 (17.0)
     - 6.5 (7.5)
     - 19.7 (20.4)
     - 4.7 (6.4)

Figures are without noise, and with 1.0 LSB of noise in parentheses. The
best look-ahead after the cubic is 2 or 3 symbols. Without an offset the
loop may settle at any timing, yet for samples taken 4/16 to 7/16 sample
after the raised-cosine peak (4/16 to 6/16 on the channel) no timing brings
the error without look-ahead below 8.7, even without noise. The loss therefore lies in the
structure (a constant-delay equalizer with its cursor on the newest tap,
after an interpolator, at one sample per symbol) and not in the loop's
settings. An equalizer with look-ahead on the samples themselves stays
below the decision distance at every phase, but it has no interpolator, so
its timestamps could not take the interpolator's phase (run record
``runs/r23_receiver_reach.rst``).

Adaptation with look-ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bound above is a fit that no receiver makes. We ran the equalizer with
its start taps moved ``L`` taps back, so that it decides ``L`` symbols late,
with the timing held exactly on the far end's symbols at the common timing
of the bound, so that only the adaptation is judged (``dsp_performance.py
adaptation``, run record ``runs/r25_receiver_adaptation.rst``). Worst symbol
error rate over ``mu``, channel with 1.0 LSB of noise:

.. list-table::
   :header-rows: 1

   * - taps, look-ahead
     - sign-error LMS from the start taps, at 0 ppm
     - exact LMS on the sent symbols, at 0 ppm
     - exact LMS, then on its decisions, at 100 ppm
   * - 6, 2
     - 0.71 (converges for ``mu`` 0 to 64 and 240)
     - 7.2e-3
     - 0.41 (-100 ppm: 0.39)
   * - 8, 3
     - 0.79 (converges for ``mu`` 0 to 64, 224 and 240)
     - 2.2e-3
     - 0.20 (-100 ppm: 0.13)

Decision-directed adaptation opens the eye only where ``mu`` lies within
about 1/16 sample below and 1/4 above the sample, as without look-ahead, so
the closed loop with look-ahead acquires at 4 to 6 of the 16 phases of
Results (the chip's 4 taps without look-ahead: 5). Trained on the sent
symbols, which no receiver has, exact LMS still errs at mid ``mu`` often
enough to lose about one codeword in 350 with 8 taps. With the timing
following a far end 100 ppm away, the decisions lose the stream where
``mu`` passes 3/8 to 5/8 of a sample, and at 200 ppm everywhere, because the
best taps change fastest where the cubic's zero crosses the unit circle.
A timing loop cannot do better than held timing, so look-ahead does not
clear C1.

Lock point
~~~~~~~~~~

The detector works on the equalized sample, so the phase and the taps share
the work of forming 1 + D. The loop settles where the detector's mean is zero
with the taps that the equalizer has reached at that phase, and that point is
not fixed relative to the far end's symbols. A receive timestamp carries
``mu``, so it moves with the lock point.

We ran the closed loop at every far-end phase in steps of 1/64 sample, with
no frequency offset, and took ``mu`` less the phase of the far end's pulse
peak over symbols 4000 to 6000 (``dsp_performance.py lock``). The
raised-cosine pulse has a roll-off of 0.6 and 14 LSB per level at its peak
(``--pulse raised --taps 4 --noise 0``). The channel ran with 6 taps and
1.0 LSB of noise. Its lock point lies before the peak of its pulse, so only
the spread of its column matters. A phase counts as held when the loop is
locked in more than 90% of those symbols. Means in 1/64 sample:

.. list-table::
   :header-rows: 1

   * - far-end peak after our sample (1/64)
     - raised cosine, 4 taps
     - channel, 6 taps
   * - 0 to 5
     - -0.2 to 0.3
     - -6.4 to -5.0
   * - 6 to 12
     - -3.1 to -0.6
     - -11.5 to -7.3
   * - 13 to 16
     - -5.3 to -3.7
     - not held
   * - 17 to 52
     - not held
     - not held
   * - 53, 54
     - -22.6, -20.9
     - not held
   * - 55 to 57
     - -10.8 to -6.7
     - -23.7 to -20.0
   * - 58 to 63
     - -4.2 to -0.3
     - -14.0 to -5.2

The hunt and the eye check are not the cause. On the raised-cosine pulse
the first lock is within 5/64 of the peak at every held phase, and the phase
then moves away while every window stays open. Two effects move it:

- Away from ``mu`` = 0 the cubic distorts the interpolated pulse, and the
  balance of the detector and the taps shifts with it. On the raised-cosine
  pulse the error grows from zero near ``mu`` = 0 to 5.3/64 at peak 16/64
  and 10.8/64 at peak 55/64.
- Near ``mu`` = 0.5 the cubic takes almost the mean of two samples, which is
  1 + D by itself. When our samples fall shortly after the far end's peaks
  (peaks 53 and 54/64 on the raised-cosine pulse, 55 to 57/64 on the
  channel), the loop has a second stable point there, with the cursor tap
  at 0.47 to 0.55 and the first post-cursor tap at 0.01 to 0.14. The run
  below slides from the right phase toward it, loses lock once at symbol
  1823, is brought back near the peak by two hunt steps, slides again and
  then holds the second point with an open eye (``dsp_performance.py track
  --pulse raised --peak 0.828 --taps 4 --noise 0 --symbols 8000``).

.. list-table::
   :header-rows: 1

   * - symbol
     - mu less peak (1/64)
     - closed windows of 8
     - worst error
     - ``loop_freq``
     - taps 0, 1
   * - 512
     - -4.2
     - 0
     - 7
     - -702
     - 0.31, 0.29
   * - 1536
     - -14.3
     - 3
     - 8
     - -972
     - 0.38, 0.23
   * - 2048
     - -3.6
     - 1
     - 8
     - -488
     - 0.31, 0.29
   * - 3584
     - -16.1
     - 4
     - 8
     - -178
     - 0.40, 0.19
   * - 5120
     - -20.9
     - 0
     - 5
     - -260
     - 0.46, 0.11
   * - 7680
     - -22.6
     - 0
     - 5
     - 18
     - 0.48, 0.08

With 6 and 8 taps, and with 4 taps and 1.0 LSB of noise, the raised-cosine
pulse reaches the second point at some of the peaks 51 to 54/64. Receive timestamps therefore
follow the far end's phase to within 23/64 sample (9 ns) on the
raised-cosine pulse and 19/64 on the channel, where 0.4 ns is asked.

No detector tried in the model removes the second point without losing
margin on the channel, so the timing loop is unchanged (run record
``runs/r21_lock_point.rst``). A detector on the interpolated samples alone,
``(r[n] - r[n-1]) q[n]``, has a zero that the taps cannot move, yet with the
timing held its zero still moves by 1.8/64 sample over the far-end phases
0.5625 to 0.6875, where the eye stays open around it, through the cubic's
error on the channel's pulse. Its self-noise needs 60,000 to 85,000 symbols
of averaging to hold the zero to 1/256 sample (``dsp_performance.py
detector``, run record ``runs/r25_receiver_adaptation.rst``).

Verification
------------

``tests/unit/dsp/run.sh`` builds the benches with Verilator for
``FFE_TAPS`` 4, 6 and 8 and runs them against the vectors that
``model/make_dsp_vectors.py`` writes to ``tests/cases/dsp_*``. The receive
bench compares every symbol's bits, ``sym_mu`` and ``sym_index``, and
compares all taps and ``loop_freq`` at each pause of the sample stream and at
the end. Samples arrive every third cycle, at random spacing, in bursts, or
in every cycle. The cases cover hunts, sample advances of 0 and 2, a case
with adaptation off, and a run in which ``dsp_run`` falls after 700 symbols
and the same samples then start again from sample 0.

.. list-table::
   :header-rows: 1

   * - case
     - taps
     - offset
     - symbols
     - hunts
     - advances of 0 / 2
   * - ``t4_fast``
     - 4
     - +150 ppm
     - 2596
     - 11
     - 1 / 2
   * - ``t6_fast``
     - 6
     - +150 ppm
     - 2596
     - 10
     - 2 / 3
   * - ``t6_slow``
     - 6
     - -200 ppm
     - 2595
     - 20
     - 0 / 2
   * - ``t6_hold``
     - 6
     - +60 ppm, no adaptation
     - 1196
     - 9
     - 1 / 2
   * - ``t8_slow``
     - 8
     - -200 ppm
     - 2595
     - 20
     - 5 / 7

All 18 receive runs and the transmit run pass. The script also checks that a
sample with one flipped bit, an expected symbol with one flipped bit and an
expected DAC code with one flipped bit each make their bench fail. Under
Icarus the receive bench passes ``t4_fast``, ``t6_slow`` and ``t8_slow``,
each in one of the sample patterns. The tap limits are never reached by
these vectors.

The tap update on a clean line is checked in the model by
``dsp_performance.py clean`` (see Results).

Clean line
~~~~~~~~~~

On a line without noise or echo the receiver must make no decision errors
with any ``FFE_TAPS`` from 4 to 8. The bench makes this line itself
(``+line_samples``). Each sample is 12.5 times the level sent, rounded away
from zero to keep the line free of offset, and the far end's symbols peak on
the samples at the front end's own rate. The levels are random, with runs of
6 to 12 symbols at -7 or +7 started on one symbol in 16. Adaptation is on and
the taps start from their reset values.

Every decision after symbol 3000 is compared with the mean of the level at
the symbol's peak sample and the level before it. The peak sample is ``s[0]``
for ``mu`` below one half and ``s[1]`` above it. The time of each of these
symbols (``64 sym_index + sym_mu``, in 1/64 sample) must also lie within 1/64
sample of 64 times its peak sample, which is the largest error that keeps a
receive timestamp within 0.4 ns. The peak sample is found from the same
``sym_index``, so this compare holds the phase and leaves a wrong index to
the decision check. The case ``planted_line`` inverts sample 60,000 of the
4-tap case, and ``planted_time`` moves the time reference of that case by
3/64 sample. Both must fail.

Results of ``sh tests/unit/dsp/run.sh``, 120,000 samples a case, each run
taking under a second:

.. list-table::
   :header-rows: 1

   * - case
     - taps
     - decisions checked
     - wrong decisions
     - symbols timed
     - time misses
   * - ``t4_line``
     - 4
     - 116,998
     - 0
     - 116,998
     - 0
   * - ``t6_line``
     - 6
     - 116,998
     - 0
     - 116,998
     - 0
   * - ``t8_line``
     - 8
     - 116,998
     - 0
     - 116,998
     - 0
   * - ``planted_line``
     - 4
     - up to symbol 59,999
     - the planted error (expected)
     - 116,998
     - 0
   * - ``planted_time``
     - 4
     - 116,998
     - 0
     - 116,998
     - 116,998 (expected)

The quiet-error rule of Adaptation holds the taps in runs of equal symbols,
where every post-cursor tap would otherwise step the same way each symbol.

Size and timing
---------------

Pipeline registers load in every cycle and are read only in the cycle their
symbol is there, which is cheaper than a load enable for a value that lives
one cycle. The interpolator and the equalizer were measured alone with Yosys
(``read_liberty -lib`` of the slow_1p08V_125C library, ``read_slang`` of the
files in ``design.json`` with ``--top`` the unit and ``-G FFE_TAPS=N``,
``synth -booth``, ``dfflibmap`` and ``abc`` with the flow's ABC script at
8333 ps, then ``stat``). Slack is the worst setup slack at slow_1p08V_125C
in OpenROAD after ``repair_design``, with ideal wires, 0.25 ns uncertainty and
0.5 ns of input and output delay.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - cells without ``-booth``
     - flops
     - slack (ns)
   * - ``rx_interp``
     - 2159
     - 2389
     - 252
     - 1.53
   * - ``rx_ffe``, 4 taps
     - 2285
     - 2639
     - 252
     - 2.00
   * - ``rx_ffe``, 6 taps
     - 3194
     - 3622
     - 317
     - 1.49
   * - ``rx_ffe``, 8 taps
     - 4174
     - 4600
     - 382
     - 2.10

The interpolator and equalizer together take 4444 cells a port at 4 taps and
5353 at 6 taps. With one multiplier per tap and three multiply-adds they took
7549 and 9168 cells without ``-booth``. The worst paths of the equalizer start
at the slot flag, whose load gives 1.8 ns from clock to output before
buffering. The logic behind it is about 4.6 ns deep.

The quiet-error gating adds one flop (``next_quiet``), its two-way select and
one input of the update enable to ``rx_ffe``, and three flops and a compare
to ``rx_slicer``. It stays out of the timing loop, because the loop reads
only the level and the decision. The table above was not rerun with it. A
run of ``rx_ffe`` at 4 taps with the steps above, plus ``chformal -remove``
so that OpenROAD can read the netlist, gives 2375 cells, 311 flops,
35,120 um2 and 2.10 ns of slack with the gating, against 2383 cells,
310 flops, 34,757 um2 and 1.89 ns without it. The cell count moves within
the spread of ABC.

The other units, with the flow's ABC script and without ``-booth``:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - slack (ns)
   * - ``rx_slicer``
     - 247
     - 47
     - 4.82
   * - ``rx_ted``
     - 623
     - 31
     - 3.59
   * - ``rx_loop_filter``
     - 487
     - 58
     - 4.55
   * - ``rx_nco``
     - 546
     - 76
     - 3.50
   * - ``tx_pam8_map``
     - 41
     - 7
     - 6.56
   * - ``tx_preemph``
     - 136
     - 12
     - 5.31
