Run r03: placement with repair, func timing closed
==================================================

The placed chip of r02 missed func timing by 9.19 ns because nothing was
repaired after placement. This run adds buffering and setup repair to the
placement stage and fixes the paths that repair could not reach in the
RTL. The figures come from ``make place BUILD=build/punelo-r04`` on commit
74617e0 (FFE_TAPS = 4, slow_1p08V_125C, 5% derates, 3% setup uncertainty,
ideal clocks, wire parasitics estimated from placement).

.. code-block:: text

    mode func     wns    0.070 ns  tns      0.000 ns
    mode shift    wns    7.348 ns  tns      0.000 ns
    mode capture  wns    7.348 ns  tns      0.000 ns
    mode mbist    wns   -0.190 ns  tns     -0.417 ns
    unconstrained endpoints 0
    CHECK utilization: 0.548 (cells 1837274 um2, SRAMs 637759 um2, core 2147.04 um square)
    CHECK scan: chains 2069 2069 2069 2069 2069 2069 2069 2069, 136 lockup latches, 0 scan flops off the chains
    CHECK FAIL: 1 of 471 flops wired to an SRAM lie outside its pin channel

.. image:: r03_placement.png
   :width: 400

Cause and fixes
---------------

We judged each step on the placed database of the step before, with the
worst paths grouped by the units of their start and end points.

- The fanout limit of 8 makes repair_design build deep trees, and it built
  them from ``sg13g2_buf_1``. On resets, mux selects and valid signals that
  cross a port, each level cost up to 1.4 ns. The trees now start at the x4
  buffer. Reset recovery paths went from -2.1 ns to positive.
- One ``mbist_run`` flop fanned out to all eight buffers across the die and
  gated their accept logic. Each port now registers it. The same holds for
  the reset status that goes back to the register file.
- The FFE coefficient registers also drove the register file's read mux,
  and the placer pulled them toward it, away from their multipliers. The
  register file now reads a copy one cycle late.
- The timestamp pop was decoded from the read mux output of a far port. It
  now follows the read by one cycle. The transmit byte stream into the
  timestamp parser, and the paired entry into its FIFO, each got a register.
- In ``rx_interp`` the late ``pop`` selected the window before three
  adders. Both windows' coefficients are now built in parallel and ``pop``
  selects at the register. Yosys proves the unit equal to the old one.
- In ``link_ctrl`` the drain window compared ``timer_next``, behind the
  18-bit increment. It now compares the present timer.
- Setup repair runs twice, with a 0.1 ns margin before legalization and
  again after it, since legalization alone cost up to 0.5 ns.

.. list-table::
   :header-rows: 1

   * - step
     - func WNS (ns)
     - func TNS (ns)
     - violating endpoints
   * - r02, no repair
     - -9.188
     - -13,089
     - 4,765
   * - stock fanout trees, one bounded repair round
     - -2.03
     - -799
     - 1,733
   * - x4 fanout trees, one bounded repair round
     - -2.79
     - -113
     - 274
   * - RTL fixes above, one bounded round, legalized
     - -0.95
     - -9.3
     - 42
   * - full repair once, legalized
     - -0.47
     - -3.3
     -
   * - full repair before and after legalization (this run)
     - +0.070
     - 0
     - 0

The first three rows were measured on the r02 database with the repairs
applied in a scratch session, the others by ``make place``.

Cost
----

Logic cells rose from 83,218 to 87,686 (the parallel coefficient adders and
the new registers, about 500 flops), and the core from 2,116.8 um to
2,147.0 um square. Placement takes 246 s on four threads.

Open
----

- mbist mode misses by 0.19 ns at placement; its paths are repaired only
  for hold in ``flow/hold.tcl`` so far.
- One A_DOUT flop of port 0's receive SRAM ended outside the pin channel
  after the second legalization, which the floorplan check flags. The
  channel flops are now locked after the first legalization
  (``flow/place.tcl``); that change came after this run.
- Hold, clock trees and routing were not part of this run.
