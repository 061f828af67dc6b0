Run r24: the rounded receive symbol time, laid out; ECO stage on the routed database
====================================================================================

Run r24 lays out the one RTL change since run r22b: ``rx_slicer`` rounds the
interpolator phase to the nearest 1/64 sample for the symbol time, with the
carry into the sample index (commit 0fc2b8b). On the clean line the loop
settles 1/256 to 5/256 sample before the sample, and the truncated phase put
every receive timestamp 1/64 early and, with 8 taps, some 2/64 (0.78 ns).
The unit DSP bench now checks the symbol time there (``tests/unit/dsp``).
The receiver's structure is unchanged, so limitation C1 and the lock point
on the fiber stay as they were (run r25).

How the run was made
--------------------

``make gds`` in a clean clone of commit 0fc2b8b on an empty build folder,
then ``make signoff SIGNOFF_FLAGS=--record`` in the same clone, pulled
forward to the flow commits below (no RTL, constraint or bench change).
Stage times: synthesis 93 s, floorplan 104 s, placement 142 s, clock trees
789 s, hold 123 s, global route 1,395 s, detailed route 2,140 s, post-route
1,511 s, clock spread 598 s, setup ECO 86 s, test modes 1,577 s, GDS after
2 h 25 min. The last ECO stage took 1,019 s, final database and GDS 157 s.

.. code-block:: text

    func slow setup wns   -0.753 ns  tns     -4.511 ns      (global route; r22 -1.307, -17.124)
    round 1 extracted      setup slow   0.000 ns    0 endpoints  hold fast  -0.029 ns    3 endpoints  slew  37  cap  42
    round 2 extracted      setup slow  -0.073 ns    8 endpoints  hold fast   0.000 ns    0 endpoints  slew  29  cap  27
    round 2 gained nothing, stopping
    kept 5_route.odb
    after: 7 buffers taken out, 25 added, 14844 registers from 4.207 to 5.003 ns, spread 0.796 ns
    no setup miss, database unchanged
    test modes antenna pass 2: 0 violations, 1 antenna nets

Causes and fixes
----------------

- Stale stage outputs. The post-route stage kept its routed input, and the
  setup ECO stage passed its input unchanged. Both copy the database with
  its old time, so the next make saw ``5_2_post_route.odb`` and
  ``5_3_setup_eco.odb`` older than their hash files, and ``make signoff``
  started the post-route stage again. It was stopped, the two files were
  touched, and the rules now touch their output (commit ef25156).
- One antenna net. After the test-mode stage's two antenna passes, port 2's
  RMII root-gate synchronizer net still had a cumulative Metal4 ratio of 711
  against 200. A new stage on the routed database, ``flow/route_eco.tcl``
  (``5_5_route_eco``, ahead of the final database), runs further diode and
  routing passes. One pass left no antenna net.
- A cell sized into its neighbour. The first whole sign-off run failed its
  placement check: the test-mode stage's slew fix had sized the locked
  write-enable flop in the pin channel of port 0's transmit SRAM from
  ``sdfrbpq_1`` to ``sdfrbpq_2``, and it overlapped the address flop beside
  it by one site. The same stage now frees each overlapping pair,
  legalizes it with every other cell held (2 cells, 0.5 um), and routes its
  12 nets again (commit 27caf81).
- Fillers twice. The second sign-off run failed placement on 171,519 filler
  overlaps: the stage placed fillers at its end over those of its last
  routing. It now removes them first (commit bfbefc4). Both stopped runs
  were ended after their placement check; the run below is the third.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (third run): **SIGNOFF OPEN**, 24
checks pass; bench (8 of 12), coverage, mutants and gatesim (16 of 24) are
open only on their rows in ``signoff/pending`` (limitation C1 and the lock
point), as on r22b. ``runs/signoff.csv`` holds its figures.

.. list-table::
   :header-rows: 1

   * - figure
     - r22b
     - r24
   * - logic cells (synthesis)
     - 73,951
     - 74,256
   * - setup, slow: func / mbist / shift and capture
     - +0.164 / +0.164 / +11.956 ns
     - +0.230 / +0.409 / +11.855 ns
   * - hold, fast: worst (transmit pin) / registers
     - +0.031 / +0.073 ns
     - +0.032 / +0.059 ns
   * - transmit pad window: setup slow / hold fast
     - +0.602 / +0.031 ns
     - +0.678 / +0.032 ns
   * - port skew at slow: fe_e / fe_n / rmii
     - 0.397 / 0.199 / 0.412 ns
     - 0.226 / 0.389 / 0.363 ns
   * - clock-pin slew at typical
     - 130 ps
     - 119 ps
   * - ``clk_core`` register spread, extracted (``check_clocks.tcl``)
     - 0.778 ns
     - 0.794 ns (limit 0.833)
   * - crossings into ``clk_core`` at slow (``crossing_slack.tcl``): transmit stamp / FIFO words / resync index
     - +14.474 / +19.017 / +23.055 ns
     - +14.423 / +19.008 / +22.631 ns
   * - power at full load (sign-off, typical) / IR drop VDD, VSS
     - 135.7 mW / 0.375%, 0.302%
     - 134.4 mW / 0.377%, 0.302%
   * - idle and one_port over full load (``power_ratio.sh``)
     - 10.0% / 31.8%
     - 10.2% / 31.9% (8.51, 26.54 and 83.09 mW)
   * - gated flops / idle activity
     - 96.65% / 756 of 1,752
     - 96.65% of 16,847 / 758 of 1,752
   * - scan chains (``scan_shift.sh``)
     - 2,094 or 2,095 flops, 48 lockup latches
     - 2,096 or 2,097 flops (16,771), 52 lockup latches
   * - utilization, final (``check_floorplan.tcl``)
     - 0.597 (fail)
     - 0.598 (fail); sign-off 58.57% of the core
   * - electrical / antennas / routing / placement
     - 37 of 37 / 0 nets / 6 of 6 / pass
     - 37 of 37 / 0 nets / 6 of 6 / 3 of 3
   * - drc (main rules and density) / lvs
     - 3 of 3 / 23 of 23
     - 3 of 3 (3,366 s) / 23 of 23
   * - drc with the kit's extra rules (``make drc-extra``, run alone afterwards)
     - 3 of 3
     - 3 of 3 (863 rules, 6,270 s)

The project's other checks pass on r24: reset X check,
memory BIST clean and with SRAM 5 stuck, and the clock check. ``make
handoff`` on the final database passes its checks: the LEF, the netlist,
the constraints of the four modes, and the three Liberty models, which read
short of the sign-off by 0.10 to 0.63 ns at slow, 0.06 to 0.26 ns at typ
and 0.02 to 0.19 ns at fast. ``make handoff-docs RUN=r24`` wrote the
pinout, scan description, power, pin timing, IR and clock tables under
``doc/``.

What was not run
----------------

- The first two sign-off runs were ended after their placement check
  failed (causes above), so their other checks give no figure.
- The bench has no top-level run on the clean line of ``plan.rst`` and none
  at 8 taps; the symbol-time check is in the unit DSP bench only, and it
  holds the phase against the symbol index that the RTL gives.
