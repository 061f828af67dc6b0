Timing loop lock point against the far-end phase
=================================================

Bench run ``timestamp_phases`` showed port 2 (far-end peak 0.85 sample
after our samples) settling at ``mu`` 39 to 40 of 64 instead of about 54,
with receive timestamps 6 ns early and corrected codewords on a clean line.
In the model (``model/dsp_performance.py lock`` and ``track``) acquisition
locks within 5/64 of the peak, and the loop then slides toward a second
stable point near ``mu`` = 0.5, where the cubic alone forms most of 1 + D.
The Lock point section of the receive signal processing note has the
figures.

We tried two other detectors in the model (``--detector symmetric`` and
``--detector mixed`` on the same studies). The first is
``(r[n-1] q[n-2] - r[n-2] q[n] + 2) >> 2`` on the interpolated samples,
centred on symbol ``n - 1``, so the taps take no part. The second is
``(16 z + z_r + 16) >> 5``, with ``z`` the present detector and ``z_r`` the
first one before its shift. Neither has the second stable point, but each
loses margin on the channel:

.. list-table::
   :header-rows: 1

   * - detector
     - raised cosine, held, spread
     - channel, held, spread, worst error
     - sweep, mu steps held at 0, +100, -100, +200, -200 ppm
     - sweep, worst error
   * - present
     - 28, -22.6 to 0.3
     - 22, -23.7 to -5.0, 14
     - 18, 37, 26, 34, 22
     - 8, 18, 12, 12, 38
   * - interpolated samples
     - 27, -1.3 to 1.5
     - 11, 2.2 to 4.1, 8
     - 16, 18, 22, 17, 18
     - 13, 13, 22, 61, 13
   * - mixed
     - 28, -7.8 to 0.3
     - 21, -8.8 to -2.2, 7
     - 14, 32, 23, 28, 17
     - 9, 42, 50, 13, 57

On the channel the detector on interpolated samples settles about 8/64
later than the present one, where the post-cursor equalizer leaves more
error. In the acquisition study it no longer runs without errors at phases
0.5 and 0.75 (error rates 0.39 and 0.49 after symbol 1500). Its spread of
2.8/64 on the raised-cosine pulse is also still above 0.4 ns. The timing
loop is therefore unchanged.

Not run: RTL or synthesis of either detector, and a timestamp correction
from the taps. The 0.4 ns rule of the Timestamps section stays unmet and is
listed in ``signoff/pending`` with the bench run.
