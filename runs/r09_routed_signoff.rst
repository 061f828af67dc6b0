Run r09: second routed chip and whole sign-off run
===================================================

Build ``punelo`` from a clean build folder, flow of commits 684cba8 to
89599cd on the frozen RTL: new pad terminals and supply ports, bond pads,
subtree drivers in the clock trees, repair on global-route parasitics,
balanced scan chains. Then ``signoff run signoff/punelo.toml -D
build=build/punelo -j 12 --record``.

What changed against r06
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r09
   * - func setup at slow, sign-off
     - -7.591 ns, 293 endpoints
     - -0.963 ns, 42 endpoints
   * - func hold at fast, sign-off
     - -0.149 ns, 60 endpoints
     - -0.153 ns, 94 endpoints
   * - forwarded-clock output hold at fast
     - -1.887 ns
     - -1.707 ns
   * - shift hold at slow
     - -0.565 ns on SRAM address pins
     - met (fast: -0.008 ns on two SCD pins)
   * - capture-mode hold cells
     - 357 (r08)
     - 40
   * - slew pins over the limit at slow
     - 153, worst 4.98 ns
     - 65, worst 3.59 ns
   * - capacitance pins over the limit at slow
     - 94, worst 612 fF
     - 64, worst 480 fF
   * - antenna nets after detailed routing
     - 46
     - 36
   * - func setup after global routing (flow's estimate)
     - -3.030 ns (r08)
     - -0.773 ns
   * - detailed routing
     - 0 violations, 39 min
     - 0 violations, 44 min
   * - scan shift lengths (gate level)
     - 2072 to 2070
     - 2071 to 2070
   * - grid and crossings checks
     - fail
     - pass

Findings
--------

Func hold repair crashed (``RepairHold::repairEndHold``, signal 11) on the
first database of the new floorplan. The port terminals were then drawn by
odb on the pad pins, and their nets were ordinary nets, so hold repair tried
to buffer between a port and its pad. With the port nets special it ran to
the end (commit eecb7ff).

The ECO stage did not work on this database. Its first run stopped in
detailed routing on DRT-1010 (non-orthogonal wires on 27 SRAM input and pad
nets). A detailed route of ``5_route.odb`` alone, and one after antenna
repair alone, both started cleanly. The cause was ``extract_parasitics`` in
the ECO session, which drops the router's patches, so extraction moved to a
session of its own (``flow/spef.tcl``). The third run started routing but
did not converge:

.. code-block:: text

    hold: 245 delay cells on 245 endpoints, 396 nets routed again
    [INFO DRT-0199]   Number of violations = 24785.
    [INFO DRT-0199]   Number of violations = 24232.
    [INFO DRT-0199]   Number of violations = 24235.

It was stopped, and the final database now comes from detailed routing
unless ``make ECO=1``. The hold fix at the data pin, the antenna repair on
routed wires and any repair after detailed routing are therefore missing
from r09. Most of what is left in slack and electrical comes from that: the
worst func setup path carries a ``nor4_2`` that drives 165 fF at 2.16 ns of
slew, a net that routing made much longer than global routing had.

The front-end DDR registers miss the port-skew limit (2.26 ns at fe_n_clk,
slow), because the fall-edge flops take the clock through an inverter and
repair buffers, and their clock arrives up to 2.3 ns after the rise-edge
flops.

Power and IR drop
-----------------

On the final netlist with extracted parasitics, standard-cell power of
``idle`` and ``one_port`` came to 20.6% and 39.5% of ``full_load`` (22.1,
42.5 and 107.6 mW), both over budget. The clock network carries most of the
idle figure:

.. list-table::
   :header-rows: 1

   * - group (typical corner, mW)
     - full_load
     - one_port
     - idle
   * - clock network
     - 59.9
     - 26.3
     - 15.9
   * - sequential
     - 32.9
     - 12.0
     - 5.4
   * - combinational
     - 14.7
     - 4.1
     - 0.9

Static IR drop read 0.50% on VDD and 0.42% on VSS.

Whole run
---------

The whole run was repeated on the same database from a worktree of commit
d693a8a (``signoff run signoff/punelo.toml -j 10 --record``). It ended after
3 h 10 min, drc alone taking 11,405 s:

.. code-block:: text

    FAIL  drc          3 of 15 items passed, 11405 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL punelo (not signed off): 20 passed; failed: drc, record;
      open: bench, coverage, mutants, gatesim, antenna, slack, clocks, electrical

The 863 rules of the kit's deck found no spacing, width or enclosure error.
What fails is fill and the bond pads: global GatPoly density (GFil.g, since
the kit's fill ran without Activ and GatPoly), global Metal2 density (M2.j),
Metal2 to Metal5 coverage under 25% in 14 to 18 windows of 800 um (M2Fil.h
to M5Fil.h), and on every pad the recommended pad-to-seal-ring space
(Pad.dR) and metal exit length (Pad.fR_M3 to Pad.fR_TM2). The run wrote
runs/signoff.csv; record failed only because its pending row had become
empty, and the row is removed.
