Tree fanout, receive port skew and clock-pin slew on the r14 placement
======================================================================

Sign-off of the routed run r12b failed three clock items that the tree stage
makes: 19 tree buffers over the fanout limit of 8, a port skew of 0.756 ns
(``fe_e_clk``) and 0.840 ns (``fe_n_clk``) against 0.75 ns, and 167 ps of
clock-pin slew at typical against 150 ps. We reran the tree stage and the
test-mode hold stage on a copy of the run r14 placement (``make cts
NUM_THREADS=3``), with the flow of commit 5889aa8 and then with that of
commit 001cd5e, and compared the results with the r14 tree stage. All
figures come from ``4_cts.odb`` with placement parasitics, read in scratch
sessions with one corner loaded. Port skew is taken with the mean-arrival
procedures of sign-off's ``sdc.tcl``, over the flops that the receive pins
reach, each register on its own active edge.

Causes
------

Tree buffer fanout
    The tree builder clusters no sinks on a small gated net. Its H-tree
    then goes down to about four sinks a leaf, so a net of about 60 sinks
    gets four levels. The sink region of such a net is about 150 by 240 um
    (``_128580_``), no branch reaches the buffer distance of 300 um, and the
    builder places buffers only at the root and at the 16 leaves
    (``clkbuf_0__128580_`` drives ``clkbuf_4_0__f__128580_`` to
    ``clkbuf_4_15__f__128580_``). On the r14 tree 18 root buffers drove 16
    loads, and on a nineteenth the wire repair left 10 of the 16 on one
    buffer (``wire11618``). The ``clk_core`` pad drove 12 loads (seven
    leaf-balance chains that start on the root net, three test clock feeds,
    a wire-repair buffer and a root gate). The leaf balance and the feeds
    came after r12b, so its sign-off did not see this pin.

Receive port skew
    The clock input pads rise in 0.11 ns and fall in 0.70 ns at the slow
    corner. The fall-edge receive flops (synthesized as an inverter and a
    rising-edge flop) therefore see the clock 0.8 ns after the rise-edge
    flops of the same port, while the mean is set by the other 708
    registers of the clock, most of them in the gated branches. The
    receive flops are placed 700 to 1,200 um from their edge buffer. The
    group of port 0 (port 2) lies nearer it and is reached 0.35 ns
    (0.32 ns) earlier than the other, so its rise-edge flops came 0.805 ns
    (0.802 ns) before the mean.

    .. code-block:: text

        u_pad_fe_e_clk_i/p2c (sg13g2_IOPadIn)     rise 0.110 ns, fall 0.696 ns
        u_fe_rx_ddr.rise_bits[0]/CLK  port 0       2.382 ns  (mean 3.187, -0.805)
        u_fe_rx_ddr.fall_bits[0]/CLK  port 0       3.190 ns  (+0.004)
        u_fe_rx_ddr.fall_bits[0]/CLK  port 1       3.609 ns  (+0.422)

    Note that the receive hold binds at the slow corner, not at the fast
    one. The fall-edge flops of ``fe2_rxd[2]`` have 0.09 ns of hold slack
    at slow and 0.52 ns at fast on the r14 tree, because their clock comes
    through the slow fall of the clock pad.

Clock-pin slew
    In r12b the three pins were ``fe_count[28]``, ``[29]`` and ``[30]`` of
    port 1 (167.8 ps at typical on the r12b SPEF). Their leaf net is driven
    by ``wire11959``, a ``buf_4`` that ``repair_clock_nets`` inserted, over
    0.134 pF. Wire repair on clock nets has been held to ``buf_8`` and
    ``buf_16`` since the r13 trials. The clock networks of the r14 tree
    hold no ``buf_4``, and the worst clock pin at typical has 113 ps.
    Nothing was changed for this item.

Fix
---

Four steps in ``flow/cts.tcl``:

- Right after the tree builder, every tree buffer with more than 8 loads
  has its loads halved by position until each part holds at most 8, and
  each part gets a ``buf_8`` at its centre. The branch and leaf balance
  then see the extra level.
- In the leaf balance, the early subtrees on one net share the first
  buffers of their chains, so that a net gets one chain however many of
  its subtrees are early. The ``clk_core`` root net then keeps 6 loads.
- After the test clock feeds, a clock net that still has more than 8
  loads is split the same way, with one more stage for all its loads. In
  commit 5889aa8, before the chains were shared, this split the
  ``clk_core`` root net in two. In commit 001cd5e it finds nothing.
- After the leaf balance, the rise-edge flops of each receive group get
  ``buf_8`` chains of their own until they come within a step of the mean,
  never past the fall-edge flops of the group. The fall-edge flops keep
  their clock, so the binding receive hold is not made worse.

.. code-block:: text

    receive round 1 fe_e_fe0_rx_clock_buffer   rise-edge flops  2.559 ns  fall-edge flops  3.411 ns  mean of fe_e_clk  3.374 ns  5 buffers ahead
    receive round 2 fe_e_fe0_rx_clock_buffer   rise-edge flops  3.068 ns  fall-edge flops  3.403 ns  mean of fe_e_clk  3.377 ns  2 buffers ahead
    receive round 3 fe_e_fe0_rx_clock_buffer   rise-edge flops  3.278 ns  fall-edge flops  3.407 ns  mean of fe_e_clk  3.379 ns  0 buffers ahead

