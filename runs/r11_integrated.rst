Run r11: every change together, to global routing
=================================================

Build ``punelo-r11``, RTL and flow of commit 83ba90f (root clock gates,
energy detect and wake-up burst in the front-end clock, lane loops in
``rx_buffer``, ``tx_buffer`` and ``cfg``, chains ordered by placement,
root-gated and pad-register trees, calibrated global-route estimates and the
post-route stage). ``NUM_THREADS=8`` up to the trees, 2 for the trees and 8
with ``ROUTE_THREADS=10`` from the test-mode hold stage on. We stopped the
run in the repair step of global routing, because the tree stage had
already shown the faults below and detailed routing would not have ended in
this session. Figures are the flow's own, with placement parasitics and the
calibrated wire model, at slow (setup) and fast (hold). No sign-off check ran
on this run.

What the run shows
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - r10
     - r11
   * - synthesis
     - logic cells
     - 72,837
     - 73,705
   * - floorplan
     - core side, utilization
     - 2,086.56 um, 0.526
     - 2,086.56 um, 0.530
   * - placement
     - utilization, lockup latches
     - 0.568, 773
     - 0.569, 1,098
   * - trees
     - transmit pins, hold at fast
     - -1.59 ns (sign-off, no chains)
     - +0.07 to +0.15 ns, all 12 pins
   * - trees
     - transmit pins, setup at slow
     - -
     - +0.56 to +0.79 ns, all 12 pins
   * - test-mode hold
     - hold buffers in shift, capture, mbist
     - 21, 282, 53
     - 513, 3,049, 448
   * - global route
     - overflow, wire length
     - 0, 8.40 m
     - 0, 8.16 m
   * - global route
     - setup before repair (flow view)
     - -0.301 ns
     - -4.806 ns, 1,517 endpoints

With the trees built, ``scripts/check_clocks.tcl`` on ``4_hold.odb`` (no
wires yet, so the figures are low) gives ``clk_core`` insertion from 2.37 to
5.47 ns (skew 3.11 ns against 0.83), ``fe_e_clk`` 2.67 ns against 2.5,
``fe_n_clk`` 1.87 ns, ``rmii_clk`` 1.84 ns against 2.0.

Causes
------

The branch balancing in ``cts.tcl`` raises the branches of a root to its
latest one. On ``clk_core`` that works (gated branches 4.8 to 5.0 ns after
three rounds). On the front-end and RMII roots the gated branches grew from
round to round although no buffer went ahead of them, so a buffer put ahead
of the ungated branch also delays the gated ones there (we have not traced
how). The front-end gated branches ended at about 9 ns:

.. code-block:: text

    round 1 u_core.g_port\[0\].u_port.u_root_gate_fe.u_icg      284 registers  mean  4.594 ns   0 buffers ahead
    round 1 ungated                                             130 registers  mean  3.489 ns   7 buffers ahead
    round 3 u_core.g_port\[0\].u_port.u_root_gate_fe.u_icg      284 registers  mean  9.072 ns   0 buffers ahead
    round 1 u_core.g_port\[1\].u_port.g_rmii_gated.u_root_gate_rmii.u_icg   157 registers  mean  5.894 ns   0 buffers ahead
    round 3 u_core.g_port\[1\].u_port.g_rmii_gated.u_root_gate_rmii.u_icg   157 registers  mean  7.540 ns   0 buffers ahead

The gates are not beside their clock's source in ``4_cts.odb``. Between the
drive buffer of the front-end test clock mux and the two ``fe_e`` root gates
stand seven wire-repair buffers (``wire11491`` to ``wire12143``), and the
RMII gates sit six such buffers past their mux, which itself stands six
buffers from the ``rmii_ref_clk`` pad. A gate output slew of 0.73 ns shows
that one ``slgcp_1`` drives the first level of its branch.

In capture mode both domains run on ``clk_core`` through the test clock
muxes, so every path between a front-end flop and a core flop sees about
4 ns of skew, and hold repair in that mode inserted 3,049 buffers (r10: 282).
Those delay cells then sit on functional paths. The worst setup path at
global route runs through nine ``dlygate4sd3_1`` inside ``tx_wake_burst``:

