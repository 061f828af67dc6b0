Run r26: TopMetal2 space beside wide lines (TM2.bR)
===================================================

The kit's recommended rule TM2.bR asks 5 um of space beside a TopMetal2
line wider than 5 um where the two run side by side for more than 50 um.
The GDS of r24 broke it in 72 places, and the sign-off drc passed it,
because the kit's deck does not report this rule there. We drew the
floorplan's GDS of the r24 flow (``flow/gds.py`` on the DEF of
``2_floorplan.odb``) and measured the space on TopMetal2 alone:

.. code-block:: text

    315.64 314.64 2436.20 318.64  d=4.00     south core ring, VDD to VSS
    315.64 2433.20 2436.20 2437.20  d=4.00   north core ring
    116.50 316.32 121.00 390.68  d=4.50      exit metal to the pad's bus (70 such)

Causes and fixes
----------------

- The core ring's two 10 um lines were 4 um apart. ``flow/pdn.tcl`` now
  sets 5 um, which moves the outer ring 1 um out and adds one VDD feed
  point (35 on VDD, 88 on VSS, ``signoff/power_sources.toml``).
- The bond pad's exit metal reached 4 um into each pad cell, 4.5 um from
  the cell's own TopMetal2 bus, which starts 8.5 um in. The exit metal now
  ends with the 3 um pin, and the bond pad stands 4 um outside the cell
  instead of 3.5 um. The exit stays 7.0 um (Pad.fR) and the opening
  25.2 um from the seal ring (Pad.dR, 25 um).
- The kit's deck runs TM2.bR as a separation between TopMetal2 and its own
  wide part, and with its recommended rules on (``run_drc.py --table
  topmetal2``) it reports none of the 72. The project's deck
  ``signoff/rules/topmetal2_wide_space.drc`` measures the space on
  TopMetal2 and keeps the markers that touch a part wider than 5 um. It
  reports all 72 on the floorplan's GDS before the fix and none after, and
  the sign-off drc runs it from now on. ``make drc-own-bad`` shows it
  finding one fault among three near misses.

How the run was made
--------------------

``make gds`` in a clean clone of commit 3c58db8, with synthesis and
floorplan copied from a build of the same files, so that make kept both
stages. Stage times (this machine was about twice as slow as that of r24
in the routing stages): placement 200 s, clock trees 788 s, hold 181 s,
global route 1,464 s, detailed route 3,439 s, post-route 3,438 s, clock
spread 1,075 s, setup ECO 130 s, test modes 3,293 s, ECO on the routed
database 1,885 s, final database 20 s, GDS 181 s.

Inside the core the run repeats r24. Global route gives the same setup
slack (-0.753 ns, TNS -4.511 ns); post-route round 1 the same 96 cells and
170 nets, round 2 the same -0.073 ns and 8 endpoints; the test-mode stage
again leaves one antenna net and one overlapping pair at port 0's transmit
SRAM, and the routed-database ECO mends both with 0 router violations.

On the final GDS the project's deck reports no TM2.bR marker (26 s), and
the kit's pad and TopMetal2 tables with their recommended rules
(``run_drc.py --table pad --table topmetal2``, so Pad.fR, Pad.dR and
Pad.d1R among them) report none either (408 s).

.. list-table::
   :header-rows: 1

   * - figure
     - r24
     - r26
   * - TM2.bR markers (own deck, final GDS)
     - 72 (floorplan's GDS of the same flow)
     - 0
   * - core ring space
     - 4 um
     - 5 um
   * - exit metal into the pad cell / to its TopMetal2 bus
     - 4.0 / 4.5 um
     - 3.0 / 5.5 um
   * - bond pad opening to the seal ring / exit length
     - 25.7 / 7.5 um
     - 25.2 / 7.0 um
   * - feed points VDD / VSS
     - 34 / 88
     - 35 / 88

What was not run
----------------

- The whole sign-off run on r26 was not made, so r26 has no sign-off
  figure: no timing, drc, lvs, power or IR. r24 stays the run of record.
- ``make drc-extra``, ``make handoff`` and ``make handoff-docs`` were not
  run on r26, and the pinout under ``doc/`` still gives r24's bond-pad
  centres, 0.5 um inward of r26's.
