Run r19: clock spread on extracted wires, run of record
=======================================================

Run r19 closes the project's ``clk_core`` spread check on real parasitics
and is the run of record. Its stages through the post-route repair are
r17's. The clock spread stage (``flow/clock_skew.tcl``), the hold stage of
the four modes, the final database and the GDS ran at commit 31a24b7.

Cause
-----

Run r18 showed that the clock check had read bare-pin arrivals
(``r18_record.rst``). Read on the slow corner's SPEF, r17's ``clk_core``
registers spread from 4.376 to 5.374 ns, 0.998 ns against a tenth of the
period (0.833 ns). The late end is port 0's and port 1's buffer flops
(``rx_buffer`` words, ``tx_buffer`` queue lanes), whose gated branches
still carried balance chains from the tree stage. The early end is 514
registers on 118 leaf nets below 4.455 ns, spread over all ports and the
SRAM clock pins.

Fix
---

The stage plans on the slow corner's SPEF of ``flow/spef.tcl`` in a session
of its own (``flow/clock_spread.tcl``), which stops if any clock driver is
left unannotated. It first takes balance buffers out ahead of the latest
registers, the nearest first, as long as no register behind a buffer would
come before the earliest. Where that stops, registers that still lie before
the window ending at the latest register get ``buf_8`` stages of their own on
their leaf net, one for each 0.1 ns, placed amid their pins, so that the rest
of the net keeps its timing. The stage's report:

.. code-block:: text

    before: 15766 clk_core registers from 4.376 to 5.374 ns, spread 0.998 ns (limit 0.833, target 0.793)
    taken out: balance12283         0.111 ns ahead of   693 registers, latest u_core.g_port\[0\].u_port.u_rx_buffer.word\[14\]$_DFF_PN0_/CLK at 5.374 ns
    taken out: leaf_balance12407    0.101 ns ahead of    21 registers, latest u_core.g_port\[1\].u_port.u_tx_buffer.frame_start\[5\]$_DFF_PN0_/CLK at 5.327 ns
    taken out: leaf_balance12399    0.100 ns ahead of   131 registers, latest u_core.g_port\[1\].u_port.bist_fail_tx$_DFFE_PN0P_/CLK at 5.266 ns
    taken out: balance12260         0.113 ns ahead of   693 registers, latest u_core.g_port\[0\].u_port.u_rx_buffer.word\[14\]$_DFF_PN0_/CLK at 5.263 ns
    taken out: balance12263         0.105 ns ahead of   672 registers, latest u_core.g_port\[1\].u_port.u_tx_buffer.queue_lane\[15\]$_DFF_PN0_/CLK at 5.261 ns
    taken out: leaf_balance12307    0.124 ns ahead of    57 registers, latest u_core.g_port\[2\].u_port.u_rx_buffer.u_sram.din\[0\]$_DFF_PN0_/CLK at 5.250 ns
    no balance buffer above scan_lockup_885/GATE_N (5.248 ns) can go without a register coming before the earliest
    delayed: 513 register pins behind 118 new buf_8 stages
    estimate: from 4.455 to 5.248 ns, spread 0.793 ns
    clock spread: 118 cells new or resized, 241 nets routed again
    clock spread routed: 0 violations, 2 antenna nets, 425 s
    clock spread antenna pass 1: 0 violations, 0 antenna nets, 770 s
    after: 6 buffers taken out, 118 added, 15766 registers from 4.444 to 5.251 ns, spread 0.806 ns, 824 s

A trial of the same commit on r17's post-route database outside the flow
gave the same lines. Taking buffers out alone had reached 0.873 ns.

The hold stage of the four modes then found a few more misses than in r17
before its repair, from registers that now clock later: func -0.011 ns at
slow (4 endpoints) and -0.056 ns at fast (8), where r17 had none in func;
capture and BIST -0.171 ns at slow and -0.097 ns at fast (88 and 127
endpoints, r17 84 and 118). After its repair no mode missed at either
corner, and no setup path missed before or after. It changed 206 cells
(r17 189) and routed 410 nets again (r17 376). Its first detailed route left
one antenna net, which one diode pass cleared (0 violations, 0 antenna
nets).

How the run was made
--------------------

r17's build folder was copied to ``punelo-r19`` and its outputs from the
clock spread stage on were deleted. A clean clone of commit 31a24b7 then
ran:

