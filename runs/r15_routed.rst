Run r15: routed with the receive skid stage and the test-mode transmit selects
==============================================================================

Run r15 is the first routed run with review rows D7 and D8 and the tree-stage
changes of ``runs/r14_clock_tree.rst``: port 0's ``rx_buffer`` sends from a
skid stage, ``test_mode`` holds the selects of the transmit DDR muxes low, the
crowded tree buffers are split, the rise-edge receive flops are buffered up
to the mean, the leaf-balance chains are shared, ``scan_en`` is repaired in
the tree stage, and the routing stages leave Metal1 to Metal5 in the
database. Every stage ran from a clean clone of commit bf593f2 with the
Makefile's thread counts (``NUM_THREADS=8``, ``ROUTE_THREADS=12``), build
``punelo-r15``, in one ``make gds`` with nothing done by hand.

A first start at commit d400974 was stopped after synthesis. The inferred
inverter for the select enable moved the cells at the floorplan to
1,625,401 um2, past the 1,622,019 um2 at which the 53% core steps from
2,086.56 to 2,116.80 um. With the inverter as a kit cell, like the muxes and
select gates beside it, synthesis gives 1,621,990 um2 and the outline stays
at 2,751.84 um. The margin is 29 um2, and any later change to the RTL can
move it by thousands.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 185 s
     - 73,585 logic cells, 147,149 standard cells
   * - floorplan and placement
     - 223 s and 264 s
     - core 2,086.56 um, die 2,751.84 um, 53.0%
   * - clock trees
     - 1,228 s
     - 19 tree drivers over a fanout of 8 split; ``clk_core`` registers 4.328 to 4.938 ns after the leaf balance (placement parasitics); rise-edge receive flops within 0.18 ns of their clock's mean; 7 long delay cells a transmit port (hold -1.688 to -1.702 ns at fast before them); setup +0.033 ns and 1,007 func hold buffers after the stage
   * - test-mode hold
     - 247 s
     - 81 shift and 452 capture hold buffers, no mbist setup miss
   * - global routing
     - 1,724 s
     - 0 overflow, 8.02 m; func setup -2.685 ns before repair, -0.344 ns after (TNS -2.415 ns), hold +0.063 ns at fast
   * - detailed routing
     - 4,200 s
     - 0 violations; 15 antenna nets, 1 after the first round of diodes, 0 after the second
   * - post-route, two rounds
     - 4,289 s
     - see below
   * - hold in every mode
     - 1,299 s
     - 183 cells new or resized, 366 nets routed again, 0 violations, 0 antenna nets
   * - final database and GDS
     - 24 s and 198 s
     -

At global routing, setup before repair improved from -3.766 ns (r14) to
-2.685 ns, and the worst endpoint left port 0's receive hand-off for a
``tx_buffer`` queue count of port 2. Detailed routing took 70 minutes at 12
threads, against 95 at 8 in r14.

Post-route
----------

.. code-block:: text

    round 1 extracted      setup slow  -0.415 ns    1 endpoints  hold fast  -0.005 ns    1 endpoints  slew  44  cap  39
    round 1 repaired       setup slow   0.000 ns    0 endpoints  hold fast   0.000 ns    0 endpoints  slew  30  cap  29
    round 1: 104 cells new or resized, 185 nets routed again
    round 1 routed: 0 violations, 19 antenna nets; 2 after the first antenna pass, 0 after the second
    round 2 extracted      setup slow  -0.128 ns    1 endpoints  hold fast   0.000 ns    0 endpoints  slew  30  cap  29
    round 2: 7 cells new or resized, 15 nets routed again
    round 2 routed: 0 violations, 0 antenna nets
    after round 2          setup slow   0.000 ns    0 endpoints  hold fast   0.000 ns    0 endpoints  slew  30  cap  28
    kept 5_2_round2.odb

Round 2's one miss was ``response_data[2]`` in ``cfg`` (one cell sized up).
Of the 30 slew pins in the stage's own view, 27 are the board-facing pad
pins, which sign-off does not judge. The other three are the ones that
sign-off reports below, and ``repair_design`` left them in both rounds.

Test modes
----------

.. code-block:: text

    extracted   shift slow hold -0.060 (1)  capture slow hold -0.173 (84)  capture fast hold -0.098 (118)
                mbist slow hold -0.173 (83)  mbist fast hold -0.098 (118); func and every setup check met
    repaired    every check met in func, shift, capture and mbist at slow and fast

Sign-off on the final database
------------------------------

``signoff run signoff/punelo.toml -D build=build/punelo-r15 --only
slack,clocks,electrical,parasitics,antenna -j 4``, with the logic and layout
checks, lvs, drc, power and ir in runs of their own:

.. list-table::
   :header-rows: 1

   * - item
     - r14
     - r15
   * - func setup at slow
     - -0.671 ns, 16 endpoints (D7)
     - +0.386 ns (``response_data[2]`` of ``cfg``)
   * - mbist setup at slow
     - -0.671 ns, the same 16 endpoints
     - +0.234 ns
   * - hold, every mode and corner
     - met (func +0.054 ns at fast)
     - met (+0.051 ns at fast in every mode, +0.033 ns at the transmit pins in func)
   * - transmit window, func
     - hold +0.041 ns at fast, setup +0.507 ns at slow
     - hold +0.033 ns at fast (``fe1_txd[0]``), setup +0.631 ns at slow (``fe0_txd[2]``)
   * - outputs in shift and capture
     - -2.120 ns, 12 of 21 (transmit pins)
     - met; worst ``tdo`` +20.048 ns, the transmit pins held at their rising-edge flops (D8)
   * - port skew at slow, fe_e / fe_n / rmii
     - 0.763 / 0.806 / 0.408 ns
     - 0.247 / 0.189 / 0.384 ns (limits 0.75, 0.75, 0.6)
   * - clock-pin slew at typical
     - 131 ps
     - 123 ps
   * - slew / capacitance / fanout pins
     - 14 / 1 / 20
     - 3 / 0 / 0
   * - nets without parasitics, antenna nets
     - 0, 0
     - 0, 0
   * - size, placement, structure, equiv, crossings, grid
     - pass
     - pass (2, 3, 7, 6, 38 and 11 items)

