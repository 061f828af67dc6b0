Run r16: run of record
======================

Run r16 is the run of record. A clean clone of commit 5e73c1f was built
from an empty build folder (build ``punelo-r16``) by one command, with the
Makefile's thread counts (``NUM_THREADS=8``, ``ROUTE_THREADS=12``) and
nothing done by hand:

.. code-block:: text

    make signoff BUILD=build/punelo-r16 SIGNOFF_FLAGS=--record

The first start, without ``--record``, was stopped early in the tree stage
and started again with it, so that the whole sign-off run writes
``runs/signoff.csv``. Synthesis, floorplan and placement were kept by their
input hashes, and the tree stage ran again from its start.

Every database of the run equals the one of r15 and r15b byte for byte
(``2_floorplan.odb`` to ``5_route.odb`` against r15, ``5_3_test_modes.odb``,
``6_final.odb``, ``6_final.def`` and ``6_final.v`` against r15b), so the
flow repeats exactly at these thread counts, and the figures of
``runs/r15_routed.rst`` hold for this database. The GDS was written again and
is judged below by the whole run's drc and lvs.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, placement
     - 128 s, 157 s, 206 s
     - 73,585 logic cells; core 2,086.56 um, die 2,751.84 um, 53.0%
   * - clock trees, hold
     - 1,011 s, 198 s
     - SRAM clock leads 0.002 to 0.214 ns ahead of their ``A_DOUT`` flops
   * - global routing
     - 1,861 s
     - 0 overflow; func setup -0.344 ns after repair (TNS -2.415 ns), hold +0.063 ns at fast
   * - detailed routing
     - 4,976 s
     - 0 violations, 0 antenna nets after two rounds of diodes
   * - post-route, two rounds
     - 4,514 s
     - -0.415 ns, then -0.128 ns, then met (flow view)
   * - hold in every mode, slew on the extracted wires
     - 2,287 s
     - 189 cells new or resized, 376 nets routed again, 0 violations, 0 antenna nets
   * - final database and GDS
     - 24 s and 193 s
     -

Detailed routing took 83 minutes, against 70 in r15, because the sign-off
drc of r15b ran beside it. The layout picture of the final database is
``r16_final.png`` (``flow/picture.tcl``).

Sign-off
--------

The whole run (``signoff run signoff/punelo.toml -D build=build/punelo-r16
--out build/signoff/punelo --record``) started at the end of the GDS stage.
Its lines as each check ended:

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    OPEN  bench        15 of 19 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    PASS  grid         11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        75 of 75 items passed
    PASS  corners      18 of 18 items passed
    PASS  crossings    38 of 38 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  33 of 33 items passed
    PASS  clocks       35 of 35 items passed
    PASS  sdc          42 of 42 items passed
    PASS  power        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    OPEN  gatesim      16 of 24 items passed
    PASS  lvs          23 of 23 items passed
    PASS  rtl          7 of 7 items passed

The drc and the checks that follow it in the run, and with them the verdict
and ``runs/signoff.csv``, are not in this record: the drc's deck ``extra0``
started at 11:30, about 40 minutes into the drc, and needs about 165
minutes, so it had not ended when work on this run stopped. The decks that
had finished (density, wells, front, back, extra1 to extra5) wrote no marker.
KLayout's ``strmcmp`` finds r16's GDS equal to r15b's object by object (exit
0, no difference listed), and the same command lists the vias that differ
against r15's GDS, so the sign-off drc that passes on r15b's GDS (3 of 3
items, ``runs/r15_routed.rst``) was run on this layout. The whole run is
still to be repeated to completion on this build, which ``make signoff``
does from its stage hashes without rebuilding a stage.

The four bench runs that fail are ``resets``, ``sync_offsets``,
``line_errors`` and ``timestamps``, each on its row in ``signoff/pending``
(receiver limitation C1), and coverage and mutants stop on the same runs.
The gate-level runs fail the same four tests on the synthesized and the
final netlist from every start state, and pass the other eight.

Project checks
--------------

The commands of the Makefile's ``project-checks`` rule ran beside the whole
sign-off run on the same final netlist and database (``make signoff`` runs
them again once the sign-off run ends):

.. code-block:: text

    scan_shift PASS: PASS scan shift: 8 chains, 16727 scan flops, lengths 2090 2091 2090 2091 2090 2091 2091 2091, 138 s
    reset_xcheck PASS: PASS reset X check: window 10.0 us: 0 unknown samples, crs_dv high 0, tdo high 0, forwarded clock edges 400 400, 37 s
    bist PASS: PASS memory BIST: IDCODE 10001001, fail bits 00000000 clean and 00100000 with SRAM 5 stuck, 211 s
    gated_share PASS: PASS gated share 96.68% (16245 of 16803 flops behind a clock gate), target at least 90%
    final_floorplan FAIL: FLOORPLAN CHECK FAILED: 1 faults
    clocks FAIL: CLOCK CHECK FAILED: 1 faults
    power_ratio PASS: PASS standard-cell power against full load: idle 10.0% (at most 15%), one_port 31.8% (at most 38%), parasitics extracted
    idle_activity PASS: PASS idle activity: 756 of 16803 flops toggle, all in the always-on set of 1746 (990 of the set never toggle); 55 latches toggle, each behind a flop of the set

The two failures, from their logs:

.. code-block:: text

    CHECK FAIL: utilization 0.621 is outside 0.48000000000000004 to 0.5800000000000001
    CHECK clock clk_core   registers  15766  insertion mean  3.792 ns  min  3.417  max  4.316  skew  0.899 ns (limit  0.833)

Standard-cell power is 91.78 mW on ``full_load`` (clock network 43.85,
sequential 32.84, combinational 15.06), 29.18 mW on ``one_port`` and
9.18 mW on ``idle`` (``doc/power.inc``). The rest of the floorplan check
passes (keep-out empty, pads 18/20/19/19, SRAM orientation and pin channels,
chains, Metal1 to Metal5).

Hand-off
--------

``make handoff BUILD=build/punelo-r16`` wrote the views once the whole run
had written its func timing, and every hand-off check passes:

.. code-block:: text

    PASS LEF abstract: 68 pins, 76 shapes, die 2751.84 x 2751.84 um, every shape on its pad pin and inside the die, keep-out open on 13 layers
    slow: PASS Liberty model: 68 pins, 129 arcs checked, 71 figures within 0.80 ns of the sign-off
    typ: PASS Liberty model: 68 pins, 129 arcs checked, 71 figures within 0.80 ns of the sign-off
    fast: PASS Liberty model: 68 pins, 129 arcs checked, 71 figures within 0.80 ns of the sign-off
    PASS netlist: Yosys 261779 cells and 64 ports, OpenROAD 261779 instances and 64 ports, linked in fresh sessions
    PASS constraints: func 7 clocks, shift 2 clocks, capture 2 clocks, mbist 2 clocks, every name found on the hand-off netlist

The pinout, scan description, pin timing and power table in ``doc/`` are
generated from r16.
