Run r28: the M2.b notch of r27b, traced and patched
===================================================

Run r27b's sign-off drc failed on one marker:

.. code-block:: text

    fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1630.08, 1202.71) in punelo_top

How the run was made
--------------------

r28 rebuilt r27b from an empty build folder: a clean clone of commit df671ab
(the RTL of fd28e7b, the flow of r27b) ran ``make route`` on 15 cores with
``NUM_THREADS`` 8 and ``ROUTE_THREADS`` 12. Every stage report that r27 and
r27b recorded came out the same: global route -0.731 ns and -4.992 ns at
slow, -0.056 ns hold at fast; the test-mode stage 391 cells new or resized
and 832 nets routed again; the route ECO stage 40 pins over 90% of the slew
limit, the same five drivers sized up or buffered, 16 nets routed again, 0
violations and 0 antenna nets at the end. So r28's route ECO database stands
for r27b's. Stage times on this machine: synthesis 88 s, floorplan 119 s,
placement 117 s, clock trees 488 s, hold 94 s, global route 899 s, detailed
route 1,709 s, post-route 931 s, clock spread 864 s, setup ECO 68 s, test
modes 999 s, route ECO 839 s.

The clone was then brought to commit 0409d3c, which adds the notch stage,
and ``make signoff SIGNOFF_FLAGS=--record`` ran the notch stage (65 s), the
final database (11 s), the GDS (97 s) and the whole sign-off run.

Cause
-----

The marker is a notch inside one net, ``_074431_`` (``_154366_`` driving
``_154381_`` A and ``_154459_`` A2), and it is already in the detailed
routing stage's database (``5_route.odb``), so the ECO stages did not draw
it. The router's path there, from the routed DEF:

.. code-block:: text

    - _074431_ ( _154381_ A ) ( _154459_ A2 ) ( _154366_ X ) + USE SIGNAL
      + ROUTED Metal2 ( 1630080 1202860 ) ( * 1202880 )
      NEW Metal2 ( 1630075 1202880 ) ( 1630080 * )
      NEW Metal2 ( 1630075 1202590 ) ( * 1202880 )
      NEW Metal2 ( 1629600 1202590 ) ( 1630075 * )
      NEW Metal2 ( 1629600 1180620 ) ( * 1202590 )
      ...
      NEW Metal2 ( 1630080 1202880 ) Via2_YX

A Metal2 jog ends with its top edge at y 1202.690 um in a short wire that
rises to a Via2 pad. The pad's Metal2 is 0.21 um wide against the wire's
0.20 um, so the right edge of the net's metal steps out at the pad's lower
edge, y 1202.735 (the wire also sits 5 nm left of the via's centre, which
adds a second 5 nm step at y 1202.715). The inner corner of the jog,
(1629.975, 1202.690), and the step corner at (1630.180, 1202.735) are
0.2099 um apart across the wire, which the kit's Euclidean space check
counts as a notch under 0.21 um; with the wire on the via's centre the two
corners would be 0.205 um apart. The router judges space between different
nets only, so neither its repair passes nor its own check
(``drt::check_drc`` over a 40 um box around the point, on the detailed
routing database) report it. The same notch occurs wherever a jog's inner
corner lies less than about 46 nm below the lower edge of a wider via pad on
the same wire, which any routing stage can draw.

Fix
---

- ``flow/notch.py`` reads a routed DEF with the kit's LEF (cells as their
  pins, without obstructions) and runs a notch check with Euclidean
  distances on Metal1 to Metal5, at each layer's smallest space from the
  LEF (0.18 um on Metal1, 0.21 um above). For each notch it proposes the
  smallest rectangle, made of the marker's box and shapes that touch it,
  that joins no other shape and leaves no space or notch marker around
  itself.
- The new stage ``5_6_notch`` (``flow/notch.tcl``) runs after the last
  routing stage, so it covers every stage that routes. It adds each patch to
  the net's wire at a point of the wire inside the patch, checks the DEF
  again and runs the router's check around each patch. A notch left, a
  notch without a patch or a router marker fails the stage.
- The project check ``notch`` runs the same script on the final DEF.
  ``make notch-bad`` (also in CI) runs it on ``tests/cases/notch``, a drawn
  copy of the geometry (jog 45 nm below the pad) beside a near miss (46 nm),
  and needs exactly one notch.

