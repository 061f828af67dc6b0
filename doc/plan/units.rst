Unit boundaries
===============

The signals between the units of a ``phy_port``. Each stream is
valid-qualified: a word moves in a cycle with ``valid`` high (and ``ready``
high where the stream has one). All are in ``clk_core`` unless marked.
Names are the wires of ``phy_port``.

Receive
-------

.. list-table::
   :header-rows: 1

   * - from -> to
     - signals
     - meaning
   * - ``fe_rx_ddr`` -> ``rx_sample_fifo``, ``energy_detect`` (front-end clock)
     - ``fe_sample[7:0]``
     - one sample every front-end cycle; the FIFO writes it every cycle that its root gate is open
   * - ``energy_detect`` -> ``link_ctrl`` (front-end clock)
     - ``energy_fe``
     - level, set by a window with energy and cleared by two without; synchronized in ``link_ctrl``
   * - ``rx_sample_fifo`` -> ``rx_interp``
     - ``smp_valid``, ``smp_data[7:0]``, ``smp_count[31:0]``, ``smp_pop``
     - ``smp_valid`` is FIFO not empty; ``smp_pop`` takes the head; ``smp_count`` is the index of the head sample, which is the front-end cycle in which it was written, counted from the release of the port's front-end reset while the front-end root gate is open. ``rx_interp`` drives ``smp_pop`` while ``dsp_run`` is high; otherwise every sample is popped and dropped.
   * - ``rx_slicer`` -> ``rx_deframer``
     - ``sym_valid``, ``sym_bits[2:0]``, ``sym_mu[5:0]``, ``sym_index[15:0]``
     - one decided symbol; ``sym_index`` is the low 16 bits of the count of samples popped by ``rx_interp`` at its cursor sample, ``sym_mu`` the interpolator phase rounded to the nearest 1/64 sample, a phase that rounds up to a whole sample counting in ``sym_index``
   * - ``rx_deframer`` -> ``rx_bch_dec``, ``timestamp``
     - ``dfr_valid``, ``dfr_bits[2:0]``, ``dfr_mu[5:0]``, ``dfr_index[15:0]``, ``dfr_pos[6:0]``, ``dfr_sync_cw``
     - symbols with lock, their position in the codeword (0 to 125) and whether the codeword is the sync codeword; nothing while unlocked
   * - ``rx_deframer`` -> ``link_ctrl``
     - ``sync_lock``
     - level
   * - ``rx_bch_dec`` -> ``rx_buffer``, ``timestamp``
     - ``rxb_valid``, ``rxb_data[7:0]``, ``rxb_first``, ``rxb_last``, ``rxb_abort``
     - frame bytes after correction and descrambling; ``rxb_abort`` comes with ``rxb_last`` when the frame ended with the abort bit or crossed an uncorrectable codeword. No backpressure.
   * - ``rx_bch_dec`` -> ``timestamp``
     - ``dec_hdr_valid``, ``dec_hdr[15:0]``
     - corrected header bytes 0 and 1 of each data codeword
   * - ``rx_bch_dec`` -> ``link_ctrl``, ``cfg``
     - ``remote_locked``, ``remote_up``, ``cw_corrected``, ``cw_uncorrectable``
     - control byte of the last good sync codeword; one-cycle pulses per codeword
   * - ``rx_buffer`` -> RMII FIFO (through ``cfg`` on port 0)
     - ``line_valid``, ``line_data[7:0]``, ``line_last``, ``line_abort``, ``line_ready``
     - frame bytes toward the MAC; the first byte of a frame goes only once the start level is reached
   * - RMII FIFO -> ``rx_rmii`` (``rmii_clk``)
     - ``rmii_rx_valid``, ``rmii_rx_data[7:0]``, ``rmii_rx_last``, ``rmii_rx_abort``, ``rmii_rx_pop``
     - an abort word carries no data byte
   * - ``rx_buffer`` -> ``rx_rmii``
     - ``short_gap``
     - level, synchronized in ``rx_rmii``: use the 8-byte gap

Transmit
--------

