Runs r21, r22 and r22b: pads at their own clock edges, cut frames end, quiet-error adaptation
============================================================================================

Runs r21 and r22 lay out the changes gathered since run r20b: soft resets and
the link-down sequence reach every pad flop only at its own clock edge, an
RMII reset ends a frame toward the MAC on ports 1 to 3, the equalizer skips
the tap update on an error within one LSB, the handshake-qualified crossings
into ``clk_core`` get the bounds that their handshakes allow, and the sign-off
make targets fail unless their verdict passes. r22 is built from an empty
build folder; r22b, the run of record, is r22's stages with a setup ECO stage
on the routed database and every stage after it.

Causes and fixes
----------------

- Pads off their clock edges. ``hold_port_fe`` and ``hold_port_rmii`` are
  ``clk_core`` flops and cleared the front-end and RMII reset synchronizers
  asynchronously, so the port resets cleared the DAC and RMII pad flops at a
  ``clk_core`` edge (``fe1_txd`` 3 -> 0 10.97 ns after a front-end edge,
  ``crs_dv`` between two ``rmii_ref_clk`` edges, torn codes after a
  link-down). ``reset_sync`` now takes a soft reset from another clock as a
  level through its two stages; only ``rst_n`` asserts asynchronously. The
  pad flops are reset by new ``rst_n``-only synchronizers and take the port
  reset as a synchronous clear, which in ``fe_tx_ddr`` masks the code ahead
  of both halves. The RMII root-gate enables of ports 1 to 3 and
  ``rx_rmii``'s link-down synchronizer are cleared by ``rst_n`` alone, so
  the clear is clocked in before ``link_ctrl`` closes the gate.
- Tail of a cut frame. ``rx_buffer`` sees the RMII side's reset and, on
  ports 1 to 3, reads and drops the rest of a frame that had begun toward
  the MAC. Port 0 never cuts, because ``cfg`` holds line frames through the
  pulse (G1).
- 8-tap adaptation. The slicer keeps a history of errors within +-1 LSB,
  and ``rx_ffe`` skips the update for them, in the model and the RTL.
- Crossing bounds. ``fe_stamp`` into ``clk_core`` is bounded at 15.833 ns
  (two ``clk_core`` periods less the 0.833 ns spread limit), the sample FIFO
  words and ``resync_index`` at 24.167 ns (three periods less the limit).
- Make targets. ``make signoff`` succeeds only on SIGNOFF PASS with every
  project check passing, ``project-checks`` only when each check passes,
  ``drc-extra`` only on PASS or PARTIAL with its drc passing (as mended
  after the run, below).
- Floorplan. The new logic took the synthesized area 2,487 um2 past the
  point where rounding the core side up adds a 30.24 um step (r21's first
  floorplan: core 2,116.80 um, utilization 0.515, die over the outline
  goal). The core side is now rounded to the nearest step: 2,086.56 um at
  0.531.

How the runs were made
----------------------

r21 ran ``make signoff BUILD=build/punelo-r21 SIGNOFF_FLAGS=--record`` in
a clean clone on an empty build folder, three times. Its first floorplan came
out one step too large (below), its second start was stopped in placement
when the bench found the RMII root gate closing before the pad clear
(commit a2375a8), and its third was stopped after its first post-route round
(setup -0.262 ns extracted, 0 repaired) when a reading of the changes found
faults G1 and G4 of the review table (commit 720b4dc).
r22 ran the same command from an empty build folder in a clean clone of
commit 720b4dc: GDS after 1 h 52 min (synthesis 74 s, placement 117 s, clock
trees 502 s, global route 976 s, detailed route 1,566 s, post-route 2,157 s,
clock spread 491 s, test modes 537 s). Its post-route rounds ended 0.251 ns
short of setup (round 2 made it -0.364 ns, so round 1 was kept):

.. code-block:: text

    round 1 extracted      setup slow  -0.343 ns   12 endpoints  hold fast   0.000 ns    0 endpoints
    round 1 repaired       setup slow  -0.115 ns    3 endpoints
    round 2 extracted      setup slow  -0.251 ns   10 endpoints  hold fast  -0.044 ns    6 endpoints
    after round 2          setup slow  -0.364 ns   14 endpoints
    kept 5_2_round1.odb

