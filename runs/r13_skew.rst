Run r13: clk_core skew inside the gated branches
================================================

After the trees of run r13 the ``clk_core`` registers spread from 3.02 to
5.35 ns (slow corner, placement parasitics), against the limit of 0.83 ns.
The branch balance had brought the branch means within 4.14 to 4.35 ns, so
nearly all of the spread lay inside single gated branches. We reran the tree
stage and the test-mode hold stage on a copy of the r13 placement (commit
00a14dc, ``make cts NUM_THREADS=2``), four times, and read each result with
``scripts/check_clocks.tcl`` in a scratch copy that estimates placement
parasitics in place of extraction.

Cause
-----

We walked the tree of port 2's core branch, the widest one (1.95 ns), from
the root gate down to every register.

- The 488 registers on the ungated register tree of the branch see 3.40 to
  4.14 ns.
- The 98 inner clock gates take the clock at 3.30 to 4.14 ns, at the same
  time as those registers. Gate and subtree add 0.42 to 1.04 ns on average
  over each gate's registers, so the
  2,434 gated registers see 3.74 to 5.35 ns. The tree builder's latency
  balancer inserted no delay buffer for ``clk_core`` (CTS-0036).
- ``repair_clock_nets -max_wire_length 300`` inserted 746 buffers in 367
  nets after the tree, 174 of them ``buf_2`` or ``buf_4`` at up to 0.22 ns a
  stage. 502 of them follow an H-tree buffer and 94 a root-gate drive
  buffer. The hops they break run up to 910 um from an H-tree tap to a leaf
  buffer and up to 734 um from a leaf buffer to an inner gate. In port 2 a
  gate sees 9 to 14 of them above it. Over all ``clk_core`` registers, the
  earliest 5% pass 7.9 repair buffers on average (1.21 ns) and the latest 5%
  pass 12.6 (2.25 ns).

The earliest register of the branch, ``ffe_sum[3]`` at (1578, 1126) um,
sees 3.40 ns through a trunk of six repair buffers and seven register-tree
buffers. The latest, ``u_rx_bch_dec.o1_pos[2]`` at (2226, 1066) um, shares
the trunk and then passes a repair buffer, three gate-tree levels, three
more repair buffers (0.60 ns), a leaf buffer and another repair buffer to
inner gate ``_259005_`` at 3.97 ns. Gate and subtree (seven stages, three of
them repair buffers) add 1.38 ns. So the spread comes from repair buffers that
the tree builder never saw and from gated subtrees that are not offset
against the registers beside them. Legalization was not separated out as a
cause.

The SRAM clock pins count as registers in the clock check, and in r13 the
earliest ``clk_core`` pin was port 2's receive SRAM at 3.02 ns.

Fix
---

Two changes in ``flow/cts.tcl`` follow from these figures.

- Wire repair may use ``buf_8`` and ``buf_16`` only. The repair still finds
  367 long nets and inserts 746 buffers, but the latest ``clk_core`` register
  comes 0.39 ns earlier (4.81 against 5.20 ns before the leaf balance).
- A leaf balance follows the branch balance. Each clock gets a window that
  ends at its latest register (SRAM clock pins included) and spans 0.6 of
  its skew limit. From the root down, a subtree whose registers all lie
  before the end of the window, and some before its start, gets ``buf_8``
  chains ahead of it, so that a whole early subtree shares one chain. There
  are three rounds, each legalized and timed again, and a chain takes at
  most 0.8 of the room before the end of the window.

.. code-block:: text

    leaf round 1 core_clk_core            registers  2.735 to  4.813 ns  window  4.313 to  4.813 ns  302 buffers ahead
    leaf round 2 core_clk_core            registers  4.124 to  4.869 ns  window  4.313 to  4.813 ns   32 buffers ahead
    leaf round 3 core_clk_core            registers  4.193 to  4.869 ns  window  4.313 to  4.813 ns    0 buffers ahead
    leaf balance core_clk_core            registers  4.193 to  4.869 ns

The registers left before the window sit in subtrees that also hold late
registers, and no buffer goes ahead of a single register. The front-end and
RMII clocks already lie within their windows (1.5 and 1.2 ns) and get no
buffer.