.. code-block:: text

    make signoff BUILD=build/punelo-r19 SIGNOFF_FLAGS=--record
    signoff run signoff/punelo.toml -D build=build/punelo-r19 -D drc_rules=extra -j 4 \
        --only drc --out build/signoff/punelo-drc-extra     # as make drc-extra, beside the run

The input hashes of synthesis through post-route were unchanged, so those
stages kept r17's databases, which were built from an empty build folder
(``r17_record.rst``). The stages that ran took 828 s (clock spread),
820 s (hold in the four modes), 8 s and 82 s (final database and GDS).

.. code-block:: text

    8c9bf5f1ae4d7a33f8250777e79341a07a05c503bf39365d94ef22e9bc9bfb59  5_3_clock_skew.odb
    bfe8e44c244d9b2815aed473f912a523c92d38c59ad3f60fc0ab5a42915f3669  5_4_test_modes.odb
    bfe8e44c244d9b2815aed473f912a523c92d38c59ad3f60fc0ab5a42915f3669  6_final.odb
    8b4f487171cd7ba218e65a6cbe07a57a89f92b91c74182c9e49f84fda4676437  6_final.def
    c28db0334543b55c283578122cfd8e163cd1cafe75adf103c66a54bfeba96d37  6_final.v
    d235efed22543328ec33f4f89498fa6b551bfd56d2744d0213c4306da276a2b5  6_final.gds

The layout picture is ``r19_final.png`` (``flow/picture.tcl``).

Sign-off
--------

