Run r18: clock spread stage on bare-pin arrivals
================================================

Run r18 added a stage to the flow, ``flow/clock_skew.tcl`` (commit 6fda249,
Makefile fixed in 9c5b583), between the post-route repair and the hold stage
of the four modes, to close the project's ``clk_core`` spread check. The
whole sign-off run gave r17's verdict and figures, and the clock check
passed at 0.783 ns. That pass was false. The clock check and the stage both
read the arrivals after an in-session ``extract_parasitics``, which
annotates nothing for timing, so every figure was that of bare pins. The
fixed check reads 1.021 ns on r18 and 0.998 ns on r17 (0.899 ns before).
Run r19 repeats the stage on real parasitics (``r19_record.rst``).

What the check had read
-----------------------

A probe on r18's final database read the ``clk_core`` arrivals with no
parasitics, after ``extract_parasitics`` and after ``read_spef`` of the
flow's own SPEF:

.. code-block:: text

    none         min 2.102 max 16.192
    extracted    min 2.102 max 16.192
    Found 96844 unannotated drivers.

The arrivals after extraction equal those without parasitics to the last
digit (the range covers every clock here). ``scripts/check_clocks.tcl`` now
writes its extraction to a SPEF, scales its capacitance to the slow corner
as the flow and sign-off do, reads it back and fails on any clock driver
left unannotated (pad outputs excepted, since they have no wire in the
database). Its figures:

.. list-table::
   :header-rows: 1

   * - database
     - bare pins (old check)
     - extracted, slow (fixed check)
   * - r17 final
     - 3.417 to 4.316 ns, 0.899 ns
     - 4.376 to 5.374 ns, 0.998 ns
   * - r18 final
     - 3.417 to 4.200 ns, 0.783 ns
     - 4.351 to 5.373 ns, 1.021 ns

Every spread figure of the earlier records (r12b 1.588 ns, r14 0.927 ns,
r15 to r17 0.899 ns) came from the old check and is a bare-pin figure.

What the stage did
------------------

Planned on bare-pin arrivals, the stage took out three balance buffers ahead
of the BIST flops behind a second gate under the BIST root gate and ahead of
port 1's ``rx_buffer`` word flops, the latest registers in that reading:

.. code-block:: text

    before: 15766 clk_core registers from 3.417 to 4.316 ns, spread 0.899 ns (limit 0.833, target 0.793)
    taken out: balance12287         0.096 ns ahead of    49 registers, latest u_core.u_mbist.wait_count\[0\]$_DFF_PN0_/CLK at 4.316 ns
    taken out: leaf_balance12406    0.098 ns ahead of    53 registers, latest u_core.g_port\[1\].u_port.u_rx_buffer.word\[10\]$_DFF_PN0_/CLK at 4.234 ns
    taken out: balance12286         0.098 ns ahead of    49 registers, latest u_core.u_mbist.wait_count\[0\]$_DFF_PN0_/CLK at 4.220 ns
    clock spread: 0 cells new or resized, 2 nets routed again
    clock spread routed: 0 violations, 0 antenna nets, 309 s
    after: 3 buffers taken out, 15766 registers from 3.417 to 4.200 ns, spread 0.783 ns, 347 s

On real parasitics these registers were not the latest, and the BIST flops
moved to the early end (4.351 ns), so the spread grew by 0.023 ns.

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
    clocks PASS: CLOCK CHECK PASSED (bare-pin arrivals, see above)

The final utilization check reads 0.621 (cells 2,008,265 um2, SRAMs
637,759 um2, core 2,086.56 um square), as on r17.

The stage removed three buffers (71 um2).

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
- The extra-rule drc on r18's GDS was stopped after 50 minutes, once r19
  replaced r18, and gave no result.
- The hand-off views of r18 passed every hand-off check (LEF, Liberty at
  slow, typ and fast 0.115 to 0.586, 0.055 to 0.257 and 0.022 to 0.194 ns
  short of sign-off, netlist, constraints). They are not the views of record.