We ran four trials. The first had the leaf balance alone, legalized only
once at the end, and let a chain fill the whole room. The chains ahead of
port 0's buffer gate then grew slower, so the latest register moved from
5.21 to 5.67 ns and the spread was 0.90 ns. The second legalized each round
but took 0.8 of the room on both sides (0.72 ns, 420 buffers). The third is
the leaf balance as committed (0.70 ns, 434 buffers) and the fourth adds the
repair with strong buffers.

Results
-------

All figures come from ``4_cts.odb`` and the hold logs at the slow corner
with placement parasitics, unless the row says otherwise. Slack is read in
a session with one corner loaded. Buffer counts are the buffers and
inverters on the clock networks reached from the five clock pads.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - leaf balance (trial 3)
     - with strong repair buffers (trial 4, kept)
   * - ``clk_core`` registers
     - 3.015 to 5.346 ns (2.330 ns)
     - 4.684 to 5.380 ns (0.696 ns)
     - 4.293 to 4.983 ns (0.690 ns)
   * - ``clk_core`` mean insertion
     - 4.207 ns
     - 4.953 ns
     - 4.576 ns
   * - widest branch spread
     - 1.947 ns (port 2 core)
     - 0.669 ns (port 2 core)
     - 0.670 ns (port 0 buffer)
   * - ``fe_e_clk`` / ``fe_n_clk`` / ``rmii_clk`` skew
     - 1.498 / 1.539 / 0.786 ns
     - 1.498 / 1.539 / 0.784 ns
     - 1.410 / 1.565 / 0.811 ns
   * - clock-network buffers
     - 7,228 (171,149 um2)
     - 7,669 (181,551 um2), 434 leaf balance
     - 7,552 (181,872 um2), 334 leaf balance
   * - worst clock-pin slew at typical
     - 0.113 ns, none over 0.150
     - 0.113 ns, none over 0.150
     - 0.113 ns, none over 0.150
   * - SRAM clock lead (``sram_clock.rpt``)
     - 0.534 to 1.037 ns
     - 0.033 to 0.299 ns
     - -0.008 to 0.245 ns
   * - SRAM read-path setup slack
     - 1.347 to 1.721 ns
     - 0.862 to 1.083 ns
     - 0.825 to 1.076 ns
   * - forwarded-clock lines (``fe*_txd``)
     - 7 long cells each, hold -1.659 to -1.686 ns at fast
     - unchanged
     - 7 long cells each, hold -1.679 to -1.686 ns at fast
   * - func hold buffers (tree stage)
     - 823
     - 1,100
     - 1,049
   * - hold buffers, shift / capture / mbist
     - 61 / 588 / 1
     - 78 / 469 / 0
     - 68 / 448 / 0
   * - func setup, worst slack after the stage
     - -0.03 ns
     - -0.19 ns, 2 endpoints
     - -0.04 ns, 1 endpoint

The RMII test feed takes 11 buffers ahead of its mux instead of 7 to reach
the higher core mean in capture mode.

What is open
------------

- Func setup misses at port 0's ``rx_fifo_full`` by 0.04 ns after the stage
  (r13 worst slack -0.03 ns, and 0.16 ns at this endpoint). In trial 3 the path to it started at
  ``u_rx_buffer.queue_head[0]`` near the end of the window and was captured
  near its start (5.31 against 4.52 ns), so the spread that the limit allows
  still costs a critical path up to 0.7 ns. The setup repair of the stage,
  with both corners loaded, ended without a warning.
- The transmit SRAM of port 1 is now clocked 0.008 ns after its ``A_DOUT``
  flops. Its read path keeps 0.83 ns of slack at slow, and hold from an SRAM
  output was not read at fast.
- Skew and slack are read with placement parasitics. Routing, extraction
  and sign-off were not run, so port skew at the pad registers and the
  clock-pin slew at sign-off are not judged here. The 0.14 ns left under the
  limit is the margin for the routed wires.
- The tree builder still leaves long nets for the repair, and its latency
  balancer still inserts no delay buffer for ``clk_core``. Wire repair inside
  the tree builder (``-repair_clock_nets``) ahead of its balancing, and a
  shorter ``-distance_between_buffers``, were not tried.
