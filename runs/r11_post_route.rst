Run r11: wire estimates at global route and repair after detailed routing
=========================================================================

Build ``build-route``, started from copies of run r10's ``4_hold.odb`` and
``5_route.odb`` (flow and RTL of commit 57bed6e up to detailed routing),
with the global-route and post-route stages of commit 50688ad. Timing here is
the flow's own, with the kit's Liberty files from ``$PDK_ROOT``. Sign-off
reads the same r10 database 0.16 ns better at slow (func -1.365 ns against
-1.521 ns here), since its standard-cell Liberty is another copy of the
file. No sign-off run was made on the results of this run.

Global-route estimate against extraction
----------------------------------------

We read the r10 routed database twice at slow in func mode, once with
``estimate_parasitics -global_routing`` from its stored guides and once with
sign-off's slow SPEF of the same database (``C_UNIT`` 1.12). The worst 20
setup endpoints were taken from the SPEF session, and the same start and
end points were timed with each estimate. Wire capacitance was compared net
by net over all 93,675 nets.

.. list-table::
   :header-rows: 1

   * - estimate
     - worst 20, data delay short by (mean, worst)
     - largest slack difference
     - wire cap, nets under 20 fF
     - 20 to 100 fF
     - 100 to 200 fF
     - over 200 fF
     - all wire cap
     - wire and pin cap
   * - ``rc.tcl`` as used in r10 (vias 2 ohm)
     - 14.3%, 26.8%
     - 2.21 ns
     - 1.32
     - 0.97
     - 0.83
     - 0.70
     - 1.04
     - 1.02
   * - layer capacitance x1.2, vias 20 ohm
     - 5.1%, 18.0%
     - 1.48 ns
     - 1.58
     - 1.17
     - 1.00
     - 0.84
     - 1.25
     - 1.12
   * - layer capacitance x1.3, vias 20 ohm (kept)
     - 3.2%, 13.8%
     - 1.13 ns
     - 1.72
     - 1.27
     - 1.08
     - 0.91
     - 1.35
     - 1.17

The ratios are estimate over extraction. Overall capacitance agreed within
4% already, but the estimate spreads it the wrong way: short nets are
overstated and long nets, which detour in detailed routing, are understated
by up to 30%. Long nets set the worst paths, so the slow corner now takes
1.3 times the layer capacitance on global routes, and every via the kit's
20 ohm a cut (``rc.tcl`` had 2 ohm). With that, 16 of the worst 20 paths
read within 1.5% of extraction on data delay and all within 13.8%. The
remaining slack difference (0.27 ns on the ``ctl_up`` paths, up to 1.13 ns
on ``frame_open``) is mostly in the clock paths of the gated receive buffer.
The fast corner keeps 0.88 of the placement values, because hold paths run
through short nets, which the estimate overstates.

``route.tcl`` now repairs with these estimates and keeps what they leave:

- slew and capacitance with 10% in reserve (nets over 200 fF read 9% short),
- setup with 0.3 ns in reserve,
- hold with 0.08 ns, as before.

The placement values in ``rc.tcl`` are unchanged, so the earlier stages see
no change.

Global route on r10's ``4_hold.odb`` with these settings (one thread, 2,972
s, of which setup repair 1,870 s):

.. code-block:: text

    [INFO RSZ-0034] Found 50 slew violations.
    [INFO RSZ-0036] Found 142 capacitance violations.
    [INFO RSZ-0038] Inserted 171 buffers in 170 nets.
    [INFO RSZ-0094] Found 1753 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 1108 buffers.
    func slow setup wns   -1.427 ns  tns   -155.120 ns
    func fast hold   wns    0.017 ns  tns      0.000 ns

r10 read -0.301 ns at this point and -1.365 ns at sign-off. The estimate
now shows the miss before detailed routing, where r10 hid it. This global
route was not taken through detailed routing.

Repair after detailed routing
-----------------------------

The ECO stage of r09 worked in a new session, and its router reported
24,785 violations after the first round and no fewer after the third. In a
new session the router marks every net that still has wires as routed and
leaves those nets alone in its first three rounds (incremental rip-up), so
a violation against an old wire can only be mended by moving the new one.
The r09 log ends at the start of the fourth round, the first that may rip
old wires up. Its edits were also larger: 245 delay cells and 43 diodes in
filler sites, and the largest group of its first-round violations (10,642
of 24,785) were Metal1 shorts, where the log names old nets against the new
cells' obstructions.