The sign-off run took 75 minutes. Its lines, in the order of
``signoff.log``, equal r18's and r17's item for item:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (no copy of the locked limits beside the clone)
    PASS  design       14 of 14 items passed
    PASS  placement    3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    OPEN  bench        15 of 19 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  macros       7 of 7 items passed
    PASS  corners      18 of 18 items passed
    PASS  slack        75 of 75 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       35 of 35 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          42 of 42 items passed
    PASS  crossings    38 of 38 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    OPEN  gatesim      16 of 24 items passed
    PASS  lvs          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN punelo (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable in the clone. In the project's checkout
``signoff lock`` prints ``LOCK PASS`` and ``--only lock`` passes 2 of 2
items. Open are only the rows of receiver limitation C1 in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - r19
   * - ``clk_core`` register spread, slow, extracted (clock check)
     - 0.998 ns (fail)
     - 0.809 ns (pass, limit 0.833)
   * - earliest and latest ``clk_core`` register
     - 4.376 and 5.374 ns
     - 4.441 and 5.251 ns
   * - setup at slow, func and mbist
     - +0.395 and +0.234 ns
     - +0.300 and +0.235 ns
   * - setup at slow, shift and capture
     - +11.628 ns
     - +11.619 ns
   * - hold at fast, transmit pins and registers
     - +0.033 and +0.051 ns
     - +0.033 and +0.045 ns
   * - port skew at slow, fe_e, fe_n, rmii
     - 0.247, 0.189, 0.384 ns
     - 0.247, 0.189, 0.386 ns
   * - clock-pin slew at typical
     - 123 ps
     - 130 ps
   * - IR drop VDD and VSS at full load
     - 0.407% and 0.337%
     - 0.410% and 0.338%
   * - power at full load (sign-off)
     - 143.56 mW
     - 143.92 mW
   * - standard cells (final utilization)
     - 2,008,336 um2 (0.621)
     - 2,011,271 um2 (0.621)

The worst func setup path now runs from port 0's ``mbist_run_port`` flop
into port 1's ``tx_buffer``, where the stage took a balance buffer
(0.105 ns) out ahead of 672 registers whose latest were port 1's
``tx_buffer`` flops. Its 0.300 ns are 0.095 ns less than r17's worst.

Project checks
--------------

.. code-block:: text

    scan_shift PASS: PASS scan shift: 8 chains, 16727 scan flops, lengths 2090 2091 2090 2091 2090 2091 2091 2091, 85 s
    reset_xcheck PASS: PASS reset X check: window 10.0 us: 0 unknown samples, crs_dv high 0, tdo high 0, forwarded clock edges 400 400, 21 s
    bist PASS: PASS memory BIST: IDCODE 10001001, fail bits 00000000 clean and 00100000 with SRAM 5 stuck, 108 s
    gated_share PASS: PASS gated share 96.68% (16245 of 16803 flops behind a clock gate), target at least 90%
    power_ratio PASS: PASS standard-cell power against full load: idle 9.9% (at most 15%), one_port 31.9% (at most 38%), parasitics extracted
    idle_activity PASS: PASS idle activity: 756 of 16803 flops toggle, all in the always-on set of 1746 (990 of the set never toggle); 55 latches toggle, each behind a flop of the set
    final_floorplan FAIL: FLOORPLAN CHECK FAILED: 1 faults
    clocks PASS: CLOCK CHECK PASSED

.. code-block:: text

    CHECK parasitics: 64 drivers unannotated, 0 of them on clock nets
    CHECK clock clk_core   registers  15766  insertion mean  4.727 ns  min  4.441  max  5.251  skew  0.809 ns (limit  0.833)
    CHECK utilization: 0.621 (cells 2011271 um2, SRAMs 637759 um2, core 2086.56 um square)

The 64 unannotated drivers are pad outputs to their bond pads, which have
no wire in the database. The final utilization stays 0.621 against the
check's 0.48 to 0.58. The 118 stages add 2,785 um2 and the hold stage a
little more. The cause-level reading of the repair is in
``r18_record.rst``.

Extra DRC rules
---------------

The kit's extra rules ran on r19's GDS beside the sign-off run, niced, on
four cores, with their processes marked as the first to go on a memory
shortage (``oom_score_adj`` 1000). After 55 minutes the kernel stopped one
of their KLayout decks, and the run ended without a figure:

.. code-block:: text

    ERROR drc          2 of 3 items passed, 3276 s
            error run: klayout exited with -9: Warning: Record length larger than 0x8000 encountered: interpreting as unsigned (position=31833680, record number=2692683, cell=punelo_top); see build/signoff/punelo-drc-extra/drc/extra0.log

The sign-off run itself was not touched and its drc (main rules and
density) passes. A second start at 22:38 UTC was ended by the session's
stop while deck extra0 still ran. A third start, in the run's clone with
nothing else on the machine but flow stages of another build, passed:

.. code-block:: text

    signoff run signoff/punelo.toml -D build=build/punelo-r19 -D drc_rules=extra -j 4 --only drc --out build/signoff/punelo-drc-extra
    PASS  drc          3 of 3 items passed, 5739 s
    ran 863 KLayout rules, density; markers in build/signoff/punelo-drc-extra/drc

r17's GDS had passed the same rules (3 of 3 items, 863 rules).

Hand-off
--------

``make handoff BUILD=build/punelo-r19`` and ``make handoff-docs RUN=r19``
ran in the run's clone once the sign-off run had written its timing, and
every hand-off check passes:

.. code-block:: text

    PASS LEF abstract: 68 pins, 76 shapes, die 2751.84 x 2751.84 um, every shape on its pad pin and inside the die, keep-out open on 13 layers
    slow: PASS Liberty model: 68 pins, 129 arcs checked, 71 figures within 0.80 ns of the sign-off
    typ: PASS Liberty model: 68 pins, 129 arcs checked, 71 figures within 0.80 ns of the sign-off
    fast: PASS Liberty model: 68 pins, 129 arcs checked, 71 figures within 0.80 ns of the sign-off
    PASS netlist: Yosys 261744 cells and 64 ports, OpenROAD 261744 instances and 64 ports, linked in fresh sessions
    PASS constraints: func 7 clocks, shift 2 clocks, capture 2 clocks, mbist 2 clocks, every name found on the hand-off netlist
    PASS pinout: 76 pads, 18 west, 20 south, 19 east, 19 north, 76 bond pads from build/punelo-r19/6_final.gds
    PASS scan description: 8 chains traced in build/punelo-r19/6_final.v, 16727 flops, 1135 lockup latches, at most 2091 shift cycles

The Liberty models read short of the sign-off by 0.115 to 0.586 ns at slow,
0.055 to 0.257 ns at typ and 0.022 to 0.194 ns at fast, as in r17. Power
at the typical corner on the final netlist: ``full_load`` 92.14 mW (clock
network 44.22), ``one_port`` 29.38 mW (31.9%), ``idle`` 9.14 mW (9.9%).

Not run or not checked
----------------------

- The stages through post-route were not built again. Their hashes are
  r17's, which were built from an empty build folder.
- The stage's 0.1 ns a ``buf_8`` stage is a planning figure. The clock
  check on the final database is what counts, and it reads 0.809 ns
  (0.024 ns under the bar).