The worst path, from ``ffe_valid`` of port 3 to an equalizer product, runs
through an ``o21ai_1`` driving 122 fF (slew 1.83 ns, 1.45 ns of delay) and
14 ``sg13g2_buf_1`` rebuffer cells in series (1.6 ns):

.. code-block:: text

     1    0.122    1.832    1.445    6.898 ^ _197819_/Y (sg13g2_o21ai_1)
     ...
     1    0.004    0.036    0.121   10.097 v rebuffer15683/X (sg13g2_buf_1)
     ...  (13 more buf_1 rebuffer cells)
     1    0.004    0.150    0.169   11.835 ^ u_core.g_port[3].u_port.u_rx_ffe.g_pair[1].product[1]$_DFF_PN0_/D

r22's whole sign-off run failed slack (73 of 75 items) and crossings (35 of
38: the new synchroniser entries named the hold flops, while the final
netlist names the synchronizers' ``hold_request`` inputs; with the names
corrected the check passes 38 of 38 on r22's netlist).

r22b is r22's build folder up to the clock spread stage, with the setup ECO
stage (commit ffdb38c) and every later stage run by ``make signoff
BUILD=build/punelo-r22b SIGNOFF_FLAGS=--record`` in a clean clone:

.. code-block:: text

    extracted    setup slow  -0.251 ns   10 endpoints  hold fast  -0.002 ns    1 endpoints
    rebuffer cells on paths that miss setup: 89, taken out
    removed      setup slow   0.000 ns    0 endpoints  hold fast  -0.002 ns    1 endpoints
    repaired     setup slow   0.000 ns    0 endpoints  hold fast   0.000 ns    0 endpoints
    setup eco: 8 cells new or resized, 42 nets routed again
    setup eco routed: 0 violations, 0 antenna nets
    routed       setup slow  -0.011 ns    1 endpoints  hold fast   0.000 ns    0 endpoints

Sign-off of r22b
----------------

