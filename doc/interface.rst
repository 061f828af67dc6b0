Punelo-PHY interface
====================

This note gives every pin and register of ``punelo_top`` and the
configuration frame, fully enough to verify the chip from. Line format,
resets and link states are in ``plan.rst``.

Pins
----

Top ports are the outside pins of the pads. Port p is 0 to 3.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``fe{p}_rxd[3:0]``
     - in
     - ``fe_e_clk_i`` (p = 0, 1), ``fe_n_clk_i`` (p = 2, 3), both edges
     - receive sample, bits [3:0] at the rising edge, [7:4] at the falling edge
   * - ``fe{p}_txd[2:0]``
     - out
     - ``fe_e_clk_o``, ``fe_n_clk_o``, both edges
     - DAC code, bits [2:0] after the rising edge, [5:3] after the falling edge
   * - ``fe_e_clk_i``, ``fe_n_clk_i``
     - in
     -
     - 40 MHz front-end clocks
   * - ``fe_e_clk_o``, ``fe_n_clk_o``
     - out
     -
     - forwarded front-end clocks, edge-aligned with the transmit data
   * - ``rmii{p}_txd[1:0]``
     - in
     - ``rmii_ref_clk``
     - RMII transmit data from the MAC; ``scan_in[2p+1:2p]`` in test mode
   * - ``rmii{p}_tx_en``
     - in
     - ``rmii_ref_clk``
     - RMII transmit enable from the MAC; on port 3 ``scan_en`` in test mode
   * - ``rmii{p}_rxd[1:0]``
     - out
     - ``rmii_ref_clk``
     - RMII receive data toward the MAC; ``scan_out[2p+1:2p]`` in test mode
   * - ``rmii{p}_crs_dv``
     - out
     - ``rmii_ref_clk``
     - RMII carrier sense and data valid; low in test mode
   * - ``clk_core``
     - in
     -
     - 120 MHz core clock; scan clock in shift and capture
   * - ``rmii_ref_clk``
     - in
     -
     - 50 MHz RMII reference
   * - ``rst_n``
     - in
     -
     - asynchronous reset, active low
   * - ``tck``, ``tms``, ``tdi``
     - in
     - ``tck``
     - IEEE 1149.1 test access port
   * - ``tdo``
     - out
     - ``tck`` falling edge
     - IEEE 1149.1 test data out
   * - ``test_mode``
     - in
     -
     - 0 in func mode, 1 in shift, capture and mbist

Input timing at the front-end pins is 1.0 ns minimum and 5.5 ns maximum
after each edge; output timing is -1.0 ns to 5.0 ns against the forwarded
clock. RMII inputs arrive 2 ns to 10 ns after ``rmii_ref_clk`` rises. The MAC
has an external budget of 8 ns before the next rising edge, so an RMII output
must be valid 12 ns after the rising edge of ``rmii_ref_clk`` that launched
it, and must not change before that edge. In test mode the RMII pins carry
the scan chains (``plan.rst``, Test), and ``rmii{p}_crs_dv`` is held low.

The pad of every pin, with its position, is listed in ``pinout.rst``.

Core supply enters through one VDD and one VSS pad per edge. The pad ring
has IOVDD pads on the east and west edges and IOVSS pads on the north and
south edges.

RMII
----

Transmit (MAC to PHY): the MAC raises ``tx_en`` with the preamble. ``tx_rmii``
waits for the SFD (0xD5) and takes every byte after it, least significant
dibit first, until ``tx_en`` falls. A frame shorter than 64 bytes is
discarded. One in which ``tx_en`` falls between the two halves of a byte is
discarded if it has not been released to the line yet, and otherwise ends on
the line with the abort bit after its last whole byte (``plan.rst``, Line
format). A frame is released once 192 of its bytes are stored and no earlier
frame waits in ``tx_buffer``, so a frame cut after its 192nd byte may be
discarded or end with abort.

Receive (PHY to MAC): ``crs_dv`` rises with seven preamble bytes (0x55) and
the SFD, then the frame, least significant dibit first, and falls after its
last byte. Carrier and data valid are one signal, since the PHY starts a
frame only when its data is ready. The gap is at least 8 bytes (``plan.rst``).

Configuration frame
-------------------

