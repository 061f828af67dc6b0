Floorplan
=========

The die is a square with one ring of pads. The core is a square too, sized
from the synthesized netlist for a utilization of 53%. Ports 0 and 1 sit on
the west side beside their RMII pads and the east front-end pads, ports 2 and
3 on the south side beside theirs and the north front-end pads. The shared
units (``cfg``, ``tap``, ``mbist``, ``clk_rst``) take the south-west corner
next to the clock, reset and test pads. A 300 um square at the north-east
corner of the core is kept free of cells and signal wires.

The flow derives every size below from the netlist each time it runs, so the
figures follow the RTL. Those quoted here come from the synthesis of the
frozen RTL (run r09).

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - standard cells after buffer removal and scan replacement
     - 1,604,897 um2
   * - SRAMs, eight of 416.64 x 191.34 um
     - 637,759 um2
   * - core
     - 2,086.56 um square
   * - die
     - 2,751.84 um square
   * - utilization at the floorplan
     - 52.6%

Core
----

Utilization counts the standard cells and the SRAMs over the core less the
keep-out:

.. code-block:: text

   U = (A_cells + A_srams) / (C^2 - 300^2)
   C = sqrt((A_cells + A_srams) / 0.53 + 300^2)

``A_cells`` is taken after the synthesis buffers are removed and every flop
is swapped for its scan twin (49 to 64 um2 each), since both happen before
placement. ``C`` is rounded up to a multiple of 30.24 um, which is a whole
number of sites (0.48 um) and of rows (3.78 um), so the core stays square
and on both grids. From the figures above, C comes to 2,078.8 um before
rounding and 2,086.56 um after it.

Repair buffers add to the cell area after the floorplan. The placed design
must stay within 48% to 58%.

Die and pad ring
----------------

From the die edge inwards:

- 112.5 um for the seal ring and the bond pads. The kit's seal ring ends
  36.4 um inside the die edge. A 49 um bond pad stands 4 um outside its
  pad and is joined to the pad's 3 um pin by exit metal, which keeps its
  opening 25.2 um from the seal ring (Pad.dR asks 25 um) and gives 7.0 um
  of exit metal (Pad.fR asks 7.0 um). The exit metal ends with the pin,
  5.5 um from the pad cell's TopMetal2 bus, because a line wider than 5 um
  needs 5 um of space over a long run (TM2.bR). A 70 um bond pad would need
  the pads about 21 um deeper, which the core ring and the outline do not
  allow.
- 180 um of pads. Corners are 180 x 180 um and pads 80 um wide.
- At least 40 um between the pads and the core for the core ring, which
  takes 29 um. The core origin is rounded up from 332.5 um to the same
  30.24 um grid, which gives 332.64 um.

The die is therefore ``C + 2 x 332.64`` um. Each edge has a pad row of
``C + 80.28`` um between its corners, 2,166.84 um here.

Pads are spread evenly over their part of the row and start on whole
microns. Gaps are filled with the kit's pad fillers, so no supply pad abuts
another pad.

.. list-table::
   :header-rows: 1

   * - edge
     - pads
     - order (west to east, south to north)
   * - west
     - 18
     - ``clk_core``, ``rmii_ref_clk``, ``rst_n``, RMII port 0, VDD, VSS, IOVDD, RMII port 1
   * - south
     - 20
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``test_mode``, RMII port 2, VDD, VSS, IOVSS, RMII port 3
   * - east
     - 19
     - front-end port 0, ``fe_e_clk_i``, ``fe_e_clk_o``, front-end port 1, then VDD, VSS, IOVDD
   * - north
     - 19
     - front-end port 2, ``fe_n_clk_i``, ``fe_n_clk_o``, front-end port 3, then VDD, VSS, IOVSS

On the east and north edges the span that faces the keep-out, from 300 um
below the core's corner to the end of the row, takes only the three supply
pads and fillers. Every front-end pad thus faces free core. The sixteen
front-end pads of an edge share the rest of the row, 114 um apart here. The
pads' core supply bars run through the whole ring by abutment and are fed by
the four VDD and four VSS pads. The core ring's straps reach down onto those
bars in the east and west pad rows (35 points on VDD, 88 on VSS), which are
the feed points that sign-off uses for the IR drop. The bars' own resistance
is left out of that figure.

SRAMs
-----

Each SRAM has all its signal pins on Metal2 along its lower long edge in R0.
Only R0 and MX are used. In each port the lower SRAM is mirrored (MX) so that
its pins point up, the upper one stays R0, and the two face each other
across a pin channel of 30 rows (113.4 um). The channel holds the address,
control and A_DOUT flops of both buffers and leaves room for the clock
buffers that clock each SRAM ahead of its A_DOUT flops. The plan asked for
about 0.5 ns; the SRAM clock pin on the root of its gate's subtree gives 1.1
to 1.5 ns (runs/r04), which the read path and the input hold both allow.

The channel also carries the nets of about 380 SRAM pins (address, data, bit
mask and controls of the functional and the BIST port of two SRAMs). Metal1
to Metal4 are blocked over the SRAMs, so those nets leave the channel only at
its two ends, on the horizontal layers. A channel of 15 rows, a column
against the core edge and blocks against the corner region overflowed global
routing by about 100,000 (runs/r04), which set the sizes below.

