Run r14: routed with the leaf balance and hold in every mode
=============================================================

Run r14 is the first routed run with the flow changes that r12b and r13 did
not carry: the leaf balance of the tree stage (``runs/r13_skew.rst``), the
test clock feed buffers named apart from their nets, the post-route stage
that keeps its best round by every measure, review row D6, the post-route
repair of the ``scan_en`` nets and the new stage that repairs hold in all
four modes on the routed wires (``runs/r13_test_modes.rst``). Build
``punelo-r14``, ``NUM_THREADS=8`` and ``ROUTE_THREADS=8``. Every stage ran
from the content of commit 624e541 (the stages up to detailed routing are
the same at 62d217a, where the run started).

Two things were done by hand. Detailed routing went on in its own process
while ``make`` was stopped and restarted, so that the new post-route and
test-mode rules of the Makefile applied to the stages after it. The
post-route stage was stopped after its first round had been routed and
measured, for the time left in the session, and that round's database was
copied to ``5_2_post_route.odb`` as the stage would have kept it against the
routed database. A second round would have worked on the 41 slew and
28 capacitance pins that the first one left.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 115 s
     - 73,656 logic cells, 147,304 standard cells, the same netlist as r13
   * - floorplan and placement
     - 200 s and 235 s
     - core 2,086.56 um, die 2,751.84 um, 53.0%
   * - clock trees
     - 766 s
     - ``clk_core`` registers 4.193 to 4.869 ns at the tree stage (placement parasitics), 1,049 func hold buffers
   * - test-mode hold
     - 185 s
     - 68 shift and 448 capture hold buffers, 3 mbist setup buffers
   * - global routing
     - 2,103 s
     - 0 overflow, 8.03 m; func setup -3.766 ns before repair, -1.304 ns after, hold -0.002 ns
   * - detailed routing
     - 5,708 s
     - 0 violations, 6 antenna nets after routing, 0 after one round of diodes
   * - post-route, round 1
     - 4,356 s to the second extraction
     - see below
   * - hold in every mode
     - 1,485 s
     - 46 delay cells, 92 nets routed again, 0 violations, 0 antenna nets
   * - final database and GDS
     - 25 s and 188 s
     -

Post-route
----------

.. code-block:: text

    round 1 extracted      setup slow  -0.920 ns   26 endpoints  hold fast  -0.021 ns    2 endpoints  slew 135  cap  45
    round 1 repaired       setup slow  -0.861 ns   28 endpoints  hold fast   0.000 ns    0 endpoints  slew  41  cap  28
    round 1: 167 cells new or resized, 294 nets routed again
    round 1 routed: 0 violations, 24 antenna nets, 1571 s
    round 1 antenna pass 1: 0 violations, 2 antenna nets, 2874 s
    round 1 antenna pass 2: 0 violations, 0 antenna nets, 4196 s
    round 2 extracted      setup slow  -0.847 ns   27 endpoints  hold fast   0.000 ns    0 endpoints  slew  41  cap  28   4356 s

With the ``test_mode`` case analysis lifted, repair reached the ``scan_en``
nets, and the slew pins fell from 135 to 41. Setup hardly moved. Every one
of the 27 failing endpoints lies on port 0's receive hand-off or in
``cfg`` (review row D7):

.. code-block:: text

    u_core.g_port[0].u_port.rx_fifo_full$_DFF_PN0_/D     12.09   13.01   -0.92 (VIOLATED)
    u_core.g_port[0].u_port.mac_ready$_DFF_PN0_/D        12.07   12.92   -0.84 (VIOLATED)
    u_core.g_port[0].u_port.u_rx_rmii_fifo.u_sync_wr_gray.d[1]$_DFF_PN0_/D   12.04   12.81   -0.77 (VIOLATED)
    u_core.u_cfg.in_line$_DFFE_PN0P_/D                   11.74   12.18   -0.44 (VIOLATED)

The worst path starts at ``queue_head[1]`` of port 0's ``rx_buffer`` and
runs through the head entry select, ``line_valid``, the merge in ``cfg``
and the RMII FIFO's write enable to its full flag, about 30 cells and
7.96 ns of data path. One ``nor4_2`` on it drives 174 fF at 2.28 ns of slew
(1.83 ns), and the launch clock arrives 0.81 ns after the capture clock.
Repair after routing gained 0.07 ns. The fix belongs in the RTL, and the
skid stage that was tried for it moves the outline past its goal (D7).

Hold in every mode
------------------

.. code-block:: text

    extracted   capture slow hold -0.104 (7)   capture fast hold -0.079 (25)   mbist slow hold -0.104 (7)   mbist fast hold -0.079 (25)
    repaired    every hold check met in func, shift, capture and mbist at slow and fast; func and mbist setup -0.847 (27)
    test modes: 46 cells new or resized, 92 nets routed again
    test modes routed: 0 violations, 0 antenna nets, 1458 s

Sign-off on the final database
------------------------------

``signoff run signoff/punelo.toml -D build=build/punelo-r14 --only
slack,clocks,electrical,parasitics,antenna -j 4``, and the logic and layout
checks in a second run:

.. list-table::
   :header-rows: 1

   * - item
     - r12b
     - r14
   * - func setup at slow
     - +0.258 ns
     - -0.671 ns, 16 endpoints (D7)
   * - mbist setup at slow
     - -0.336 ns, 2 endpoints
     - -0.671 ns, the same 16 endpoints
   * - hold, every mode and corner
     - capture and mbist -0.395 ns at slow, -0.160 ns at fast
     - met (func +0.054 ns at fast)
   * - transmit window, func
     - hold +0.035 ns at fast, setup +0.588 ns at slow
     - hold +0.041 ns at fast, setup +0.507 ns at slow
   * - transmit pins in shift and capture
     - -2.174 ns, 12 of 21
     - -2.120 ns, 12 of 21
   * - port skew at slow, fe_e / fe_n / rmii
     - 0.756 / 0.840 / 0.427 ns
     - 0.763 / 0.806 / 0.408 ns (limits 0.75, 0.75, 0.6)
   * - clock-pin slew at typical
     - 167 ps on 3 pins
     - 131 ps, passes
   * - slew / capacitance / fanout pins
     - 57 / 13 / 19
     - 14 / 1 / 20
   * - nets without parasitics
     - 13
     - 0
   * - antenna nets
     - 0
     - 0
   * - equiv, structure, crossings
     - stopped by the feed buffer names
     - pass (6, 7 and 38 items)
   * - lvs
     - pass (23 items)
     - pass (23 items, 2,906 s)

The other checks of the second run pass: size, placement, macros, grid,
routing (6 of 6), corners, sdc, constrained and exceptions. Its ``goals``
item has no bench figures in a run without the bench, as on r12b.

The slew pins are led by ``sram_addr[2]`` of port 0's ``rx_buffer`` (2.902
ns against 2.507), the one capacitance pin is 1.4 fF over, and the fanout
pins are the first tree buffers below small gated nets, each with 16 loads.
The transmit pins in shift and capture keep their miss: sign-off holds
every test-mode output to a strobe at least a fifth of the period before
the edge, so a later strobe cannot be written into the constraints, and the
fix must come from the design (for example a test-mode path around the
delay cells).

Project checks
--------------

The gate-level scan shift (8 chains, 16,705 scan flops), the reset X check
and the BIST runs pass on the final netlist as written, with no renaming.
``gated_share`` passes at 96.67% (16,223 of 16,781 flops).
``check_clocks.tcl`` finds ``clk_core`` registers spread over 0.927 ns
against 0.833 ns. ``check_floorplan.tcl`` fails on the utilization (0.620)
and on the database's signal layer setting, which the routing stages left at
Metal2 to TopMetal1, the global router's range. The stages now leave Metal1
to Metal5 (commit fc36d8a).

The project checks were run with the commands of the ``project-checks``
rule, not through ``make``. A first ``make project-checks`` without
``ROUTE_THREADS=8`` judged the global routing stage changed, since its hash
holds the thread count, and started it again. It was stopped at once, the
hash file was restored, and the run's ``5_1_global_route.log`` was lost (its
figures above were read before).

Power and hand-off
------------------

``tests/power/power_ratio.sh --extract`` on the final netlist and database:

.. code-block:: text

    run          total mW    SRAM mW    pads mW   cells mW   window (us)        errors to window end   bench run to the end
    full_load     156.285      0.169     63.634     92.482   195.2 to 235.2     0                      PASS
    idle           22.267      0.002     13.111      9.155   20.4 to 1658.8     0                      PASS
    one_port       52.322      0.023     22.924     29.375   225.0 to 265.0     0                      PASS
    PASS standard-cell power against full load: idle 9.9% (at most 15%), one_port 31.8% (at most 38%), parasitics extracted

``tests/power/idle_activity.sh`` on the idle run's activity passes:

.. code-block:: text

    PASS idle activity: 756 of 16781 flops toggle, all in the always-on set of 1746 (990 of the set never toggle); 53 latches toggle, each behind a flop of the set

The clock network takes 44.64 of the 92.48 mW at full load, against 39.19 mW
on r12b. The leaf balance is the main change to the trees between the two
runs (324 more clock buffers in the trial on the r13 placement); the share
of each change was not measured.
``make handoff`` on the final database wrote the views, and every hand-off
check passes on them (LEF abstract, the three Liberty models within 0.80 ns
of the sign-off, the netlist in fresh Yosys and OpenROAD sessions, and the
constraints of the four modes). The pinout, scan description, pin timing and
power tables of the documents were written from this run.

The layout picture (``runs/r14_final.png``) was drawn by ``flow/picture.tcl``
with its output beside the final database, and that script deletes the DEF it
writes next to the picture, which was ``6_final.def``. The DEF was written
again from ``6_final.odb`` (same size to the byte) before the hand-off.

Not run
-------

The sign-off ``drc`` on this GDS passes (3 of 3 items, 0 markers, 10,367 s at
three threads). ``power``,
``ir``, ``gatesim`` and the bench checks of the sign-off command were not run
on r14, and no post-route second round ran.