Request (host to PHY, on ``rmii0_txd``):

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0-5
     - destination address 01-80-C2-00-00-0F
   * - 6-11
     - source address of the host (any)
   * - 12-13
     - EtherType 0x88B5
   * - 14
     - opcode: 0x01 read, 0x02 write
   * - 15
     - tag, echoed in the response
   * - 16-17
     - register address, most significant byte first
   * - 18-21
     - write data, most significant byte first (ignored for a read)
   * - 22-59
     - padding (any)
   * - 60-63
     - FCS over bytes 0-59

A longer frame is accepted; its bytes beyond 21 are ignored but covered by
the FCS. A request is executed only if its FCS is correct. A claimed frame
with a bad FCS is counted in CFG_STATS and gets no response. A claimed frame
shorter than 64 bytes counts as one with a bad FCS.

Response (PHY to host, on ``rmii0_rxd``), 64 bytes:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0-5
     - the request's source address
   * - 6-11
     - 02-00-00-00-00-01
   * - 12-13
     - 0x88B5
   * - 14
     - opcode with bit 7 set (0x81, 0x82)
   * - 15
     - tag
   * - 16-17
     - register address
   * - 18-21
     - read data; for a write, the register's value after the write
   * - 22
     - status: 0 done, 1 unknown address (data 0, nothing written), 2 unknown opcode (data 0, nothing written, and it takes precedence over 1)
   * - 23-59
     - zero
   * - 60-63
     - FCS

