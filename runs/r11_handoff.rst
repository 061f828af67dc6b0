Run r11: hand-off views and checks on the r10 database
======================================================

We built the hand-off views from a copy of run r10's final database, DEF,
netlist, GDS and chain report (build ``punelo-r10``), with ``make handoff``
and two threads, and read every view back with the project's own checks.
Nothing was rerouted, and the sign-off command was not run. The final
database of record will come from a later routed run, and the same commands
rebuild every view and generated table from it.

Causes and fixes
----------------

``make handoff`` depended on ``6_final.gds``, so on a copied database it
tried to rebuild every stage from synthesis. It now takes the final database
and GDS found in ``BUILD`` and fails if one is missing.

With several corners loaded, the timing model takes the slow figures at
every corner. We saw it on r10 with slow and fast loaded in one session and
``write_timing_model -scene fast``: the model said 1.08 V and 125 C, and the
clock-to-output of ``rmii0_rxd[0]`` at 2 pF was 6.89 ns, against 2.96 ns in
the model written with the fast views alone. Each Liberty model is therefore
written in a session with only its own corner's views.

The forwarded clocks are generated clocks defined on the output ports
``fe_e_clk_o`` and ``fe_n_clk_o``. The model related those pins to
themselves (``related_pin : "fe_e_clk_o"``), which no integrator can use. The
model sessions now drop the two generated clocks after reading ``func.sdc``,
and the pins get their arcs from ``fe_e_clk_i`` and ``fe_n_clk_i``. Every
other arc of the model is unchanged by this.

``write_abstract_lef -bloat_occupied_layers`` obstructs Metal1 to TopMetal2
over the whole block, the keep-out of the process monitor and temperature
sensor included. ``scripts/lef_keepout.py`` now cuts the DEF's layer
blockages out of the obstructions, so the square is open on Metal1 to Metal5.

What the checks compared
------------------------

``tests/handoff/check_lef.py`` holds every pin shape of the abstract to the
shape of its pad's pin, placed with the pad's DEF orientation, and to the die
outline, and checks that the keep-out is free of obstructions on the blocked
layers::

   PASS LEF abstract: 68 pins, 76 shapes, die 2751.84 x 2751.84 um, every shape on its pad pin and inside the die, keep-out open on 5 layers

``tests/handoff/check_liberty.py`` checks that every signal port is a pin and
that each has the setup, hold or clock-to-output arcs of its interface, 129
in all. For the RMII, TAP and front-end receive pins it then derives the
setup, hold and clock-to-output figures from the sign-off timing facts of r10
(``build/signoff/punelo-r10/timing/func/<corner>/sta.tsv``) and the
constraints, and compares them with the model at the 10 pF board load. The
sign-off path report of ``fe0_rxd[0]`` at slow shows the figure that the
comparison derives::

   12.5000   12.5000   clock fe_e_clk (fall edge)
    5.5000   18.0000 v input external delay
             24.2062   data arrival time
   25.0000   25.0000   clock fe_e_clk (rise edge)
   -0.7500   26.9525   clock uncertainty
   -0.3887   26.5638   library setup time
              2.3576   slack (MET)

A required setup of 12.5 - 0.75 - 5.5 - 2.358 = 3.892 ns, against 3.450 ns
in the model:

.. code-block:: text

   fe0_rxd[0]    setup            model    3.450 ns  sign-off    3.892 ns  difference -0.443 ns   slow
   fe0_rxd[0]    hold             model   -0.775 ns  sign-off   -0.459 ns  difference -0.317 ns   slow
   rmii0_rxd[0]  clock to output  model    8.666 ns  sign-off    9.250 ns  difference -0.584 ns   slow
   rmii0_tx_en   setup            model    2.520 ns  sign-off    2.844 ns  difference -0.324 ns   slow
   tdo           clock to output  model    6.595 ns  sign-off    6.951 ns  difference -0.356 ns   slow
   rmii0_rxd[0]  clock to output  model    3.733 ns  sign-off    3.824 ns  difference -0.091 ns   fast
   fe0_rxd[0]    hold             model   -0.130 ns  sign-off    0.014 ns  difference -0.144 ns   fast

