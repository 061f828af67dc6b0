Run r11: root clock gates, energy detect at the pads, wake-up burst generator
=============================================================================

An RTL change, judged on the RTL and on its synthesized netlist (``make synth
NUM_THREADS=2``). No floorplan, placement or routing was run on it, so the
power, timing and crossings figures after the change come from the next
routed run.

Cause
-----

Run r10 has idle standard-cell power at 20.4% of full load against 15%, and
one_port at 39.6% against 38%. In r09, 15.9 mW of the 22.1 mW idle was the
``clk_core`` network. The port gates (``u_gate_rx``, ``u_gate_tx``, the two
buffer gates and ``u_gate_rmii``) sat in ``phy_port``, and the tree builder
placed them near their leaves at the end of a trunk that spans the die.
Energy detect in ``link_ctrl`` also kept the sample FIFO's core side and
``link_ctrl`` itself on ``clk_core`` while a link was down, and a burst
opened the whole transmit path.

Fix
---

- Each port has ``u_root_gate_core`` (its processing, the sample FIFO's
  core side, timestamps, and on ports 1-3 the core side of the RMII FIFOs),
  ``u_root_gate_buffer`` (both buffers, forced open by ``mbist_run``),
  ``u_root_gate_fe`` (front-end logic past the pad flops) and on ports 1-3
  ``u_root_gate_rmii``. ``mbist`` has ``u_root_gate_mbist``. The old port
  gates are gone.
- Each gate takes its enable from a ``root_enable_<branch>`` flop on the
  ungated root. The front-end and RMII enables pass ``u_sync_root_fe`` and
  ``u_sync_root_rmii`` first, and ``link_ctrl`` drops them 16 cycles before
  the clear ends (F3).
- ``energy_detect`` runs in the front-end clock on the pad flops' output
  and sends one bit through ``u_sync_energy`` (F6).
- ``tx_wake_burst`` makes the burst beside the transmit pad flops, so a
  down port opens no gate for it (F2). It holds the codeword of a down port
  as level indices, keeps the precoder state from burst to burst and
  starts the pre-emphasis memory at level 0 for each burst.
- The link timer holds in DOWN.

The first bench run of the change failed ``idle`` with one burst seen where
two are expected. The far end decodes each symbol against the last level
index it received, which it keeps through the idle codes between bursts,
and the generator restarted its precoder at 0 for every burst. So the
first symbol of every burst but the first decoded wrong and the far end
missed the sync word. The precoder now runs on, as ``tx_pam8_map`` does.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (main, commit 0057745)
     - after (this change)
   * - logic cells, ``make synth``
     - 72,951
     - 73,931
   * - flops
     - 16,645
     - 16,777
   * - clock gates (root, port and inferred)
     - 767
     - 764
   * - clock-gated flops, ``tests/power/gated_share.sh`` on the synthesized netlist
     - 93.17% (final netlist of r09 and r10)
     - 96.67% (16,219 of 16,777)
   * - always-on flops, by the root of their clock
     - not counted
     - 1,746, of which 76 are the TAP's
   * - bench runs passing on the RTL
     - 9 of 12
     - 7 of 12

Gated share::

    PASS gated share 96.67% (16219 of 16777 flops behind a clock gate), target at least 90%

The always-on set was counted by tracing the clock pin of every flop of the
synthesized netlist back through buffers, inverters, test clock muxes and
inferred gates. A flop whose trace meets a ``u_root_gate_*`` cell is gated
at the root, every other one is always on, and the always-on flops were
grouped by instance name. The table is in ``plan.rst`` (Power). The wake-up
burst path is 32 flops a port in ``tx_wake_burst`` and the six DDR launch
flops.

Power per group before the change, from the power reports of r10 (build
``power``) at the typical corner with extracted parasitics, in mW:

.. list-table::
   :header-rows: 1

   * - run
     - clock network
     - sequential
     - combinational
     - leakage (in the groups)
     - standard cells
   * - idle
     - 14.878
     - 5.421
     - 0.799
     - 0.032
     - 21.098
   * - one_port
     - 24.825
     - 12.060
     - 3.998
     - 0.032
     - 40.883
   * - full_load
     - 56.026
     - 32.931
     - 14.390
     - 0.033
     - 103.347

The same split for r09 is 15.862, 5.408 and 0.868 mW on idle. The after
figures wait for a routed run of this RTL.

Bench
-----

``signoff run signoff/punelo.toml --only lock,design,bench -j 2`` on the
RTL of this change. The runs ``sync_offsets``, ``line_errors`` and
``timestamps`` fail for the receiver limitation of ``signoff/pending``.

7 of the 12 runs pass: ``full_load``, ``throughput``, ``idle``,
``one_port``, ``config_load``, ``link_pull`` and ``mbist``. ``idle``
counts two bursts a period apart on every port. ``resets`` and ``resets
+rmii_reset_in_frame`` fail::

    FAIL  bench        14 of 19 items passed, 158 s
    figures: bench_loop_latency_cycles=9 bench_cycles_per_symbol=2.9994

``test=resets`` fails in its last step. After ``clk_core`` stops for 0.5 us
and then ``fe_e_clk_i`` for 1 us in mid-traffic, and the soft reset 0xF7
that follows, ports 0 and 1 stay in ACQUIRE until the lock timeout while
ports 2 and 3 come up::

    ERROR 2178.026 us: links 1111 not up after 800.0 us: CHIP_STATUS 0000000c, far-end lock 1111
    ERROR 2621.637 us: port 1: invalid DAC code 0 on a locked line

A probe bound into ``phy_port`` shows that from the ``fe_e_clk_i`` stop on,
``mu`` of ports 0 and 1 stays at 128 and LOOP_FREQ at 0 while samples,
interpolated samples and symbols keep their rate of 400 in 10 us, also after
the clear and through the whole ACQUIRE. Ports 2 and 3 track as before. The
failure stays when the sample FIFO's write side, and then also its core
side, go back on their ungated clocks, so the cause is neither gate. It was
not found. The second error follows from it, since the lock timeout clears a
port that the far end has locked to.

What was not checked
--------------------

- ``signoff run --only crossings`` did not run: it needs
  ``6_final.odb``, and this change has only a synthesized netlist.
- No activity listing of the ``idle`` run was made, so the claim that
  nothing but the always-on set toggles in ``idle`` is not shown. The probe
  above saw no edge on any port's ``u_root_gate_fe`` output from 20 to 80 us
  of ``idle``, and no sample popped.
- No bench run has two facing ports start down and come up from bursts
  alone; the bench's far end does not wait for bursts.
- Power, timing, clock trees and the placement of the root gates beside the
  source buffers wait for the flow.