The whole sign-off run of r22b (``make signoff`` in the clean clone, with
the project's checks beside it) ends in SIGNOFF OPEN:

.. code-block:: text

    PASS  slack        75 of 75 items passed, 494 s
    PASS  crossings    38 of 38 items passed, 496 s
    PASS  drc          3 of 3 items passed, 1949 s
    PASS  ir           2 of 2 items passed, 2913 s
    PASS  lvs          23 of 23 items passed, 3258 s
    PASS  rtl          7 of 7 items passed, 3449 s
    OPEN  gatesim      16 of 24 items passed, 3726 s
    SIGNOFF OPEN punelo (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

.. list-table::
   :header-rows: 1

   * - figure
     - r20b
     - r22 (flow, before the ECO)
     - r22b
   * - setup, func and mbist, slow (ns)
     - +0.223
     - -0.251 (10 endpoints)
     - +0.164
   * - setup, shift and capture, slow (ns)
     - +11.703
     - -
     - +11.956
   * - hold at fast, transmit pin / registers (ns)
     - +0.031 / +0.014
     - -
     - +0.031 / +0.073
   * - transmit output setup at slow (ns)
     - +0.666
     - -
     - +0.602
   * - port skew fe_e, fe_n, rmii at slow (ns)
     - 0.329, 0.195, 0.350
     - -
     - 0.397, 0.199, 0.412
   * - ``clk_core`` spread (ns, project check)
     - 0.798
     - 0.777
     - 0.778
   * - IR drop VDD, VSS at full load
     - 0.384%, 0.322%
     - -
     - 0.375%, 0.302% (135.7 mW)
   * - logic cells, final utilization
     - 73,585, 0.599
     - 73,951
     - 73,951, 0.597

Handshake-qualified crossings into ``clk_core`` (``scripts/crossing_slack.tcl``
on the final database with the run's slow SPEF):

.. code-block:: text

    transmit stamp       bound  15.833 ns  slack  14.474 ns  128 start cells
    sample FIFO words    bound  24.167 ns  slack  19.017 ns  288 start cells
    resync index         bound  24.167 ns  slack  23.055 ns  128 start cells

The project's checks beside the run: scan shift (8 chains of 2,094 or 2,095
flops), BIST, gated share (96.65%) pass; the power ratio passes (idle 10.0%, one_port 31.8% of full load, 83.52 mW of standard cells at full load); the idle activity check stopped on its set file, which still counted 55 reset-synchronizer flops for 61, and passes with the count fixed (756 of 16,835 flops toggle, all in the always-on set of 1,752); final utilization
fails (0.597, own bar 0.58); the clock check passes (``clk_core`` 0.778 ns).
The reset X check failed in the run although all 24 synchronizers had
released: the script still expected 21. With the count fixed (commit
0955cf2) it passes on r22b's netlist. ``make signoff`` therefore ended with
a non-zero status, as it must for any verdict but SIGNOFF PASS. The hand-off
views pass every hand-off check (LEF, Liberty at three corners, 0.11 to 0.61
ns short of the sign-off at slow, netlist, four SDCs).

Tests before and after
----------------------

Each change has a test in the project's benches that fails on the RTL before
it and passes after it. The failing figures are from the RTL of commit
42cfdcd, or of the commit before the change named.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - pad monitors in every bench run: ``fe{p}_txd`` only at a front-end edge and whole codes, ``crs_dv`` and ``rxd`` only at a rising ``rmii_ref_clk`` edge
     - ``config_load``, ``one_port``, ``link_pull`` and ``resets`` fail (``fe1_txd 5 -> 0 ... 9.838 ns after a forwarded clock edge``; ``DAC code 6 ... is no level of the line``; ``rmii1_crs_dv 1 -> 0 ... 12.638 ns after rmii_ref_clk rose``)
     - pass; ``resets`` fails only on limitation C1
   * - ``test=link_pull``, second part: RMII reset inside frames toward the MACs of ports 1 to 3
     - ``port 2 line-to-MAC: unknown frame of 419 bytes (fcs bad)`` on ports 1 to 3
     - pass (105 checks, 1.23 ms simulated)
   * - same part: RMII root gate open through the pad clear
     - ``port 1: crs_dv did not fall with the soft reset 00000020`` (commit 2df69da)
     - pass
   * - same part: rmii SOFT_RESET through port 0 while ``cfg`` holds a line frame (review table, G1)
     - ``port 0 line-to-MAC: unknown frame of 2 bytes``, ``no response to request 01`` (commit before 720b4dc)
     - pass (118 checks)
   * - ``tests/unit/dsp``, clean line, 120,000 samples with runs of 6 to 12 symbols at +-7
     - ``t6_line`` 9 and ``t8_line`` 1,767 wrong decisions
     - 0 wrong decisions at 4, 6 and 8 taps
   * - ``test=timestamps``, first part: far-end phases 0.05, 0.12, 0.85 and 0.95 sample on a raised-cosine pulse
     - port 2 settles at ``mu`` 36 to 40 of 64, receive timestamps 6 to 7 ns early; ports 1 and 3 0.59 to 0.98 ns early
     - unchanged: fails, listed in ``signoff/pending`` (``r21_lock_point.rst``)

The crossing bounds have no test of their own: ``scripts/crossing_slack.tcl``
reads the slack of each bounded group on the final database with the
sign-off run's slow SPEF, and fails when a group has no path (seen with a
pattern that matches nothing) or a negative slack. The make targets were
seen to fail on run r22b (below).

Not run or not checked
----------------------

- r22's own sign-off run was stopped after its drc; r22b's covers the same
  database with the ECO's eight cells and 42 rerouted nets.
- The setup ECO stage ran once, on r22's database; its routed estimate was
  -0.011 ns on one endpoint, which the sign-off's extraction reads as met.
- The review's finding G2 (soft resets with a stopped clock) has no RTL
  change and no bench test; G4 was worked through by hand only.

Kit's extra rules on r22b's GDS
-------------------------------

``make drc-extra BUILD=build/punelo-r22b`` in the clean clone of commit
ffdb38c ran the kit's main and extra rules on r22b's GDS after the record:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 6161 s
    SIGNOFF PARTIAL punelo (not signed off): 1 passed; not run: lock, design, ...
    make: *** [Makefile:208: drc-extra] Error 1

The target failed on a passing run. It matched the last line against
``^SIGNOFF (PASS|PARTIAL)$``, but the verdict line goes on with the design's
name, so the pattern could never match; ``make signoff`` compared the whole
line with ``SIGNOFF PASS`` and would have failed on a pass the same way.
Both targets now read the verdict and the check's status from the run's
``report.json`` (``scripts/signoff_verdict.py``). Seen by hand on r22b's
reports: the drc-extra report passes, the whole run's report (OPEN) fails,
a copy with the drc status set to fail fails, and a missing report fails
with exit 2.

