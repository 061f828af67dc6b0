Run r10: pad timing, fall-edge clocks and antennas after routing
================================================================

Build ``punelo-r10``, flow and RTL of commit 57bed6e, ``NUM_THREADS=6``
and ``ROUTE_THREADS=8``, from synthesis. It takes up the misses of r09 that
the flow itself can reach: the front-end port skew, the forwarded-clock
output hold, hold after global routing, the lockup-latch clock slew and the
antennas left after detailed routing. It was judged with ``signoff run
signoff/punelo.toml -D build=build/punelo-r10 --only ...``; drc, lvs,
routing, rtl and mutants were not run on it.

Causes and fixes
----------------

Synthesis gave the eight groups of falling-edge pad flops of one front-end
clock a single ``inv_1``. The tree builder took it as one sink, and its
output reached both ports of an edge through two repair buffers, so those
flops saw the clock up to 2.3 ns after the rising-edge ones. ``cts.tcl`` now
gives each port's receive and transmit group an ``inv_4`` beside its flops
before the trees are built.

The transmit codes leave through the DDR mux that the forwarded clock also
takes, so they change with the clock edge at the pins, and a data pad falls
about 0.6 ns faster than the clock pad rises. Output hold at fast was -1.71
ns in r09. Timing the paths through the mux data inputs also tied setup at
slow to hold at fast: with both, no delay met both corners. The data inputs
change only while the other input is shown, which an assertion in
``fe_tx_ddr`` now checks on every bench run (seen to fail on all 12 runs
with ``high_phase_bits`` loaded on the rising edge), so those paths are
false in ``func.sdc``. Every transmit and forwarded-clock pad then got a
``buf_8`` beside it and each transmit mux a chain of delay cells, counted in
one-corner sessions:

.. code-block:: text

    fe0_txd: hold -1.525 ns at fast, setup 3.930 ns at slow, 5 delay cells
    fe1_txd: hold -1.496 ns at fast, setup 3.905 ns at slow, 5 delay cells
    fe2_txd: hold -1.802 ns at fast, setup 4.258 ns at slow, 5 delay cells
    fe3_txd: hold -1.508 ns at fast, setup 3.974 ns at slow, 5 delay cells

The flow counted with 0.32 ns a cell at fast and 0.71 ns at slow, so five
cells were what the slow-corner setup allowed.

Setup repair on global routes had undone hold that the clock-tree stage met
(r09: -0.198 ns at global route, -0.153 ns at sign-off). Hold repair now
follows it, and slew and capacitance are repaired with 20% in reserve.

Each lockup latch was placed at the flop that it feeds but took the clock of
the flop before it, so 32 latches hung up to 700 um of wire off their leaf
net (415 ps of clock slew at typical). ``scan.tcl`` now places a latch beside
its launching flop.

After detailed routing, check_antennas found 35 nets over the ratio. In the
routing session, repair and routing converged where the ECO stage had not:
the in-session router started from its own routes and found 736 violations
in its first round against 24,785 in the ECO's new session.

.. code-block:: text

    step detailed_route done at 3846 s
    [INFO ANT-0002] Found 35 net violations.
    [INFO GRT-0015] Inserted 54 diodes.
    step antenna round 1 done at 5400 s
    [INFO ANT-0002] Found 2 net violations.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r09 (whole run)
     - r10 (``--only``)
   * - func setup at slow
     - -0.963 ns, 42 endpoints
     - -1.365 ns, 113 endpoints
   * - mbist setup at slow
     - -0.963 ns, 48 endpoints
     - -1.406 ns, 125 endpoints
   * - func hold at fast
     - -0.153 ns, 94 endpoints
     - -0.052 ns, 2 endpoints
   * - capture hold at fast
     - -0.153 ns, 101 endpoints
     - -0.061 ns, 67 endpoints
   * - forwarded-clock output hold at fast
     - -1.707 ns
     - -1.593 ns
   * - front-end port skew at slow (limit 0.75 ns)
     - 2.26 ns (fe_n_clk)
     - 0.94 ns (fe_e_clk)
   * - mbist port skew on clk_core (limit 0.5 ns)
     - 1.43 ns
     - 1.07 ns
   * - clock-pin slew at typical (limit 150 ps)
     - 415 ps, 32 lockup latches
     - 296 ps, 18 flops
   * - antenna nets
     - 36
     - 1
   * - slew and capacitance pins over, slow
     - 65 and 64
     - 40 and 55
   * - global route, flow estimate
     - setup -0.773 ns, hold -0.198 ns
     - setup -0.301 ns, hold -0.050 ns
   * - detailed routing
     - 0 violations, 44 min at 12 threads
     - 2 Metal4 shorts, 64 min at 8 threads, then 3 antenna rounds (71 min)
   * - clk_core skew, project check
     - 1.81 ns
     - 1.49 ns
   * - final utilization
     - 64.6%
     - 64.1%

