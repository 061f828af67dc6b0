Punelo-PHY specification
========================

Punelo-PHY is a four-port 100 Mb/s Ethernet PHY for plastic optical fiber in
factory networks. Each port sits between one channel of a quad optical
front-end die and one RMII port of a switch. The chip is one flat level,
``punelo``, in IHP SG13G2: 76 pads around a core of about 32,000 cells and
eight 512x32 single-port SRAMs. It is signed off at 120 MHz at
slow_1p08V_125C, with hold also checked at fast_1p32V_m40C.

This document is the specification of the block. Pins, registers and the
configuration frame are in ``interface.rst``. The review of this plan is in
``design_review.rst``.

.. contents::
   :local:
   :depth: 1

Data flow
---------

Each ``phy_port`` holds one receive path and one transmit path.

Receive, line to RMII:

.. code-block:: text

   fe_rx_ddr -> rx_sample_fifo -> rx_interp -> rx_ffe -> rx_slicer -> rx_deframer
             -> rx_bch_dec -> rx_buffer -> rx_rmii
                 rx_slicer -> rx_ted -> rx_loop_filter -> rx_nco -> rx_interp

Transmit, RMII to line:

.. code-block:: text

   tx_rmii -> tx_buffer -> tx_framer -> tx_bch_enc -> tx_pam8_map -> tx_preemph
           -> tx_dac_fifo -> fe_tx_ddr

Each port also holds ``link_ctrl`` (link state, root clock-gate enables,
link-down clearing), ``energy_detect`` and ``tx_wake_burst`` (both in the
front-end clock beside the pad flops) and ``timestamp``. Shared units are ``cfg``
(configuration frames on port 0 and the register file), ``tap`` (IEEE
1149.1), ``mbist`` (march controller) and ``clk_rst`` (test clock muxes and
reset synchronizers). SRAMs, clock gates, clock muxes and synchronizers are
used only through the wrappers ``sram_512x32``, ``clock_gate``,
``clock_mux`` and ``sync_2ff``.

Every path is a valid-qualified pipeline that accepts a symbol in any cycle.
Symbols are nominally three ``clk_core`` cycles apart, but the interpolator
occasionally emits one symbol more or fewer than it takes samples, and the
clocks drift by up to 100 ppm each. No unit relies on a fixed three-cycle
cadence.

Clocks
------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - source
     - period
     - modes
     - what it clocks
   * - ``clk_core``
     - pad ``clk_core``
     - 8.333 ns (50 ns in shift and capture)
     - all
     - processing, buffers, ``cfg``, ``mbist``
   * - ``fe_e_clk``, ``fe_n_clk``
     - pads ``fe_e_clk_i``, ``fe_n_clk_i``
     - 25 ns
     - func
     - DDR flops, front-end side of the sample and DAC FIFOs, ports 0-1 (east) and 2-3 (north)
   * - ``fe_e_fwd``, ``fe_n_fwd``
     - generated on ``fe_e_clk_o``, ``fe_n_clk_o``
     - 25 ns
     - func
     - reference of the transmit pads
   * - ``rmii_clk``
     - pad ``rmii_ref_clk``
     - 20 ns
     - func
     - RMII pad flops of all ports and the RMII side of their FIFOs
   * - ``tck``
     - pad ``tck``
     - 100 ns
     - all
     - TAP

All clocks are asynchronous to each other and have a tolerance of
+/-100 ppm. Setup uncertainty is 3% of each period and hold uncertainty
50 ps. With ``test_mode`` high a ``clock_mux`` at the root of each of the
``fe_e_clk``, ``fe_n_clk`` and ``rmii_clk`` domains selects ``clk_core``, so
the test modes have ``clk_core`` and ``tck`` only. The front-end clocks reach
the DDR flops through a shallow tree with no clock gate. There is no divided
clock.

Every branch that can stop has one clock gate at its root, named
``u_root_gate_<branch>``, which the flow places beside the clock's source
buffer and builds as its own tree. Its enable is a flop ``root_enable_<branch>``
on the ungated root.

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - clocks
     - open while
   * - ``u_root_gate_core`` (each port)
     - ``clk_core``
     - receive and transmit processing, the sample FIFO's core side, timestamps, and on ports 1-3 the core side of the RMII FIFOs
     - the port is awake (ACQUIRE, UP, CLEAR)
   * - ``u_root_gate_buffer`` (each port)
     - ``clk_core``
     - ``rx_buffer`` and ``tx_buffer`` with their SRAMs, A_DOUT flops and checkers
     - the port is awake, or ``mbist_run``
   * - ``u_root_gate_fe`` (each port)
     - ``fe_e_clk`` or ``fe_n_clk``
     - the front-end side of the sample FIFO, the DAC FIFO and the timestamps
     - the port is awake, through ``u_sync_root_fe``
   * - ``u_root_gate_rmii`` (ports 1-3)
     - ``rmii_clk``
     - ``tx_rmii``, ``rx_rmii`` and the RMII side of their FIFOs
     - the port is awake, through ``u_sync_root_rmii``
   * - ``u_root_gate_mbist``
     - ``clk_core``
     - the march controller
     - from the start request until the read pipeline is empty

The front-end and RMII enables leave ``link_ctrl`` on ``clk_core`` and pass a
``sync_2ff`` beside the gate before the root enable flop. Inside each gated
branch synthesis infers finer gates.

Clock trees
~~~~~~~~~~~

Every port clock gate (``u_root_gate_*``) stands at the root of its clock,
beside the driver of the clock net, with its enable register
(``root_enable_*``) and enable synchronizer (``u_sync_root_*``). The flow
finds them by name and stops if there is none. The tree builder takes the
gates as sinks of the root tree, so after the trees are built each gate goes
back onto the root net and the buffers left without loads are removed. Each
gated branch has its own tree under its gate, and the ungated registers form
one more branch. The branches of a root are then balanced at the slow corner
by buffers ahead of the earlier ones, in three rounds.