.. list-table::
   :header-rows: 1

   * - from -> to
     - signals
     - meaning
   * - ``tx_rmii`` (``rmii_clk``) -> RMII FIFO
     - ``rmii_tx_valid``, ``rmii_tx_data[7:0]``, ``rmii_tx_first``, ``rmii_tx_last``, ``rmii_tx_bad``
     - bytes after the SFD; ``rmii_tx_bad`` with ``rmii_tx_last`` marks a frame to discard, and the byte of that word is not part of the frame
   * - RMII FIFO -> ``tx_buffer`` and ``cfg``
     - ``mac_byte_valid``, ``mac_byte[7:0]``, ``mac_byte_first``, ``mac_byte_last``, ``mac_byte_bad``
     - ``cfg`` only watches (port 0); it raises ``cfg_claim`` no later than the cycle after byte 13 arrives, and ``tx_buffer`` then discards that frame
   * - ``tx_buffer`` -> ``tx_framer``
     - ``txb_valid``, ``txb_data[7:0]``, ``txb_last``, ``txb_bad``, ``txb_ready``
     - frame bytes; ``txb_ready`` pops a byte; a bad frame ends with an extra word that carries ``txb_last``, ``txb_bad`` and a zero byte. A frame the framer has begun when the buffer is flushed goes on with zero bytes up to the level last reported and then ends the same way. If its end was stored and its level was below 127, the last of those bytes carries the end instead, with the reported status.
   * - ``tx_buffer`` -> ``tx_framer``
     - ``txb_avail``, ``txb_level[6:0]``, ``txb_complete``, ``txb_failed``, ``txb_next``
     - the head frame's state, registered one cycle after the pointers it comes from: it may start (192 bytes stored or complete); its bytes readable and not yet popped, the extra word of a bad frame included, held at 127; its last byte is stored; it is complete and ends bad; the frame behind it is stored whole and has at least 43 bytes
   * - ``tx_framer`` -> ``tx_bch_enc``
     - ``frm_valid``, ``frm_bits[2:0]``, ``frm_pos[6:0]``, ``frm_sof``
     - every position of a codeword (0 to 125); the bits of positions 120 to 125 are ignored and replaced by parity; ``frm_sof`` marks the delimiter symbol
   * - ``tx_bch_enc`` -> ``tx_pam8_map``
     - ``enc_valid``, ``enc_bits[2:0]``, ``enc_sof``
     - all 126 symbols of each codeword
   * - ``tx_pam8_map`` -> ``tx_preemph``
     - ``map_valid``, ``map_level[3:0]``, ``map_sof``
     - signed level x (-7 to 7)
   * - ``tx_preemph`` -> ``tx_dac_fifo``
     - ``dac_valid``, ``dac_code[5:0]``, ``dac_sof``
     - signed DAC code
   * - ``tx_dac_fifo`` -> ``tx_framer``
     - ``dac_room``
     - at least 8 entries free; the framer issues a symbol only then
   * - ``tx_dac_fifo`` -> ``fe_tx_ddr`` (front-end clock)
     - ``fe_code[5:0]``, ``fe_sof``
     - one code a front-end cycle, 0 when empty; an empty FIFO sets the DAC underrun flag only while ``tx_running`` (``tx_mode`` 2 or 3) is high and a code has left since it rose
   * - ``tx_wake_burst`` -> ``fe_tx_ddr`` (front-end clock)
     - ``burst_active``, ``burst_code[5:0]``
     - while ``burst_active`` is high its code goes to the pads in place of ``fe_code``
   * - ``link_ctrl`` -> ``tx_framer``
     - ``tx_mode[1:0]``, ``ctl_locked``, ``ctl_up``
     - 0 silent; 2 superframes with idle; 3 superframes with frames. The framer leaves 2 or 3 only through a reset. ``link_ctrl`` no longer drives 1, the framer's own wake-up burst, since the burst comes from ``tx_wake_burst``.

Control
-------

.. list-table::
   :header-rows: 1

   * - from -> to
     - signals
     - meaning
   * - ``clk_rst`` -> ``link_ctrl``
     - ``fifo_in_reset`` (``port_rst_fifo_core_n`` inverted)
     - level: the core side of the port's sample FIFO is in reset; ``link_ctrl`` reads energy lost at once, so a front-end reset, which is shorter than a window, still takes the link down
   * - ``link_ctrl`` -> root clock gates
     - ``root_enable_core``, ``root_enable_buffer``, ``en_fe_rmii``
     - the first two are the root enable flops of the ``clk_core`` gates; ``en_fe_rmii`` passes ``u_sync_root_fe`` into the front-end clock and ``u_sync_root_rmii`` into ``rmii_clk`` (ports 1 to 3), each followed by its root enable flop
   * - ``link_ctrl`` -> ``tx_wake_burst``
     - ``burst_enable``
     - level: DOWN and PORT_CTRL.enable; synchronized in ``tx_wake_burst``
   * - ``link_ctrl`` -> ``rx_interp``
     - ``dsp_run``
     - the DSP owns ``smp_pop``
   * - ``link_ctrl`` -> ``rx_rmii``, ``tx_rmii``, ``tx_buffer``
     - ``line_down``
     - level: end the frame toward the MAC, discard frames from the MAC
   * - ``link_ctrl`` -> ``clk_rst``
     - ``link_clear``
     - level for the 64 clearing cycles
   * - ``tx_dac_fifo`` -> ``timestamp`` (front-end clock)
     - ``fe_sof``, ``fe_count[31:0]``
     - the delimiter's code leaves in this cycle; ``fe_count`` counts front-end cycles

Naming
------

A unit's ports carry the names in the tables above, so that ``phy_port``
connects them by name. A unit in one clock domain has ``clk`` and ``rst_n``.
A unit across two domains names its clocks after them (``clk_core``,
``clk_fe``, ``clk_rmii``) and has one reset per side (``rst_core_n``,
``rst_fe_n``, ``rst_rmii_n``). Register fields come in as
``port_enable``, ``adapt_enable``, ``preemph[2:0]`` and ``ed_threshold[7:0]``,
as in ``punelo_core``.