The slack and clocks checks pass on every item, and the runs fail only on
their rows in ``signoff/pending``, which nothing fails under any more; both
rows are removed. The three slew pins are one 520 um net (180 fF) from an
``o21ai_1`` to the enable of a clock gate of port 2 (2.696 ns against
2.507), and A_MEN of port 2's receive SRAM (0.627 ns against 0.595).

Project checks
--------------

.. code-block:: text

    scan_shift PASS: PASS scan shift: 8 chains, 16727 scan flops, lengths 2090 2091 2090 2091 2090 2091 2091 2091
    reset_xcheck PASS: PASS reset X check: window 10.0 us: 0 unknown samples, crs_dv high 0, tdo high 0, forwarded clock edges 400 400
    bist PASS: PASS memory BIST: IDCODE 10001001, fail bits 00000000 clean and 00100000 with SRAM 5 stuck
    gated_share PASS: PASS gated share 96.68% (16245 of 16803 flops behind a clock gate), target at least 90%
    CHECK utilization: 0.621 (cells 2008247 um2, SRAMs 637759 um2, core 2086.56 um square)
    CHECK routing layers: Metal1 to Metal5
    CHECK clock clk_core   registers  15766  insertion mean  3.792 ns  min  3.417  max  4.316  skew  0.899 ns (limit  0.833)

The routing layer setting now passes. The utilization of the final
database (0.621) and the ``clk_core`` spread (0.899 ns, r14 0.927 ns) fail.
The tree stage left 0.610 ns, and the wires add about 0.3 ns, as in r14.
With sign-off's slow-corner SPEF in place of the check's own extraction,
r14's registers spread over 1.14 ns. Its earliest and its latest registers
alike sit behind small clock gates of the fine-grained enables, with 7 to
34 flops each.

Power, IR, LVS and hand-off
---------------------------

.. code-block:: text

    power_ratio PASS: idle 10.0% (at most 15%), one_port 31.8% (at most 38%), parasitics extracted
    idle_activity PASS: 756 of 16803 flops toggle, all in the always-on set of 1746 (990 of the set never toggle)
    PASS  power        6 of 6 items passed (143.6 mW on test=full_load, 100% of pins annotated)
    PASS  ir           2 of 2 items passed (VDD 0.407%, VSS 0.337% at full load, at most 1.6)
    PASS  lvs          23 of 23 items passed, 3839 s

Standard-cell power on ``full_load`` is 91.78 mW (clock network 43.86,
sequential 32.84, combinational 15.06), on ``one_port`` 29.18 mW and on
``idle`` 9.18 mW (``doc/power.inc``). ``make handoff`` on r15 wrote the views,
and every hand-off check passes on them (LEF, the three Liberty models, the
netlist in fresh sessions, and the four modes' constraints). The sign-off drc
on r15's GDS (``--only drc -j 3``) ended in an error after 11,356 s: its
deck ``extra0`` had not finished after 180 minutes, while the machine carried
other runs at a load of about 20 on 15 cores. Its other two items passed and
the decks that finished found no marker, but the drc is not passed on r15.

Run r15b: slew on the extracted wires
-------------------------------------

Run r15b is r15 with its last routed stage run again at commit 17040dd,
from a copy of r15's stages up to the post-route database (build
``punelo-r15b``, clean clone, the same thread counts). The stage now sizes up
the driver of every net still over the slew limit on its extracted wires,
and puts a ``buf_4`` beside a driver that has no larger cell:

.. code-block:: text

    slew: 17 pins over the limit, pads included, 16 after 2 drivers were sized up or buffered
        _248175_ sg13g2_o21ai_1, buf_4 beside it
        _245663_ sg13g2_nor2b_1 to sg13g2_nor2b_2
    test modes routed: 0 violations, 1 antenna nets; 0 after one antenna pass

The count after the change still holds the buffered net, whose extracted
wire stays until the next extraction. A first try at commit a5b0ffd only
sized cells up and found no larger ``o21ai``; it was stopped and run again.
Sign-off ``--only`` on r15b: electrical passes on every item (38), the slack
check passes on every item with the figures of r15 (func setup +0.395 ns,
mbist +0.234 ns, hold +0.051 ns, transmit window +0.033 / +0.631 ns),
antennas and parasitics pass, and the clocks check passes on every item
(port skew 0.247 / 0.189 / 0.384 ns, clock-pin slew 123 ps). The three runs
fail only on the rows of ``signoff/pending`` that nothing fails under any
more, and the electrical row is removed too. The sign-off lvs (23 of 23
items, 2,983 s) and routing (6 of 6) pass on r15b. The sign-off drc on
r15b's GDS passes (3 of 3 items, 12,411 s, ``--only drc -j 3`` at
patience 4, beside another run's routing): deck ``extra0`` took about 200
minutes there, which is why the sign-off configuration now sets patience 4.
Power and IR were not run on r15b, and the project checks, power figures and
views above are r15's.

What is open
------------

- Three slew pins on r15 (above). The post-route stage's ``repair_design``
  saw them and left them, and the cause was not found. The test-mode stage
  clears them in r15b.
- ``clk_core`` spread and final utilization (project checks).
- Receiver limitation C1 and what rests on it: four bench runs, coverage of
  the full configuration, mutants and gate-level bench runs.
- No whole ``make signoff`` has run on this database.
