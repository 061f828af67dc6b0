Line code
=========

The line code takes frame bytes from ``tx_buffer`` and turns them into
superframes of BCH codewords, and on the far side finds the superframe again,
corrects each codeword and hands the frame bytes to ``rx_buffer``. It is four
units in ``clk_core``: ``tx_framer`` and ``tx_bch_enc`` on transmit,
``rx_deframer`` and ``rx_bch_dec`` on receive, with ``gf512_mul`` as a helper
of the decoder. The bit-exact reference is ``model/line_code.py``, and
``model/make_line_vectors.py`` writes the unit vectors
``tests/cases/line_*``.

BCH code
--------

The minimal polynomials over GF(2^9) with p(x) = x^9 + x^4 + 1 are

- m1(x) = x^9 + x^4 + 1
- m3(x) = x^9 + x^6 + x^4 + x^3 + 1

and the generator is their product:

.. code-block:: text

   g(x) = x^18 + x^15 + x^12 + x^10 + x^8 + x^7 + x^6 + x^3 + 1      (0x495C9)

The code has a minimum distance of 5. ``tx_bch_enc`` divides by g(x) in an
18-bit register, three bit steps per symbol, and sends the remainder in place
of whatever the framer puts at positions 120 to 125. It accepts a symbol in
any cycle and adds one cycle.

Transmit
--------

Superframes and modes
~~~~~~~~~~~~~~~~~~~~~

The framer issues one symbol in each cycle in which ``dac_room`` is high and
it has something to send. A codeword, once begun, is always completed.

.. list-table::
   :header-rows: 1

   * - ``tx_mode``
     - framer
   * - 0
     - silent while it has not started superframes
   * - 1
     - one sync codeword on entry into mode 1, then silent until the mode leaves 1
   * - 2
     - superframes with idle fill; stays so until reset
   * - 3
     - superframes, and frames may start

If the mode changes from 1 to 2 or 3 while the wake-up codeword is being sent
(decided at position 119), that codeword becomes codeword 0 of the first
superframe. The control byte carries ``ctl_locked`` and ``ctl_up`` as they are
when byte 6 of the sync codeword is prepared.

Bytes are prepared one at a time, already scrambled, into a holding register
and shifted out three bits a symbol. The scrambler reloads at byte 7 of each
sync codeword and advances eight steps per scrambled byte. ``frm_sof`` and the
``tx_frame`` pulse come with the symbol that carries bit 0 of a frame's first
byte.

Headers and frame bytes
~~~~~~~~~~~~~~~~~~~~~~~

The end header is sent before the payload it describes, so the framer must
know at the start of a codeword whether the frame on the line ends in it.
It does not hold the payload for that. ``tx_buffer`` reports the state of its
head frame (``txb_level``, ``txb_complete``, ``txb_failed``, ``txb_next``, see
``units.rst``), and the framer decides from it and then takes the frame bytes
as they are sent.

The headers of each data codeword are fixed when position 119 of the codeword
before it is issued. By then every byte of the current payload has been taken
for several cycles, so the registered state matches what has been sent.

- Frame on the line with its end stored and at most 43 bytes left: end header
  at the offset of its last byte, with the abort bit if ``txb_failed`` is set.
  The last byte of a failed frame is the empty closing byte of
  ``tx_buffer``, so every stored byte stays part of the frame.
- Frame on the line, end not stored and fewer than 43 bytes stored: buffer
  underrun. The stored bytes are sent, and the end header names the last of
  them with the abort bit, or a fill byte at offset 2 if there is none. The
  byte at the named position is not part of the frame, so the receiver keeps
  every stored byte but the last. ``tx_underrun`` pulses, and the rest of
  the frame is taken from ``tx_buffer`` and dropped up to its ``txb_last``.
  No frame starts before that is done.
- Any other frame on the line fills the payload.
- With no frame on the line, a frame starts at offset 2 if ``txb_avail`` is
  set. If its end is stored and it has at most 43 bytes, it ends in the same
  codeword, whose end offset is then above its start offset. The decoder
  accepts that.
- Behind an end below offset 44, the next frame starts in the following slot
  if ``txb_next`` is set, so it cannot end in that codeword. A frame of fewer
  than 43 bytes therefore starts only at offset 2.

Frames start only while ``tx_mode`` is 3.

When the link drops, ``tx_buffer`` is flushed while the framer still runs
for the drain cycles of CLEAR. A frame that the framer has begun then goes on
with zero bytes up to the level last reported. It ends with abort, or as
reported if its end was already known, so the headers already sent stay true
and the framer never takes an end that no header names.

The framer keeps one frame byte in a register ahead of the byte it prepares.
It asks for a byte whenever that register is empty and the payload still
needs frame bytes, so ``txb_ready`` comes from flops alone. If the register is
still empty when a frame byte is due, no symbol is issued in that cycle. This
happens at most for a few cycles at a frame boundary, while ``tx_buffer``
reads the first word of the next frame, and the symbols waiting in the DAC
FIFO cover it.