``flow/post_route.tcl`` is now the last routing stage (``make route`` ends
at ``5_2_post_route.odb``, which ``make final`` reads). ``ECO=1`` and
``eco.tcl`` are gone. A round:

- writes the routed database and extracts it in a session of its own with
  the kit's rules, then keeps sign-off's corner copies (``C_UNIT`` 1.12 at
  slow, 0.88 at fast) and reads each into its corner,
- repairs slew and capacitance, then setup against the slow corner and hold
  against the fast corner, without pin swaps, cloning or buffer removal,
- locks every unchanged cell while the new and resized cells are legalized,
- removes the wires of every net whose pins or cells changed, routes those
  nets globally (incremental, congestion allowed) and then in detail.

Rounds stop after two, or when a round gains less than 20 ps of setup and
clears no endpoint. A round that loses setup is dropped: the stage keeps the
database before it.

Both corners are loaded in one session. The forwarded-clock outputs, whose
generated clocks would mix the corners, are false paths in this session as
in the other stages.

.. list-table::
   :header-rows: 1

   * - trial
     - state
     - setup at slow
     - hold at fast
     - slew, cap pins
     - DRC
     - antenna nets
   * - r10 input
     - extracted
     - -1.521 ns, 164 endpoints
     - -0.091 ns, 4 endpoints
     - 67, 84
     - -
     - 1
   * - 1, no estimate for new nets
     - repaired, before routing
     - -1.224 ns, 15 endpoints
     - met
     - 49, 74
     - -
     - -
   * - 1
     - routed and extracted
     - -2.023 ns, 639 endpoints
     - met
     - 50, 46
     - 0
     - 42
   * - 2, placement estimate for new nets
     - repaired, before routing
     - -0.396 ns, 11 endpoints
     - met
     - 37, 33
     - -
     - -
   * - 2
     - routed and extracted
     - -0.694 ns, 29 endpoints
     - -0.025 ns, 1 endpoint
     - 37, 35
     - 0
     - 22
   * - 2, round 2
     - repaired, before routing
     - -0.509 ns, 11 endpoints
     - met
     - 37, 33
     - -
     - -

In the first trial 180 cells were new or resized and 392 nets were routed
again. The router converged in four rounds at four threads (25 min of pin
access, then 4,387, 529, 448 and 0 violations in 31 min), so the new
session itself routes cleanly. Timing got worse: ``repair_design`` had no
values for the nets it created (EST-0027, wire load models) and put a
``buf_1`` on ``mbist_run_port`` of port 0 that came out driving 338 fF:

.. code-block:: text

     8    0.338    2.136    1.606    5.555 ^ fanout14085/X (sg13g2_buf_1)
     ...
                                    -2.023   slack (VIOLATED)

619 of the 639 endpoints start at that flop. The rerouted nets also made 41
new antenna violations. A round now gives new nets placement estimates
before the repair (the extracted values stay on every other net), and drops
a round that loses setup.

In the second trial (five threads) 246 cells were new or resized, moving at
most 109 um, and 494 nets were routed again. Pin access took 20 min and the
router's first round ended with no violation, 44 min for the round in all.
From the stage's report:

.. code-block:: text

    round 1 extracted  setup slow -1.521 ns  164 endpoints  hold fast -0.091 ns  4 endpoints  slew 67  cap 84
    round 1 repaired   setup slow -0.396 ns   11 endpoints  hold fast  0.000 ns  0 endpoints  slew 37  cap 33
    round 1: 246 cells new or resized, 494 nets routed again
    round 1 routed: 0 violations, 22 antenna nets, 2632 s
    round 2 extracted  setup slow -0.694 ns   29 endpoints  hold fast -0.025 ns  1 endpoints  slew 37  cap 35

One round took setup from -1.521 ns to -0.694 ns and hold from -0.091 ns to
-0.025 ns, with a clean route. The rerouted nets brought 21 new antenna
violations, which the stage does not repair yet. The second round's routing
was stopped unfinished at the end of this run, so the stage wrote no
``5_2_post_route.odb``. The round-1 database is ``5_2_round1.odb`` in the
build folder.

