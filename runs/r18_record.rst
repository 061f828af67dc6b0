Run r18: clock spread on the routed wires, run of record
========================================================

Run r18 closes the project's ``clk_core`` spread check and is the run of
record. It adds one stage to the flow, ``flow/clock_skew.tcl`` (commit
6fda249, Makefile fixed in 9c5b583), between the post-route repair and the
hold stage of the four modes. Every stage before it is r17's.

Cause
-----

On r17 the ``clk_core`` registers spread from 3.417 to 4.316 ns at the slow
corner on the extracted wires, 0.899 ns against a tenth of the period
(0.833 ns). The arrivals were read over all registers and sorted (a short
OpenROAD script on r17's final database, as ``scripts/check_clocks.tcl``
reads them). The early end is spread over all four ports. The late end is
a few groups:

.. list-table::
   :header-rows: 1

   * - registers
     - arrival (ns)
     - clock path
   * - 19 BIST flops (``u_mbist`` address, element, wait count)
     - 4.314 to 4.316
     - 22 ``balance`` buffers, the BIST root gate, its tree, then a second, inferred gate and its tree
   * - port 1 ``rx_buffer`` word flops
     - 4.234
     - port 1's tree, an inferred gate and its tree
   * - others
     - up to 4.2
     -

The tree stage balances the root gates' branches by their mean arrival on
placement estimates. The BIST branch's balance chain was sized for the
registers right under the root gate, and the flops behind the second gate
come about 0.2 ns after them. The routed wires then put them 0.08 ns past the
bar.

Fix
---

The new stage reads the registers' arrivals on extracted wires at the slow
corner, in a session of its own (``flow/clock_spread.tcl``, the same
extraction and reading as the clock check), and plans which balance buffers
come out. It starts with the latest register and takes the nearest balance
buffer above it whose registers would all still come at or after the
earliest register. The buffer's delay, read from its pins, is taken off
those registers, and the next latest register is looked at, until the
spread is 0.04 ns under the bar or no buffer qualifies. The main session
then removes the buffers in the database, moves their loads to their input
nets and routes the changed nets again. It adds no cell, so no register
comes later, and the hold stage of the four modes runs after it.

The stage's report on r18:

.. code-block:: text

    before: 15766 clk_core registers from 3.417 to 4.316 ns, spread 0.899 ns (limit 0.833, target 0.793)
    taken out: balance12287         0.096 ns ahead of    49 registers, latest u_core.u_mbist.wait_count\[0\]$_DFF_PN0_/CLK at 4.316 ns
    taken out: leaf_balance12406    0.098 ns ahead of    53 registers, latest u_core.g_port\[1\].u_port.u_rx_buffer.word\[10\]$_DFF_PN0_/CLK at 4.234 ns
    taken out: balance12286         0.098 ns ahead of    49 registers, latest u_core.u_mbist.wait_count\[0\]$_DFF_PN0_/CLK at 4.220 ns
    estimate: from 3.417 to 4.200 ns, spread 0.783 ns
    clock spread: 0 cells new or resized, 2 nets routed again
    clock spread routed: 0 violations, 0 antenna nets, 309 s
    after: 3 buffers taken out, 15766 registers from 3.417 to 4.200 ns, spread 0.783 ns, 347 s

The same stage had been tried first on r17's post-route database outside
the flow, with the same result to the last digit.

The hold stage that follows saw the same misses before its repair as in
r17 (capture and BIST -0.173 ns at slow, -0.098 ns at fast; shift -0.060 ns
at slow), and after it none in any mode at either corner. It changed 189
cells and routed 376 nets again, as in r17. Its first detailed route left
one antenna net, which one diode pass cleared (0 violations, 0 antenna
nets).

How the run was made
--------------------

r17's build folder was copied to ``punelo-r18`` and its outputs from the
hold stage on were deleted. A clean clone of commit 9c5b583 then ran:

.. code-block:: text

    make signoff BUILD=build/punelo-r18 SIGNOFF_FLAGS=--record

The input hashes of synthesis through post-route were unchanged, so those
stages kept r17's databases, which were built from an empty build folder
(``r17_record.rst``). The new stage, the hold stage, the final database
and the GDS ran (350, 917, 12 and 94 s), and the sign-off run took 72
minutes. The first start, at commit 6fda249, stopped at once because the
Makefile recipe passed both of the stage's scripts to OpenROAD, which printed its
usage. Commit 9c5b583 fixed the recipe.

.. code-block:: text

    0658cef279cd40988425ac859e92b85305009473cd4fc2caea3273a57a4a2ea6  5_3_clock_skew.odb
    326ac75bb6d12dd09525ceb87f288fffbf6b1cb36d3e8a19af9058fda71c2122  5_4_test_modes.odb
    326ac75bb6d12dd09525ceb87f288fffbf6b1cb36d3e8a19af9058fda71c2122  6_final.odb
    382a568ed42190bba407e3e00518e7142a8347e2941b87a96de27b0566834daa  6_final.def
    65947357413f3c65a02b44aa86a34a04f06e601b1f8b01686cf77dc51781e027  6_final.v
    97e311a6309000118e3490b1520f448fbd57c6bbfb2c54c14ae37abb0a81f650  6_final.gds

