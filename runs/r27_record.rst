Run r27: the gap after an RMII reset, laid out with the TM2.bR space
====================================================================

A reset of the RMII domain (SOFT_RESET = 0x04) that cut a frame toward the
MAC left ``rx_rmii`` in IDLE. When ``rx_buffer``, which that reset does not
clear, already held the next frame past its start level, it began as soon as the
domain left the reset, and ``crs_dv`` had been low for only 31
``rmii_clk`` cycles (62 bit times) against the 8-byte minimum of the
receive interface. A frame cut by link-down or ended by an underrun goes
through the gap state and was never short. By reading of the RTL, a
port reset and the link-down sequence clear ``rx_buffer`` as well, so no
stored frame can follow them at once; the bench does not test that.

Cause and fix
-------------

- ``rx_rmii`` now leaves its reset in the gap state with its count at 0,
  so the gap after a reset is counted as after a frame: 48 cycles while
  ``rx_buffer`` holds 512 bytes or fewer, 32 otherwise. Every port has the
  same logic, port 0's configuration responses included. ``tx_rmii`` takes
  frames from the MAC and makes no gap, and the line carries no
  inter-frame gap, so no other sequencer was changed.
- Bench run ``config_load`` has a second part: ports 1 to 3 each carry a
  1,522-byte frame toward the MAC with a 300-byte frame behind it on the
  line, and the RMII reset cuts the long frames 37 bytes before their end.
  The unit bench ``tb_rmii`` resets its receive path as the chip does,
  100 bytes into a frame with the next one queued, at both gap lengths.

.. code-block:: text

    old rx_rmii:  ERROR 1481.496 us: port 1: gap toward the MAC of 31 rmii_clk cycles after an RMII reset, at least 48 required
    new rx_rmii:  NOTE 1482.376 us: port 1: cut after 1485 of 1522 bytes, next frame 11.70 us on the line before the pulse, gap 75 rmii_clk cycles (48.3 after the pulse), at most 260 bytes stored

How the run was made
--------------------

``make gds`` in a clean clone of commit fd28e7b from an empty build
folder, so with the TopMetal2 space of r26 (commit 3c58db8) and the new
``rx_rmii``. Stage times on this machine: synthesis 241 s, floorplan 242 s, placement
275 s, clock trees 1,338 s, hold 257 s, global route 1,912 s, detailed
route 4,692 s, post-route 2,243 s, clock spread 2,120 s, setup ECO 93 s,
test modes 2,187 s, ECO on the routed database 23 s, final database 23 s,
GDS 177 s, 4 h 24 min in all. The clock-tree, global-route and
detailed-route stages ran beside CI and bench builds on three cores, and
took longer for it.

Synthesis gives 74,156 logic cells (r26 74,256). Setup at global route is
close to r26's, hold at the fast corner is not yet repaired there, and
detailed routing ends with 0 violations and 0 antenna nets after two
antenna rounds. Post-route repair clears setup and hold in round 1 and
leaves -0.214 ns on 3 endpoints in round 2, and the setup ECO found no
setup miss after the clock-spread stage. That stage found the latest ``clk_core`` register
(``u_rx_rmii_fifo.entries[14]`` of port 0, 5.453 ns) behind no balance
buffer that could go, so it delayed the early registers instead:

.. code-block:: text

    before: 14846 clk_core registers from 4.436 to 5.453 ns, spread 1.017 ns (limit 0.833, target 0.793)
    delayed: 2527 register pins behind 885 new buf_8 stages
    after: 0 buffers taken out, 885 added, 14846 registers from 4.655 to 5.453 ns, spread 0.798 ns, 2116 s

The hold misses that those stages left (-0.100 ns on 76 endpoints at the
fast corner in func, -0.313 ns on 138 in capture and mbist at slow) were
repaired in the test-mode stage in every mode, with 391 cells new or
resized. The ECO on the routed database found no overlap and no antenna
net, so it changed nothing.