Worst 20 setup paths
--------------------

From the r10 SPEF at slow (func mode):

.. list-table::
   :header-rows: 1

   * - paths
     - slack
     - what they need
   * - 16: ``ctl_up`` of port 0 to ``u_rx_buffer.queue_lane[*]``
     - -1.52 to -1.47 ns
     - ``ctl_up`` passes three hold delay cells in series (``hold13314``,
       ``hold13625``, ``hold13610``, 2.65 ns at slow) and a ``nand3_1``
       driving 198 fF (2.32 ns). Sizing and buffering of the ``nand3_1``
       and hold cells on the short branch only, rather than on the shared
       segment. The path stays inside port 0 and needs no register stage.
   * - 3: ``u_rx_buffer.queue_count[2]`` of port 0 to the enables of three
       clock gates (``_257210_``, ``_257209_``, ``_257191_``)
     - -1.35 to -0.88 ns
     - A ``nor3_2`` driving 212 fF, a ``nand2_2`` driving 154 fF and a
       ``nand4_1`` driving 141 fF, each 1.5 to 2.1 ns. The receive buffer's
       logic is spread around its SRAM. Sizing and buffering after
       detailed routing, or a tighter placement of ``u_rx_buffer``.
   * - 1: ``queue_count[2]`` to ``frame_open`` of port 0
     - -0.99 ns
     - The same decode, then a ``nand2_1`` driving 177 fF (1.31 ns).

None of them crosses the die to an SRAM's control, so no RTL was changed.
r09's worst path (``mbist_run_port`` to ``rx_fifo_full``) reappears at
global route in this run (-1.224 ns after repair), and its fan-out from
``mbist_run_port`` is the one that the first post-route trial made worse.

mbist mode
----------

The march (March C-, 5,120 cycles a pass) exercises the ``mbist``
controller, the SRAMs' BIST ports, the checkers with their fail flags and
the status synchronizers toward ``tck``. Every other flop keeps running on
``clk_core`` through the test clock muxes, including the front-end and RMII
domains, which run at 25 ns and 20 ns in func mode. The tester strobes only
``tdo``.

The BIST bench (``tests/gate/bist_tb.sv``) holds the front-end receive pins
and the RMII transmit pins at 0, and the march needs no traffic, so
``mbist.sdc`` now says so by case analysis. On r10 with sign-off's SPEF and
the flow's Liberty, mbist setup went from 177 to 168 violating endpoints;
the worst stays -1.607 ns. The nine removed endpoints are the fall flops of
``fe_rx_ddr``, which captured tester inputs half a ``clk_core`` period
after launch.

Of sign-off's 125 mbist endpoints on r10, 62 start at ``ctl_up`` and most
of the rest are func paths too. ``fe_count`` of port 2 (-1.406 ns, a 16-bit
counter in the transmit DAC FIFO) and ``u_cfg.check_crc`` are paths of
domains that func mode clocks slower. The march does not observe them, but
no exception was added for them, because a false path inside ``clk_core``
needs a proof that no result of the march depends on them, and that proof
was not made.

What failed or was not checked
------------------------------

- No sign-off run on any result of this run, and no whole flow from
  synthesis. The new global-route settings were not taken through detailed
  routing: the post-route trials started from r10's own ``5_route.odb``.
- The second post-route trial was stopped during the detailed routing of
  its second round. The choice of the database to keep was never exercised.
- Antenna repair is not part of the post-route stage. Its one round added
  21 antenna nets (22 in all).
- The post-route stage was run only through ``openroad`` on copies of the
  r10 databases, not through ``make route``. The Makefile rules and hashes
  were not exercised.
- Only func mode is repaired after routing. Capture hold (-0.061 ns on r10)
  is not looked at there.
- Two corners share one session in the post-route stage, which the closing
  notes warn about for divided clocks. This design has none in func mode
  apart from the forwarded clocks, which are false paths there.
- A round judges only setup to decide whether it gained. Hold and the
  electrical counts are reported but do not decide.
- The flow's Liberty copy and sign-off's differ; the flow reads about
  0.16 ns worse at slow.
