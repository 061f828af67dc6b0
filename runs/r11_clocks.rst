Run r11: root-gated trees, pad-register trees and the transmit window
=====================================================================

Tree stage only, on copies of the r10 placement (``punelo-r10/3_place.odb``)
with ``NUM_THREADS=2``. The RTL with root gates is not in the netlist yet, so
a copy of the placement had today's port gates renamed to the new pattern
(``u_gate_rx`` to ``u_root_gate_rx`` and so on, their enable flops to
``root_enable_*``, the RMII enable synchronizers to ``u_sync_root_rmii``) by
a throw-away odb script. ``cts.tcl`` ran on it with the command of the
Makefile's ``cts`` stage, not through ``make``, because the RTL has changed
since r10 and ``make`` would have started again from synthesis. The figures
below come from one-corner sessions with placement parasitics on the written
``4_cts.odb``, and the r10 column from the same script on r10's own
``4_cts.odb``.

Causes and fixes
----------------

The port gates stood near their loads, and the tree builder balanced them
as sinks of a die-wide ``clk_core`` trunk. ``cts.tcl`` now places every
``*u_root_gate_*`` gate, with its ``root_enable_*`` register and
``u_sync_root_*`` synchronizer, beside the driver of its clock net, puts the
gates back onto the root net after the trees are built, and balances the
branches of each root at the slow corner with buffers ahead of the earlier
ones. The stage stops if it finds no root gate (seen on the unrenamed
placement: ``no root clock gate (*u_root_gate_*) in the netlist``).

.. code-block:: text

    19 root gates and 18 enable and synchronizer cells at their clock roots
    round 1 u_core.g_port\[2\].u_port.u_root_gate_rx_buffer.u_icg   380 registers  mean  3.069 ns  20 buffers ahead
    round 1 u_core.g_port\[0\].u_port.u_root_gate_tx.u_icg          313 registers  mean  6.185 ns   0 buffers ahead
    round 3 u_core.g_port\[2\].u_port.g_rmii_gated.u_root_gate_rmii.u_icg   156 registers  mean  5.594 ns   1 buffers ahead
    round 3 ungated                                                5076 registers  mean  5.894 ns   1 buffers ahead

The transmit muxes were placed up to 0.9 mm from their pads, and the front-end
test clock muxes sat in the clock and reset region, so the select path of
the data and the forwarded clock shared a detour of about 3 mm whose derates
count in full (the clock is the data, and sign-off credits no common path).
The muxes now stand at their pads with their DDR flops beside them, the
test clock muxes at the clock input pads, and one ``buf_16`` per edge drives
the selects of all seven muxes. The receive and transmit DDR flops and the
selects get a two-level tree of their own along the pad row.

The forwarded-output sessions of r10 took the hold slack from the slow
session, since both logs carry hold and setup lines, and the last one read
won. Hold now comes from the fast session and setup from the slow one. The
chain mixes ``dlygate4sd3_1`` and up to two ``dlygate4sd1_1``:

.. code-block:: text

    fe0_txd: hold -1.588 ns at fast, setup 4.920 ns at slow, 7 long and 0 short delay cells
    fe1_txd: hold -1.655 ns at fast, setup 5.064 ns at slow, 7 long and 1 short delay cells
    fe2_txd: hold -1.584 ns at fast, setup 4.938 ns at slow, 7 long and 0 short delay cells
    fe3_txd: hold -1.649 ns at fast, setup 5.083 ns at slow, 7 long and 1 short delay cells

A tree buffer drove six timestamp flops over a long wire (r10), so
``repair_clock_nets`` has a 300 um limit. With the gates at the root, each
SRAM clock pin went back onto a subtree root up to 1.5 mm away (754 ps of
slew at typical on ``A_CLK``), so each now has a ``buf_16`` beside it. Tree
buffers are ``buf_8`` every 300 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (tree stage, placement parasitics)
     - r10
     - r11
   * - port skew at slow, ``fe_e_clk`` (limit 0.75 ns)
     - 0.210 ns
     - 0.075 ns
   * - port skew at slow, ``fe_n_clk`` (limit 0.75 ns)
     - 0.053 ns
     - 0.281 ns
   * - port skew at slow, ``rmii_clk`` (limit 0.6 ns)
     - 0.620 ns
     - 0.171 ns
   * - clock-pin slew at typical (limit 150 ps)
     - 417 ps, 70 pins over
     - 115 ps, none over
   * - ``clk_core`` register arrivals at slow
     - 2.81 to 5.34 ns
     - 1.53 to 7.52 ns
   * - clock-network power, default activity at slow
     - 42.8 mW
     - 30.6 mW
   * - transmit hold at fast, after the chains
     - -0.25 to -0.49 ns (r10 record)
     - +0.109 to +0.130 ns
   * - transmit setup at slow, after the chains
     - 0.80 to 1.18 ns (r10 record)
     - 0.500 to 0.659 ns
   * - func setup after repair
     - -0.670 ns
     - -0.258 ns (``rmii2_rxd[1]``)
   * - hold buffers of the stage
     - 1,333
     - 455
   * - SRAM clock lead at slow
     - 0.60 to 0.81 ns
     - 0.31 to 0.66 ns

Port skew is the largest distance of a port register from the mean of its
clock. The transmit hold at fast before delay did not improve (-1.58 to
-1.66 ns, r10 placement about -1.5 to -1.7 ns): the derates that the shorter
shared path saved came back as the 0.9 mm of mux-to-pad wire that no longer
delays the data. The gain is 0.8 to 0.9 ns of setup at slow, which is what
lets the chain close every pin.

What failed or was not checked
------------------------------

The ``clk_core`` skew grew. The root-gate enable registers and synchronizers
are clocked at the root, 1.5 ns at slow, while every branch is balanced to
about 6 ns, and the registers within one gated branch spread by about 2 ns.
With the project's rule (a tenth of the period over every register,
``scripts/check_clocks.tcl``) this fails by a wider margin than in r10
(1.49 ns at sign-off). The root registers are meant to be early, so the rule
and the design disagree. Neither was changed here. The check was seen to
fail on the placed database without trees (``clk_core skew 14.638 ns``).

The mbist port skew on ``clk_core`` was not judged. A spread of the
``clk_core`` registers on port paths in func constraints reads 3.15 ns,
against 1.37 ns for r10, and ``constraints/mbist.sdc`` is being changed
elsewhere.

The second legalization of the stage moved one cell by 1,497 um; it was not
identified. Before the test clock muxes were fixed in place it moved a mux
from its pad to the core, so the muxes stay fixed until the stage ends.

The sample flops of ``fe_rx_ddr`` were not found under the expected name and
stay in the front-end tree. The SRAM lead fell by up to 0.39 ns with the new
buffer.

The test-mode hold stage (``hold.tcl``, shift, capture and mbist in turn)
ran on the r11 tree database and needed more repair than in r10:

.. list-table::
   :header-rows: 1

   * - mode
     - r10 hold buffers
     - r11 hold buffers
   * - shift
     - 21
     - 150
   * - capture
     - 282
     - 726
   * - mbist
     - 53
     - 64

Its mbist setup repair ended at -1.592 ns (``dout[19]`` of port 1's
``rx_buffer``), against -0.670 ns in r10. Routing, extraction and sign-off
were not run, so no figure here is a sign-off figure, and the receive input
hold and the crossings with the moved test clock muxes were not judged. Power
at idle was not estimated; the clock-network figure is default activity.