The front-end pad registers are left out of that balancing. The receive DDR
flops, the transmit DDR flops and the selects of the transmit muxes come off
the clock net before the trees are built and get a tree of two levels:

- one ``buf_16`` an edge, amid its groups, on the net of the test clock mux,
  which stands at the clock input pad
- one ``buf_8`` for each group of a port (receive DDR flops with their fall
  inverter, transmit DDR flops with theirs)
- one ``buf_16`` for the selects of all seven transmit muxes of the edge

The clock input pad falls about 0.6 ns slower than it rises at the slow
corner, so the fall-edge receive flops of a port see the clock about 0.8 ns
after its rise-edge flops. The rise-edge flops of each group therefore get
``buf_8`` stages of their own, up to the mean arrival over all registers of
their clock and never past the fall-edge flops, which set the receive hold.
A tree buffer left with more than eight loads has them split by position
under new ``buf_8`` cells (``runs/r14_clock_tree.rst``).

The balancing works on placement estimates, and the routed wires spread the
``clk_core`` registers further (0.998 ns at slow on run r17). A stage after
the post-route repair reads the registers' arrivals on the extracted wires
of the slow corner and first takes balance buffers out of the chains ahead
of the latest registers, the nearest first, as long as none of the
registers behind a buffer then comes before the earliest register. Registers
that still lie too early then get ``buf_8`` stages of their own on their
leaf net, one for each 0.1 ns (``flow/clock_skew.tcl``). The hold stage of
all four modes follows it.

Each transmit mux stands at its pad and its transmit DDR flops beside it.
Every SRAM clock pin has a ``buf_16`` beside it, on the root of the subtree
under its gate. Tree buffers are ``buf_8`` every 300 um, which took a quarter
off the clock-network power at equal skew on the r10 placement. Limits at
sign-off are a port skew of 3% of the period (0.75 ns on the front-end clocks,
0.6 ns on ``rmii_clk``) and 150 ps of clock-pin slew at typical.

Transmit window
~~~~~~~~~~~~~~~

Each forwarded clock ``fe_*_clk_o`` leaves through the same kind of output
mux as the transmit data, with constant inputs and the front-end clock on its
select. A mux data input changes only while the other input is shown, and an
assertion in ``fe_tx_ddr`` checks it, so the paths through the data inputs to
the pads are false and the select path alone sets the pad timing. A transmit
code therefore leaves edge-aligned with its clock, while the receiver needs
it to change 1.0 to 7.5 ns after each forwarded edge (output delays -1.0 and
5.0 ns on a half period of 12.5 ns).

Each mux select comes through its own select gate, which ``test_mode``
closes. In shift and capture the pads then show the rising-edge flops for the
whole 50 ns cycle and the forwarded clock pads stay low, so the tester strobes
one value a cycle. Data and clock muxes have the same gate, so the func path
from the select buffer of an edge to the pins is the same cell for cell.

The clock is the data here, so sign-off gives no credit for the shared part
of the two paths, and every loss counts in full. From the fast-corner hold
path of ``fe0_txd[0]`` (no delay cells):

.. list-table::
   :header-rows: 1

   * - term
     - r10 sign-off
     - r11 tree stage
   * - output delay (hold)
     - 1.000 ns
     - 1.000 ns
   * - hold uncertainty
     - 0.050 ns
     - 0.050 ns
   * - pad rise against fall (cells)
     - 0.364 ns
     - 0.363 ns
   * - pad rise against fall (derates)
     - 0.163 ns
     - 0.163 ns
   * - derates on the shared path
     - 0.090 ns
     - 0.130 ns
   * - derates on the rest
     - 0.037 ns
     - 0.021 ns
   * - data path longer than clock path
     - -0.145 ns
     - -0.140 ns
   * - hold slack
     - -1.559 ns
     - -1.587 ns

The clock pad rises in 1.81 ns at fast and 10 pF, and a data pad falls in
1.45 ns, so a falling code reaches the pin 0.36 ns early whatever is done in
the core. The 16 mA pad has nearly the same split (1.81 and 1.48 ns), so the
pad type stays. We cut the rest:

- the data and clock muxes of an edge share one select buffer, and each mux
  and its ``buf_8`` pre-driver stand at the pad
- the front-end test clock mux stands at the clock input pad, which took
  0.05 ns of derates out of the shared path at fast and 0.15 ns at slow
- nothing else is placed between a mux and its pad

The r11 column is from the placed database of the tree stage, the r10 column
from extracted parasitics at sign-off. The losses at fast are no smaller than
in r10, because r10 had up to 0.9 mm of wire between a data mux and its pad,
which delayed the data by about as much as the shared derates cost. Removing
it gained 0.8 to 0.9 ns of setup at slow instead (4.92 to 5.08 ns before
delay, against about 4.0 to 4.4 ns on the r10 placement), and that is what
lets delay cells close the window.

What is left is closed by delay on the data path. A ``dlygate4sd3_1`` adds
0.24 ns at fast and 0.64 ns at slow with the derates of each check, and a
``dlygate4sd1_1`` 0.09 and 0.26 ns. A pin with hold slack h at fast (before
delay) and setup slack S at slow closes when the chain that brings h to
+0.1 ns leaves S at 0.3 ns or more, that is roughly S >= 2.7 (0.1 - h) + 0.3.
The flow takes h and S from one-corner sessions, builds the chain from long
cells and up to two short ones, and stops if a chain is not as long as
counted.

Line format
-----------

The line runs at 40 MBd with eight levels, 3 bits per symbol. The
transmitter's symbol clock is its front-end clock, so one DAC code leaves per
front-end cycle. The receiver samples once per symbol with its own front-end
clock and recovers the far end's timing with the interpolator.

Superframe
~~~~~~~~~~

