Run r11: scan order, SRAM channels, Metal4 over the SRAMs and cell area
========================================================================

Build ``build-scan``, flow of commit 0a70250, ``NUM_THREADS=2`` and
``ROUTE_THREADS=2``, from the r10 netlist (the one RTL change since then is
an assertion in ``fe_tx_ddr``) to global routing. Floorplan and placement
were run a second time with the final ``scan.tcl`` in ``build-scan/fix``,
and the placement checks below come from that database. Detailed routing,
the final stage and the whole sign-off run were not run.

Where the area goes
-------------------

Utilization in r10 rose from 52.6% at the floorplan to 64.1% at the end,
that is 491,113 um2 (30.6%) more standard-cell area. We matched cells by
name between the databases of consecutive stages: a new name is a cell that
the stage added, and a new master on an old name is a resize. The class
follows the name that the flow gives a cell:

- clock trees: ``clkbuf_*`` and ``clkload*`` from the tree builder,
  ``*_clock_fall_inverter`` and ``*_drive_buffer`` from ``cts.tcl``
- hold cells: ``hold<N>``, counted at the stage (mode) that added them
- electrical repair: ``fanout``, ``wire``, ``load_slew``, ``max_cap`` and
  ``max_length`` with a number
- setup repair: ``rebuffer<N>`` and ``split<N>``
- lockup latches: ``scan_lockup_<N>`` (``sg13g2_dllrq_1``)
- tie cells: masters ``sg13g2_tiehi`` and ``sg13g2_tielo``, one for each
  lockup latch among them
- antenna diodes: ``ANTENNA_*``
- pad buffers: ``*_drive<N>``, delay chains: ``*_delay<N>``

Fillers are left out, and utilization is counted as in
``scripts/check_floorplan.tcl``, with the SRAMs in and the keep-out out.

.. list-table::
   :header-rows: 1

   * - class (r10)
     - stage
     - cells
     - area (um2)
   * - clock trees
     - tree
     - 5,830
     - 264,173
   * - electrical repair
     - placement (9,683 cells), tree, global route
     - 9,795
     - 147,159
   * - hold cells, func
     - tree
     - 1,666
     - 27,234
   * - lockup latches
     - placement
     - 773
     - 22,440
   * - tie cells
     - placement
     - 1,334
     - 9,682
   * - hold cells, func
     - global route
     - 394
     - 6,434
   * - hold cells, capture
     - test-mode hold
     - 282
     - 4,605
   * - setup repair
     - placement, tree, global route
     - 324
     - 4,117
   * - antenna diodes
     - global route, routing
     - 405
     - 2,204
   * - resizing of existing cells
     - every stage
     - 206
     - 1,493
   * - hold cells, mbist
     - test-mode hold
     - 53
     - 865
   * - hold cells, shift
     - test-mode hold
     - 21
     - 459
   * - pad buffers
     - tree
     - 14
     - 330
   * - scan-out muxes
     - placement
     - 8
     - 145
   * - cells removed
     - 
     - 15
     - -229
   * - total
     - 
     - 
     - 491,113

No delay chains were in r10.

Three causes carry most of it:

- Every clock buffer is a ``sg13g2_buf_16`` (45.4 um2), 5,822 of the 5,830
  tree cells, although ``cts.tcl`` offers ``buf_4`` and ``buf_8`` too. The
  trees alone come to 16.4% of the floorplan's cell area.
- The fanout limit of 8 builds deep trees on the nets with many loads, and
  placement starts them at ``buf_4``. ``scan_en`` alone took 3,080 of them
  (44,707 um2), and the next ten nets (a port reset among them) about 2,800
  more.
- The functional hold cells are not on scan paths. Only 34 hold cells, 37
  wire buffers and 10 setup buffers in r10 drove scan inputs alone (2,099
  um2 at global route). We did not trace the others, and the ``clk_core``
  skew between gated and ungated branches (1.49 ns in r10) is the likely
  cause.

Causes and fixes
----------------

``scan.tcl`` stitched the chains from one list ordered by clock domain and
branch, so each chain stepped from branch to branch across the die. On the
r10 placement, 571 scan wires were 300 um or longer, the longest 3,267 um,
and its lockup latches drove those wires from beside their launching flops.
The chains are now cut into eight regions of equal flop count, and each
chain walks its own region from an RMII flop near its scan input pad. The
walk takes one branch at a time within tiles of 200 um and goes to the
nearest flop. A step to another branch costs a lockup latch, so the walk
counts it as 150 um of extra wire. The rules are in the test section of
``doc/plan.rst``. Regions split some branches, so the chains hold more
lockup latches than before (1,131 against 773).

``scan_en`` is held in every mode and changes only between shift and
capture, so the delay of its tree does not count. Placement now builds that
tree on its own, with every other net held, from the smallest buffers. It
still has 3,080 buffers, now of 22,355 um2.

Repair at placement split the BIST lines that all SRAMs share, which left
``read_pending`` wired straight to the A_BIST_REN pin of port 2's transmit
SRAM but placed by the BIST controller. Placement now looks for such flops
again after repair and moves them into the pin channel as well. On this
placement repair wired no such flop, and 591 of 591 flops wired to an SRAM
lie in their channels.

