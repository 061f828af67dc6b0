Run r27b: slew and a split net on r27's routed database
=======================================================

Run r27's sign-off run, ended before it finished, had failed two items on
the routed database of the RMII reset-gap mend:

.. code-block:: text

    FAIL  electrical   33 of 37 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _260464_/GATE 2.557 ns (at most 2.507), _253006_/Y 2.556 ns (at most 2.507)
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 96412 loaded nets have no or partial parasitics (unrouted or open?): _073193_

Cause
-----

- Slew. ``_253006_`` (``sg13g2_nor3_1``) drives the enable of clock gate
  ``_260464_`` about 540 um away (130 fF of wire). The flow's own
  extraction of r27's final database reads 2.559 ns there too, so the two
  extractions agree; the test-mode stage had judged slew before its hold
  repair and routing, and nothing judged it after them.
- Split net. In the extraction of ``_073193_`` (``_153096_`` nor2_1
  driving five inputs), input A of ``_243751_`` hangs on a piece of its
  own: the Metal2 wire from the junction at (1735.68, 1979.04) um up to the
  pin gets no resistor, although the routed shapes touch. The flow's SPEF
  shows the same from detailed routing on. ``scripts/net_connectivity.tcl``
  joins the net's routed shapes by geometry and finds all 32 in one piece
  that reaches all six pins; with that Metal2 segment taken out
  (``tests/cases/net_connectivity``) it fails with ``_243751_/A`` apart.

Fix
---

The routed-database ECO stage (``flow/route_eco.tcl``) now extracts the
final wires, and every driver of a pin over 90% of the slew limit at slow
takes the next larger cell, or a buf_4 beside it where there is none. The
split net could not be mended in the flow. Two trials of the stage on r27's
test-mode database routed ``_073193_`` again: in place it came out exactly
as before, and with ``_243751_`` moved two sites to the left the router drew
it straight up Metal2 to the pin, and the extraction again left the piece
above the junction (a Metal2 patch, two vias and three Metal2 paths meet
there) without a resistor. Each trial took about 35 minutes and stopped
with the net still split. The stage therefore reports split nets, before
and after its own changes, and the project check ``split_nets`` judges
their routed shapes; ``signoff/pending`` holds the parasitics item as a
fault of the extraction.

How the run was made
--------------------

In r27's clean clone and build folder, brought to commit 7e0c241 (flow
only), ``make gds``. The test-mode stage ran again, since its slew procs
moved to ``flow/resize.tcl``, and gave r27's figures exactly (391 cells new
or resized, every mode repaired); then the route ECO stage, the final
database and the GDS.
database and the GDS. Stage times: test modes 2,329 s, route ECO 2,158 s,
final database 25 s, GDS 197 s.

.. code-block:: text

    final wires: 40 pins over 2.257 ns at slow, pads included; 1 split nets _073193_
        _188103_ sg13g2_o21ai_1, buf_4 beside it
        _204418_ sg13g2_o21ai_1, buf_4 beside it
        _247832_ sg13g2_nor3_1 to sg13g2_nor3_2
        _250342_ sg13g2_nor3_1 to sg13g2_nor3_2
        _253006_ sg13g2_nor3_1 to sg13g2_nor3_2
    final wires: 5 cells new or resized, 16 nets routed again
    final wires routed: 0 violations, 1 antenna nets, 1204 s
    final wires antenna pass 1: 0 violations, 0 antenna nets, 1958 s
    mended wires: 27 pins over 2.257 ns at slow, pads included; 1 split nets _073193_

The 27 pins left over 90% of the limit are the pads' outside pins, which
the flow does not size. Of the 13 core pins over it before, the two of r27's
sign-off failure were the only ones over the limit itself.

.. list-table::
   :header-rows: 1

   * - figure
     - r27
     - r27b
   * - core pins over 90% of the slew limit at slow (flow extraction)
     - 13 (2 over the limit)
     - 0
   * - split nets in the flow's extraction
     - 1 (``_073193_``)
     - 1 (``_073193_``, not rerouted)
   * - router violations, antenna nets at the end
     - 0, 0
     - 0, 0
   * - TM2.bR markers on the final GDS (own deck)
     - 0
     - 0

Sign-off run
------------

``make signoff SIGNOFF_FLAGS=--record`` ran on r27b's GDS in the same clone
at commit 69b6d7c, which adds the ``split_nets`` project check and the
pending row; no stage ran again. Its last item ended after 5,440 s, and it ends in
**SIGNOFF FAIL**, on drc alone:

.. code-block:: text

    SIGNOFF FAIL punelo (not signed off): 22 passed; failed: drc; open: bench, coverage, mutants, gatesim, parasitics
    FAIL  drc          4 of 5 items passed, 4382 s
            fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1630.08, 1202.71) in punelo_top
    OPEN  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 96414 loaded nets have no or partial parasitics (unrouted or open?): _073193_ [open: tool: ...]
    PASS  electrical   37 of 37 items passed
    PASS  slack        75 of 75 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          23 of 23 items passed
    OPEN  gatesim      16 of 24 items passed
    PASS  rtl          7 of 7 items passed

Design, placement, size, structure, antenna, grid, macros, equiv, corners,
crossings, exceptions, constrained, clocks and sdc pass as well; bench (15
of 19), coverage and mutants are open on their rows, as on r24. The M2.b
marker was not traced. The router reported 0 violations, the nearest
cells (``_154381_`` xor2_1, ``_154459_`` a21o_1, ``_154457_`` and2_1) are
none that the ECO changed, and whether one of the 16 nets routed again
passes there was not checked. r24's sign-off drc had no marker of this
rule; r27's sign-off run was ended before its drc, so whether r27 had it
too is not known. The project's checks
beside the run:

.. code-block:: text

    scan_shift PASS: 8 chains, 16771 scan flops, lengths 2096 2097 2096 2096 2096 2096 2096 2096
    reset_xcheck PASS: 0 unknown samples, crs_dv high 0, tdo high 0
    bist PASS: fail bits 00000000 clean and 00100000 with SRAM 5 stuck
    gated_share PASS: 96.65% (16283 of 16847 flops behind a clock gate)
    power_ratio PASS: idle 10.5% (at most 15%), one_port 32.0% (at most 38%), parasitics extracted
    idle_activity PASS: 758 of 16847 flops toggle, all in the always-on set of 1752
    final_floorplan FAIL: utilization 0.604 is outside 0.48 to 0.58 (pending row, r24 0.598)
    clocks PASS
    split_nets PASS: _073193_: 32 shapes in 1 pieces, 6 pins on the driver's piece

Electrical passes, so the sized drivers cleared the slew failure.
Parasitics is open on its pending row only. The worst slacks in the run's
timing tables (``sta.tsv`` of each mode and corner):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at slow
     - hold at slow
     - hold at fast
   * - func
     - +0.271 ns
     - +0.186 ns
     - +0.042 ns (port 3 ``tx_buffer`` SRAM ``A_ADDR[7]``)
   * - mbist
     - +0.271 ns
     - +0.176 ns
     - +0.042 ns
   * - shift, capture
     - +11.903 ns
     - +0.107 ns
     - +0.042 ns

What was not run
----------------

- ``make drc-extra``, ``make handoff`` and ``make handoff-docs`` on r27b,
  and no release: the sign-off run fails drc.
- A fresh build from an empty folder at commit 7e0c241: r27b shares r27's
  stages up to the test-mode database, whose inputs the flow commits did not
  change apart from the moved procs.
