Runs r20 and r20b: area growth cut at three causes, run of record
=================================================================

Run r20 takes the three area changes of commits 38f0e30 and 59f98eb through
the whole flow from an empty build folder. Its sign-off found one driver
over its capacitance limit, and run r20b, r20's stages with the last stage
run again at commit 577adb5, is the run of record: SIGNOFF OPEN on the rows
of receiver limitation C1 only, as r19. Final utilization falls from 0.621
(r19) to 0.599; the project's own bar of 0.58 is still missed.

Cause
-----

Standard cells grow from 1,621,990 um2 at the floorplan to 2,011,271 um2 in
r19's final database. Read by class on r19's hold-stage database
(``scripts/area_classes.tcl``), most of the growth is in place before
routing (utilization 0.613 there, 0.621 final):

- clock trees, 156,149 um2: 4,089 leaf buffers, all ``buf_8``, drive 4.6
  registers each on average. A leaf cluster is at most 60 um across and
  most gated branches are small, so ``buf_8``, sized for the tree's 300 um
  branches, drives a few pins within a short net.
- fanout trees, 94,122 um2 (and 22,382 um2 of ``buf_1`` on ``scan_en``):
  the Liberty fanout limit of 8 on resets, ties, enables and selects
  (``r18_record.rst``), with every tree started at ``buf_4``.
- lockup latches and their tie cells, 32,950 and 12,309 um2: a latch at
  every step between two clock-gate branches, 1,135 in all, though every
  branch of one clock domain hangs in one balanced tree.
- hold cells 26,519 um2; logic 1,622,478 um2 (as synthesized).

Attempts at the hold stage
--------------------------

Each attempt was judged on the hold-stage database (``4_hold.odb``) built
from r19's floorplan with ``scripts/area_classes.tcl`` (placement
estimates, slow corner). Utilization is taken as the floorplan check takes
it: standard cells and SRAMs over the core less the keep-out.

.. list-table::
   :header-rows: 1

   * - hold-stage database
     - utilization
     - clock buffers (um2)
     - fanout trees (um2)
     - lockup latches and tie cells (um2)
     - hold cells (um2)
     - setup / hold slack (ns)
     - ``clk_core`` spread (ns)
     - clock-pin slew at slow (ns)
   * - r19 (as r17)
     - 0.613
     - 156,149
     - 94,122
     - 32,950 + 12,309
     - 26,519
     - +0.037 / +0.097
     - 0.611
     - 0.156
   * - A: fanout trees from ``buf_2``
     - 0.605
     - 156,149
     - 59,177
     - 32,950 + 12,309
     - 26,176
     - +0.040 / +0.102
     - 0.615
     - 0.157
   * - B1: leaf clusters up to 100 um, every register-only leaf ``buf_4``
     - 0.605
     - 118,431
     - 94,146
     - 32,950 + 12,309
     - 27,973
     - +0.054 / +0.079
     - 0.829
     - 0.190
   * - B2: clusters up to 60 um, register-only leaves ``buf_4``, pad groups kept
     - 0.605
     - 123,357
     - 94,137
     - 32,950 + 12,309
     - 26,274
     - +0.019 / +0.079
     - 0.606
     - 0.190
   * - C: lockup latches only between clock domains
     - 0.604
     - 153,789
     - 94,222
     - 1,393 + 4,420
     - 29,883
     - +0.054 / +0.095
     - 0.595
     - 0.156
   * - A and C (commit 38f0e30)
     - 0.596
     - 153,789
     - 59,137
     - 1,393 + 4,420
     - 29,524
     - +0.053 / +0.095
     - 0.596
     - 0.157
   * - r20: A, C and B3 (B2 on leaves of at most 200 um; commit 59f98eb)
     - 0.589
     - 125,379
     - 59,151
     - 1,393 + 4,420
     - 30,308
     - +0.051 / +0.066
     - 0.570
     - 0.158

- A (``flow/place.tcl``): the fanout trees start at ``buf_2`` instead of
  ``buf_4``; repair sizes a buffer up where its slew needs it. The trees
  lose 35,000 um2 at equal setup slack.