.. list-table:: Model against the sign-off, 71 figures a corner
   :header-rows: 1

   * - corner
     - smallest difference
     - largest difference
   * - slow
     - -0.10 ns
     - -0.73 ns
   * - typ
     - -0.05 ns
     - -0.28 ns
   * - fast
     - -0.02 ns
     - -0.20 ns

Every model figure is shorter than the sign-off. ``write_timing_model`` wrote
the same model with and without the 5% derates of ``board.sdc``, so the
derates are not in it, and the board driver on the clock pin (0.22 to 0.30
ns at slow in the path reports) is not either. The check allows 0.8 ns, which
the wrong corner exceeds by far.

``tests/handoff/check_netlist.sh`` links the netlist in fresh Yosys and
OpenROAD sessions against the kit's views only::

   PASS netlist: Yosys 248521 cells and 64 ports, OpenROAD 248521 instances and 64 ports, linked in fresh sessions

``tests/handoff/check_constraints.sh`` reads the SDC of each mode from the
views onto the hand-off netlist in a fresh OpenROAD session and fails on any
warning, so a name that matches nothing is caught::

   PASS constraints: func 7 clocks, shift 2 clocks, capture 2 clocks, mbist 2 clocks, every name found on the hand-off netlist

``tests/handoff/bad_cases.sh`` (``make handoff-bad-cases``) showed each check
failing on its bad input:

.. code-block:: text

   lef_bad: fails as expected (rmii0_rxd[0]: Metal5 (-10.0, 1040.5, -7.0, 1110.5) outside the die outline)
   liberty_pin_dropped: fails as expected (1 ports without a pin: tdo)
   liberty_wrong_corner: fails as expected (fe0_rxd[0]: setup 1.240 ns in the model, 3.892 ns from the sign-off)
   sdc_bad_name: fails as expected (FAIL constraints: func: [WARNING STA-0366] port 'rmii_refclk' not found., ...)
   netlist_unknown_cell: fails as expected (FAIL netlist: Yosys could not read or link ...)

The LEF case also reported ``tdo`` off its pad shape and an obstruction put
back into the keep-out on Metal3.

Pinout, scan and gate-level checks
----------------------------------

``make pinout`` read 76 pads from the DEF and 76 bond-pad instances from the
GDS, each overlapping exactly one pad cell (18 west, 20 south, 19 east, 19
north). The order matches ``plan/floorplan.rst`` and the integration notes.
``make scan-description`` traced all eight chains in the netlist from scan-in
pad to scan-out pad (16,569 flops, 773 lockup latches, 2,071 shift cycles).

On the r10 final netlist:

.. code-block:: text

   PASS scan shift: 8 chains, 16569 scan flops, lengths 2071 2071 2071 2070 2071 2071 2071 2071, 143 s
   PASS memory BIST: IDCODE 10001001, fail bits 00000000 clean and 00100000 with SRAM 5 stuck, 238 s
   PASS reset X check: window 10.0 us: 0 unknown samples, crs_dv high 0, tdo high 0, forwarded clock edges 400 400, 26 s

The power table of the integration notes is written from the power reports
of r09 and r10 that ``tests/power/power_ratio.sh --extract`` had made. The
power runs were not repeated here.

Not run or not checked
----------------------

- One SPEF is written, from the kit's rules with their single RC corner. The
  sign-off run's own corner scaling is not reproduced in the views.
- The front-end transmit and forwarded-clock figures of the models are not
  compared, since the sign-off times them against the generated forwarded
  clock. Only their arcs are checked.
- Hold of ``tms`` and ``tdi`` is not compared, because the sign-off facts
  keep only the worst path of each register and none of theirs starts at
  the pin.
- The models are of func mode only. No model is written for shift, capture
  or mbist.
- The GDS view is the flow's ``6_final.gds``, copied. Its DRC and LVS were
  last run on r09, and the bond pads fail the recommended pad rules there.
- The SDC files were read onto the netlist, but no timing was run with them
  apart from the func mode of the models.
- Capture, ATPG patterns and the timing of the lockup latches are not
  simulated.