The SRAM's Metal4 obstructions leave its supply bars open for the grid's
vias, and the VDD! and VSS! bars run out to the pin edge. r10's global
route gave ``net9651`` a Metal5 guide in the row of global-routing cells
that lies almost wholly over port 1's receive SRAM (y 1958.4 to 1965.6 um,
SRAM edge at 1965.06 um). The two short markers lie on Metal4 below that
guide, over a VDD! bar 3 um inside the SRAM edge (x 444.86 to 445.06 um),
where the router had to step down from Metal5. The written database holds
no wire of ``net9651`` there, so we read the markers but could not see the
shape itself. ``macros.tcl`` now puts a Metal4 obstruction over every SRAM
and 1 um around it. The SRAM's signal pins are on Metal2 and need none of
it, and the grid's Metal4 to Metal5 vias are unchanged (4,192 on VDD and
4,320 on VSS over the SRAMs, as in r10).

Results
-------

Scan wire is the Manhattan distance between the cells at the two ends of
each scan connection, pad legs and both legs through a lockup latch
included. On the r10 placement the new order was computed from the same
flop places:

.. list-table::
   :header-rows: 1

   * - scan chains
     - r10 order
     - placement order, r10 places
     - placement order, trial (``build-scan/fix``)
   * - total scan wire
     - 1,032,204 um
     - 501,957 um
     - 513,379 um
   * - longest scan wire
     - 3,267 um (into a synchronizer)
     - 2,329 um (to a scan-out mux)
     - 2,274 um (to a scan-out mux)
   * - longest flop to flop
     - 3,266 um
     - 2,110 um
     - 2,072 um
   * - scan wires of 300 um or more
     - 571
     - 55
     - 58
   * - lockup latches
     - 773
     - 1,120
     - 1,131

The trial to global routing, against r10 at the same stages (flow
estimates, func mode):

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11 trial
   * - utilization at the floorplan
     - 52.63%
     - 52.63%
   * - utilization after placement
     - 56.81%
     - 56.54%
   * - utilization after the trees
     - 63.72%
     - 63.43%
   * - utilization at global route
     - 64.14%
     - 63.81%
   * - cell area added, floorplan to global route
     - 490,792 um2
     - 476,672 um2
   * - electrical repair
     - 9,795 cells, 147,159 um2
     - 9,742 cells, 122,619 um2
   * - lockup latches, their tie cells
     - 22,440 um2, 5,610 um2
     - 32,833 um2, 8,209 um2
   * - hold cells, func at the trees / global route
     - 1,666 / 394
     - 1,538 / 303
   * - hold cells, shift / capture / mbist
     - 21 / 282 / 53
     - 19 / 327 / 56
   * - scan-only repair cells at placement
     - 37 (1,635 um2)
     - 2 (47 um2)
   * - antenna violations before repair, diodes
     - 285, 346
     - 136, 293
   * - global-route wire length, usage
     - 8,399,304 um, 21.50%
     - 7,824,441 um, 19.66%
   * - setup / hold at global route
     - -0.301 / -0.050 ns
     - -0.079 / +0.037 ns

The trial added 14,120 um2 less cell area than r10, 0.33 points of
utilization. The ``scan_en`` tree gave back 22,352 um2, and hold, setup and
other electrical repair about 4,800 um2, while the extra lockup latches and
their tie cells cost 12,991 um2. The trial reaches 63.8% at global route against
52.6% at the floorplan, still far over the 58% that
``check_floorplan.tcl`` allows.

.. code-block:: text

    CHECK SRAMs: 8, orientations and pin channels checked, 591 of 591 flops wired to them in their channels
    CHECK scan: chains 2071 2071 2071 2071 2071 2071 2072 2071, 1131 lockup latches, 0 scan flops off the chains
    FLOORPLAN CHECK PASSED
    PASS scan shift: 8 chains, 16569 scan flops, lengths 2071 2071 2071 2071 2070 2071 2071 2071, 160 s

Those lines come from ``make check-floorplan`` and
``tests/gate/scan_shift.sh`` on a netlist written from the placed database
of ``build-scan/fix``. On the trial's global-route database the channel rule
also passes (558 of 558 flops), but utilization (0.638) fails, and so does
the layer rule, because the guides of antenna jumpers reach TopMetal1. r10's
global-route database fails that rule the same way.

What failed or was not checked
------------------------------

- The trial stitched its chains with the ``scan.tcl`` of one commit before.
  In that version a front-end domain's falling-edge branch was walked in
  tiles, so two chains entered it two and three times and their shift
  lengths (2069) differed from the others (2071) by two. scan_shift failed
  on that placement. The final ``scan.tcl`` enters the branch once and
  passes on ``build-scan/fix``, whose chains differ from the trial's only
  inside the front-end domains.
- The Metal4 fix was not shown by detailed routing. At global route it
  changes little, because a routing cell (7.2 um) at an SRAM edge keeps its
  Metal4 guides: 114 Metal4 guides are centred over an SRAM in the trial,
  against 159 in r10, and the Metal4 resource fell by 1,069 of 1,344,315.
- A window of 40 um around port 1's receive SRAM was routed in detail
  from each global-route database, with every cell and net that does not
  touch the window taken out. The trial's 2,087 window nets routed with no
  violation, so the obstruction leaves the SRAM's pins reachable. r10's
  2,141 window nets also routed with no violation: its shorts came in the
  later antenna rounds of the whole routing run, and the window does not
  show them. Whether the shorts are gone is open until a routed run.
- The early sign-off run on the placed database of ``build-scan/fix``
  passed lock, exceptions, constrained and sdc. An early run does not judge
  crossings, so the rule on chain ends was checked only by the order itself
  (no chain ends on a first stage) and not by sign-off.
- The cell-area fixes within reach of this flow are small. The clock
  trees (265,443 um2 in the trial) and the functional hold cells come from
  ``cts.tcl``, which this run did not change.