A superframe is 50 codewords of 126 symbols (6,300 symbols, 157.5 us).
Codeword 0 is the sync codeword, codewords 1 to 49 carry data. A codeword is
378 bits, sent in the order bit 0 to bit 377. Symbol k of a codeword carries
bits 3k, 3k+1 and 3k+2 as ``u = b[3k] + 2*b[3k+1] + 4*b[3k+2]``. Bits 0 to
359 are the data field and bits 360 to 377 the parity.

Within a data field, byte j is bits 8j to 8j+7, least significant bit
first, which is the order of an Ethernet byte on RMII.

Sync codeword data field:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 0-47
     - sync word 0xE5_3C_96_0F_A1_7B, least significant bit first (bit 0 is bit 0 of 0x7B)
   * - 48-55
     - control byte: bit 0 receiver locked, bit 1 link up, bits 2-7 zero
   * - 56-359
     - zero, scrambled

Data codeword data field, 45 bytes:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - end header: bit 7 end present, bit 6 abort, bits 5:0 offset of the frame's last byte (2 to 44)
   * - 1
     - start header: bit 7 start present, bit 6 zero, bits 5:0 offset of the frame's first byte (2 to 44)
   * - 2-44
     - payload, scrambled: frame bytes, or idle fill 0x00 between frames

A frame is the Ethernet frame from the first destination address byte to the
last FCS byte. Preamble, SFD and inter-frame gap are not carried. A frame
fills payload bytes contiguously across codewords and skips the sync
codeword. Because the shortest frame (64 bytes) is longer than one payload
(43 bytes), a codeword holds at most one end and one start, and when it holds
both the end offset is lower than the start offset. An absent header is
0x00. Headers are not scrambled, so the deframer can read them before
decoding.

A frame whose transmit side failed (buffer underrun or overflow, MAC error)
ends with the abort bit, and none of its remaining bytes is part of the
frame. For a MAC error the frame carries every whole byte that the MAC
delivered before the error and nothing after it, and a byte cut in half is
never sent. With the abort bit, the end offset names the position after the
frame's last byte. That position is not part of the frame, and its byte can
hold any value. An abort after a byte at offset 44 names offset 2 of the
next data codeword.

The start-of-frame delimiter of a frame is the symbol that carries the first
bit of its first byte. This is the symbol that both directions timestamp.

Scrambler
~~~~~~~~~

An additive scrambler, x^15 + x^14 + 1, covers bits 56 to 359 of the sync
codeword and the payload bytes 2 to 44 of every data codeword. Headers, the
sync word, the control byte and parity are not scrambled. The register is
``s[14:0]``, loaded with 0x7FFF at bit 56 of each sync codeword. For each
scrambled bit the output is ``o = s[14] ^ s[13]``, the line bit is the data
bit XOR ``o``, and the register shifts to ``{s[13:0], o}``. The register
advances only on scrambled bits. The scrambler keeps constant payload, such
as a frame of zeros or idle fill, from removing the timing and equalizer
information on the line.

BCH code
~~~~~~~~

The code is BCH (511,493) with t = 2 over GF(2^9) with the primitive
polynomial p(x) = x^9 + x^4 + 1, shortened to (378,360). The generator is
g(x) = m1(x) * m3(x), the product of the minimal polynomials of alpha and
alpha^3, of degree 18. Data bit i (0 to 359) is the coefficient of x^(377-i),
and parity bit 360+j (j = 0 to 17) is the coefficient of x^(17-j), where the
parity is ``d(x) * x^18 mod g(x)`` (systematic). The encoder and the decoder
take one symbol (3 bits) per step.

The decoder computes S1 = r(alpha) and S3 = r(alpha^3), forms the
inversion-free locator Lambda(x) = S1 + S1^2 x + (S3 + S1^3) x^2, and
runs a Chien search over the 378 positions while a delay line holds the
codeword. It corrects up to two bit errors. A codeword with S1 = 0 and
S3 != 0, or whose locator does not have exactly as many roots among the 378
positions as its degree, is uncorrectable and passes uncorrected, flagged.
The decoder's latency is fixed at 151 symbols plus 3 cycles: the root search
must end before the first symbol of a codeword leaves, and symbols may come
in back-to-back cycles, so the delay line holds more than one codeword
(``plan/line_code.rst``).

Symbol mapping and precoding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver equalizes to the partial-response target 1 + D rather than to a
single cursor. A baud-rate receiver loses all content near 20 MHz when the
interpolator phase is near half a sample, because the cubic interpolator then
has a zero at half the sample rate. The 1 + D target has its own zero there,
so no such content is needed at any phase.

Transmit, per symbol n, from the 3 data bits ``u``:

1. Gray to level index: ``a = {u[2], u[2]^u[1], u[2]^u[1]^u[0]}`` (0 to 7).
   Adjacent indices, 7 and 0 included, differ in one bit of ``u``.
2. Precoder: ``p[n] = (a[n] - p[n-1]) mod 8``, with ``p = 0`` after reset.
3. Level: ``x[n] = 2*p[n] - 7``, one of -7, -5, ..., 7.
4. Pre-emphasis: ``dac[n] = 3*x[n] - ((c * x[n-1]) >>> 3)``, a 6-bit two's
   complement code, with ``c`` = PORT_CTRL.preemph (0 to 7, reset 2) and
   ``>>>`` an arithmetic shift. ``x[-1] = 0`` after reset.

Receive, per symbol: the equalized sample ``y[n]`` approximates
``x[n] + x[n-1]``, 15 levels from -14 to 14. The slicer decides
``q[n] = y_hat[n]`` and recovers ``a[n] = ((q[n] + 14) / 2) mod 8`` and
``u = a ^ (a >> 1)``. The mapping needs no decision feedback, so a slicer
error is one wrong symbol and, through the Gray code, one wrong bit.

Front-end pins
~~~~~~~~~~~~~~

Receive: one 8-bit two's complement sample per front-end cycle on four DDR
pads. Bits [3:0] are captured on the rising edge and bits [7:4] on the
following falling edge. Transmit: one 6-bit DAC code per front-end cycle on
three DDR pads, bits [2:0] launched on the rising edge and bits [5:3] on the
falling edge. An idle or down transmitter sends code 0.

