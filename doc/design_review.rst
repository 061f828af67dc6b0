Design review
=============

The plan was reviewed before design work by readers who had no part in it
and who worked concrete cases through it. A second reading of the plan
later added cases C1 to C5, and a reading of the soft-reset, cut-frame and
adaptation changes added G1 to G6. Each finding below was checked against the plan
and the kit's figures, and the plan carries each fix. No requirement was
eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every link down, the host sends a configuration frame on RMII 0; port 0's RMII units are gated with its link, so no response ever leaves.
     - serious
     - Port 0's ``tx_rmii``, ``rx_rmii``, their FIFOs and ``cfg`` are always clocked and counted in the idle budget.
     - bench ``test=idle`` (every register written and read back, links down); idle power run
   * - R2
     - The host writes the RMII-domain soft reset; RMII 0 enters reset, the response is lost and the bit is never cleared.
     - serious
     - Soft resets are 64-cycle self-clearing pulses timed by ``cfg``, started only after the write's response has left the pins.
     - bench ``test=config_load`` (each soft reset through port 0 in mid-traffic, read in the first frame after the pulse)
   * - R3
     - A maximum frame sent at the in-codeword rate runs the transmit buffer dry when the start level comes from the 112 Mb/s average; a frame starting just before the sync codeword starves the RMII.
     - serious
     - Transmit starts at 192 bytes or frame end, ``crs_dv`` rises at 40 bytes or frame end, both derived from codeword and superframe timing at the tolerance ends (``plan.rst``, Buffers and start levels).
     - bench ``test=sync_offsets`` (maximum frames at codeword offsets around the sync codeword, clocks at opposite tolerance ends)
   * - R4
     - 25 ns over 8.333 ns reads 3.00012 whatever the RTL does, and a path that needs exactly three cycles a symbol reads 3.0000 at nominal clocks although it overflows at the tolerance ends.
     - serious
     - Only ``test=throughput`` prints ``cycles_per_symbol``, with the front end 100 ppm fast, the core 100 ppm slow, the far end 100 ppm fast and back-to-back maximum frames, and it fails on any overflow. A path that keeps up reads about 2.9994.
     - bench ``test=throughput``; goal ``bench_cycles_per_symbol`` at most 3.0
   * - R5
     - The fiber is pulled at byte 700 of a frame toward the MAC; the gates close with ``crs_dv`` high and the next frame after link-up joins the old tail.
     - serious
     - ``link_ctrl`` ends the outgoing frame, discards the incoming one and clears pipelines, pointers and both sides of every FIFO before it closes the gates.
     - bench ``test=link_pull``
   * - R6
     - Back-to-back maximum frames leave no idle time on RMII 0, so one request a millisecond overflows port 0's receive buffer in about 35 ms.
     - serious
     - The receive side checks room for a maximum frame at each frame start and drops whole frames, counted; the gap toward the MAC shortens to 8 bytes; ``plan.rst`` states the sustained request rate (300 a second).
     - bench ``test=config_load`` (requests at and above the stated rate during full load)
   * - R7
     - With the cursor on the second of six taps the detector waits one symbol for the pre-cursor sample, so the loop takes 12 cycles.
     - serious
     - The cursor is the newest tap and every other tap is post-cursor; the latency counts from the cursor sample.
     - assertion in ``rx_nco``; LOOP_LATENCY register; ``FIGURE loop_latency_cycles`` from ``test=full_load``
   * - R8
     - In mbist mode no link comes up, so the port gates keep the SRAM, A_DOUT and checker clocks off and the march sees no edges.
     - serious
     - ``mbist_run`` forces every gate on an SRAM path open; the ``A_MEN`` assertion applies in func mode only.
     - bench ``test=mbist``; TAP and BIST run on the final netlist with a fault injected in one SRAM
   * - R9
     - An ``fe_e`` soft reset during a DAC FIFO transfer resets only the read pointer, so three symbols are sent twice and the far end loses codeword alignment.
     - minor
     - A domain reset clears both sides of every FIFO that crosses into it; ``plan.rst`` states the release order.
     - bench ``test=resets`` (each reset alone, at its minimum length, in every cycle of a FIFO transfer)
   * - R10
     - The input pad falls in 0.68 ns at slow and the forwarded clock is edge-aligned with its data, so hold at the DDR and RMII pads is short by up to about 1 ns before repair.
     - minor
     - Delay on the data path, within about 3 ns of setup margin; no clock gate ahead of the DDR flops. At the transmit pads the delay goes behind the DDR mux, and the paths through the mux data inputs are false, which an assertion in ``fe_tx_ddr`` checks; the pad timing then rests on the select path, whose slow-corner setup allows about five delay cells.
     - sign-off hold at fast and slow in func mode on every pad port (still open: runs r09 and r10)
   * - C1
     - The far end and the front end differ by 200 ppm, so ``mu`` sweeps a sample every 125 us. At ``mu`` = 0.5 the cubic taps are (-1, 9, 9, -1)/16, a zero at 20 MHz, so an alternating pattern interpolates to zero and a single-cursor equalizer loses the link.
     - serious
     - The line keeps eight levels, with modulo-8 precoding at the transmitter and a 1 + D target at the receiver (15-level slicer), which needs no content at 20 MHz. The model shows this clears ``mu`` = 0.5 but not the range from about 0.25 to 0.7 on either side of it. A longer interpolator was planned next, but with an ideal one (a windowed sinc of 64 or 256 samples) the loop still loses lock for ``mu`` between 0.2 and 0.4 at 0, +/-100 and +/-200 ppm, because the channel's content above 20 MHz folds at one sample per symbol. A filter fitted to the channel holds lock more often but still fails in one band of ``mu`` at each of the timings it was fitted to. No interpolator was built and the case stays open (``plan.rst``, Known limitation).
     - open: ``model/dsp_performance.py bound``, ``mu --ppm 200``, ``sweep`` and ``eye`` with ``--interp sinc`` or ``fitted`` fail (runs/r11_receiver.rst); ``reach`` bounds every linear receiver with the cursor on the newest tap above the decision distance at some ``mu`` (runs/r23_receiver_reach.rst); ``adaptation`` shows that with look-ahead and the timing held on the far end's symbols the equalizer neither converges from its start taps at mid ``mu`` nor tracks an offset of 100 ppm (runs/r25_receiver_adaptation.rst); bench runs ``sync_offsets``, ``line_errors`` and ``timestamps`` are listed in ``signoff/pending``
   * - C2
     - A frame of 1,500 zero bytes gives zero parity too, so the line carries about 4,200 equal symbols; the Mueller-Muller error is then zero at every phase and the loop coasts, and LMS controls only the sum of the taps.
     - serious
     - An additive scrambler (x^15 + x^14 + 1) covers payload and idle, restarted at each sync codeword.
     - model run with constant payload; bench frames of zero bytes and constant idle
   * - C3
     - A station on port 2 broadcasts a frame with the configuration EtherType; the switch floods it to port 0 and ``cfg`` executes it as a register write.
     - serious
     - A request also needs the destination 01-80-C2-00-00-0F, which bridges do not forward, and a correct FCS; every other frame goes to the line.
     - bench ``test=config_load`` (frames with only one field matching reach the line; a bad FCS executes nothing)
   * - C4
     - With minimum frames at line rate the four-entry timestamp FIFO fills in 27 us, a read can wait 123 us behind a maximum frame, and no entry says which frame it belongs to.
     - serious
     - Only PTP event frames are queued, each entry with messageType and sequenceId; a full FIFO drops the new entry and sets a sticky bit.
     - bench ``test=timestamps``
   * - C5
     - Port 0's fiber is pulled while ``cfg`` sends a response through ``rx_rmii``; the link-down clearing empties port 0's RMII FIFOs, cutting the response and losing the popped timestamp.
     - serious
     - On port 0 the link-down sequence ends or discards line frames only; its RMII FIFOs and ``cfg`` are not cleared.
     - bench ``test=link_pull`` (port 0 pulled during a request and a response)
   * - A1
     - Change after review: the first synthesis gave about 100,000 cells against a plan of 32,000, and one multiplier per FFE tap was the largest share (5,700 cells a port at 6 taps).
     - change
     - Taps share one multiplier a pair over the two cycles between symbols, and the interpolator's first two multiply-adds share one; symbols are at least two cycles apart, which the loop already implies. Results are unchanged bit for bit and the loop latency stays 9 cycles.
     - ``tests/unit/dsp/run.sh`` (model match at 4, 6 and 8 taps, any spacing); assertion on the spacing in ``rx_ffe``; LOOP_LATENCY in ``test=full_load``
   * - A2
     - Change after the first global routing: with 15-row pin channels, the west column against the core edge and both SRAM blocks against the clock, reset and test corner, routing overflowed by 103,447, nearly all on and beside the SRAMs.
     - change
     - Pin channels of 30 rows, the west column 60.48 um off the core edge, 120 um between the south pairs and a 151.2 um street around the corner region. Overflow 998 at placement. This change has not had a review of its own.
     - runs/r04 (global routing before and after)
   * - A3
     - Change after the first full pass: idle standard-cell power was 20.4% of full load (r10), and 15.9 mW of 22.1 mW idle (r09) was the ``clk_core`` network up to port gates near the leaves.
     - change
     - Root clock gates beside each clock's source, enables from flops on the ungated root, front-end and RMII enables through ``sync_2ff``, energy detect in the front-end clock, an always-on burst generator at the transmit pads (rows F2, F3, F6, F7).
     - bench (8 of 12 runs, the four failures are C1); ``tests/unit/control``; run r11 to global routing, where the balanced front-end and RMII branches still fail (``runs/r11_integrated.rst``)
   * - A4
     - Change after the first full pass: the transmit pads missed hold by 1.5 to 1.8 ns at fast, more than delay cells alone can take (row F1).
     - change
     - Transmit muxes at their pads with their DDR flops beside them, one buffer for the selects of an edge, pad-register trees along the pad rows, a delay chain per port counted at each corner.
     - run r11 after the trees: hold +0.07 to +0.15 ns at fast and setup +0.56 to +0.79 ns at slow on all 12 pins (placement parasitics); no sign-off run yet
   * - A5
     - Change after the first full pass: an 8-tap (or 6-tap) Farrow interpolator was planned for C1.
     - change
     - Not built: the model shows that no interpolator clears C1 (row C1, F5).
     - ``model/dsp_performance.py sweep`` and ``eye`` (``runs/r11_receiver.rst``)
   * - R7 (amended)
     - The cursor on the newest tap holds the loop at 9 cycles, but with the 4-tap interpolator the pre-cursor part of the interpolation error cannot be equalized, which is case C1.
     - serious
     - The cursor stays on the newest tap; the interpolator is lengthened instead (change A3), so the loop keeps 9 cycles.
     - ``FIGURE loop_latency_cycles`` from ``test=full_load``; C1's bench runs
   * - R10 (regraded)
     - The forwarded transmit clock leaves through the same mux as its data, so the pads need data to change 1.0 to 7.5 ns after each edge; measured hold was short by 1.5 to 1.8 ns at fast with 3.9 to 4.3 ns of setup at slow, more than a delay chain can take (see F1).
     - serious
     - Losses cut first, then a delay chosen per pin (change A5, F1).
     - sign-off output setup at slow and hold at fast on all 12 transmit pins: run r12b, hold +0.035 ns at fast and setup +0.588 ns at slow (``--only`` on the final database, ``runs/r12_routed.rst``)
   * - F1
     - A pin 1.8 ns short of hold at fast needs 7 delay cells, which add 4.48 ns at slow against 4.3 ns of setup slack; with 5% derates a cell spreads 2.72 times, and the measured pins allow only 2.17 to 2.87.
     - serious
     - At least 0.3 ns of loss is cut at fast before any delay (same pad and pre-driver, one ungated buffer for the data and clock muxes of an edge); the closure condition is stated per pin in ``plan.rst``.
     - sign-off output setup at slow and hold at fast on all 12 transmit pins: run r12b passes with seven delay cells a pin (hold +0.035 ns, setup +0.588 ns). The 0.3 ns loss cut was not reached, and the chain puts the pins 2.174 ns past the tester strobe in shift and capture (``runs/r12_routed.rst``)
   * - F4
     - Balancing the ungated receive DDR branch with the gated front-end branches would grow its insertion by the gate and branch depth, which comes off the receive hold window.
     - minor
     - The receive DDR branch is left out of balancing and stays shallow; DDR-to-FIFO hold is repaired inside the front-end domain.
     - sign-off input hold at fast and port skew on the receive pads
   * - F5
     - Change planned after the first full pass: an 8-tap Farrow interpolator for C1 would cost 2,000 to 3,000 cells a port, 8,000 to 12,000 in all, on a design already over its cell estimate.
     - minor
     - 6 taps were to be modelled first, in the symmetric Farrow form that halves the constant products. Not built, because the ideal interpolator does not clear C1 (row above), so no cells were added.
     - ``model/dsp_performance.py sweep`` and ``eye`` (runs/r11_receiver.rst); no synthesis was run
   * - F2
     - Changes after the first full pass: a down port sends a sync codeword every 65,536 symbols. With one root gate a port and only the always-on set running, either no burst leaves, so two facing ports never come up, or each burst opens the whole port, which no idle figure contains.
     - serious
     - ``tx_wake_burst`` makes the burst beside the transmit pad flops on the ungated front-end clock, from the precoded codeword of a down port and PORT_CTRL.preemph, so a down port opens no gate for it. It is in the always-on set with 32 flops a port, and it sends for 126 of every 65,536 symbols (``plan.rst``, Power).
     - ``tests/unit/control`` (``tb_wake_burst``: codes equal to the model's for two preemph values, period, whole bursts only); bench ``test=facing`` (two ports facing each other from power-up link from bursts alone); ``test=idle`` checks the ports after the bursts, and its power window spans one burst interval (estimate after the trees of r11 in ``runs/r11_root_gates.rst``)
   * - F3
     - Changes after the first full pass: ``link_ctrl`` is on ``clk_core``, and a single enable flop on the ``fe_e_clk`` root samples it asynchronously and drives a clock gate.
     - minor
     - ``en_fe_rmii`` passes ``u_sync_root_fe`` or ``u_sync_root_rmii`` beside its gate, then the root enable flop. ``link_ctrl`` drops it 16 cycles before the clear ends, which covers the two stages, the flop and the gate's latch at 25 ns (12 core cycles).
     - ``signoff/crossings.toml``; ``tb_link_ctrl`` (``far_gate_lead``); bench ``test=link_pull`` passes, ``test=resets`` fails through C1 (``runs/r11_root_gates.rst``); the crossings check has not run on a final netlist of this RTL
   * - F6
     - Changes after the first full pass: ``clk_core`` enters on the west edge while each port's always-on ``link_ctrl`` and energy detect sit by the east and north pads, so the always-on tree keeps a trunk across the die.
     - minor
     - ``energy_detect`` runs in the front-end clock beside the receive pad flops and sends one bit to ``link_ctrl`` through ``u_sync_energy``. ``link_ctrl``, the root enable flops and the synchronizers form the always-on ``clk_core`` subtree beside the root gates.
     - ``tb_energy_detect``, ``tb_link_ctrl``; power per group on ``idle`` before (``runs/r11_root_gates.rst``), after from the next routed run
   * - F7
     - Changes after the first full pass: the always-on list left out the root-gate enable flops, the reset synchronizers, the energy synchronizers and the RMII side of ports 1 to 3, which had no root gate.
     - minor
     - ``plan.rst`` lists the always-on set with the flop count of each group (1,746 of 16,777 flops, counted on the synthesized netlist), and ports 1 to 3 get ``u_root_gate_rmii``.
     - count in ``runs/r11_root_gates.rst``; the activity listing of the ``idle`` run against that set was not made
   * - G1
     - Soft resets entering at each domain's own edges, the cut-frame drop in ``rx_buffer`` and the quiet-error rule, read against the plan: port 0, an rmii SOFT_RESET is written while the far end sends. ``cfg`` holds line frames until the pulse ends, a frame's first two bytes wait in the output stage, the reset cuts that frame, the MAC gets a 2-byte runt with an underrun, ``rx_rmii`` drops the next frame, and ``cfg`` keeps ``in_line`` set, so no response leaves while the far end is silent.
     - serious
     - Port 0 never cuts a frame: a frame that reaches its output stage during the pulse has not begun at the MAC.
     - unit simulation of the case (``rx_buffer`` with its output stage, ``cdc_fifo``, ``rx_rmii``); bench ``test=link_pull`` second part
   * - G2
     - A front-end or RMII clock stopped through a whole soft-reset or link-down pulse: the domain never enters reset, while the ``clk_core`` side of its FIFOs is reset and released, so the receive and transmit sample indices of the port differ afterwards (unit simulation: 85 against 198).
     - serious if a clock may stop
     - none in the RTL: resetting the domain asynchronously again would let a code tear at the pads. ``plan.rst``, Resets now states that a soft reset reaches a domain only while its clock runs, and gives the minimum lengths for the clocks of the Clocks section.
     - unit simulation of ``rx_sample_fifo`` and ``tx_dac_fifo`` with the clock stopped; not in the bench
   * - G3
     - Ports 1 to 3: an rmii reset that starts just after a frame's first bytes entered the RMII FIFO, before ``crs_dv`` rose, drops that frame whole without a count.
     - minor
     - stated in ``plan.rst``, Resets, rmii row; no RTL change.
     - unit simulation of the case (reset 3 ns after ``crs_dv`` fell behind the previous frame)
   * - G4
     - ``rx_rmii``'s link-down synchronizer was cleared by the rmii soft reset, so at gate level ``crs_dv`` could fall with ``cut`` and rise again a reset-to-Q delay later, between ``rmii_clk`` edges.
     - minor
     - Only ``rst_n`` clears that synchronizer.
     - worked through by hand; not simulated at gate level
   * - G5
     - Quiet-error rule with an echo of 0.05 on the line, 8 taps: an error of +2 for four symbols in a run at +7 steps every tap down, the output falls from 114 to 104, and one decision fails (model, 1 of 7 seeds).
     - minor
     - none: the plan asks for error-free decisions on a line without echo; the old rule gave 273 to 5,070 wrong decisions on these lines.
     - model only (``dsp_performance.py``); not in the unit bench
   * - G6
     - The receive note still gave the wrong-decision counts of the clean-line cases from before the quiet-error rule, and the integration notes 21 released synchronizers where the reset check lists 24.
     - minor
     - both corrected
     - ``tests/unit/dsp/run.sh`` (0 wrong decisions at 4, 6 and 8 taps); ``tests/gate/reset_xcheck_tb.v``

Defects found by tests
----------------------

These came from the benches and the gate-level checks rather than from the
review. Open ones stand in ``signoff/pending`` or are listed here with the check
that shows them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - status
     - fix or reason for none
     - shown by
   * - D1
     - In shift mode the soft-reset holds, which are scan flops, reset the stages of the 20 per-port reset synchronizers, so five chains lose bits.
     - fixed
     - The synchronizer stages take the pin reset in test mode (``reset_sync``).
     - ``tests/gate/scan_shift.sh``
   * - D2
     - An RMII-domain reset in the middle of MAC frames: ``tx_rmii``'s ``tx_en`` pad flop restarts at 0, its sequencer hunts for a delimiter inside the frame, and the frame's tail goes to the line.
     - fixed
     - After a reset the sequencer hunts only once it has seen ``tx_en`` low. The ``tx_en`` pad flop and the new ``idle_seen`` flop have no reset, so an idle inside the reset counts and a request that starts as ``rst_n`` is released is still taken.
     - bench ``test=resets`` (an RMII reset inside a frame, and requests at the ``rst_n`` release)
   * - D3
     - A MAC frame whose ``tx_en`` falls mid-byte ends with abort on the line but is not counted in TX_UNDERRUN, which counts every frame ended with abort.
     - fixed
     - ``tx_framer`` pulses ``tx_abort`` with every end header that carries the abort bit, and TX_UNDERRUN counts that pulse. The sticky transmit underrun bit still follows buffer underruns and overflows alone.
     - bench ``test=config_load``, where port 1 now reads 2 (the frame cut inside a byte and the oversized frame) against 1 before. The bench compares the counter with the frames that the far end saw end with abort.
   * - D4
     - A frame ended with abort for a MAC error carries one extra zero byte before the abort, where the plan sends no further bytes.
     - fixed
     - ``tx_buffer`` does not store the byte of a bad last word, so the frame ends with the bytes that the MAC sent whole and then the abort.
     - bench ``test=config_load``. The far-end model requires a frame that the MAC cuts inside a byte to end with abort right after its whole bytes.
   * - D5
     - A far end restarts its superframe at a codeword boundary shortly after our port relinks. The deframer ignored the moved sync word, so the decoder parsed that sync codeword as data. Its bytes 0x7B and 0xA1 read as headers with a frame start, which cut the open frame toward the MAC and sent its tail as a new frame. At the old codeword-0 slot a data codeword was taken for the sync codeword and its 43 bytes were lost without a count.
     - fixed
     - While locked, a sync word that ends on one of our codeword boundaries makes that codeword 0 and clears the miss count (``rx_deframer``). Positions run on, so the decoder drops nothing in flight. A data codeword that reaches the old codeword-0 slot before the moved sync word still loses its payload, and the plan's deframer rules and ``model/line_code.py`` still describe sync words away from codeword 0 as ignored.
     - bench ``test=link_pull`` with one frame in place of three on ports 0 and 1, which is not in the committed bench. Port 2's first frame after the relink arrived as 731 and 760 bytes before the fix and whole after it.
   * - D6
     - Setup at global route in run r12b: -2.640 ns at ``queue_count[3]`` of port 0's ``rx_buffer``, from ``mbist_run_port`` through the buffer's accept term into every state register (1,585 endpoints failing before repair). Run r10's worst 20 paths after routing were ``ctl_up`` into the same term, and run r09's ``mbist_run_port`` to ``rx_fifo_full``.
     - fixed
     - ``rx_buffer`` registers its accept term (link up and no march test), so its state follows the two flags a cycle late. The SRAM enable still takes both flags directly, so a down port's SRAM never sees A_MEN. The BIST controller waits eight cycles before the march, which covers the added cycle.
     - ``tests/unit/datapath`` (all planted errors caught) and the bench (the 15 runs that passed before pass), run r13 for timing
   * - D7
     - Setup after routing in run r14: -0.671 ns at sign-off (slow, func and mbist) at ``rx_fifo_full`` of port 0, and every one of the 16 failing endpoints lies on port 0's receive hand-off. The worst path starts at ``queue_head`` of ``rx_buffer``, passes the head entry select, ``line_valid``, the merge in ``cfg`` and the write enable of the RMII FIFO, and ends at its pointer and full flag (7.96 ns of data path, launch clock 0.81 ns later than capture). Repair after routing gained 0.07 ns.
     - fixed
     - Port 0's ``rx_buffer`` sends its bytes toward ``cfg`` from a skid stage, and ``line_ready`` reaches only that stage. A spare register takes the byte offered while the output stalls, so a byte can still leave every cycle, and frames reach the MAC one cycle later. Ports 1 to 3, whose ``line_*`` go straight to their MAC, keep the direct form. The stage on every port (88 flops) was tried first: its synthesis grew by 7,838 um2 and took the 53% outline one step past the outline goal. On port 0 alone (22 flops) the cells at the floorplan come to 1,607,165 um2, under the 1,622,019 um2 at which the core side steps up, and the outline stays at 7,572,623 um2.
     - ``tests/unit/datapath`` (the buffer bench with and without the stage, check ``rx_rate``: a stored 1,000-byte frame leaves in 1,000 cycles) and the bench (the 15 items that passed before pass, with the same figures). Synthesis without placement (OpenSTA, ideal clocks) puts the worst path into port 0's ``rx_fifo_full`` at 3.86 ns against 5.78 ns on r14's netlist. Run r15 (routed, sign-off ``--only``): func setup +0.386 ns and mbist +0.234 ns at slow, and the worst endpoint is no longer on the receive hand-off.
   * - D8
     - Shift and capture in run r14: the transmit pads and forwarded clock pads missed the tester strobe (output delay 10 ns before the ``clk_core`` edge) by 2.120 ns at slow, on 12 of 21 outputs. In test mode the DDR mux still selected by the clock, so a pad showed the falling-edge flop during the high phase and switched to the rising-edge flop only when the falling edge had passed the select, the delay cells and the pad, about 14.8 ns after it at slow. The strobe window then began 0.2 ns after the switch before uncertainty, and the falling-edge flops' paths through the mux inputs failed by 2.12 ns.
     - serious
     - ``test_mode`` holds every mux select low through a select gate (``sg13g2_and2_1``) per mux, so in shift and capture each pad shows its rising-edge flop for the whole cycle and the forwarded clock pads stay low. Data and clock muxes keep the same gate, so the func transmit window keeps a common path up to the select buffer of the edge. The false path through the selects in test modes is gone.
     - ``tests/unit/datapath`` (``tb_frontend``, check ``test_select``: in test mode the pads hold one value through both phases and the forwarded clock stays low; it fails on the r14 RTL); run r15 sign-off: every output met in shift and capture (worst ``tdo`` +20.048 ns at slow), and the func transmit window holds (hold +0.033 ns at fast, setup +0.631 ns at slow)