The layout picture is ``r18_final.png`` (``flow/picture.tcl``).

Sign-off
--------

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (no copy of the locked limits beside the clone)
    PASS  design       14 of 14 items passed
    PASS  placement    3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    OPEN  bench        15 of 19 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    PASS  grid         11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  corners      18 of 18 items passed
    PASS  slack        75 of 75 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       35 of 35 items passed
    PASS  sdc          42 of 42 items passed
    PASS  constrained  33 of 33 items passed
    PASS  crossings    38 of 38 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    OPEN  gatesim      16 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN punelo (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record

The verdict and every figure of the timing, clock and IR checks equal
r17's. Setup at slow: func +0.395 ns, mbist +0.234 ns, shift and capture
+11.628 ns. Hold at fast: func +0.033 ns (transmit pin ``fe1_txd[0]``),
every mode +0.051 ns on the registers. Port skew at slow: fe_e_clk
0.247 ns, fe_n_clk 0.189 ns, rmii_clk 0.384 ns. Clock-pin slew 123 ps at
typical. IR drop VDD 0.407% and VSS 0.337% at 143.5 mW. The 49 BIST flops
behind the shortened chain now clock 0.19 ns earlier, and the worst path of
no mode and corner in the sign-off run is a BIST path.
Open are only the rows of receiver limitation C1 in ``signoff/pending``.

Project checks
--------------

.. code-block:: text

    scan_shift PASS: PASS scan shift: 8 chains, 16727 scan flops, lengths 2090 2091 2090 2091 2090 2091 2091 2091, 94 s
    reset_xcheck PASS: PASS reset X check: window 10.0 us: 0 unknown samples, crs_dv high 0, tdo high 0, forwarded clock edges 400 400, 16 s
    bist PASS: PASS memory BIST: IDCODE 10001001, fail bits 00000000 clean and 00100000 with SRAM 5 stuck, 133 s
    gated_share PASS: PASS gated share 96.68% (16245 of 16803 flops behind a clock gate), target at least 90%
    power_ratio PASS: PASS standard-cell power against full load: idle 10.0% (at most 15%), one_port 31.8% (at most 38%), parasitics extracted
    idle_activity PASS: PASS idle activity: 756 of 16803 flops toggle, all in the always-on set of 1746 (990 of the set never toggle); 55 latches toggle, each behind a flop of the set
    final_floorplan FAIL: FLOORPLAN CHECK FAILED: 1 faults
    clocks PASS: CLOCK CHECK PASSED

.. code-block:: text

    CHECK clock clk_core   registers  15766  insertion mean  3.791 ns  min  3.417  max  4.200  skew  0.783 ns (limit  0.833)
    CHECK utilization: 0.621 (cells 2008265 um2, SRAMs 637759 um2, core 2086.56 um square)

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - r18
   * - ``clk_core`` register spread (clock check)
     - 0.899 ns (fail)
     - 0.783 ns (pass)
   * - latest ``clk_core`` register
     - 4.316 ns
     - 4.200 ns
   * - earliest ``clk_core`` register
     - 3.417 ns
     - 3.417 ns
   * - standard cells
     - 2,008,336 um2
     - 2,008,265 um2
   * - worst setup, every mode
     - +0.234 ns
     - +0.234 ns
   * - worst hold, every mode
     - +0.033 ns
     - +0.033 ns
   * - power at full load (sign-off)
     - 143.56 mW
     - 143.53 mW

Final utilization stays 0.621 against the check's 0.48 to 0.58. The stage
removes three buffers (71 um2).

Fanout repair by cause
----------------------

The electrical repair of 10,781 cells (149,145 um2, ``r17_record.rst``) is
mostly the Liberty fanout limit of 8. On the floorplan database of r17
(equal to r18's), 1,633 nets have more than eight loads, and a tree of
fanout 8 on each needs about 8,800 buffers. The largest are reset nets
(three of 2,353 ``RESET_B`` pins, one of 2,375, one of 1,145 and four of
963), two tie nets (559 and 748 loads), ``scan_en`` (3,134 ``buf_1`` in the
final database), and the selects and enables of the datapath (``dsp_run``
and the timestamp read strobes, 145 to 174 loads each). Smaller buffers on these trees would save up to 35,000 um2 (``buf_2``
for ``buf_4``), and smaller leaf buffers in the clock trees up to about
35,000 um2 more. Together that is less than half of the 173,000 um2 that
the bar of 0.58 needs, so no stage change was tried.

Not run or not checked
----------------------

- The stages through post-route were not built again. Their hashes are
  r17's, which were built from an empty build folder.
- The extra-rule drc and the hand-off views are in the sections added below
  once they ran.
