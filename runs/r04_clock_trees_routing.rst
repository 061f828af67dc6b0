Run r04: clock trees, hold repair and the first global routing
==============================================================

The first run past placement: clock trees for every clock, setup and hold
repair in func mode, hold repair in shift, capture and mbist, and global
routing. Commands ``make cts`` and ``make route`` on commit 1b57de1 (flow
through hold repair) with ``flow/route.tcl`` as committed after it. Timing
below is the flow's own estimate from placement parasitics, with slow and
fast corners loaded together; it is not a sign-off figure.

Clock trees
-----------

.. code-block:: text

    [INFO CTS-0018]     Created 983 clock buffers.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 15.
    [INFO CTS-0013]     Maximum number of buffers in the clock path: 16.

``clk_core`` reaches about 16,700 registers through 983 buffers, 15 to 16
deep, because every net, clock nets too, is limited to a fanout of 8. The
A_DOUT flops see the clock 4.3 to 5.3 ns after the pad. Each SRAM clock pin
goes back onto the root of its clock gate's subtree after the build
(``flow/cts.tcl``), which puts it 1.14 to 1.49 ns ahead of its A_DOUT flops
(``sram_clock.rpt``). The plan asked for about 0.5 ns. The larger lead gives
the read path more time and the SRAM inputs more hold margin, and costs
setup only on the SRAM inputs, which have about 5 ns to spare.

Repair
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold endpoints repaired
     - cells added
   * - clock trees, func, setup then hold
     - +0.051
     - 2,768
     - 1,557 delay and buffer cells (+0.9% area)
   * - shift, hold
     - -
     - 446
     - 895
   * - capture, hold
     - -
     - 2
     - 2
   * - mbist, setup then hold
     - -1.184
     - 239
     - 307 buffers, 88 hold cells

The mbist miss is in the front-end domains, which run on ``clk_core`` at
8.333 ns in that mode: a 32-bit sample counter and the sample register behind
the input pads, designed for 25 ns. Either these paths get pipelined, or the
specification states that the march test does not depend on them and mbist
mode times them at the functional period. Neither is done yet.

Two flow faults were found and fixed on the way:

- ``scan_en`` is constant under every mode's case analysis, so repair left it
  as one net of 16,693 pins, which also breaks the fanout limit. Global
  routing was stopped in its rip-up rounds after 5 minutes. Placement now lifts the case analysis on ``test_mode`` while
  repair_design runs (commit 1b57de1).
- The tree builder gives about 500 upper clock nets a double-spacing rule.
  With overflow present, the global router drops such a rule one net at a
  time and restarts its rip-up rounds each time; one run was stopped after
  16 minutes and another after 19, each still in its rip-up rounds. The rules are now dropped before global routing,
  which then takes 47 s.

Global routing
--------------

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          454423        224718           49.45%             1 /  9 / 14231
    Metal3          842763        384413           45.61%            16 /  1 / 22064
    Metal4         1126178        363627           32.29%             2 / 18 / 45168
    Metal5         1426680        253287           17.75%            13 /  1 / 21984
    Total          3850044       1226045           31.84%            32 / 29 / 103447

Average usage is 32%, but the overflow is local. Sorting the congestion
report's cells by place, 88% of the overflow lies on or beside the eight
SRAMs, and most of the rest in the cells just north and east of the south
SRAM block. The stripes of the SRAM grid on Metal5 are not the cause: a trial
with a four times wider stripe pitch left the overflow where it was (114,205).
The cause is the floorplan:

- Each port's two SRAMs face each other across a pin channel, and each has
  about 190 signal pins (address, data, bit mask, controls, and the same again
  for the BIST port). Metal1 to Metal4 are blocked over the SRAMs, so the
  nets of 380 pins can leave the channel only through its two ends, on the
  horizontal layers.
- In the west column, the channels' west ends face the core edge, so every
  net leaves to the east.
- In the south block, the two pairs stand 40 um apart, and everything that
  leaves their channels northward shares that gap.

A second global router (``global_route -use_cugr``) left 92,569 overflow
with 21,364 nets over capacity, which confirms that the capacity is not
there rather than that the router gives up early.

Floorplan fix
-------------

The SRAM blocks were moved and opened up in ``flow/macros.tcl`` and judged
at global routing on the placed database (ten rip-up rounds, no clock trees
yet, so not the same stage as above):

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow
     - demand (gcell edges)
   * - channels of 15 rows, column against the core edge, blocks against the corner region
     - 103,447 (after clock trees, two rounds)
     - 1,226,045
   * - channels of 30 rows, column 60.48 um off the core edge, 120 um between the south pairs
     - 38,150
     - 1,153,051
   * - as above, and both SRAM blocks 151.2 um away from the corner region
     - 998
     - 950,613

The last step mattered most. The corner region holds ``cfg``, ``tap``,
``mbist`` and ``clk_rst``, whose nets reach every port and every SRAM, and
the SRAM blocks stood against its north and east sides, so those nets could
only cross the SRAMs. Of the remaining 998, 636 lie beside the two SRAMs next
to the corner region and the rest just north-east of the region. Func setup
at placement stays met (+0.060 ns with the wider channels).

With this floorplan the whole flow ran again (commit bf8559c): clock trees,
hold repair in every mode, and global routing with 30 rip-up rounds, which
left 6,586 of overflow (Metal3 3,402, Metal5 1,879, Metal2 725, Metal4 580).
The clock trees and about 3,000 hold cells add demand in the same places.
Func WNS at placement was +0.065 ns and mbist -0.821 ns in the CI run of
``make ci`` on a clean clone.

Next
----

The overflow left after the clock trees has to come down before detailed
routing starts. The
sign-off run, the GDS and the final-netlist checks wait for a routed
database.