The flow reads the late slow-corner arrival, so its figures lie about 5%
above the sign-off ones. On a copy of the r14 tree we also tried moving
whole receive groups, rise and fall flops together, until their middle
reached the mean. It took 6 buffers and left a port skew of 0.52 ns, but
it delayed the fall-edge capture by about 0.3 ns, and the receive hold at
slow went to -0.24 ns before repair.

Results
-------

Buffer counts are the buffers and inverters on the clock networks reached
from the five clock pads.

.. list-table::
   :header-rows: 1

   * - figure
     - r14 tree stage
     - root net split (5889aa8)
     - shared chains (001cd5e, kept)
   * - fanout violators at slow
     - 20 (18 tree buffers with 16 loads, ``u_pad_clk_core`` 12, ``wire11618`` 10)
     - 0
     - 0
   * - port skew at slow, ``fe_e_clk`` / ``fe_n_clk`` / ``rmii_clk``
     - 0.805 / 0.802 / 0.408 ns
     - 0.368 / 0.350 / 0.407 ns
     - 0.368 / 0.350 / 0.408 ns
   * - port skew at typical
     - 0.548 / 0.551 / 0.263 ns
     - 0.229 / 0.215 / 0.263 ns
     - 0.229 / 0.215 / 0.263 ns
   * - port skew at fast
     - 0.389 / 0.395 / 0.186 ns
     - 0.119 / 0.110 / 0.186 ns
     - 0.119 / 0.110 / 0.186 ns
   * - receive input hold (``fe*_rxd``), slow / fast
     - 0.09 / 0.52 ns
     - 0.12 / 0.52 ns
     - 0.12 / 0.52 ns
   * - clock-network buffers
     - 6,475 (155,351 um2)
     - 6,534 (156,721 um2)
     - 6,461 (154,999 um2)
   * - leaf-balance buffers
     - 334
     - 333
     - 261
   * - ``clk_core`` registers (``check_clocks.tcl``)
     - 4.293 to 4.983 ns (0.690 ns)
     - 4.199 to 4.912 ns (0.713 ns)
     - 4.313 to 4.985 ns (0.672 ns)
   * - ``fe_e_clk`` / ``fe_n_clk`` / ``rmii_clk`` register skew
     - 1.410 / 1.565 / 0.811 ns
     - 1.413 / 1.565 / 0.811 ns
     - 1.413 / 1.565 / 0.811 ns
   * - worst clock-pin slew at typical
     - 112.9 ps
     - 112.9 ps
     - 112.9 ps
   * - SRAM clock lead (``sram_clock.rpt``)
     - -0.008 to 0.245 ns
     - -0.008 to 0.245 ns
     - 0.102 to 0.233 ns
   * - func hold buffers (tree stage)
     - 1,049
     - 1,026
     - 984
   * - hold buffers, shift / capture / mbist
     - 68 / 448 / 0
     - 76 / 415 / 0
     - 76 / 420 / 1
   * - func setup, worst slack after the stage
     - -0.044 ns, 1 endpoint
     - -0.083 ns, 1 endpoint
     - -0.076 ns, 1 endpoint
   * - func hold, worst slack after the stage (fast)
     - 0.01 ns
     - 0.01 ns
     - 0.01 ns

The split and receive buffers are 42 and 21 with the root net split, 40
and 21 with shared chains. The forwarded-clock lines keep 7 long cells
each (hold -1.679 to -1.686 ns at fast before the cells) in all three, and
the receive setup keeps at least 4.71 ns at slow. The worst setup endpoint
is ``rx_fifo_full`` of port 0 in all three. With the root net split its
launch and capture clocks came through different parts, and it lost
0.025 ns of reconvergence credit. With shared chains it lost 0.011 ns of
credit, and its capture clock came 0.024 ns earlier against the launch.

What is open
------------

- Routing, extraction and sign-off were not run, so none of the three
  items is judged on wires. The receive port skew keeps 0.38 ns under the
  limit for them.
- The clock-pin slew was not changed or judged after routing. The pins that
  failed in r12b read 77, 71 and 38 ps at typical at the tree stage.
- Func setup misses at port 0's ``rx_fifo_full`` by 0.076 ns after the
  stage, 0.032 ns worse than r14. This endpoint was already open at the r13
  trials, and the leaf-balance window allows up to 0.5 ns between its
  launch and capture clocks.
- The receive DDR flops are placed 700 to 1,200 um from their edge buffer,
  not along the pad row, and the receive groups now carry up to 7 buffers
  ahead of their rise-edge flops. The plan's description of the two-level
  pad-register tree no longer covers the receive groups.
- The flow step counts a latch with the rising edge at its pin, where
  sign-off takes the latch's own active edge. Its mean for ``fe_e_clk``
  (3.374 ns) lies 5.9% above the sign-off one (3.187 ns), of which the late
  derate makes 5%.
- Two runs were stopped. The first stopped after the test clock feeds,
  because ``flow/cts.tcl`` was edited while the stage was reading it. The
  second, with a first version of the shared chains, gave ``get_pins`` a
  list of escaped names, found no pin (310 RSZ-3015 warnings) and left the
  ``clk_core`` registers spread over 1.56 ns, so it was stopped before its
  timing repair.