- B (``flow/cts.tcl``): B1 widened the leaf clusters and gave every
  register-only leaf ``buf_4``. The leaf balance then left registers before
  its window after three rounds (4.051 ns against a window from 4.425 ns),
  and the spread rose to 0.829 ns; it also resized the pad-register group
  buffers. B2 kept the 60 um clusters and the pad groups: the spread stayed
  at 0.606 ns, but the clock-pin slew rose to 0.190 ns at slow (0.128 ns at
  typical, against 0.103 ns in r19, before routing). The slew followed the
  leaf's span, not its load: no leaf of 200 um or less (half perimeter) saw
  more than 0.111 ns at slow, while 171 pins over 150 ps sat on leaves of up
  to 540 um. B3, in r20, sizes only leaves within 200 um (3,207 of them).
- C (``flow/scan.tcl``): a lockup latch goes only where a chain steps
  between clock domains (48 latches), since inside a domain every branch
  hangs in one balanced tree. The shift-mode hold repair at the hold stage
  then inserted 89 hold buffers where r19's inserted 81.

Together the three remove about 100,000 um2 before routing; the bar of 0.58
needs about 173,000 um2 less than r19. No attempt was made on ``scan_en``'s
tree (smallest buffers already) or on the hold cells.

How the run was made
--------------------

