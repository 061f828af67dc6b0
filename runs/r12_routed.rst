Run r12b: the root-gated chip routed and judged by sign-off
==========================================================

Run r12b is the first routed chip with the root clock gates, the lane-loop
RTL, the pad-register trees, the transmit delay chains, the test clock feeds
and the post-route stage (build ``punelo-r12b``, flow of commit 616e5de,
``NUM_THREADS=8 ROUTE_THREADS=8``, ``make gds``). Its RTL is that of commit
616e5de, so ``rx_buffer`` still takes its accept term directly (review row
D6 came after). Sign-off ran with ``--only`` on the final database, not as a
whole run, and ``drc``, ``lvs``, ``gatesim``, ``power``, ``ir`` and the
bench checks were not run on it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time
   * - synthesis, floorplan, placement
     - 73,615 logic cells, core 2,086.56 um, utilization 0.530 at the floorplan
     - 168, 232, 279 s (stages of run r12)
   * - trees and test-mode hold
     - hold buffers 863 func, 64 shift, 568 capture, 0 mbist (``runs/r12_clocks.rst``)
     - 643 and 182 s
   * - global route
     - 0 overflow, 7.96 m; setup -2.640 ns before repair, -0.573 ns on 42 endpoints after, -0.873 ns after 373 antenna diodes; hold +0.044 ns
     - 1,593 s
   * - detailed route
     - 0 violations, 6.07 m of wire; antenna rounds 28, 2 and 0 nets
     - 5,984 s
   * - post-route stage
     - see below; kept ``5_route.odb``
     - 3,012 s
   * - final, GDS
     - seal ring, bond pads, fill
     - 24 and 175 s

Post-route stage
----------------

.. code-block:: text

    round 1 extracted      setup slow   0.000 ns    0 endpoints  hold fast  -0.000 ns    1 endpoints  slew  85  cap  40    124 s
    round 1 repaired       setup slow   0.000 ns    0 endpoints  hold fast   0.000 ns    0 endpoints  slew  73  cap  27    204 s
    round 1: 72 cells new or resized, 129 nets routed again
    round 1 routed: 0 violations, 10 antenna nets, 1480 s
    round 1 antenna pass 1: 0 violations, 0 antenna nets, 2818 s
    round 2 extracted      setup slow   0.000 ns    0 endpoints  hold fast   0.000 ns    0 endpoints  slew  64  cap  28   3004 s
    round 2 gained too little, stopping
    kept 5_route.odb

The new antenna passes worked: ten nets that the rerouting broke were mended
in one pass. The stage then kept the routed database, because it judged a
round by setup alone, and setup was met before and after. Round 1 had
cleared the hold miss and 33 slew and capacitance pins, so the stage now
keeps a round that is better in setup or, at equal setup, has fewer misses
of any kind (commit da5b072). The final database of r12b is therefore the
detailed-routing database.

Sign-off
--------

``signoff run signoff/punelo.toml --only slack,clocks,electrical,antenna,parasitics``
ran on a copy of ``5_route.odb``, which is the final database, and
``--only size,placement,grid,macros,routing,corners,sdc,constrained,exceptions,goals``
on the build itself. Of the second set, ``size`` (2 of 2), ``placement``
(3 of 3), ``grid`` (11 of 11), ``macros`` (7 of 7), ``routing`` (6 of 6),
``corners`` (18 of 18), ``sdc`` (42 of 42), ``constrained`` (33 of 33) and
``exceptions`` (3 of 3) pass, and ``goals`` passes the die area (7,572,623
um2) and has no bench figures, since the bench was not run.

.. list-table::
   :header-rows: 1

   * - item
     - r10
     - r12b
   * - func setup, slow
     - -1.365 ns
     - +0.258 ns
   * - func hold, fast
     - -0.052 ns
     - +0.022 ns
   * - transmit pins, output hold at fast
     - -1.59 ns
     - +0.035 ns
   * - transmit pins, output setup at slow
     - met
     - +0.588 ns
   * - capture hold
     - -0.061 ns, 67 endpoints
     - -0.395 ns at slow, -0.160 ns at fast, 19 to 21 endpoints
   * - mbist setup
     - -1.406 ns
     - -0.336 ns, 2 endpoints
   * - output setup of the transmit pins in shift and capture
     - met
     - -2.174 ns, 12 of 21 endpoints
   * - port skew at slow, fe_e_clk / fe_n_clk / rmii_clk
     - 0.94 / 0.86 / 0.69 ns
     - 0.756 / 0.840 / 0.427 ns (limits 0.75, 0.75, 0.6)
   * - clock-pin slew at typical
     - 296 ps on 18 pins
     - 167 ps on 3 pins (``fe_count`` flops of port 1)
   * - slew / capacitance / fanout pins at slow
     - 40 / 55 / 0
     - 57 / 13 / 19
   * - antenna nets
     - 1
     - 0
   * - nets without parasitics
     - 0
     - 13 (the test feed nets, see below)

The capture and mbist hold misses are crossings from the front-end domain of
port 3 (``u_rx_sample_fifo`` entries to ``smp_data``). In the test modes
both ends take ``clk_core``, nothing repairs test-mode hold after the trees,
and the routed skew differs from the placement estimate that ``hold.tcl``
repaired against. The two mbist setup endpoints are scan wires of lockup
latches into synchronizer first stages. The transmit pins miss output setup
in shift and capture because the seven delay cells of each pin, which the
func window needs, lie in the path to the tester's strobe at 20% of the
50 ns period. The worst slew pins are the scan-enable inputs of the root
enable registers of port 1, and the fanout pins are the first tree buffers
below 19 clock gates, each with 16 loads.

