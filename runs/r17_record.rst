Run r17: run of record
======================

Run r17 is the run of record. A clean clone of commit e8df364 was built
from an empty build folder (build ``punelo-r17``) on a newly set-up
machine, with the Makefile's thread counts (``NUM_THREADS=8``,
``ROUTE_THREADS=12``) and nothing done by hand. Once the GDS was written,
the clone was moved on to commit 8a9e818, which changes only the
Makefile's ``signoff`` rule (the project's checks beside the sign-off run)
and the sign-off configuration (the kit's extra DRC rules in a run of their
own, below), and the whole sign-off run was started:

.. code-block:: text

    make gds BUILD=build/punelo-r17                            # at e8df364
    make signoff BUILD=build/punelo-r17 SIGNOFF_FLAGS=--record  # at 8a9e818
    signoff run signoff/punelo.toml -D build=build/punelo-r17 -D drc_rules=extra -j 4 \
        --only drc --out build/signoff/punelo-drc-extra          # as make drc-extra, at 8a9e818

No stage ran again under ``make signoff``: the input hashes of every stage
were unchanged, and ``runtime.rpt`` holds one line a stage.

The stages give the figures of r16 to the last digit (global-route setup
-0.344 ns, TNS -2.415 ns, hold +0.063 ns; post-route rounds -0.415 and
-0.128 ns; 189 cells new or resized and 376 nets routed again in the
test-mode stage; the project's checks below), and the layout picture written from r17's final
database equals ``r16_final.png`` byte for byte. The databases of r16 are
no longer on the machine, so no file of the two runs was compared; the
SHA-256 sums of r17's files are below, for the next run to compare with.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, placement
     - 103 s, 103 s, 129 s
     - 73,585 logic cells; core 2,086.56 um, die 2,751.84 um, 53.0%
   * - clock trees, hold
     - 531 s, 94 s
     - SRAM clock leads 0.002 to 0.214 ns ahead of their ``A_DOUT`` flops
   * - global routing
     - 1,215 s
     - 0 overflow; func setup -0.344 ns after repair (TNS -2.415 ns), hold +0.063 ns at fast
   * - detailed routing
     - 1,689 s
     - 0 violations, 0 antenna nets after the diode rounds
   * - post-route, two rounds
     - 1,697 s
     - -0.415 ns, then -0.128 ns, then met (flow view); 0 violations, 0 antenna nets
   * - hold in every mode, slew on the extracted wires
     - 827 s
     - 189 cells new or resized, 376 nets routed again, 0 violations, 0 antenna nets
   * - final database and GDS
     - 10 s and 83 s
     -

The GDS was written 1 h 48 min after the start, against 3 h 44 min for r16
on the machine before. The layout picture of the final database is
``r17_final.png`` (``flow/picture.tcl``).

.. code-block:: text

    a6b34b33f324a0e5fe92b77629e786a7623843a352611deb564dec29d94b86ec  1_synth.v
    fc12279f417e17fb2626f6086e10b486fb9755ff7a66faf9b3ef5ae6b9206e3b  2_floorplan.odb
    2d3214e7fed231f0549812653ca239020fff989384177add73c0d10bc0518f57  3_place.odb
    aaa24ed74371ad01d22bb95dc93de4323092c86520a3544e016bb12a22bdb135  4_hold.odb
    f5f4544e424030c907cdeda0a7db99f41e4f9bc394700a5ae5c0d44cc7a34779  5_route.odb
    077fc03463c052d412f0cf95a5da475dd7c4e127c0910cc3f638507620067be1  5_3_test_modes.odb
    077fc03463c052d412f0cf95a5da475dd7c4e127c0910cc3f638507620067be1  6_final.odb
    bf0cbae7c8f6702c87eb9bbf8949074e2085c0e1177ab7c0f456aefb75d4f584  6_final.def
    979936c006b7cfb392b3d906b4eb453f4738682205416a8a50422b5058ac621e  6_final.v
    434edc3177d3641a8e5d5a1ae72d0290e81d1a507b2f418bc733e67f2c5403d9  6_final.gds

Sign-off
--------

The first start of ``make signoff`` (15:35 UTC) ran beside the extra-rule
drc below, and after 34 minutes the kernel's out-of-memory killer stopped the
sign-off process (12 GB resident). Half an hour later the extra-rule drc
still held 13 GB (its own process 3.9 GB, two decks 5.8 and 3.2 GB), beside
the run's own drc decks, simulators and the project's power runs. Its checks
up to ``macros`` had passed. The rule and the
project's checks that it had started were stopped by hand, the extra-rule
drc's processes were marked as the first to go on a shortage
(``oom_score_adj`` 1000), and ``make signoff`` was started again at 16:30
UTC, with nothing changed. That second start is the run of record. It took
62 minutes, and its lines as each check ended were:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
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
    PASS  macros       7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        75 of 75 items passed
    PASS  corners      18 of 18 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       35 of 35 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          42 of 42 items passed
    PASS  crossings    38 of 38 items passed
    PASS  power        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  gatesim      16 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN punelo (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record

The run's figures (``runs/signoff.csv``, written by ``--record``):

.. code-block:: text

    bench_loop_latency_cycles=9 bench_cycles_per_symbol=2.9994 synth_cells=1.4721e+05 die_area_um2=7.5726e+06
    core_area_um2=4.3537e+06 cell_area_um2=2.0083e+06 wire_length_um=6.1354e+06 power_mw=143.56 period_ns=8.333
    setup_slack_ns=0.23431 hold_slack_ns=0.033073 timed_endpoints=2.1183e+05 exceptions=21
    excepted_endpoints=1.2116e+05 max_delays_ns=203.33

The lock check was not applicable in the clone, which had no copy of the
specification's locked limits beside it. In the project's checkout, at the
same commit, ``signoff lock`` printed ``LOCK PASS`` and ``signoff run
signoff/punelo.toml --only lock`` passed 2 of 2 items.

Setup at slow: func +0.395 ns, mbist +0.234 ns, shift and capture
+11.628 ns. Hold at fast: func +0.033 ns (transmit pin ``fe1_txd[0]``),
capture and mbist +0.051 ns, shift +0.051 ns. Port skew at slow: fe_e_clk
0.247 ns, fe_n_clk 0.189 ns, rmii_clk 0.384 ns; clock-pin slew 123 ps at
typical. IR drop VDD 0.407%, VSS 0.337% at full-load power (143.6 mW). Each
equals r15b's ``--only`` figures.

The run's drc prints ``note: the kit's extra rules were not run:
decks.extra_rules is false in a design of over 10,000 cells``: it applies the
kit's main rules and density, as a release does at this size
(``signoff/drc_release.toml``). The extra rules ran on the same GDS in a run
of their own, started beside the first start above, with four cores and
niced:

.. code-block:: text

    signoff run signoff/punelo.toml -D build=build/punelo-r17 -D drc_rules=extra -j 4 --only drc --out build/signoff/punelo-drc-extra
    PASS  drc          3 of 3 items passed, 5935 s
    gds/wires   0 shapes of the database are missing from the GDS
    gds/cells   0 cells differ between the GDS and the database
    deck        ran 863 KLayout rules, density

The four bench runs that fail are ``resets``, ``sync_offsets``,
``line_errors`` and ``timestamps``, each on its row in ``signoff/pending``
(receiver limitation C1), and coverage and mutants stop on the same runs.
The gate-level runs fail the same four tests on the synthesized and the
final netlist from every start state, and pass the other eight.

Project checks
--------------

``make signoff`` ran the project's checks beside the sign-off run, on the
same final netlist and database (``project_checks.rpt``):

.. code-block:: text

    scan_shift PASS: PASS scan shift: 8 chains, 16727 scan flops, lengths 2090 2091 2090 2091 2090 2091 2091 2091, 3 s
    reset_xcheck PASS: PASS reset X check: window 10.0 us: 0 unknown samples, crs_dv high 0, tdo high 0, forwarded clock edges 400 400, 22 s
    bist PASS: PASS memory BIST: IDCODE 10001001, fail bits 00000000 clean and 00100000 with SRAM 5 stuck, 1 s
    gated_share PASS: PASS gated share 96.68% (16245 of 16803 flops behind a clock gate), target at least 90%
    power_ratio PASS: PASS standard-cell power against full load: idle 10.0% (at most 15%), one_port 31.8% (at most 38%), parasitics extracted
    idle_activity PASS: PASS idle activity: 756 of 16803 flops toggle, all in the always-on set of 1746 (990 of the set never toggle); 55 latches toggle, each behind a flop of the set
    final_floorplan FAIL: FLOORPLAN CHECK FAILED: 1 faults
    clocks FAIL: CLOCK CHECK FAILED: 1 faults

The two failures, from their logs:

.. code-block:: text

    CHECK FAIL: utilization 0.621 is outside 0.48000000000000004 to 0.5800000000000001
    CHECK clock clk_core   registers  15766  insertion mean  3.792 ns  min  3.417  max  4.316  skew  0.899 ns (limit  0.833)

The short times of ``scan_shift`` and ``bist`` come from simulators that the
stopped first start had already compiled from the same netlist
(``tests/gate/common.sh`` reuses a build whose inputs' digest is unchanged). Standard-cell
power is 91.78 mW on ``full_load`` (clock network 43.85, sequential 32.84,
combinational 15.06), 29.18 mW on ``one_port`` and 9.18 mW on ``idle``
(``doc/power.inc``). The rest of the floorplan check passes.

Hand-off
--------

``make handoff BUILD=build/punelo-r17`` wrote the views once the first start
had written its func timing. ``make handoff-checks BUILD=build/punelo-r17``
then ran again against the timing of the run of record, and every hand-off
check passes:

.. code-block:: text

    PASS LEF abstract: 68 pins, 76 shapes, die 2751.84 x 2751.84 um, every shape on its pad pin and inside the die, keep-out open on 13 layers
    slow: PASS Liberty model: 68 pins, 129 arcs checked, 71 figures within 0.80 ns of the sign-off
    typ: PASS Liberty model: 68 pins, 129 arcs checked, 71 figures within 0.80 ns of the sign-off
    fast: PASS Liberty model: 68 pins, 129 arcs checked, 71 figures within 0.80 ns of the sign-off
    PASS netlist: Yosys 261779 cells and 64 ports, OpenROAD 261779 instances and 64 ports, linked in fresh sessions
    PASS constraints: func 7 clocks, shift 2 clocks, capture 2 clocks, mbist 2 clocks, every name found on the hand-off netlist

The Liberty models read short of the sign-off by 0.115 to 0.586 ns at slow,
0.055 to 0.257 ns at typ and 0.022 to 0.194 ns at fast, as in r16. The
pinout, scan description, pin timing, power, IR and clock tables in ``doc/``
are generated from r17 (``make handoff-docs`` with ``RUN=r17``); against
r16's, only the run's name changed in each.

Final utilization
-----------------

The cells of r17's final database by the name the flow gives them (read
with a short OpenROAD script over ``6_final.odb``, fillers left out), against
1,621,990 um2 of standard cells at the floorplan:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - clock trees (``clkbuf_*``, ``clkload*``), all ``sg13g2_buf_8``
     - 5,277
     - 124,470
   * - electrical repair (``fanout``, ``wire``, ``load_slew``, ``max_cap``, ``max_length``)
     - 10,781
     - 149,145
   * - hold cells (``hold*``)
     - 2,210
     - 36,088
   * - setup repair (``rebuffer*``, ``split*``)
     - 1,235
     - 13,138
   * - lockup latches (``sg13g2_dllrq_1``) and tie-high cells
     - 1,135 and 1,694
     - 32,950 and 12,294

The check's bar of 0.58 allows about 1,835,000 um2 of standard cells beside
the SRAMs (637,759 um2) on this core less the 300 um keep-out, about
173,000 um2 below the final 2,008,336 um2: more than all the electrical
repair, which the Liberty fanout limit of 8 and the slew limits call for
(not traced cell by cell). The floorplan's 53% sizing is the specification's; the
bar on the final database is the project's own, and the miss stays in
``signoff/pending``.