.. list-table::
   :header-rows: 1

   * - ports
     - arrangement
     - position
   * - 0 and 1
     - one column of two pairs, port 0 below, 90.72 um (24 rows) between the pairs
     - 60.48 um from the west edge, so that the channels open at both ends, and 151.2 um above the corner region
   * - 2 and 3
     - a 2 x 2 block, one column per port, 120 um between the columns
     - flush with the south edge, 151.2 um east of the corner region

Signals cross an SRAM only on Metal5, since its abstract blocks Metal1 to
Metal4. The rows next to each SRAM are cut back by 2 um at the sides and one
row at the top and bottom.

Corner region
-------------

``cfg``, ``tap``, ``mbist`` and ``clk_rst`` are held to a square region at
the south-west corner. Synthesis keeps only register names, and names some
registers after the nets they drive (``u_core.cfg_claim``), so the region
starts from the registers named in these units. It then grows by every cell
whose loads all lie in it and every cell whose data inputs all come from it.
The side of the region is

.. code-block:: text

   S = max(300, sqrt(A_region / 0.5 + 300^2))

which holds those cells at half density. The second term is there because
the global placer charges the keep-out blockage to every region. Here the
region holds 7,603 cells and is 594 um square. The SRAM column and block
start where it ends. Cells that the placer or the repair leave inside the
region join it before legalization.

Keep-out
--------

The keep-out is a placement blockage of 300 x 300 um at the north-east
corner of the core with routing obstructions on Metal1 to Metal5. The power
grid crosses it on TopMetal1 and TopMetal2.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - TopMetal1, TopMetal2
     - core ring, 4 um from the core, 5 um between the nets (TM2.bR)
     - 10 um
     -
   * - TopMetal1 (upright), TopMetal2 (across)
     - mesh over the core
     - 3.2 um
     - 49.2 um per net
   * - Metal1
     - rails on every row
     - 0.44 um
     - 3.78 um
   * - Metal5
     - stripes across each SRAM's Metal4 supply bars (VDD!, VDDARRAY!, VSS!)
     - 2 um
     - 12.6 um per net

The rails reach TopMetal1 through stacked vias at every crossing. Metal5
straps over the standard cells would cut those stacks, so Metal5 carries the
SRAM stripes only, which rise to the TopMetal1 mesh above them.

Routing
-------

Signals route on Metal2 to Metal5, with Metal1 used for cell pins. Tracks on
Metal1 to Metal5 are on the cell grid, 0.48 um across and 0.42 um up.

Scan
----

Every flop but the TAP's becomes a scan flop at the floorplan, before the
power grid. After global placement the flow stitches eight chains by place:

- Chain ``k`` starts at ``scan_in[k]`` (``rmii{p}_txd[i]`` with
  ``k = 2p + i``) and ends at a ``test_mode`` mux in front of
  ``rmii{p}_rxd[i]``, since synthesis removes the tied-low ``scan_out``.
- Lengths differ by one flop at most.
- Each chain starts on an RMII flop, and a chain steps between domains only
  to or from ``clk_core``. Every crossing of a chain is then one that the
  functional constraints already bound. Each front-end domain sits inside
  one chain.
- Within a domain, falling-edge branches come first and each branch is
  taken in a serpentine of 60 um bands.
- A lockup latch (``sg13g2_dllrq_1``, RESET_B tied high) goes wherever a
  chain passes between rising-edge branches.
- No chain ends on the first stage of a synchronizer.
- Inferred clock gates get their SCE on ``scan_en``.

Placement
---------

Global placement aims at a density of 0.62 with one site of padding on each
side of a cell. The flops wired to one SRAM's signal pins then move into its
pin channel, the scan chains are stitched, and the design is legalized,
repaired for slew, capacitance and fanout, and legalized again. Setup repair
waits for the clock tree, so the slacks below are those of the placed netlist
with ideal clocks, at slow_1p08V_125C with 5% derates and 3% uncertainty.

.. list-table::
   :header-rows: 1

   * - mode
     - WNS
     - TNS
   * - func
     - -9.19 ns
     - -13,089 ns
   * - mbist
     - -9.19 ns
     - -12,570 ns
   * - shift, capture
     - -12.13 ns
     - -169 ns

The worst func paths run from port 0 into ``cfg`` and from ``cfg`` to the
other ports' timestamp queues. In shift and capture the worst are the
forwarded clock and DDR outputs, where the unbuffered clock is the data;
they wait for the clock tree as well.

The placed design holds 16,054 scan flops in eight chains of 2,006 and 2,007
with 136 lockup latches, and all 481 flops wired to a single SRAM lie in its
pin channel. Utilization is 53.7% after repair.

Checks
------

``make check-floorplan`` holds the placed design to these targets, and
``make check-floorplan-bad`` shows it failing on a damaged copy.

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - utilization
     - 48% to 58%
   * - core
     - square
   * - keep-out
     - 300 um square blockage at the north-east corner, obstructions on Metal1 to Metal5, no cell inside
   * - pads
     - each on its edge as listed, 19/19/18/20, no front-end pad beside the keep-out, four corners
   * - SRAMs
     - R0 or MX, at least 40 um in front of the pins, ports 0-1 on the west edge, two of ports 2-3 on the south edge, every flop wired to one SRAM in its channel
   * - scan
     - eight chains, lengths within one flop, every scan flop on a chain, none ending on a synchronizer, each reaching its pad
   * - routing layers
     - within Metal1 to Metal5, up to Metal5