The test clock feed buffers carried the names of their own nets. Verilator
and Yosys refuse an instance named like a net, so the gate-level power
simulation, ``equiv``, ``structure`` and ``crossings`` stopped on the final
netlist, and the extracted SPEF mapped the 13 names twice (the parasitics
item). ``cts.tcl`` now names them ``*_test_feed_buffer_N`` (commit bf49615).
For the power figures below and a second run of those checks, the 13
instances were renamed in a copy of the database with an odb script, which
changes no connection. On that copy ``equiv`` (6 of 6), ``structure`` (7 of
7) and ``crossings`` (38 of 38) pass, and ``parasitics`` (3 of 3) finds every net extracted.

Project checks on the final database: ``gated_share`` passes (96.67%),
``check_clocks.tcl`` reads ``clk_core`` at 2.386 to 3.974 ns (1.588 ns
against 0.833) and the front-end and RMII clocks within their limits, and
``check_floorplan.tcl`` fails on utilization 0.618 against 0.53 +- 0.05.

Power
-----

``tests/power/power_ratio.sh`` on the netlist of the renamed copy of
``5_route.odb`` with extracted parasitics, typical corner, ``POWER_THREADS=4``
(``--out build/power-r12b``), tabulated by ``scripts/power_table.py`` into
``doc/power.inc``. Every pin is annotated from the dumps, and all
three bench runs pass to their end.

.. list-table::
   :header-rows: 1

   * - run
     - cells (mW)
     - clock network
     - sequential
     - combinational
     - leakage
     - pads (mW)
     - ratio
   * - full_load
     - 87.33
     - 39.19
     - 32.70
     - 15.40
     - 0.028
     - 63.63
     -
   * - one_port
     - 27.61
     - 14.05
     - 9.50
     - 4.04
     - 0.028
     - 22.91
     - 31.6% (at most 38%)
   * - idle
     - 8.57
     - 6.09
     - 2.13
     - 0.33
     - 0.028
     - 13.10
     - 9.8% (at most 15%)

Against r10 (routed, 21.10, 40.88 and 103.35 mW) idle fell by 59% and full
load by 16%. SRAM power (0.17 mW at full load) is an estimate from the kit's
Liberty with activity from its behavioral model.

Run r13
-------

Run r13 is the same flow on the RTL with review row D6 (commit 00a14dc,
``NUM_THREADS=6 ROUTE_THREADS=6``). Its placement came out worse for timing:
-4.029 ns at global route before repair, at a clock-gate enable in port 0's
``rx_buffer`` reached from ``queue_head`` through the head-frame select, and
-1.019 ns after repair with hold +0.007 ns. Detailed routing ended with 0
violations, and two antenna rounds. The post-route stage, now keeping the
better round by every measure, read after its first round:

.. code-block:: text

    round 1 extracted      setup slow  -1.449 ns   21 endpoints  hold fast  -0.065 ns    2 endpoints  slew 148  cap  41    128 s
    round 1 repaired       setup slow  -0.286 ns   10 endpoints  hold fast   0.000 ns    0 endpoints  slew 129  cap  28    217 s
    round 1: 129 cells new or resized, 229 nets routed again
    round 1 routed: 0 violations, 10 antenna nets, 1704 s
    round 1 antenna pass 1: 0 violations, 0 antenna nets, 3202 s
    round 2 extracted      setup slow  -0.336 ns   14 endpoints  hold fast   0.000 ns    0 endpoints  slew 116  cap  30   3357 s

One round took setup from -1.449 to -0.336 ns after routing and extraction
and cleared hold. The second round had not finished when this record was
written, and no sign-off check ran on r13. Its test clock feed buffers carry the names of their nets too, since
its tree stage ran before the fix.

Gate-level checks
-----------------

On the netlist of the renamed copy (``tests/gate/*.sh``, with the flow's
``scan_chains.rpt``):

.. code-block:: text

    PASS scan shift: 8 chains, 16701 scan flops, lengths 2087 2088 2088 2087 2087 2088 2087 2087, 150 s
    PASS reset X check: window 10.0 us: 0 unknown samples, crs_dv high 0, tdo high 0, forwarded clock edges 400 400, 28 s
    PASS memory BIST: IDCODE 10001001, fail bits 00000000 clean and 00100000 with SRAM 5 stuck, 171 s

Whole DRC
---------

The sign-off ``drc`` check ran on the r12b GDS (``signoff run
signoff/punelo.toml -D build=build/punelo-r12b --only drc -j 3``). It held
the GDS to the database and ran the kit's 863 KLayout rules with the density
deck, in 9,770 s at three threads:

.. code-block:: text

    pass gds/wires 0 shapes of the database are missing from the GDS
    pass gds/cells 0 cells differ between the GDS and the database
    pass deck ran 863 KLayout rules, density; markers in .../drc
    fail pending/* nothing fails under the pending row punelo:drc: remove the row

No marker was found, so the fill and bond pads of ``runs/r11_drc.rst`` hold
on the whole die of a routed chip, and the pending row is removed. The
kit's SRAM, pad, corner and I/O filler cells are black boxes to the check.

Not run
-------

``lvs`` on this GDS, and ``power``, ``ir``, ``rtl``, ``lock``
and the bench checks of the sign-off command. ``gatesim`` was started on the
renamed copy and stopped unfinished when this record was written.