The model's framer makes the same decisions. It takes the frames as one byte
stream that reaches the buffer in steps, one step per codeword, and the bench
delivers each step at position 60 of its codeword, well clear of the
decisions, so that the RTL must match it bit for bit whether the buffer is
full, filling at the MAC's pace or running dry.

Effect on the transmit start level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame that is still arriving goes on only while a whole payload of it is
stored at each codeword start. The start level must therefore cover 43 bytes
beyond what the line has sent, in addition to the 128 bytes that the line
overtakes over a maximum frame. About 172 bytes are needed, and the 192-byte
level leaves about 20 bytes of margin. The loop bench runs maximum frames
from a MAC at 101 Mb/s with this level and sees no underrun.

Receive
-------

Deframer
~~~~~~~~

The deframer compares the last 16 symbols with the sync word at every symbol.
The mismatch count is split into eight groups of six bits, registered with
the symbol, and summed when the next symbol arrives, so a match with up to two
bit errors is acted on at the symbol after the sync word, position 16.

- Unlocked, the first match gives lock, codeword 0 and position 16.
- Locked, each sync word is checked 6,300 symbols after the previous one,
  whether that one matched or not. A match clears the miss count, and the
  third miss in a row drops lock. A match at position 16 of any other
  codeword makes that codeword 0 and clears the miss count, because a far
  end that restarts its superframe after a relink keeps its codeword
  boundaries. Matches elsewhere are ignored.
- A symbol is passed only if lock holds both before and after it. The first
  symbol passed after lock is position 17 of the sync codeword, and after the
  third miss the last one passed is position 15. Every loss of lock therefore
  leaves a break in ``dfr_pos``, which the decoder uses to drop what it has in
  flight.

.. list-table::
   :header-rows: 1

   * - output
     - meaning
   * - ``dfr_valid``
     - one cycle per passed symbol, one cycle after ``sym_valid``
   * - ``dfr_bits``, ``dfr_mu``, ``dfr_index``
     - the symbol's ``sym_*`` values
   * - ``dfr_pos``, ``dfr_sync_cw``
     - position in the codeword (0 to 125) and whether it is codeword 0
   * - ``sync_lock``
     - lock, updated with each symbol

Decoder
~~~~~~~

For each codeword the decoder forms S1 and S3 by Horner's rule, three bits a
symbol, and when position 125 arrives it builds the locator
S1 + S1^2 x + (S3 + S1^3) x^2. A Chien search then tests 18 bit positions a
cycle and finishes all 378 in 21 cycles, keeping the count of roots (held at
3) and up to two roots as a symbol number and a lane mask. A codeword with
S1 = 0 and S3 != 0, or whose root count differs from the locator's degree, is
uncorrectable. With S1 = S3 = 0 it is clean.

The search ends before the codeword's first symbol leaves the delay line, so
an uncorrectable codeword passes with no bit changed and the frame logic
knows the verdict before the codeword's first byte. That sets the length of
the delay line, since symbols may arrive in consecutive cycles:

.. list-table::
   :header-rows: 1

   * - step
     - cycle
   * - position 125 arrives, syndromes complete
     - A
   * - locator (one GF multiply)
     - A + 1
   * - search registers loaded
     - A + 2
   * - 21 search steps
     - A + 3 to A + 23
   * - root counts and roots
     - A + 4 to A + 24
   * - verdict registered
     - A + 25
   * - earliest release of position 0 (26th arrival after A)
     - A + 26

Position 0 leaves with the 26th symbol after position 125, so the delay line
is 125 + 26 = 151 symbols (453 flops). A shorter line fails the decoder bench
in its back-to-back stretches.

After the delay line the corrected symbols are packed into bytes,
descrambled, and parsed against the corrected headers of their codeword.
While a frame is open every payload byte is passed, and the byte at the end
offset carries ``rxb_last``, with ``rxb_abort`` if the abort bit is set.
Outside a frame, bytes are dropped until the byte at a start offset, which
carries ``rxb_first``.

.. list-table::
   :header-rows: 1

   * - output
     - meaning
   * - ``rxb_valid``, ``rxb_data``, ``rxb_first``, ``rxb_last``, ``rxb_abort``
     - one frame byte a word; a word with ``rxb_abort`` ends the frame and its data byte is not part of it
   * - ``dec_hdr_valid``, ``dec_hdr[15:0]``
     - corrected headers of a data codeword, byte 0 in bits 7:0 and byte 1 in bits 15:8; not given for an uncorrectable or incomplete codeword
   * - ``remote_locked``, ``remote_up``
     - bits 0 and 1 of the control byte of the last whole sync codeword that was not uncorrectable
   * - ``cw_corrected``, ``cw_uncorrectable``
     - one-cycle pulse as the codeword's first symbol leaves; a clean codeword gives neither