Receive signal processing
-------------------------

The receive path has ``FFE_TAPS`` taps (4 to 8). Bit widths, gains and
rounding are fixed by the reference model (``model/``), and the RTL matches
the model bit for bit. They are listed in ``plan/receive_dsp.rst``.

- ``rx_interp``: cubic interpolator in Farrow form with the cubic
  convolution (Catmull-Rom) kernel. The coefficients c0 to c3 follow from four
  samples by additions and shifts, outside the timing loop. The output
  ``((c3*mu + c2)*mu + c1)*mu + c0`` takes three multiply-adds, one a cycle,
  on two multipliers. Symbols are at least two cycles apart.
  ``mu`` has 6 or more fractional bits.
- ``rx_ffe``: ``FFE_TAPS`` taps, the cursor on the newest tap, the others
  post-cursor. The taps are taken in pairs, with one multiplier and one
  update adder a pair, shared over the two cycles after each symbol; the
  cursor product and the post-cursor sum meet in the adder-tree cycle. The
  taps adapt by sign-error LMS with a fixed delay toward the 1 + D target.
- ``rx_slicer``: 15-level decision, error ``e = y - q``, symbol bits ``u``.
- ``rx_ted``: Mueller-Muller detector on ``y`` and ``q``.
- ``rx_loop_filter``: proportional and integral paths.
- ``rx_nco``: phase accumulator. It updates ``mu`` once a symbol and tells
  the interpolator to take zero, one or two new samples before the next
  symbol.

The receiver must acquire the link from a cold start and hold it on these
lines, and any other line is outside the specification:

- the channel of ``plan/receive_dsp.rst`` (Channel model) with its 1.0 LSB
  of noise, at every phase of the far end and at relative clock offsets up
  to 200 ppm
- a line on the port's own clock with no noise and one post-cursor echo
  ``e`` from 0 to 0.15, whose sample n is ``12.5 (x[n] + e x[n-1])``
  rounded to the nearest LSB

On the second line with ``e`` = 0 the receiver must make no decision errors
while the link is UP, with any ``FFE_TAPS`` from 4 to 8.

Known limitation. The model shows that with one sample per symbol, the
cubic interpolator and a post-cursor-only equalizer, the best equalizer still
leaves an error above the decision distance for ``mu`` between about 0.25
and 0.7 of a sample (0.5 itself excepted), whatever the channel's band limit.
The link therefore holds lock only where the far end and the front end keep
``mu`` outside that range, which at a relative clock offset of 200 ppm they do
not. The 1 + D target removes the failure at ``mu`` = 0.5 that a single-cursor
target has, but not the one on either side of it. A longer or ideal
interpolator does not remove it, because the channel's content above 20 MHz
folds at one sample per symbol, and a filter fitted to the channel still
fails in one band of ``mu``. Look-ahead in the equalizer does not remove it
either. A least-squares bound allows it with 8 taps, but an equalizer that
adapts does not reach that bound: with the timing held exactly on the far
end's symbols it converges from its start taps only within about 1/4 sample
of the samples, trained on the sent symbols it still errs on up to 2.2e-3
of the symbols at mid ``mu`` with 8 taps, and at 100 ppm it loses the stream
where ``mu`` passes the middle of the sample. So no timing detector, loop
filter or look-ahead can clear the limitation. Clearing it needs more than
one sample per symbol, a front-end clock that follows the far end, or a
receiver other than a linear equalizer and slicer, and each is a change of
the requirements. This is open; the review table lists it as C1. The figures are in ``plan/receive_dsp.rst``.

Timing loop
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - interpolator, three multiply-adds
     - 3
   * - FFE multiply
     - 1
   * - FFE adder tree
     - 1
   * - slicer and error
     - 1
   * - timing error detector
     - 1
   * - loop filter
     - 1
   * - phase accumulator to ``mu`` register
     - 1
   * - total
     - 9

The count starts in the cycle in which the cursor sample (the newest sample
in the FFE) enters the interpolator's first multiply-add, and ends in the
cycle in which the ``mu`` register holds the phase that includes that
sample's correction. The limit is 10 cycles. An assertion in ``rx_nco``
checks it, and each port measures it in hardware (LOOP_LATENCY register,
``interface.rst``) so that the testbench can read it. Because every pre-cursor
tap would add one symbol (three cycles), the FFE has none.

Transmit path
-------------

- ``tx_rmii`` (``rmii_clk``) takes frames from the MAC, strips preamble and
  SFD, and passes bytes with start and end marks into ``clk_core`` through
  an asynchronous FIFO. A frame in which ``tx_en`` falls off a byte boundary
  is marked bad. ``tx_buffer`` discards a bad frame that has not been
  released to the line yet, and ends a released one with the abort bit.
- ``tx_buffer`` stores frames in its SRAM and releases a frame to the line
  once it is complete, or once 192 bytes of it are stored and no earlier
  frame waits. On port 0 it discards a
  frame that ``cfg`` claims as a configuration request (decided by byte 14,
  long before the release).
- ``tx_framer`` builds superframes, inserts headers, scrambles and ends a
  frame with abort on a buffer underrun. It pulls a symbol only when the DAC
  FIFO has room for the pipeline behind it.
- ``tx_bch_enc`` appends the 18 parity bits, ``tx_pam8_map`` applies Gray
  coding and the precoder, ``tx_preemph`` forms the DAC code.
- ``tx_dac_fifo`` carries codes into the front-end clock, and ``fe_tx_ddr``
  drives the pads. If the FIFO runs empty in a running link, code 0 is sent
  and PORT_STATUS.dac_underrun is set.

Receive path after the slicer
-----------------------------

- ``rx_deframer`` searches the symbol stream for the sync word, accepting up
  to two bit errors in its 48 bits. The first match gives lock and the
  codeword and superframe boundaries. Each later sync codeword is expected
  exactly 6,300 symbols after the previous one. Three misses in a row drop
  lock. The deframer marks codeword starts, the codeword index and the
  symbol index within the codeword, and passes the raw headers to
  ``timestamp``.
