Punelo-PHY integration notes
============================

Punelo-PHY is delivered as one flat chip, ``punelo_top``: a ring of 76 pads
of the kit's I/O library around a core with eight 512x32 SRAMs. These notes
give what a chip or package team needs beyond the specification
(``plan.rst``) and the pin and register description (``interface.rst``).

The chip is **not signed off** (see Open items). Release 1.4 is the GDS
and the views of run r28. Every figure below names the
run that made it. The database of record is run r28 (``runs/r28_record.rst``).
It was built from a clean checkout and an empty build folder at commit
df671ab; the same checkout, brought to commit 0409d3c (flow changes only),
ran the notch stage on the routed database, the final database, the GDS and
the whole sign-off run. The views, pinout, scan description, pin timing,
power, IR and clock tables come from r28. Every
generated table
here names its command in its first line, and ``make handoff-docs`` rebuilds
them all from one run.

Die and pad ring
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,751.84 um square, origin at its south-west corner
   * - core
     - 2,086.56 um square, from (332.64, 332.64) to (2,419.20, 2,419.20) um
   * - pads
     - 80 x 180 um, outer edge 112.5 um inside the die edge
   * - corner cells
     - 180 x 180 um
   * - bond pads
     - 49 um square, the kit's bond-pad cell, 4 um outside each pad cell, joined to the pad's outer pin by a 70 um wide strip on Metal3 to TopMetal2 that ends with the pin
   * - seal ring
     - the kit's, drawn by its own script in the GDS
   * - keep-out
     - 300 um square at the core's north-east corner (see below)

The sizes are derived in ``plan/floorplan.rst``. The pinout below reads the
bond-pad positions from the GDS of run r28. The 49 um bond pads of
``flow/gds.py`` meet the kit's recommended pad rules (opening 25.2 um from the
seal ring against 25, exit metal 7.0 um against 7.0). The exit metal keeps
5.5 um from the pad cell's TopMetal2 bus and the core ring's nets keep 5 um,
as TM2.bR asks beside lines wider than 5 um.

Pinout
------

The pinout of run r28 is in ``pinout.rst`` and, for tools, in
``pinout.csv``. Both are written by ``make pinout`` from the final DEF and GDS
and give, for each of the 76 pads, the pad cell, edge, order along the edge,
the centres of the pad cell and of its bond pad, the direction and the function
in func, shift, capture and mbist mode.

West and east count from south to north, south and north from west to east.

.. list-table::
   :header-rows: 1

   * - edge
     - pads
     - order
   * - west
     - 18
     - ``clk_core``, ``rmii_ref_clk``, ``rst_n``, RMII port 0 (``txd[0]``, ``txd[1]``, ``tx_en``, ``rxd[0]``, ``rxd[1]``, ``crs_dv``), VDD, VSS, IOVDD, RMII port 1 in the same order
   * - south
     - 20
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``test_mode``, RMII port 2, VDD, VSS, IOVSS, RMII port 3
   * - east
     - 19
     - ``fe0_rxd[0..3]``, ``fe0_txd[0..2]``, ``fe_e_clk_i``, ``fe_e_clk_o``, ``fe1_txd[0..2]``, ``fe1_rxd[0..3]``, then VDD, VSS, IOVDD beside the keep-out
   * - north
     - 19
     - ``fe2_rxd[0..3]``, ``fe2_txd[0..2]``, ``fe_n_clk_i``, ``fe_n_clk_o``, ``fe3_txd[0..2]``, ``fe3_rxd[0..3]``, then VDD, VSS, IOVSS beside the keep-out

Inputs use ``sg13g2_IOPadIn``. The front-end transmit and forwarded-clock
outputs use ``sg13g2_IOPadOut30mA``, and the RMII and TAP outputs
``sg13g2_IOPadOut16mA``. In test mode the RMII pads carry the scan chains
(see Test).

Supplies and IR drop
--------------------

The core supply enters through one VDD and one VSS pad on each edge. The pad
ring has its own supply, IOVDD on the east and west edges and IOVSS on the
north and south. The pads' supply bars run through the whole ring by
abutment. The core ring (TopMetal1 and TopMetal2) reaches down onto the bars
in the east and west pad rows, at 35 points on VDD and 88 on VSS, and the
grid inside the core is a mesh of TopMetal1 and TopMetal2 straps over Metal1
rails, with Metal5 stripes across each SRAM.

The specification allows 2% static drop per rail at 1.25 times full-load
power. Static drop scales with the load current, so we take the sign-off
figure at full-load power and multiply it by 1.25.

.. include:: ir_drop.inc

The analysis feeds the grid with ideal supplies at the points where the core
ring meets the pad bars (``signoff/power_sources.toml``, written by the
floorplan). It therefore leaves out the resistance of the pad bars between a
supply pad and those points, the bond wires and the package, and the pads'
own current. IOVDD and IOVSS are not analysed, since they feed no logic cell
or macro. The sign-off ``ir`` check also passed on run r10.