``cfg`` handles one request at a time. A request that arrives complete while
the previous response has not left, or before a soft reset written by the
previous request has ended, is dropped and counted in CFG_STATS. The host
waits for each response before it sends the next request.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a response and a line frame both ready toward RMII port 0
     - the response goes first, but only at a frame boundary: a line frame that has started is never interrupted
   * - write and read of one SRAM in one cycle
     - the write is done; the read is done in the next cycle; neither side loses a word
   * - host write and hardware update of one register in one cycle
     - a sticky bit that hardware sets stays set (set wins over write-1-to-clear); a counter takes the increment and ignores the write (counters are read-only)
   * - timestamp FIFO full when a new entry comes
     - the new entry is dropped, the oldest are kept, the overflow bit is set
   * - timestamp FIFO read (pop) and written in one cycle
     - both take effect; a push onto a full FIFO that is popped in the same cycle is accepted (the pop takes effect one cycle after the read of the info register)
   * - timestamp FIFO read when empty
     - valid bit 0, data 0, nothing changes
   * - soft reset written while another request is pending
     - impossible: one request at a time; the reset pulse starts after the response has left
   * - a reset that does not cover ``cfg`` starts while a request is pending
     - the request completes and its response is sent; a write to a port register in reset is done, and its effect is cleared if the reset clears that register
   * - a request arrives while port 0's link goes down
     - the request and its response are unaffected (port 0's RMII FIFOs and ``cfg`` are not cleared)
   * - two soft-reset bits in one write
     - all named resets pulse together

Register map
------------

Addresses are 16-bit register numbers, and every register is 32 bits. RW
registers read back what was written to their fields, and other bits read 0.
W1C bits clear when written with 1. An address not listed reads 0 with
status 1. Counters are 16 bits, wrap, and are cleared only by ``rst_n``.
A soft reset or a link-down clears no register of ``cfg`` (control, sticky
bits, counters). A link-down and every other front-end reset of the port
(``plan.rst``, Resets) empty both timestamp FIFOs.

Global registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - CHIP_ID
     - RO
     - 0x504E4C01
     - fixed
   * - 0x0001
     - SCRATCH
     - RW
     - 0
     - free for the host
   * - 0x0002
     - SOFT_RESET
     - WO
     - 0
     - bit 0 fe_e, bit 1 fe_n, bit 2 rmii, bits 4-7 port 0-3; each a 64-cycle pulse; reads 0
   * - 0x0003
     - CHIP_STATUS
     - RO
     -
     - bits 3:0 link up of ports 0-3; bits 7:4 port in reset; bit 8 fe_e, bit 9 fe_n, bit 10 rmii soft reset in progress
   * - 0x0004
     - CFG_STATS
     - RO
     - 0
     - bits 15:0 requests answered, whatever their status, including the request that reads it; bits 23:16 bad FCS; bits 31:24 dropped while busy

Port registers, at 0x0100 * (p + 1) plus:

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x00
     - PORT_CTRL
     - RW
     - 0x00180221
     - bit 0 enable; bit 5 adapt (LMS on); bits 10:8 preemph ``c``; bits 23:16 ed_threshold. Energy detect and the wake-up burst read ed_threshold and preemph in the front-end clock without a synchronizer, so a write during a window or a burst can count one sample, or shape one code, with a mix of old and new bits.
   * - 0x01
     - PORT_STATUS
     - RO, W1C
     - 0
     - bits 1:0 state (0 DOWN, 1 ACQUIRE, 2 UP, 3 CLEAR); bit 2 energy (set by one window with energy, cleared by two in a row without, and read as 0 while the sample FIFO's core side is in reset); bit 3 sync lock; bit 4 remote receiver locked; bit 5 in reset; sticky W1C: bit 8 sample FIFO overflow, bit 9 DAC FIFO underrun, bit 10 receive frame dropped, bit 11 RMII underrun, bit 12 transmit underrun or transmit buffer overflow, bit 13 receive timestamp overflow, bit 14 transmit timestamp overflow
   * - 0x02
     - RX_FRAMES
     - RO
     - 0
     - frames written to ``rx_buffer``
   * - 0x03
     - RX_DROPPED
     - RO
     - 0
     - frames dropped whole for lack of room
   * - 0x04
     - TX_FRAMES
     - RO
     - 0
     - frames started on the line
   * - 0x05
     - CW_CORRECTED
     - RO
     - 0
     - codewords with one or two corrected bits
   * - 0x06
     - CW_UNCORRECTABLE
     - RO
     - 0
     - codewords flagged uncorrectable
   * - 0x07
     - LOOP_LATENCY
     - RO
     - 0
     - cycles from cursor sample to updated ``mu``, measured on the last symbol
   * - 0x08
     - RX_PATH_DELAY
     - RO
     - constant
     - receive pad to timestamp point, in 1/64 sample
   * - 0x09
     - TX_PATH_DELAY
     - RO
     - constant
     - timestamp point to transmit pad, in 1/64 sample
   * - 0x0A
     - TS_RX_INDEX
     - RO
     - 0
     - sample index of the oldest receive entry
   * - 0x0B
     - TS_RX_INFO
     - RO, pops
     - 0
     - bit 31 valid; bits 27:24 messageType; bits 21:16 ``mu``; bits 15:0 sequenceId; a read with valid 1 pops the entry
   * - 0x0C
     - TS_TX_INDEX
     - RO
     - 0
     - sample index of the oldest transmit entry
   * - 0x0D
     - TS_TX_INFO
     - RO, pops
     - 0
     - as TS_RX_INFO, ``mu`` 0
   * - 0x0E
     - TX_UNDERRUN
     - RO
     - 0
     - frames ended with abort on the line
   * - 0x0F
     - RMII_UNDERRUN
     - RO
     - 0
     - frames cut toward the MAC
   * - 0x10 + k
     - FFE_COEF k
     - RO
     - model
     - tap k (k = 0 is the cursor), sign-extended, as it stood one cycle before the read; 0 for k >= FFE_TAPS, k < 8
   * - 0x18
     - LOOP_FREQ
     - RO
     - 0
     - loop filter integrator, sign-extended

A port register is read as the index register first and the info register
second, since reading the info register pops the entry.

Test access port
----------------

The TAP follows IEEE 1149.1 and works only with ``test_mode`` high. Its
instruction register has 4 bits and loads IDCODE on reset (Test-Logic-Reset).

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, 0x1000_1001 (version 1, part 0x0001, least significant bit 1)
   * - MBIST_CTRL
     - 1000
     - 1 bit: 1 starts the march test on all eight SRAMs, 0 stops it and returns the SRAM ports to the logic
   * - MBIST_STATUS
     - 1001
     - 9 bits, read only: bit 0 done, bits 8:1 fail of SRAMs 0 to 7 (SRAM 2p is port p's receive buffer, 2p+1 its transmit buffer)
   * - BYPASS
     - 1111 and every other code
     - 1 bit

The march test is March C- with the backgrounds 0x0000_0000 and
0xFFFF_FFFF, 10 operations a word, 5,120 ``clk_core`` cycles for one pass.
A fail bit is sticky until the next start. The controller runs only with
``test_mode`` high and ``clk_core`` at 8.333 ns (mbist mode).