The frame is ended at once, with a word that carries ``rxb_last`` and
``rxb_abort`` and a zero data byte, at the header of a data codeword that is
uncorrectable or incomplete, and at a start header that comes while a frame
is open with no end before it. After an uncorrectable or incomplete
codeword, bytes are dropped until the next start header of a good codeword.
At a start header the open frame ends before that codeword's payload, and
the frame that starts in it is kept. A sync codeword carries no frame
bytes, so an uncorrectable one only keeps the old control bits.

A break in ``dfr_pos`` marks the codeword that contains it as incomplete and
drops the decision waiting for release, the codeword being released and the
search in progress. A codeword that begins at position 0 after the break is
decoded normally. The descrambler follows positions, not verdicts, and
reloads at byte 7 of every sync codeword, including the incomplete one that
follows lock.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - latency
     - at the nominal three cycles a symbol
   * - ``sym_valid`` to ``dfr_valid``
     - 1 cycle
     - 1 cycle
   * - ``dfr_valid`` of a symbol to release from the delay line
     - 151 symbols (with the arrival of the 151st later symbol)
     - 453 cycles
   * - release of a byte's last symbol to ``rxb_valid``
     - 3 cycles
     - 3 cycles
   * - release of a codeword's position 0 to ``cw_*``
     - 1 cycle
     - 1 cycle
   * - release of position 5 (header) or 18 (control byte) to ``dec_hdr_valid`` or ``remote_*``
     - 3 cycles
     - 3 cycles
   * - framer issue to ``frm_valid``, ``frm_valid`` to ``enc_valid``
     - 1 cycle each
     - 1 cycle each

A byte thus reaches ``rxb_*`` 151 symbols and 3 cycles after the symbol
holding its last bit reaches the decoder, 456 cycles (3.80 us) at the nominal
rate. The raw headers that ``timestamp`` reads from ``dfr_*`` at positions 0
to 5 are matched by ``dec_hdr`` 151 symbols and 3 cycles after position 5.
After lock, the first sync codeword is incomplete, so ``remote_*`` first
changes with the second sync codeword, one superframe (157.5 us) later.

Verification
------------

``tests/unit/line/run.sh`` checks that the committed vectors are what the
model produces, builds each bench with Verilator, runs it, and runs it again
with each planted error, which it must report. Symbol spacing in the benches
changes between every cycle, the nominal three cycles and random gaps.

.. list-table::
   :header-rows: 1

   * - bench
     - checks
     - planted errors caught
   * - ``tb_tx_bch_enc``
     - 20 codewords against the model, noise on the parity slots
     - parity symbol, delimiter
   * - ``tb_tx_framer``
     - two wake-up bursts and a third that runs on, then 31,500 symbols of superframes with 24 frames (12 to 1,522 bytes, bad frames, frames alone in a codeword); 12 frames are stored at the start and 12 arrive at the MAC's pace, with two stalls that run the buffer dry, one with nothing left; bytes come with random waits; symbols and underrun pulses bit for bit
     - symbol, frame count, burst length
   * - ``tb_rx_deframer``
     - 60,018 symbols: lock with two errors, hits with one, misses with three and four, a sync word at another phase while locked, loss after three misses, relock at a new phase
     - lock, position, passed fields
   * - ``tb_rx_bch_dec``
     - 16,000 symbols with 0 to 3 errors a codeword, a break, a missing end header; every word, header, pulse and control change with its cycle
     - byte, end mark, header, pulse, control bits, latency
   * - ``tb_line_loop``
     - all four units: 28 frames of 64 to 1,522 bytes, five bad, four buffer underruns (one with nothing stored), one or two line errors in many codewords
     - byte, underrun count, three-error codewords

The decoder vectors contain these codewords that arrive whole and are
released. For the three-error codewords the generator draws patterns so that
flagged and miscorrected cases alternate, and the model's verdict, which the
RTL must match pulse for pulse and byte for byte, is:

.. list-table::
   :header-rows: 1

   * - errors
     - codewords
     - model verdict
   * - 0
     - 61
     - clean
   * - 1
     - 33
     - corrected
   * - 2
     - 25
     - corrected
   * - 3
     - 8
     - 5 uncorrectable, 3 miscorrected (within distance 2 of another codeword)

Over random three-error patterns the model flags about three quarters and
miscorrects the rest (375 and 125 of 500 drawn).

Size and timing
~~~~~~~~~~~~~~~

Each unit was synthesized alone with Yosys and the slow_1p08V_125C library
(cells before buffering), buffered with OpenROAD ``repair_design`` with no
placement, and timed at 8.333 ns with 1.5 ns input delay.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - worst slack (ns)
   * - ``rx_bch_dec``
     - 2,860
     - 721
     - 62,600
     - 3.5
   * - ``tx_framer``
     - 616
     - 104
     - 10,100
     - 3.0
   * - ``rx_deframer``
     - 495
     - 108
     - 9,550
     - 4.6
   * - ``tx_bch_enc``
     - 129
     - 23
     - 2,180
     - 4.6

The framer's worst path starts at ``dac_room`` and runs through the issue
logic. The decoder's delay line is most of the flops.