- ``rx_bch_dec`` corrects each codeword, with a fixed latency, and
  descrambles. It counts corrected and uncorrectable codewords and extracts
  the control byte of each sync codeword.
- ``rx_buffer`` follows the headers, writes frame bytes to its SRAM and reads
  them toward the MAC. A frame in which an uncorrectable codeword falls, or
  which ends with abort, is ended early toward the MAC (the MAC sees a bad
  FCS, since RMII has no RX_ER).
- ``rx_rmii`` sends preamble, SFD and the frame on ``rmii{p}_rxd`` with
  ``rmii{p}_crs_dv`` high, then holds an inter-frame gap. It leaves its
  reset in the gap too, because a reset can cut a frame.

Buffers and start levels
~~~~~~~~~~~~~~~~~~~~~~~~

Each buffer is one 512x32 SRAM (2,048 bytes), which holds a maximum frame of
1,522 bytes. Frames are stored from a word boundary. A small descriptor
queue in flops holds the end address and status of each stored frame.

The average payload rate of the line is 40 MBd x 3 x 360/378 x 49/50 x 43/45
= 107.0 Mb/s. Inside a data codeword the payload leaves at
40 MBd x 3 x 344/378 = 109.2 Mb/s, and the sync codeword leaves a gap of
3.15 us. RMII carries 100 Mb/s. The clocks may differ by 200 ppm in the
worst direction, which changes every figure below by less than 0.5 byte.

- Transmit start level: the line must not overtake the RMII within a
  maximum frame. With no sync codeword in the frame the line takes bytes at
  up to 109.2 Mb/s, so it must start at least
  1,522 x (1 - 100/109.2) = 128 bytes ahead, plus one payload of 43 bytes
  taken at the burst rate inside a codeword (about 6 bytes more). The end
  header of a codeword precedes its payload, so the framer must know before
  each codeword whether the frame ends in it, which takes up to one payload
  (43 bytes) ahead of the line. That is about 172 bytes. We start at 192
  bytes or at the frame's end, which leaves about 20 bytes of margin. If the
  buffer still runs empty inside a frame, the frame ends with abort and
  TX_UNDERRUN counts it.
- Receive start level: RMII cannot pause inside a frame. The longest time
  without payload is the sync codeword plus the two headers of the next
  codeword, 3.15 + 0.13 = 3.28 us, or 41 bytes at 100 Mb/s. The 8 bytes of
  preamble and SFD need no stored data. So ``crs_dv`` rises once 40 bytes of
  the frame are stored or the frame has ended, which covers 33 bytes plus
  one decoded codeword of jitter. If the buffer still runs empty inside a
  frame, ``crs_dv`` falls at once and RMII_UNDERRUN counts the frame.
- Room check: when a frame starts on the line, ``rx_buffer`` checks that at
  least 384 words (1,536 bytes) are free. If not, the whole frame is dropped
  and RX_DROPPED counts it. A frame is never truncated for lack of room.
- Gap toward the MAC: 12 bytes (96 bit times) while ``rx_buffer`` holds 512
  bytes or fewer, otherwise 8 bytes (64 bit times), the minimum. A far end
  that is 200 ppm fast gains 0.3 bytes a maximum frame, and the shortened
  gap returns 4 bytes a frame, so the buffer never fills from clock offset
  alone.

The SRAM has one port. Writes have priority over reads, and each side holds
one word in a register, so a read waits at most one cycle and nothing is
lost. Both sides run at a few percent of the port's capacity.

Configuration
-------------

The host reads and writes registers with configuration frames on RMII port
0. A configuration frame has the destination address 01-80-C2-00-00-0F,
which bridges do not forward, and the EtherType 0x88B5 (IEEE local
experimental). ``cfg`` watches the bytes of port 0 from ``tx_rmii`` on their
way into ``tx_buffer``. A frame whose destination address and EtherType both
match is claimed by ``cfg`` and never reaches the line. It is executed only
if its FCS is correct. Every other frame, including one with only one of the
two matching, goes to the line. The frame layout, the response, and the
rules where requests meet are in ``interface.rst``.

Responses are built from flops, not from port 0's SRAM, and are sent toward
the MAC on port 0 between line frames, never within one. Port 0's
``tx_rmii``, ``rx_rmii``, their FIFOs into ``clk_core``, and ``cfg`` are
always clocked and are not cleared by port 0's link-down sequence, so
configuration works while every link is down and is not cut by a link
change.

Request rate at full load: a response takes 84 byte slots on RMII (64 bytes,
8 of preamble and SFD, a 12-byte gap). Under back-to-back maximum frames
from the far end, the shortened gap returns 4 bytes per frame, 8,127 frames
a second, which is 32.5 kB/s, less 2.5 kB/s for a 200 ppm clock offset.
That frees 30 kB/s, or 357 responses a second. Port 0 sustains 300 requests a
second at full load. Above that rate, ``rx_buffer`` on port 0 fills and line
frames are dropped whole and counted, never truncated.

Link control
------------

``link_ctrl`` runs the link state of its port.

.. list-table::
   :header-rows: 1

   * - state
     - running
     - leaves when
   * - DOWN
     - front-end capture, energy detect, wake-up burst; every gate of the port closed
     - energy is detected and PORT_CTRL.enable is set: ACQUIRE
   * - ACQUIRE
     - whole port; the transmitter sends superframes with idle data
     - sync lock: UP; 8 superframes without lock, or energy lost: CLEAR
   * - UP
     - whole port; frames pass in both directions
     - lock lost, energy lost or PORT_CTRL.enable cleared: CLEAR
   * - CLEAR
     - link-down sequence
     - done: DOWN