The check alone (``flow/notch.py`` without a patch file) on the DEF of
r28's route ECO database, that is on r27b's, fails as it should:

.. code-block:: text

    Metal2 notch 0.2099 um at (1629.975, 1202.690) - (1630.180, 1202.735), nets ['_074431_']
    FAIL: 1 notches under the layer's space

The stage on the same database:

.. code-block:: text

    Metal2 notch 0.2099 um at (1629.975, 1202.690) - (1630.180, 1202.735), net _074431_, patch (1629.975, 1202.690) - (1630.185, 1203.025)
    notches: 1, 1 patched, 0 without a patch
        _074431_ Metal2 patch (1629975 1202690) - (1630185 1203025) at (1630080 1202860)
    after the patches: PASS: no notch under the layer's space on Metal1 to Metal5
    router's check around 1 patches: 0 markers

The patch widens the wire below the pad to the pad's 0.21 um down to the
jog, so the right edge is straight. The kit's expression for M2.b
(``space(0.21.um, euclidian)`` on Metal2) run by KLayout on a 10 um clip of
the detailed routing database's DEF gave one marker before the patch and none after it. On the detailed
routing database the flow's extraction of the patched net is whole; the
only split net stays ``_073193_``, as in r27b.

.. list-table::
   :header-rows: 1

   * - figure
     - r27b
     - r28
   * - same-net notches under the space, Metal1 to Metal5 (``flow/notch.py``)
     - 1 (not checked at the time; 1 on r28's route ECO database)
     - 0
   * - M2.b markers, sign-off drc
     - 1
     - see below

Sign-off run
------------

``make signoff SIGNOFF_FLAGS=--record`` on r28's GDS, at commit 0409d3c.
Its last item ended after 3,503 s, and it ends in **SIGNOFF OPEN**:

.. code-block:: text

    SIGNOFF OPEN punelo (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, parasitics; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  drc          4 of 4 items passed, 1829 s
    OPEN  parasitics   0 of 3 items passed, 302 s
            fail slow_1p08V_125C: 1 of 96414 loaded nets have no or partial parasitics (unrouted or open?): _073193_ [open: tool: ...]
    PASS  electrical   37 of 37 items passed
    PASS  slack        75 of 75 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          23 of 23 items passed
    OPEN  gatesim      16 of 24 items passed, 3503 s
    PASS  rtl          7 of 7 items passed

The drc ran the kit's 591 main rules and density and the project's TM2.bR
deck, with no marker, and found every shape of the database in the GDS. The
parasitics item fails on the same net as in r27b, ``_073193_``, whose
extraction leaves input A of ``_243751_`` apart; the notch stage did not
touch that net. Bench (15 of 19), coverage, mutants and gatesim are open on
their rows, as on r24. Design, placement, size, structure, antenna, grid,
macros, equiv, corners, crossings, exceptions, constrained, clocks, sdc and
goals pass.

.. list-table::
   :header-rows: 1

   * - figure
     - r24
     - r28
   * - logic cells (synthesis)
     - 74,256
     - 74,156
   * - setup, slow: func / mbist / shift and capture
     - +0.230 / +0.409 / +11.855 ns
     - +0.271 / +0.271 / +11.903 ns
   * - hold, fast: worst (transmit pin) / registers
     - +0.032 / +0.059 ns
     - +0.029 (``fe1_txd[0]``) / +0.042 ns
   * - port skew at slow: fe_e / fe_n / rmii
     - 0.226 / 0.389 / 0.363 ns
     - 0.141 / 0.414 / 0.352 ns
   * - clock-pin slew at typical
     - 119 ps
     - 91 ps
   * - crossings into ``clk_core`` at slow (``crossing_slack.tcl``): transmit stamp / FIFO words / resync index
     - +14.423 / +19.008 / +22.631 ns
     - +13.991 / +19.373 / +22.425 ns
   * - power at full load (sign-off, typical) / IR drop VDD, VSS
     - 134.4 mW / 0.377%, 0.302%
     - 137.0 mW / 0.379%, 0.302%
   * - electrical / antennas / routing / placement
     - 37 of 37 / 0 nets / 6 of 6 / 3 of 3
     - 37 of 37 / 0 nets / 6 of 6 / 3 of 3
   * - drc (main rules and density) / lvs
     - 3 of 3 (no own deck yet) / 23 of 23
     - 4 of 4 (1,829 s) / 23 of 23
   * - gate-level bench runs
     - 16 of 24
     - 16 of 24
   * - drc with the kit's extra rules (``make drc-extra``, run after the sign-off run)
     - 3 of 3 (863 rules, 6,270 s)
     - 4 of 4 (863 rules and the TM2.bR deck, 5,382 s)
   * - idle and one_port over full load (``power_ratio.sh``)
     - 10.2% / 31.9% (8.51, 26.54 and 83.09 mW)
     - 10.5% / 32.0% (8.97, 27.41 and 85.66 mW)
   * - gated flops / idle activity
     - 96.65% of 16,847 / 758 of 1,752
     - 96.65% of 16,847 / 758 of 1,752
   * - ``clk_core`` register spread, extracted (``check_clocks.tcl``)
     - 0.794 ns
     - 0.798 ns (limit 0.833)
   * - transmit pad window: setup slow / hold fast
     - +0.678 / +0.032 ns
     - +0.673 / +0.029 ns
   * - scan chains (``scan_shift.sh``)
     - 2,096 or 2,097 flops (16,771), 52 lockup latches
     - 2,096 or 2,097 flops (16,771), 56 lockup latches
   * - utilization, final (``check_floorplan.tcl``)
     - 0.598 (fail)
     - 0.604 (fail, pending row); sign-off 59.1% of the core

The project's checks beside the run:

.. code-block:: text

    scan_shift PASS: 8 chains, 16771 scan flops, lengths 2096 2097 2096 2096 2096 2096 2096 2096, 83 s
    reset_xcheck PASS: 0 unknown samples, crs_dv high 0, tdo high 0, forwarded clock edges 400 400, 19 s
    bist PASS: IDCODE 10001001, fail bits 00000000 clean and 00100000 with SRAM 5 stuck, 138 s
    gated_share PASS: 96.65% (16283 of 16847 flops behind a clock gate), target at least 90%
    power_ratio PASS: idle 10.5% (at most 15%), one_port 32.0% (at most 38%), parasitics extracted
    idle_activity PASS: 758 of 16847 flops toggle, all in the always-on set of 1752 (994 of the set never toggle); 9 latches toggle, each behind a flop of the set
    final_floorplan FAIL: utilization 0.604 is outside 0.48 to 0.58 (pending row)
    clocks PASS (CHECK clock clk_core registers 14846 insertion mean 4.853 ns min 4.655 max 5.453 skew 0.798 ns (limit 0.833))
    split_nets PASS: _073193_: 32 shapes in 1 pieces, 6 pins on the driver's piece
    notch PASS: no notch under the layer's space on Metal1 to Metal5

``scripts/crossing_slack.tcl`` on the final database with the sign-off run's
slow SPEF gives the crossing figures above. ``make handoff`` passes its
checks: the LEF abstract, the netlist, the constraints of the four modes,
and the three Liberty models, which read short of the sign-off by 0.11 to
0.58 ns at slow, 0.06 to 0.25 ns at typ and 0.02 to 0.19 ns at fast. ``make
handoff-docs RUN=r28`` wrote the pinout, scan description, power, pin
timing, IR and clock tables under ``doc/``. ``signoff lock`` and
``--only lock`` pass in the project's checkout. ``make drc-extra`` ran after the
sign-off run, beside the power simulations of the project checks and the
hand-off, and passes (``SIGNOFF PARTIAL``, drc 4 of 4 items, 863 rules, no
marker). r28's GDS and hand-off views are release 1.4.

What was not run
----------------

- A second build of r28's commit from an empty folder, to show that the
  notch stage gives the same database again.
- The notch stage on r24's database: r24's sign-off drc had no M2.b marker,
  and its GDS is not rebuilt.
- The notch search reads the cells as their LEF pins, so a notch between
  routed metal and a cell's own drawn Metal1 beyond its pins would not be
  found; the sign-off drc, which reads the cells' layouts, found none on
  r28.
