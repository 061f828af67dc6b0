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

The same split for r09 is 15.862, 5.408 and 0.868 mW on idle.

After the change there is no routed run yet. The figures below come from
run r11 after the trees and the test-mode hold stage (``4_hold.odb``, commit
83ba90f), with parasitics estimated from placement, at the typical corner
(``tests/power/power_ratio.sh 4_hold.v --estimate 4_hold.odb``). They are
estimates: routed wires will add to every group, most to the clock network.
The idle window now spans one wake-up burst interval (1,638.4 us), so the
bursts are in it, against 40 us before.

.. list-table::
   :header-rows: 1

   * - run
     - clock network
     - sequential
     - combinational
     - standard cells
     - share of full load
   * - idle
     - 7.569
     - 2.144
     - 0.471
     - 10.184
     - 11.7% (at most 15%)
   * - one_port
     - 14.813
     - 9.566
     - 4.045
     - 28.424
     - 32.6% (at most 38%)
   * - full_load
     - 39.052
     - 32.953
     - 15.064
     - 87.068
     -

The three bench runs passed on that netlist to their ends.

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

Cause of the resets failure
---------------------------

The root-gate RTL is not the cause. The testbench holds ``fe_e_clk_i`` low
for 1 us by skipping the edges that fall inside the hold, on the same
grid of half periods. When the hold starts with the clock high, the clock
falls at once and next rises on a slot that was a falling edge, so every
``fe_e`` edge after the hold is 12.5 ns (half a sample) off its old grid.
When the hold starts with the clock low, the grid is kept. In this test
the far end and ``fe_e_clk_i`` run at the same rate, so ports 0 and 1 then
sample each symbol half a symbol away from where they locked before. They had tracked with ``mu``
at 248 to 251 of 256, and now need about 0.47 of a sample, inside the band
of about 0.25 to 0.7 where the receiver cannot hold lock (limitation C1,
``r11_receiver.rst``). After the clear, each 5 us of ACQUIRE on ports 0 and
1 shows 50 to 73 bad symbols of 200, the loop filter never declares lock
and the NCO phase wraps through every value until the lock timeout. Port 2
locks its loop 15 us into ACQUIRE, at ``mu`` near 248.

Whether the hold starts in the high or low half of the clock depends on
the time the test reaches it, which moves with every change of link-up
timing. The root-gate change moved it from 974.675 us to 1241.906 us with
seed 1, and that start fell in the high half.

The earlier probe reading of ``mu`` at 128 does not show a held NCO.
``nco_mu`` is the head of the phase queue and reads 128 while the queue is
empty, which is about half the cycles on a tracking port, port 2 included.
LOOP_FREQ stays 0 because the integral path moves only while the loop
filter is locked.

We built the bench with Verilator from the bench section of
``design.json``, on ``main`` (a8e9922) and on this change (675a047), with
one print in a copy of the testbench that gives the clock level at the
start of the hold and the offset of the first rising edge after it. The
print was not committed. ``test=resets`` with ``+seed=N``:

.. list-table::
   :header-rows: 1

   * - RTL
     - seed
     - ``fe_e_clk_i`` at the hold
     - grid offset after it
     - result
   * - main
     - 1, 2, 3, 5, 6, 7
     - low
     - 0 ns
     - pass
   * - main
     - 4
     - high
     - 12.5 ns
     - fail, ports 0 and 1 in ACQUIRE
   * - root gates
     - 3, 5
     - low
     - 0 ns
     - pass
   * - root gates
     - 1, 2, 4, 6, 7
     - high
     - 12.5 ns
     - fail, ports 0 and 1 in ACQUIRE

``+rmii_reset_in_frame`` gives the same on this change: it fails with seed
1 and passes with seed 3. On ``main`` with seed 4 the failure has the same
lines as here::

    HOLDPROBE start 981932.955 clk=1
    HOLDPROBE first rise 982941.200 grid offset 12.500
    ERROR 1910.446 us: links 1111 not up after 800.0 us: CHIP_STATUS 0000000c, far-end lock 1111

No RTL was changed for this. The two runs stay failed on this change with
the seed of the sign-off run, and belong with the receiver limitation in
``signoff/pending``. A hold that keeps the clock's grid, or a far end with
a clock offset that moves ``mu`` out of the band, would let the runs test
the resets again. Neither was tried, and the full sign-off bench was not
run again.

The planted rows 22, 79 and 82 of ``tests/unit/control`` (checks
``ts_pop``, ``tx_filter`` and ``pop_with_push``) are older than this change.
Their lines are no longer found in ``cfg.v`` and ``timestamp.v``, which
56b1b18 rewrote, and ``run.sh planted`` on ``main`` (a8e9922) reports the
same three rows (22, 57 and 60 there) and the same three checks.