A frame from the MAC reaches the line only if it starts while the link is
UP. On ports 1 to 3 its ``tx_en`` must rise in UP, and on port 0 its first
byte must reach ``tx_buffer`` in UP. Every other frame is discarded whole,
and on port 0 ``cfg`` still reads the requests among them.

Energy detect runs in the front-end clock on the output of the receive pad
flops, one sample a cycle. It counts samples with an absolute value of at
least PORT_CTRL.ed_threshold (reset 24) in windows of 256 samples. A window
with 64 or more such samples has energy. One window with energy sets the
energy flag, and two windows in a row without energy clear it. Only the flag
crosses into ``clk_core``, through a ``sync_2ff`` in ``link_ctrl``. The flag
set and PORT_CTRL.enable leave DOWN. In ACQUIRE and UP a clear flag is
energy lost, as is any cycle in which the sample FIFO's core side is in
reset.

While DOWN with PORT_CTRL.enable set, ``tx_wake_burst`` sends one sync
codeword every 65,536 symbols as a wake-up burst and the pads send code 0
otherwise. The generator sits beside the transmit pad flops on the ungated
front-end clock. It precodes the codeword of a down port (control byte 0)
with a precoder of its own, which starts at p = 0 at the port's front-end
reset and runs on from one burst to the next. It applies PORT_CTRL.preemph
with x[-1] = 0 at the start of each burst. Its period counts from the port's
front-end reset, the first burst starts 16 symbols after that reset, and a
burst starts only at the first symbol of a period, so a disable ends a burst
and an enable inside one sends nothing until the next period.

Link-down sequence (CLEAR), in this order:

1. ``rx_rmii`` ends any frame going to the MAC by dropping ``crs_dv``,
   within 1.5 us after the end of a request that clears PORT_CTRL.enable.
   The MAC sees a bad FCS. On port 0 the frame ends with abort after the
   bytes already queued toward the MAC, because its RMII side is not
   cleared.
2. ``tx_rmii`` and ``tx_buffer`` discard the frame coming from the MAC and
   every stored frame.
3. The port's pipelines, buffer pointers and both sides of its FIFOs are
   cleared for 64 ``clk_core`` cycles. On port 0 the RMII FIFOs and ``cfg``
   are excluded, and only line frames are ended or discarded.
4. The port's clock gates close, and the state becomes DOWN. The front-end
   and RMII enables fall 16 cycles before the clear ends. Their path is two
   synchronizer stages, the root enable flop and the gate's latch, at most
   four 25 ns cycles or 12 core cycles, so those gates are closed before the
   front-end and RMII resets release. The ``clk_core`` gates close as the
   clear ends, three cycles before the core-side resets release.

Link-up starts from that cleared state. A down port's SRAMs never see
``A_MEN`` in func mode.

Timestamps
----------

Each port counts front-end cycles in a 32-bit sample index. A port's index
is 0 in the first front-end cycle after the port wakes from DOWN, and both
directions of the port count the same index. A receive
timestamp is the index of the cursor sample of the delimiter symbol plus the
interpolator's ``mu``, rounded to the nearest 1/64 of a sample (0.39 ns). A
``mu`` that rounds up to a whole sample moves the index on by one. A transmit timestamp is
the index at which the delimiter's DAC code leaves ``tx_dac_fifo``. Every
delimiter is timestamped, but only PTP event frames are queued: EtherType
0x88F7 at bytes 12-13 and a messageType (low nibble of byte 14) of 0 to 3.
Each entry holds the timestamp, the messageType and the sequenceId (bytes 44
and 45). Each direction has a four-entry FIFO. When it is full, the new entry
is dropped and a sticky overflow bit is set, so the oldest entries are
always kept. A receive timestamp is queued only if the corrected header of
its codeword equals the raw header it was taken from.

The fixed delays between the pads and the timestamp points are read-only
registers (RX_PATH_DELAY, TX_PATH_DELAY). With them, the receive and
transmit timestamps of a port must give the delimiters' times at the pins on
one time scale to 0.4 ns, at every phase of the far end.

On the clean line the loop settles 1/256 to 5/256 sample before the
sample, so with the rounded ``mu`` every receive timestamp there lies within
1/64 sample (0.39 ns) of the sample with 4, 6 and 8 taps. On the fiber the
lock point of the timing loop, and with it the receive timestamp, moves with
the far end's phase by up to 23/64 of a sample in the model (Receive signal
processing, Lock point). A detector on the interpolated samples alone, which
the taps cannot move, still moves by 1.8/64 over the phases that lock,
through the cubic's error on the channel's pulse. This misses the rule above.

Resets
------

``rst_n`` asserts asynchronously everywhere and is released through a
two-flop reset synchronizer in each of the five domains (``clk_core``,
``fe_e_clk``, ``fe_n_clk``, ``rmii_clk``, ``tck``). With ``test_mode`` high
the synchronizers are bypassed so that scan controls every reset, and the TAP
is held in reset while ``test_mode`` is low.

``cfg`` also makes self-clearing soft resets. Each is a pulse of exactly 64
``clk_core`` cycles. The write's response leaves RMII port 0 before the pulse
starts, so a reset written through port 0 never locks the host out.