Power
-----

Standard-cell power is total power less SRAM and pad power. The figures come
from ``tests/power/power_ratio.sh --extract`` on the final netlist of each run,
with parasitics extracted from its final database with the platform's rules,
at typ_1p20V_25C. The table is written by ``scripts/power_table.py`` from
those reports.

.. include:: power.inc

The specification limits ``idle`` to 15% and ``one_port`` to 38% of
``full_load``. Run r28 meets both, at 10.5% and 32.0% (r24: 10.2% and
31.9%). Run r10, before the root clock gates, missed both (20.4% and 39.6%),
and its clock network carried 14.87 of its 21.10 mW in ``idle``. SRAM power rests on
the kit's behavioral model and Liberty power and is an estimate. Pad power is
that of the kit's pad models driving 10 pF.

The workloads are runs of the top-level testbench on the gate-level netlist,
and each can be rerun with the script above:

- ``full_load``: all four links up, and three 1,522-byte frames queued at
  once in each direction of every port, at the far end and at the MAC, so
  frames follow each other at the minimum gap of the bench's models.
- ``one_port``: the same on port 0 alone. Ports 1 to 3 have no signal, and
  port 1 sees a stuck front end for 30 us before the window.
- ``idle``: every link down and no signal on any port, with the host reading
  and writing registers on port 0.
- The window starts 20 us after a mark. It lasts 40 us (4,800 ``clk_core``
  cycles) for the loaded runs and 1,638.4 us for ``idle``, one interval of
  the wake-up bursts. The mark is the release of ``rst_n`` for ``idle``, and
  for the loaded runs the first moment at which every loaded port has its
  link up and frames waiting in both directions.
- Every pin of the netlist is annotated from the dump (100% in every run).
  The 64 signal ports carry no parasitics, since each port lies on its pad's
  pin and its net has no wire.
- The clocks run at their nominal periods (``clk_core`` 8.333 ns, front end
  25 ns, ``rmii_ref_clk`` 20 ns), ``tck`` is stopped and ``test_mode`` is low.

