Run r12: balancing rounds and the test clock feeds
=================================================

Trial r11b had left two faults in the tree stage: the front-end gated
branches grew from 3.4 to 6.5 ns over the balancing rounds with no buffer
ahead of them, and in capture mode the front-end registers saw ``clk_core``
about 2.4 ns after the core registers, which gave 3,049 capture-mode hold
buffers on paths that func mode then missed by 4.8 ns (run r11). Run r12b
(build ``punelo-r12b``, commit 616e5de, ``NUM_THREADS=8``) has both fixes on
the synthesis of the lane-loop RTL (73,615 logic cells, core 2,086.56 um).
Run r12 on the same placement was stopped by an edit of ``cts.tcl`` while it
ran, and is not recorded further.

Causes
------

Both came from the test clock muxes. After each balancing round
``sta::network_changed`` rebuilds the timing graph (the STA-2300
workaround), and it also drops what the constraints set on ports, the case
analysis of ``test_mode`` included. From round 2 on, the muxes passed
``clk_core`` as well, so every front-end and RMII branch read its capture-mode
arrival. A one-corner session on the r11b database showed it directly:

.. code-block:: text

    before      u_core.g_port[0].u_port.u_rx_sample_fifo.fifo_full$_DFF_PN0_/CLK 3.498364
    after_nc    u_core.g_port[0].u_port.u_rx_sample_fifo.fifo_full$_DFF_PN0_/CLK 6.539196
    after_sdc   u_core.g_port[0].u_port.u_rx_sample_fifo.fifo_full$_DFF_PN0_/CLK 3.498364

The same loss reached the setup and hold repair at the end of the tree
stage, which ran after the last round in the same session.

In capture mode the front-end trees take ``clk_core`` at their muxes, which
stand at the clock pads on the east and north edges. Their test inputs went
back onto the ``clk_core`` root before balancing, so they hung below the
ungated core branch: through its balance buffers (nine on the path to the
east mux) and a chain of wire-repair buffers across 2.9 mm, 3.3 ns to the
mux input.

Fixes
-----

- The constraints are read again after every network change, in one
  ``read_constraints`` procedure for the balancing rounds and the test
  feeds. Inside a procedure, OpenSTA parses the calling line of
  ``set_false_path`` as a list, so the braced port pattern goes into a
  variable first.
- The test inputs stay off the root through balancing. Each then gets a feed
  of its own from the root point, ``buf_16`` every 500 um on the straight
  line to its mux, and in two rounds as many ``buf_8`` ahead of the mux as
  bring the capture-mode mean of its registers up to the core mean.

.. code-block:: text

    test feed round 2 u_core.u_clk_rst.u_mux_fe_e.u_mux     6 feed buffers  mean  4.881 ns  clk_core  4.227 ns   0 buffers ahead
    test feed round 2 u_core.u_clk_rst.u_mux_fe_n.u_mux     6 feed buffers  mean  5.055 ns  clk_core  4.227 ns   0 buffers ahead
    test feed round 2 u_core.u_clk_rst.u_mux_rmii.u_mux     1 feed buffers  mean  3.830 ns  clk_core  4.227 ns   2 buffers ahead

Feeds at 300 um (run r12) left the front-end registers 0.93 and 1.10 ns late.

Results
-------

Branch arrivals are means over each branch's registers at the slow corner
with placement parasitics, from one-corner sessions on ``4_cts.odb``.

.. list-table::
   :header-rows: 1

   * - figure
     - r11 (full run)
     - r11b (tree stage)
     - r12b
   * - port ``clk_core`` branches, func
     - not taken
     - 3.79 to 3.96 ns
     - 4.16 to 4.34 ns
   * - port front-end branches, func
     - about 9 ns
     - 3.48 to 3.56 ns
     - 3.40 to 3.68 ns
   * - port front-end branches, capture
     - not taken
     - 6.34 to 6.57 ns
     - 4.85 to 5.11 ns
   * - port RMII branches, capture
     - not taken
     - 3.16 to 3.25 ns
     - 4.00 to 4.14 ns
   * - hold buffers, func (tree stage)
     - not taken
     - not run
     - 863
   * - hold buffers, shift / capture / mbist
     - 513 / 3,049 / 448
     - not run
     - 64 / 568 / 0
   * - mbist setup buffers
     - 145
     - not run
     - 2
   * - func setup at global route, before repair
     - -4.806 ns
     - not run
     - -2.640 ns
   * - func setup at global route, after repair
     - stopped
     - not run
     - -0.573 ns, 42 endpoints
   * - func setup and hold after antenna repair (``5_global_route.rpt``)
     - stopped
     - not run
     - -0.873 ns, hold +0.044 ns

Global routing of r12b has no overflow (7.96 m of wire). Its worst path
before repair runs from ``mbist_run_port`` of port 0 through the buffer's
accept term into ``queue_count[3]`` of ``rx_buffer``, 0.06 ns of slack with
placement parasitics and -2.64 ns at global route. That term is registered
in ``rx_buffer`` since (review row D6) and goes into run r13. After repair
the worst endpoint is ``cursor_product[15]`` of port 3's ``rx_ffe``.

What is still open: ``clk_core`` registers spread from 3.17 to 5.37 ns in
func, because one gated branch spreads by up to 1.74 ns inside itself
(``rx_ffe`` flops at 3.18 ns, ``rx_bch_dec`` delay line at 4.92 ns in port
0), so the project's skew limit of 0.83 ns is not met. The front-end
registers remain 0.65 and 0.83 ns after the core in capture mode.