.. code-block:: text

    u_core.g_port[0].u_port.burst_code[3]$_DFF_PN0_/D   required 8.01   actual 11.85   slack -3.84 (VIOLATED)
         2    0.010    0.098    0.688    5.724 ^ hold13377/X (sg13g2_dlygate4sd3_1)
         ...  (nine such cells)

The path is also the crossing of PORT_CTRL's ``preemph`` into the front-end
clock, whose 8.333 ns maximum delay the hold cells break.

The RMII side of ports 1 to 3 now sits 5.5 ns deep. With the output pad's
4.7 ns into 10 pF, RMII outputs miss their 12 ns (``rmii2_rxd[1]`` -1.61 ns,
``rmii2_crs_dv`` -0.90 ns). The receive DDR flops come off the clock net
ahead of the test clock mux tree, and their input setup at slow is -0.24 to
-0.76 ns on several pins.

Trial r11b
----------

``cts.tcl`` of commit 4a05635 on a copy of r11's ``3_place.odb`` (tree
stage only, ``NUM_THREADS=8``): the three test clock muxes now go to their
clock pads before the root gates are placed beside them, and the stage
prints each root point (``u_core.clk_fe_e`` at 2419.2, 1149.5 um;
``u_core.clk_rmii`` at 332.64, 473.5 um). Right after placement and a first
legalization every gate stands there. The ``clk_core`` branches then
balance at 4.0 to 4.5 ns (r11: 4.8 to 5.0 ns), but the front-end gated
branches still end at 7.0 to 7.8 ns and the RMII branches at 6.8 to 6.9 ns,
again without buffers ahead of them, and in the written database the gates
stand far from their roots again (port 0's ``u_root_gate_fe`` at 1139.0,
1500.7 um). The tree builder moves them: printed right after ``clock_tree_synthesis``,
port 0's front-end gate stands at 1139.2, 1496.9 um. Held ``FIRM`` through
the stage (commit of this record), the gates stay at their roots, and the
same trial gives, at slow with placement parasitics, before the test-mode
hold stage:

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r11b, gates held
   * - ``clk_core`` gated branches after balancing
     - 4.8 to 5.0 ns
     - 3.1 to 3.4 ns
   * - front-end gated branches
     - 8.5 to 9.1 ns
     - 6.4 to 6.6 ns
   * - RMII gated branches
     - 7.3 to 7.6 ns
     - 5.2 to 5.3 ns
   * - RMII output setup (worst)
     - -1.61 ns
     - +1.37 ns
   * - receive DDR input setup (worst)
     - -0.76 ns
     - +6.34 ns
   * - transmit output setup (worst)
     - +0.56 ns
     - +0.49 ns
   * - ``clk_core`` setup (worst)
     - -0.76 ns
     - -0.83 ns (a clock-gate enable)

The front-end and RMII branches still grow over the rounds without buffers
ahead of them (front end 3.4 ns after round 1, 6.5 ns after round 3), so
capture mode will still see about 3 ns between the front-end and core
branches. The test-mode hold stage and routing were not run on r11b.

What follows
------------

- Find why the front-end and RMII gated branches follow the buffers put
  ahead of their ungated branch, and stop the balancing there once the
  branches agree. Keep the front-end branches near the ``clk_core``
  branches' insertion, so that capture-mode hold falls back toward r10's 282
  buffers.
- Place the test clock muxes, their drive buffers and the root gates
  together at the clock pad, so that no wire-repair buffer separates them,
  and give each root gate a buffer of its own to drive its branch.
- Drive the RMII output flops from a shallow branch of their own, as the pad
  registers of the front end already are.
- If the ``preemph`` crossing still misses its maximum delay once the hold
  cells are gone, a registered copy of the static value in each port is the
  cure.

Not run: detailed routing, the post-route stage, GDS with the new fill and
bond pads, and every sign-off check on this build. The transmit figures
above are the first with the delay chains in place and rest on placement
parasitics.