Each port's ``clk_core`` logic, buffers, front-end logic and RMII side have
a clock gate at the root of their own tree, enabled from a register beside
it, and synthesis infers finer gates below them (``plan.rst``, Power).
96.65% of flops are behind a gate on r28 (``tests/power/gated_share.sh``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - modes
   * - ``clk_core``
     - 120 MHz, 20 MHz in shift and capture
     - all
   * - ``fe_e_clk_i``, ``fe_n_clk_i``
     - 40 MHz
     - func
   * - ``rmii_ref_clk``
     - 50 MHz
     - func
   * - ``tck``
     - 10 MHz
     - all, used in mbist

.. include:: clocks.inc

- All clocks are asynchronous to each other, and each may be up to 100 ppm
  off its nominal frequency.
- The constraints reserve 3% of each period as setup uncertainty for jitter
  at the pin (0.25 ns on ``clk_core``, 0.75 ns on the front-end clocks,
  0.6 ns on ``rmii_ref_clk``, 3 ns on ``tck``), and 50 ps for hold.
- Every clock is constrained with a 50% duty cycle. The front-end clocks are
  used on both edges, so their duty cycle sets the half-period paths.
- ``fe_e_clk_o`` and ``fe_n_clk_o`` forward the front-end clocks, edge-aligned
  with the transmit data. The forwarded clock leaves about 6.8 to 6.9 ns after
  the input clock edge at slow (r10).
- In test mode a clock mux at the root of each front-end and RMII domain
  selects ``clk_core``, so the test modes need ``clk_core`` and ``tck`` only.

Resets
------

``rst_n`` is active low and asynchronous, and must be held low for at least
200 ns. Each of the five domains leaves reset through its own reset
synchronizer, two of its own clock cycles after ``rst_n`` rises, so a domain
whose clock is stopped stays in reset. The path from the ``rst_n`` pad to the
synchronizers is held within one ``clk_core`` period by the constraints. With
``test_mode`` high the synchronizers are bypassed and ``rst_n`` resets every
flop directly, and while ``test_mode`` is low the TAP is held in reset.

The soft resets written through the configuration frames are pulses of 64
``clk_core`` cycles (``plan.rst``, Resets). They need nothing at the pins.

The gate-level reset check (``tests/gate/reset_xcheck.sh``) on the r28 final
netlist holds ``rst_n`` low for 500 ns with every clock running, releases it,
and sees all 24 synchronizers released and every output pin at a known level
for the next 10 us.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``rmii3_tx_en`` (``scan_en``)
     - ``clk_core``
     - ``tck``
   * - func
     - 0
     - RMII 3 TX_EN
     - 120 MHz
     - not used
   * - shift
     - 1
     - 1
     - 20 MHz
     - not used
   * - capture
     - 1
     - 0
     - 20 MHz pulses
     - not used
   * - mbist
     - 1
     - 0
     - 120 MHz
     - 10 MHz

Scan
~~~~

The eight chains use ``rmii{p}_txd[i]`` as ``scan_in[2p+i]`` and
``rmii{p}_rxd[i]`` as ``scan_out[2p+i]``. The tester's description, with
each chain's pads, length in shift cycles and end cells, is in ``scan.rst``,
written by ``make scan-description`` from the final netlist and the flow's
chain report. The full cell order of every chain is written beside the
hand-off views (``scan_chains.txt``). In run r28 the chains hold 16,771 scan
flops and 56 lockup latches, one where a chain steps between clock domains,
and a load takes 2,097 shift cycles. Steps between the gated branches of one
domain have no latch: the shift mode's hold repair closes them, and sign-off
times them in shift mode at every corner. The TAP
registers are not on the chains.

The gate-level shift (``tests/gate/scan_shift.sh``) on the r28 final netlist
passes every chain. Capture and ATPG patterns have not been simulated.

In shift and capture the front-end transmit pads show their rising-edge DDR
flops for the whole cycle and the forwarded clock pads ``fe_e_clk_o`` and
``fe_n_clk_o`` stay low. Outputs are strobed 10 ns before the ``clk_core``
rising edge.

Memory BIST
~~~~~~~~~~~

The march test runs in mbist mode through the TAP. Shift registers are loaded
least significant bit first.

.. list-table::
   :header-rows: 1

   * - step
     - TAP sequence
     - result
   * - 1
     - ``test_mode`` high, ``rmii3_tx_en`` low, ``clk_core`` and ``tck`` running, ``rst_n`` low for at least 200 ns, then high
     - TAP in Test-Logic-Reset
   * - 2
     - ``tms`` high for five ``tck`` cycles, then low (Run-Test/Idle)
     - instruction IDCODE
   * - 3
     - Shift-DR, 32 bits
     - 0x10001001
   * - 4
     - Shift-IR ``1000`` (MBIST_CTRL), then Shift-DR one bit ``1``, Update-DR
     - the march starts on all eight SRAMs
   * - 5
     - Shift-IR ``1001`` (MBIST_STATUS), then Shift-DR nine bits, repeated every few microseconds
     - bit 0 done, bits 8:1 fail of SRAMs 0 to 7
   * - 6
     - Shift-IR ``1000``, then Shift-DR one bit ``0``
     - the SRAM ports return to the logic

SRAM 2p is port p's receive buffer and 2p+1 its transmit buffer. March C-
takes 5,120 ``clk_core`` cycles for each of its two backgrounds, 85.3 us in
all at 120 MHz. A fail bit stays set until the next start.

The gate-level BIST simulation (``tests/gate/bist.sh``) on the r28 final
netlist printed::

   idcode 10001001 bypass 4a ir_capture 0001
   status done 1 fail 00000000 after 100.2 us, 14 polls
   idcode 10001001 bypass 4a ir_capture 0001
   status done 1 fail 00100000 after 100.2 us, 14 polls

The second run has bit 17 of SRAM 5's read data stuck at 1 in the behavioral
model, and exactly its fail bit is set.

Timing at the pins
------------------

The constraints of the four modes are ``func.sdc``, ``shift.sdc``,
``capture.sdc`` and ``mbist.sdc`` (with ``test.sdc`` and ``board.sdc``). The
board is modelled by a ``sg13g2_buf_4`` driving each input and 10 pF on each
output. The budgets count from the chip's clock pins, so the clock trees'
insertion is inside them.

.. list-table::
   :header-rows: 1

   * - interface
     - reference
     - budget at the pins
   * - front-end receive, DDR
     - ``fe_e_clk_i`` or ``fe_n_clk_i``, both edges
     - data valid from 5.5 ns after each edge until 1.0 ns after the next
   * - front-end transmit, DDR
     - forwarded clock on ``fe_e_clk_o`` or ``fe_n_clk_o``, both edges
     - the front end needs 5.0 ns setup and 1.0 ns hold, so data changes 1.0 ns to 7.5 ns after each forwarded edge
   * - RMII from the MAC
     - rising edge of ``rmii_ref_clk``
     - data valid from 10 ns after the edge until 2 ns after the next
   * - RMII to the MAC
     - rising edge of ``rmii_ref_clk``
     - valid 12 ns after the edge, leaving the MAC its 8 ns, and unchanged before the edge
   * - TAP
     - ``tck``
     - 20 ns in and out, ``tdo`` launched on the falling edge
   * - ``rst_n``
     - asynchronous
     - see Resets

.. include:: port_timing.inc

In r28 the transmit pads meet the front end's window at every corner, with
seven delay cells behind each transmit mux (output hold +0.029 ns at fast,
output setup +0.673 ns at slow). The input hold figures include the delay
cells that the flow puts behind each receive and RMII input pad.

Keep-out
--------

The square from (2,119.2, 2,119.2) to (2,419.2, 2,419.2) um, the 300 um at the
core's north-east corner, is kept for the process monitor and temperature
sensor. It holds no cell and no wire on Metal1 to Metal5, which the DEF blocks
there. Twelve TopMetal1 and twelve TopMetal2 straps of the core grid cross
it. The pads facing it are supply pads and fillers.

The LEF abstract leaves the keep-out open on Metal1 to Metal5 and obstructs
it on TopMetal1 and TopMetal2, where the straps run. The abstract obstructs
every layer around the square, so the sensor's connections cannot be routed
over the abstract and must be added in this block's layout.

Hand-off views
--------------

``make handoff BUILD=...`` writes into ``BUILD/views`` from the final
database and GDS found in ``BUILD`` and then reads every view back
(``make handoff-checks``): the LEF against the pads and the keep-out, each
Liberty model against the sign-off timing of the same database, the netlist
in fresh Yosys and OpenROAD sessions, and the SDC of each mode on that
netlist.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``punelo_top.gds``
     - layout with bond pads, the kit's seal ring and metal fill
   * - ``punelo_top.lef``
     - abstract: outline, pins and obstructions
   * - ``punelo_top.v``
     - final netlist, with the pad-ring fillers and corners
   * - ``punelo_top.spef``
     - parasitics extracted with the kit's rules
   * - ``punelo_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of func mode at each corner
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``mbist.sdc``, ``test.sdc``, ``board.sdc``
     - constraints of each mode
   * - ``scan_chains.txt``
     - the cell order of every scan chain

Things to know when reading them:

- Each LEF pin is the 3 um strip of its pad's outer pin, on Metal5 for
  signals and TopMetal2 for supplies. The bond pads lie outside the pad cells
  and are only in the GDS. The obstructions cover Metal1 to TopMetal2 from the
  pad ring's outer edge inwards, pins included, except the keep-out on Metal1
  to Metal5.
- The kit's extraction rules hold one RC corner, so one SPEF serves all three
  timing models. The sign-off run extracts its own parasitics and scales them
  for each corner, so its slow figures are a little longer.
- Each Liberty model is written in a session with only its corner loaded. The
  models leave out the 5% derates and the board driver at the clock pins, so
  they read short of the sign-off (in r28 by 0.11 to 0.58 ns at slow, 0.06 to
  0.25 ns at typ and 0.02 to 0.19 ns at fast). Chip timing must apply its own
  derates to them.
- The clock-to-output arcs of the forwarded clocks start at the front-end
  clock inputs.

What the checks compare is in ``runs/r11_handoff.rst``. On the r28 views
(``make handoff``) the LEF, the three Liberty models, the netlist and the
constraints of the four modes pass them.

Open items
----------

Each miss stands in ``signoff/pending`` with its cause. In short:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - receiver at clock offsets (``plan.rst``, Known limitation)
     - four testbench runs fail on the RTL (``sync_offsets``, ``line_errors``, ``timestamps``, ``resets``), and the same runs on both netlists
     - r28 (RTL and both netlists)
   * - timing loop lock point against the far-end phase
     - receive timestamps up to 7 ns early at a far-end phase of 0.85 sample (first part of ``timestamps``)
     - RTL of r28
   * - utilization of the final database
     - 0.604 against 0.53 +- 0.05 (r24 0.598)
     - r28
   * - coverage and mutants
     - no figure for the full configuration while the receiver runs fail
     - r28

r28's whole sign-off run ends in SIGNOFF OPEN: every check passes but
bench, coverage, mutants and gatesim, which fail only on their rows in
``signoff/pending`` (the receiver at clock offsets and the lock point), and
parasitics, which fails only on its row: the extraction leaves one input of
net ``_073193_`` without a resistor to the rest of the net, although the
routed shapes join it. Setup and hold pass in every mode at every corner,
and so do crossings, the transmit window, the outputs in the test modes,
port skew, clock-pin slew, electrical limits, antennas, routing, the power
grid, power, static IR drop, drc and LVS. The run's drc applies the kit's
main rules and density and the project's TM2.bR deck, and leaves the
kit's extra rules out, as a release does above 10,000 cells
(``signoff/drc_release.toml``). The extra rules pass on r28's GDS too
(``make drc-extra``, 4 of 4 items, 863 rules). The lock compare
ran in the project's own
checkout (``signoff lock`` and ``--only lock``, 2 of 2 items), since the
clone of the run had no copy of the locked limits beside it.