A clean clone of commit 38f0e30 started ``make signoff
BUILD=build/punelo-r20 SIGNOFF_FLAGS=--record`` on an empty build folder
(``punelo-r20`` under the machine's cache), at the Makefile's threads (8,
routing 12). Once B2's figures were read, it was stopped in global routing,
the clone moved to commit 59f98eb (B3) and the same command started again:
synthesis, floorplan and placement kept their hashes, and the tree stage
and everything after it ran at 59f98eb. Stage times: synthesis 93 s,
floorplan 99 s, placement 143 s, trees 568 s, hold 93 s, global route
1,358 s, detailed route 1,586 s, post-route repair 2,066 s, clock spread
1,129 s, hold in the four modes 861 s, final 8 s, GDS 75 s: 2 h 15 min.

Stages
------

Global route repaired setup from -1.879 ns to -0.525 ns (r17: -2.685 to
-0.383) with 1,262 buffers, and hold with 496 buffers (r17: 193). Most of
the extra hold buffers sit on scan data pins: in the final database 407
hold cells drive a scan data pin, against 81 in r19, where lockup latches
stood between gated branches. They cost about 5,300 um2 of the 39,400 um2
that C saves. After legalization the stage read -0.710 ns
(TNS -5.069 ns; r17 -0.344 and -2.415), 0 overflow. Detailed routing: 0
violations, 0 antenna nets.

.. code-block:: text

    round 1 extracted      setup slow  -0.496 ns    2 endpoints  hold fast   0.000 ns    0 endpoints  slew  60  cap  44     61 s
    round 1 repaired       setup slow   0.000 ns    0 endpoints  hold fast   0.000 ns    0 endpoints  slew  28  cap  28    114 s
    round 1: 115 cells new or resized, 214 nets routed again
    round 2 extracted      setup slow   0.000 ns    0 endpoints  hold fast   0.000 ns    0 endpoints  slew  28  cap  29   1204 s
    after round 2          setup slow   0.000 ns    0 endpoints  hold fast   0.000 ns    0 endpoints  slew  28  cap  28   2058 s
    kept 5_2_round2.odb

The clock spread stage, on the slow SPEF:

.. code-block:: text

    before: 14810 clk_core registers from 4.322 to 5.271 ns, spread 0.948 ns (limit 0.833, target 0.793)
    taken out: balance11301         0.109 ns ahead of   633 registers, latest u_core.g_port\[0\].u_port.u_rx_buffer.word\[14\]$_DFF_PN0_/CLK at 5.271 ns
    delayed: 935 register pins behind 243 new buf_8 stages
    after: 1 buffers taken out, 243 added, 14810 registers from 4.409 to 5.207 ns, spread 0.798 ns, 1124 s

r19's stage had found 0.998 ns and added 118 stages (2,785 um2); r20's 243
add 5,732 um2. The hold stage of the four modes found func -0.074 ns at fast
(1 endpoint) and capture/mbist -0.221 ns slow / -0.118 ns fast (27 and 55
endpoints) before its repair, none after; it changed 164 cells and routed
330 nets again, with one antenna net cleared by one diode pass. r20's
databases:

.. code-block:: text

    e270b7eb2d81d4e3c70d55a5d20f3ed54c71432d31112e590788f66e7b540588  5_3_clock_skew.odb
    689c2a69c197f01e4b1fa950c1f1090d12bae13310a4d56a25838d8bde0424a2  5_4_test_modes.odb
    689c2a69c197f01e4b1fa950c1f1090d12bae13310a4d56a25838d8bde0424a2  6_final.odb
    826220b2d8f8f9142de5203b53c3be3e8bac35b4b1446f3c4f22bb19a4d434c1  6_final.def
    37666439edb005606357619245409f3ab85a369af32ba48eb0dc1c32eec9bb29  6_final.v
    eb2a8257d40fe2f924fcf0ff4bfad8c4ee4040e4e22c045dfb9091cc69639065  6_final.gds

Final area by class
-------------------

``scripts/area_classes.tcl`` on the final databases of r19 and r20b (below) (cell classes only;
its slack lines use placement estimates and are not sign-off figures):

.. list-table::
   :header-rows: 1

   * - class
     - r19 cells
     - r19 um2
     - r20b cells
     - r20b um2
   * - logic (as synthesized, with sizing)
     - 74,065
     - 1,626,775
     - 74,105
     - 1,627,375
   * - clock trees
     - 6,627
     - 159,121
     - 6,685
     - 131,417
   * - fanout trees (``scan_en`` apart)
     - 6,480
     - 95,635
     - 6,481
     - 62,174
   * - ``scan_en`` tree (``buf_1``)
     - 3,134
     - 22,745
     - 3,134
     - 22,745
   * - wire and length repair
     - 401
     - 10,846
     - 417
     - 10,975
   * - setup repair (``rebuffer``, ``split``)
     - 1,235
     - 13,138
     - 1,380
     - 14,316
   * - hold cells
     - 2,311
     - 37,738
     - 2,527
     - 41,265
   * - lockup latches
     - 1,135
     - 32,950
     - 48
     - 1,393
   * - tie cells
     - 1,696
     - 12,309
     - 609
     - 4,420
   * - all standard cells (utilization)
     - 
     - 2,011,271 (0.621)
     - 
     - 1,916,081 (0.599)

r20's sign-off, stopped
-----------------------

The whole sign-off run on r20 passed every check it reached up to routing,
timing included (slack 75 of 75, clocks 35 of 35), but not electrical:

.. code-block:: text

    FAIL  electrical   33 of 37 items passed, 251 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout9486/X 613.1 fF (at most 600)

``fanout9486`` is a ``buf_2`` of a fanout tree (change A) on a net of four
loads over 2.1 mm. The flow's own slow SPEF read it over as well (0.61 pF
against 0.60), but the post-route rounds left it and the last stage sized
only drivers over the slew limit. The run was stopped at that point. Commit
577adb5 lets the test-mode stage size up drivers over their capacitance
limit too, as it does for slew.

Run r20b
--------

r20's build folder was copied to ``punelo-r20b`` without the outputs of the
test-mode stage on, and a clean clone of commit 577adb5 ran ``make signoff
BUILD=build/punelo-r20b SIGNOFF_FLAGS=--record``. Synthesis through the
clock spread stage kept r20's hashes. The test-mode stage (859 s) now
reports:

.. code-block:: text

    slew: 15 pins over the limit, pads included, 14 after; capacitance: 1 pins over the limit, pads included, 0 after; 2 drivers were sized up or buffered
        fanout9486 sg13g2_buf_2 to sg13g2_buf_4
        _254863_ sg13g2_a21o_1 to sg13g2_a21o_2
    test modes: 165 cells new or resized, 332 nets routed again
    test modes routed: 0 violations, 2 antenna nets, 501 s
    test modes antenna pass 1: 0 violations, 0 antenna nets, 848 s

The 14 pins left over the slew limit are not judged by sign-off, whose
electrical check on r20 and r20b finds no slew miss (r19's stage left 16).
Final database and GDS:

.. code-block:: text

    1450f3c3e62f46f27fe8a120d52a658a050c16fd1ae624931215e23683eb1670  6_final.odb
    16ebc4fb93f23fa414d4d3a1283b1c507b47b08b6697b9794b53f7563d8d6c7c  6_final.def
    f6722110037fd921d8bf03e661d03f6d48e7f881f24340f17a79291777925664  6_final.v
    6e7c0c88b8b30218ae122f85b25820c9d2974159644a225fcd92684739a2a803  6_final.gds

The layout picture is ``r20b_final.png`` (``flow/picture.tcl``).

Sign-off of r20b
----------------

The sign-off run took 64 minutes:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (no copy of the locked limits beside the clone)
    PASS  design       14 of 14 items passed
    PASS  placement    3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  bench        15 of 19 items passed
    PASS  grid         11 of 11 items passed
    PASS  macros       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    OPEN  mutants      0 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  corners      18 of 18 items passed
    PASS  slack        75 of 75 items passed
    PASS  crossings    38 of 38 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       35 of 35 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    OPEN  gatesim      16 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN punelo (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r20b
   * - standard cells (final utilization, floorplan check)
     - 2,011,271 um2 (0.621)
     - 1,916,081 um2 (0.599)
   * - ``clk_core`` register spread, slow, extracted (clock check)
     - 0.809 ns (4.441 to 5.251)
     - 0.798 ns (4.409 to 5.207)
   * - setup at slow, func and mbist
     - +0.300 and +0.235 ns
     - +0.223 and +0.223 ns
   * - setup at slow, shift and capture
     - +11.619 ns
     - +11.703 ns
   * - hold at fast, transmit pins and registers
     - +0.033 and +0.045 ns
     - +0.031 and +0.014 ns
   * - transmit output setup at slow
     - +0.631 ns
     - +0.666 ns
   * - port skew at slow, fe_e, fe_n, rmii
     - 0.247, 0.189, 0.386 ns
     - 0.329, 0.195, 0.350 ns
   * - clock-pin slew at typical
     - 130 ps
     - 130 ps
   * - IR drop VDD and VSS at full load
     - 0.410% and 0.338%
     - 0.384% and 0.322%
   * - power at full load (sign-off), clock network
     - 143.92 mW, 42.94 mW
     - 137.85 mW, 38.27 mW

The worst setup path runs from port 1's ``ctl_up`` into its ``tx_buffer``
address flop (+0.223 ns), in func and mbist alike. The worst register hold
at fast is now a scan data pin: port 1's ``low_phase_bits[2]`` into
``burst_active``'s ``SCD``, +0.014 ns, one of the steps between gated
branches that change C leaves to the hold repair. It passes with less
margin than r19's +0.045 ns.

Project checks on r20b
----------------------

.. code-block:: text

    scan_shift PASS: PASS scan shift: 8 chains, 16727 scan flops, lengths 2090 2091 2090 2091 2090 2091 2091 2091, 75 s
    reset_xcheck PASS: PASS reset X check: window 10.0 us: 0 unknown samples, crs_dv high 0, tdo high 0, forwarded clock edges 400 400, 16 s
    bist PASS: PASS memory BIST: IDCODE 10001001, fail bits 00000000 clean and 00100000 with SRAM 5 stuck, 119 s
    gated_share PASS: PASS gated share 96.68% (16245 of 16803 flops behind a clock gate), target at least 90%
    power_ratio PASS: PASS standard-cell power against full load: idle 10.1% (at most 15%), one_port 31.6% (at most 38%), parasitics extracted
    idle_activity PASS: PASS idle activity: 756 of 16803 flops toggle, all in the always-on set of 1746 (990 of the set never toggle); 6 latches toggle, each behind a flop of the set
    final_floorplan FAIL: FLOORPLAN CHECK FAILED: 1 faults
    clocks PASS: CLOCK CHECK PASSED

.. code-block:: text

    CHECK parasitics: 64 drivers unannotated, 0 of them on clock nets
    CHECK clock clk_core   registers  14810  insertion mean  4.649 ns  min  4.409  max  5.207  skew  0.798 ns (limit  0.833)
    CHECK utilization: 0.599 (cells 1916081 um2, SRAMs 637759 um2, core 2086.56 um square)

Standard-cell power at typical in ``tests/power/power_ratio.sh``: full_load
85.86 mW (r19 92.14), idle 8.65 mW, one_port 27.13 mW. The gate-level shift
passes through the 48 lockup latches and the hold cells between gated
branches; it is a simulation without delays, so it shows the order of the
chains, not their hold margins, which the sign-off's shift mode judges.

Hand-off
--------

``make handoff BUILD=build/punelo-r20b`` and ``make handoff-docs RUN=r20b``
ran in the run's clone after the sign-off run, and every hand-off check
passes:

.. code-block:: text

    PASS LEF abstract: 68 pins, 76 shapes, die 2751.84 x 2751.84 um, every shape on its pad pin and inside the die, keep-out open on 13 layers
    slow: PASS Liberty model: 68 pins, 129 arcs checked, 71 figures within 0.80 ns of the sign-off
    typ: PASS Liberty model: 68 pins, 129 arcs checked, 71 figures within 0.80 ns of the sign-off
    fast: PASS Liberty model: 68 pins, 129 arcs checked, 71 figures within 0.80 ns of the sign-off
    PASS netlist: Yosys 267341 cells and 64 ports, OpenROAD 267341 instances and 64 ports, linked in fresh sessions
    PASS constraints: func 7 clocks, shift 2 clocks, capture 2 clocks, mbist 2 clocks, every name found on the hand-off netlist
    PASS pinout: 76 pads, 18 west, 20 south, 19 east, 19 north, 76 bond pads from build/punelo-r20b/6_final.gds
    PASS scan description: 8 chains traced in build/punelo-r20b/6_final.v, 16727 flops, 48 lockup latches, at most 2091 shift cycles

The Liberty models read short of the sign-off by 0.119 to 0.635 ns at slow,
0.057 to 0.265 ns at typ and 0.022 to 0.190 ns at fast (r19: 0.115 to
0.586, 0.055 to 0.257, 0.022 to 0.194). Power at the typical corner on the
final netlist: ``full_load`` 85.86 mW (clock network 39.37), ``one_port``
27.13 mW (31.6%), ``idle`` 8.65 mW (10.1%). The pinout, scan description,
pin timing, power, IR and clock tables in ``doc/`` are from r20b.

Extra DRC rules
---------------

The kit's extra rules ran on r20b's GDS after the sign-off run, as ``make
drc-extra`` does, with the hand-off and CI beside them:

.. code-block:: text

    signoff run signoff/punelo.toml -D build=build/punelo-r20b -D drc_rules=extra -j 4 --only drc --out build/signoff/punelo-drc-extra
    PASS  drc          3 of 3 items passed, 5019 s
    ran 863 KLayout rules, density; markers in build/signoff/punelo-drc-extra/drc

r19's GDS had passed them too (5,739 s; ``r19_record.rst``).

Not run or not checked
----------------------

- The attempts were judged on placement estimates at the hold stage;
  only their combination (r20, r20b) was routed and signed off.
- The stages of r20b through the clock spread stage are r20's; r20 was
  built from an empty build folder.
- Leaving the lockup latches out between the gated branches of one domain
  puts those steps on hold repair: the worst register hold at fast is now
  such a step (+0.014 ns), against +0.045 ns with latches in r19.
- The gate-level shift simulation has no delays and shows the order of the
  chains only.