Scan shift through all eight chains (2071 and 2070 flops), the reset X
check, the BIST with a stuck SRAM and the gated share (93.17%) pass on the
r10 netlist. gatesim, with the MAC models armed at the first reset, passes
18 of 24 items: only the three receiver runs of limitation C1 fail, on both
netlists. Standard-cell power at the typical corner with extracted
parasitics came to 21.1 mW idle, 40.9 mW one_port and 103.3 mW full_load,
20.4% and 39.6%, both still over budget.

What failed or was not checked
------------------------------

The output hold did not improve as planned: ``cts.tcl`` looked the new pad
buffers up by the name it had given ``insert_buffer``, which appends a
number, so every delay cell was refused (``STA-0363 pin 'fe0_txd0_drive/A'
not found``, ``RSZ-3015 no loads specified``) and only the pad buffers went
in. The lookup now goes through the pad's input net and stops the stage if
the chain is not as long as counted. On the r10 placement the fixed stage
put in five cells a port; one-corner sessions on that database then read:

.. code-block:: text

    txd fe0 hold -0.2845    (fast)      txd fe0 setup 0.8059    (slow)
    txd fe1 hold -0.2466                txd fe1 setup 0.7979
    txd fe2 hold -0.4903                txd fe2 setup 1.1760
    txd fe3 hold -0.3166                txd fe3 setup 0.8830

A cell adds 0.26 ns at fast and 0.64 ns at slow, so a sixth cell would bring
ports 0, 1 and 3 near zero at fast and leave port 2 short, and a seventh
would break setup at slow. Delay cells alone cannot close this window, since
their delay spreads by 2.5 times between the corners; the next step is a
delay with less spread (wire or a slower pad-side driver), or a look at
the 0.6 ns by which the data pads fall faster than the clock pad rises. No
routed run has used the fixed stage yet.

The setup misses grew from -0.96 to -1.37 ns. The worst paths run from
``ctl_up`` and ``mbist_run_port`` into the receive buffer and FIFO control of
port 0 through about twenty gates, and they were not read further here.

Two Metal4 shorts remain after routing, both between ``net9651`` and VDD at
the top edge of port 1's receive SRAM, where a hold cell sits against the
macro and its net crosses it. Moving each lockup latch beside its
launching flop fixed its clock slew but made its output a long scan wire:
the one antenna net left and the worst capacitance pin are such wires.

drc, lvs, routing, rtl, size, bench, coverage and mutants were not run on r10. The
whole run and runs/signoff.csv stay those of r09.

Clock-tree power at the tree stage
----------------------------------

The clock network carries 15.9 of the 22.1 mW of idle standard-cell power
(r09). The tree builder uses ``buf_16`` at every level and a buffer every
100 um, 5,803 clock buffers in all. Trees built on the r10 placement alone,
with default activity at the slow corner, compare so:

.. list-table::
   :header-rows: 1

   * - buffers, spacing
     - clock buffers
     - clock-network power
     - clk_core setup skew
   * - buf_4 to buf_16, 100 um (flow)
     - 5,803
     - 36.9 mW
     - 2.43 ns
   * - buf_4 to buf_16, 300 um
     - 5,069
     - 32.7 mW
     - 2.46 ns
   * - buf_8 only, 300 um
     - 5,069
     - 27.3 mW
     - 2.47 ns
   * - buf_4 and buf_8, 200 um
     - 5,213
     - 27.2 mW
     - 2.47 ns

A quarter less clock power at equal skew is not enough for the idle budget
on its own, and no routed run has these trees yet.