.. list-table::
   :header-rows: 1

   * - figure (flow estimates, not sign-off)
     - r26 (commit 3c58db8)
     - r27 (commit fd28e7b)
   * - logic cells after synthesis
     - 74,256
     - 74,156
   * - global route: setup WNS / TNS at slow, hold at fast
     - -0.753 / -4.511 / +0.062 ns
     - -0.731 / -4.992 / -0.056 ns
   * - overflow at global route
     - 0
     - 0
   * - antenna nets after detailed route, round 1, round 2
     - 21, 2, 0
     - 19, 1, 0
   * - post-route round 2 (extracted): setup at slow
     - -0.073 ns, 8 endpoints
     - -0.214 ns, 3 endpoints
   * - clock spread: buffers out / added, spread after
     - 7 / 25, 0.796 ns
     - 0 / 885, 0.798 ns
   * - test modes: cells new or resized, antenna nets left
     - 63, 1
     - 391, 0
   * - ECO on the routed database
     - one overlap, one antenna net, mended
     - nothing to mend
   * - router violations at the end
     - 0
     - 0
   * - TM2.bR markers on the final GDS (own deck)
     - 0
     - 0 (19 s)

The 885 balance stages add area and clock power that r24 and r26 did not
have; their size was not measured before the sign-off run.

Sign-off run, not finished
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` was started on r27's final
database in the same clone, brought to commit 6fa4622 (bench only, no
stage reran). It was ended before its drc, lvs, IR, gate-level runs and
the project's checks had finished, so it gives no verdict and wrote no
row to ``runs/signoff.csv``. Of the items that had ended:

.. code-block:: text

    FAIL  parasitics   0 of 3 items passed, 528 s
            fail slow_1p08V_125C: 1 of 96412 loaded nets have no or partial parasitics (unrouted or open?): _073193_
    FAIL  electrical   33 of 37 items passed, 539 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _260464_/GATE 2.557 ns (at most 2.507), _253006_/Y 2.556 ns (at most 2.507)
    PASS  routing      6 of 6 items passed, 2193 s

- Pass: design, placement, size, structure, antenna, equiv, grid,
  macros, crossings, corners, slack (75 of 75, setup and hold in every
  mode at every corner), exceptions, clocks, constrained, sdc, routing and
  power. Bench, coverage and mutants are open on their rows in
  ``signoff/pending`` (15 of 19 bench items, as r24); ``config_load``
  passes with its new part.
- Slew: ``_253006_`` (``sg13g2_nor3_1``, at 2,148 / 775 um) drives the
  enable of the clock gate ``_260464_`` about 500 um away, 0.05 ns over
  the limit in every mode at the slow corner. The test-mode stage's own
  slew repair, on the flow's extraction, did not count it over.
- Parasitics: in the extracted net ``_073193_`` (``sg13g2_nor2_1``
  ``_153096_`` driving five inputs) the input A of ``_243751_`` hangs on a
  wire piece of its own, with no resistor to the rest of the net. The
  flow's own SPEF shows the same split from post-route round 1 on, so it
  comes from detailed routing. The router's checks and sign-off's routing
  item pass, and whether the piece is a real open was not settled before
  the run was ended (its lvs had not reported).
- The project's checks beside it that had ended pass: scan shift through
  8 chains of 2,096 or 2,097 flops (16,771), reset X check, memory BIST
  clean and with SRAM 5 stuck, and 96.65% of 16,847 flops behind a clock
  gate. Power ratio, idle activity, the final floorplan and the clock
  check had not ended.

What was not run
----------------

- The whole sign-off run on r27 did not finish (above), so r27 has no
  sign-off drc, lvs, IR or gate-level figure. r24 stays the run of record,
  and no release carries either fix.
- ``make drc-extra``, ``make handoff`` and ``make handoff-docs`` were not
  run on r27.