Only ``rst_n`` is asynchronous. A soft reset and the link-down sequence are
levels of ``clk_core`` flops, which each front-end and RMII synchronizer takes
through its two stages, so a domain enters and leaves them at its own clock
edges. The pad flops of ``fe_tx_ddr`` and ``rx_rmii`` are reset
asynchronously by ``rst_n`` alone and take the port's reset as a synchronous
clear, so the pads change only at their own clock edges and a DAC code is
cleared whole. A soft reset reaches a front-end or RMII domain only while
that domain's clock runs: the minimum lengths below are given for the clocks
of the Clocks section, and a domain whose clock is stopped through a whole
pulse leaves it without having been reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
     - release order of each crossing
     - what the other side sees
   * - ``rst_n``
     - everything
     - 200 ns (two ``tck`` cycles)
     - each domain two of its own cycles after ``rst_n`` rises
     - nothing; all in reset
   * - fe_e, fe_n
     - the domain's flops and the ``clk_core`` side of its ports' sample and DAC FIFOs
     - 64 ``clk_core`` cycles
     - ``clk_core`` side at the end of the pulse, front-end side two of its cycles later
     - energy detect reads energy lost while the port's sample FIFO is in reset, so its link drops at once and relinks; pads send code 0
   * - rmii
     - the domain's flops and the ``clk_core`` side of every RMII FIFO
     - 64 ``clk_core`` cycles
     - ``clk_core`` side first, RMII side two ``rmii_clk`` cycles later
     - frames toward the MAC end, and ``rx_buffer`` drops the rest of a frame cut that way; on ports 1 to 3 a frame whose first bytes were already in the RMII FIFO but not yet at the pins is dropped whole; frames from the MAC are ignored; ``cfg`` sees no request
   * - port p
     - the port's ``clk_core`` and front-end logic and both sides of its FIFOs (port 0: not its RMII FIFOs)
     - 64 ``clk_core`` cycles
     - as above for each FIFO
     - link goes to DOWN; PORT_STATUS.in_reset reads 1

A port's front-end reset clears its pad flops, energy detect, wake-up burst
generator, sample index and timestamp FIFOs, and the front-end side of its
sample and DAC FIFOs. It is asserted by ``rst_n``, by a soft reset of the
port's front-end domain or of the port, and through step 3 of every
link-down sequence.

No interface accepts a transfer while the logic behind it is in reset:
``tx_rmii`` ignores ``tx_en``, ``rx_rmii`` holds ``crs_dv`` low, and the DAC
pads send code 0. After a reset ``tx_rmii`` takes a frame only once it has
seen ``tx_en`` low, during the reset or after it, so the tail of a frame that
ran through the reset never reaches the line. A request that is pending in
``cfg`` when a reset that does not cover ``cfg`` starts is completed. The bench tests each reset at
its minimum length, alone and together, in mid-traffic, from a random start,
and with an access in the first cycle after it ends.

Power
-----

Standard-cell power is total power less macro and pad power. With every
link down it must be at most 15% of full load (all four ports at line rate in
both directions), and with port 0 alone at line rate at most 38%.

- The root gates of the Clocks section stop every branch of a down port, so
  in ``idle`` the ``clk_core`` network runs only from the pad to the root
  gates and through the always-on subtree.
- Finer gates are inferred by synthesis on every group of at least three
  flops that share an enable. Registers that hold state load only when they
  change, so that synthesis finds their enables. FIFO pointers load only on
  a transfer, and the link timer holds in UP and DOWN.
- While ``mbist_run`` is set, every gate that feeds an SRAM, its A_DOUT flops
  or its checker is forced open (``u_root_gate_buffer``).
- At least 90% of flops are behind a clock gate, counted on the final
  netlist by ``tests/power/gated_share.sh``.

Always-on set
~~~~~~~~~~~~~

These flops are on ungated roots and run in ``idle``. The counts are from
the synthesized netlist of the root-gate change (``make synth``, 16,777 flops
in all), found by tracing each flop's clock back to a root gate or to its
source. The always-on ``clk_core`` subtree (``link_ctrl``, the root enable
flops and the energy synchronizers) is placed beside the root gates. The
rows follow the set file of ``tests/power/idle_activity.sh``. The port-level
copies of ``cfg`` registers (``soft_reset``, ``ts_rx_pop``, ``ts_tx_pop`` and
``u_tx_dac_fifo.tx_running``) count under ``cfg``, ``energy_fe`` and both
stages of ``u_sync_energy`` under energy detect, and port 0's
``mbist_run_port`` under the root enables.

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - flops
   * - ``cfg`` and its register outputs
     - ``clk_core``
     - 949
   * - port 0 RMII side and its crossings
     - ``rmii_clk``, ``clk_core``
     - 225
   * - ``link_ctrl`` state, four ports
     - ``clk_core``
     - 112
   * - root enable flops and their synchronizers
     - all
     - 37
   * - reset synchronizers and soft-reset holds
     - all
     - 61
   * - energy detect and its synchronizers, four ports
     - front-end
     - 76
   * - receive DDR capture, four ports
     - front-end
     - 64
   * - wake-up burst generators and DDR launch, four ports
     - front-end
     - 152
   * - TAP (held in reset while ``test_mode`` is low)
     - ``tck``
     - 76
   * - total
     -
     - 1,752

The burst path of a port is its ``tx_wake_burst`` (32 flops) and the six
DDR launch flops. Its symbol counter runs on every front-end cycle, and it
sends codes for 126 of every 65,536 symbols, a duty of 0.19%. Everything
else of a down port, 15,031 flops over the four ports, ``mbist`` and ports
1-3's RMII sides, is behind a closed root gate in ``idle``. Over the idle
window on the final netlist of run r14, 756 flops of the set toggle and no
flop or latch outside it does (``runs/r11_idle_activity.rst``,
``runs/r14_routed.rst``).

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk_core``
   * - func
     - 0
     - 0
     - 8.333 ns
   * - shift
     - 1
     - 1
     - 50 ns
   * - capture
     - 1
     - 0
     - 50 ns
   * - mbist
     - 1
     - 0
     - 8.333 ns

With ``test_mode`` high the RMII pads carry scan: ``scan_in[2p+i]`` on
``rmii{p}_txd[i]``, ``scan_out[2p+i]`` on ``rmii{p}_rxd[i]`` and ``scan_en``
on ``rmii3_tx_en``. The pad muxes are in the RTL. Eight chains of equal
length (within one flop) cover every flop but the TAP's. Lockup latches go
where a chain crosses between clock domains, and no chain ends on a
synchronizer's first stage.

Chains are stitched after global placement, before the trees exist, so a
clock-tree branch is the net at a flop's clock pin at that point: the output
of a clock gate, a front-end clock inverter, a test clock mux or a clock pad.
The rules that the stitched chains must meet:

- A lockup latch (``sg13g2_dllrq_1``, open while its clock is low, clocked
  by the launching flop's branch) sits between two consecutive flops of a
  chain exactly when their clock domains (``clk_core``, the RMII clock or a
  front-end clock) differ and both take the rising edge. A step into or out
  of a falling-edge branch needs none. Inside a domain the branches hang in
  one balanced tree, and a step between them is closed by the shift-mode
  hold repair.
- A front-end domain lies whole in one chain, with a ``clk_core`` flop on
  either side of it. Each chain starts on an RMII flop.
- The first stage of a synchronizer is followed by a flop of its own branch,
  so it never drives a lockup latch, another branch or a scan output.
- The chains agree within one flop both in flops and in shift cycles. A
  falling-edge branch takes its bit in the same cycle as the rising-edge flop
  before it, so a chain that holds one shifts one cycle fewer than it has
  flops.

The order follows placement. The scan flops are cut into eight regions of
equal count, each region goes to the chain with the nearest scan input pad,
and the chain walks its region from an RMII flop near that pad, always to the
nearest flop, one branch at a time within tiles of 200 um.

The TAP has the instructions BYPASS, IDCODE, MBIST_CTRL and MBIST_STATUS.
MBIST_CTRL starts a March C- test on all eight SRAMs at once through their
BIST ports, at ``clk_core`` speed. Each SRAM has its own checker with a
sticky fail bit next to its A_DOUT flops.

RTL freeze
----------

The RTL was frozen at commit 56b1b18. From there on, an RTL change needs a
reason from a report, a review or a failing test, and its commit message
gives that reason. Changes since the freeze:

- ``mbist`` clears its march registers while no test runs. Synthesis had
  gated their clock with an enable that test mode holds at 0 in func mode,
  which left 26 endpoints unconstrained in the placement timing report.
- Root clock gates, energy detect in the front-end clock and the wake-up
  burst generator at the pads. Idle standard-cell power was 20.4% of full
  load and one_port 39.6% in run r10, and 15.9 mW of the 22.1 mW idle in
  run r09 was the ``clk_core`` network up to the port gates (review
  findings F2, F3, F6 and F7, ``runs/r11_root_gates.rst``).
- The byte-lane writes of ``rx_buffer`` and ``tx_buffer`` and the per-port
  writes of PORT_CTRL in ``cfg`` loop over the lanes with a constant select.
  Yosys wrote the variable part-selects as negative-position selects, which
  Verilator 5.046 simulates wrongly, so the mutants check failed with no
  mutant on. The function is unchanged, and synthesis keeps the per-lane
  enables (72,769 logic cells against 72,951 with variable selects).
- An assertion in ``fe_tx_ddr`` checks that each DDR mux input holds while
  it is shown, which the false path through the mux data inputs rests on.
- ``test_mode`` holds the selects of the transmit DDR muxes low. In run
  r14 the tester strobe in shift and capture fell 0.2 ns after the pads
  switched to the rising-edge flops, and the falling-edge flops' paths failed
  by 2.120 ns at slow (review table, D8).

- ``rx_deframer`` takes a sync word on a codeword boundary while locked as
  the start of a new superframe. A far end that restarted its superframe
  after a relink had its sync codeword parsed as data, which cut a frame
  toward the MAC (review table, D5).
- Soft resets and the link-down sequence enter the front-end and RMII
  domains at their own clock edges, and the pad flops of ``fe_tx_ddr`` and
  ``rx_rmii`` take them as a synchronous clear, with ``rst_n`` alone as their
  asynchronous reset. Before, the pads changed at ``clk_core`` edges between
  their own edges and a DAC code could be torn. The RMII root gates of ports
  1 to 3 and ``rx_rmii``'s link-down synchronizer are cleared by ``rst_n``
  alone, so the clear is clocked in (review table, G1 and G4).
- ``rx_buffer`` drops the rest of a frame toward the MAC that an RMII reset
  cut on ports 1 to 3, whose tail reached the MAC as a frame of its own.
- The equalizer skips the tap update on an error within one LSB. With 8
  taps on a clean line the taps stepped together through runs of equal
  symbols and decisions failed.

The bench passed 9 of its 12 runs on the frozen RTL. The three runs with a
far-end clock offset fail for the receiver limitation described above and
stand in ``signoff/pending``. It now passes 8. ``test=resets`` fails as well,
because the bench's hold of the front-end clock now starts in the clock's
high phase at the sign-off seed, which steps the sampling phase by half a
sample into the same limitation (``runs/r11_root_gates.rst``). The variant
``+rmii_reset_in_frame`` is part of ``test=resets`` now, and
``test=link_pull`` runs with one frame on ports 0 and 1.

The port models take every change of ``fe{p}_txd``, ``rmii{p}_rxd`` and
``rmii{p}_crs_dv`` only in the time step of an edge of its own clock, or at
the fall of ``rst_n``, and every DAC code only whole. The second part of
``test=link_pull`` starts again from ``rst_n`` and puts an RMII reset inside
frames toward the MACs of ports 1 to 3, a port reset under frames both ways on
port 1, and a link-down sequence under MAC frames on ports 0 and 3. Between
the first two, an RMII reset is written through port 0 as a far-end frame
reaches its receive buffer. ``cfg`` holds that frame through the response and
the pulse, and it must then reach the MAC whole. The next frame must follow
whole, RMII_UNDERRUN must not count, and a read sent after the pulse must be
answered while the far end is silent. The first part of
``test=timestamps`` runs every far end at 0 ppm with a raised-cosine
pulse (roll-off 0.6, ``+phase_pulse``) peaking 0.05, 0.12, 0.85 and 0.95
sample after the samples of ports 0 to 3, and holds each receive timestamp
to 0.4 ns of the port's transmit time scale; its second part is the offset
run above.

Unit notes
----------

.. toctree::
   :maxdepth: 1

   plan/units
   plan/receive_dsp
   plan/line_code
   plan/floorplan
