Runs
====

One row a run that decided something. Timing is slow_1p08V_125C, func mode,
5% derates and 3% setup uncertainty, ideal clocks. A dash is a stage the run
did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01
     - synthesis, FFE_TAPS 4 to 8
     - -
     - -
     - -
     - -
     - -
     - 83,218 logic cells at 4 taps
     - r01_ffe_taps.rst
   * - r02
     - global placement with scan stitched
     - -9.188
     - -13,089
     - -
     - -
     - -
     - 1,721,670 um2 of cells, core 2,116.8 um, utilization 53.7%
     - r02_placement.rst
   * - r03
     - placement with setup repair (build ``punelo-r04``, commit 74617e0)
     - 0.070
     - 0
     - -
     - -
     - -
     - 87,686 logic cells, core 2,147.0 um, utilization 54.8%
     - r03_placement_repair.rst
   * - r04
     - clock trees, hold repair, global routing (build ``punelo``, commit 1b57de1)
     - +0.051 after clock trees (flow estimate); mbist -1.184
     - 0
     - +0.050 in every mode (flow estimate)
     - 103,447; 998 after the floorplan fix
     - -
     - 1,557 hold cells in func, 895 in shift
     - r04_clock_trees_routing.rst
   * - r05
     - global routing trials, Metal5 opened over the SRAMs (commit 4c39c5f database)
     - -
     - -
     - -
     - 4,694 to 270 in trials; 797 in the routing stage
     - -
     - as r04
     - r05_global_routing.rst
   * - r06
     - frozen RTL to routed, filled GDS and the whole sign-off run (build ``punelo``, commit f3e36fc flow)
     - -7.591 at sign-off (func, slow)
     - -276.3
     - -0.149 at fast (func)
     - 0
     - 0 router violations; 46 antenna nets
     - 72,837 logic cells, core 2,086.6 um, utilization 65.1% final
     - r06_frozen_rtl.rst
   * - r07, r08
     - clock trees, test-mode hold repair and global routing on the r06 placement (builds ``punelo-r07``, ``punelo-r08``, commit 1b8df32 flow)
     - -3.030 at global route; -0.47 with placement parasitics
     - -190.4
     - -0.401 at fast (global route)
     - 0
     - -
     - 357 capture-mode hold cells
     - r08_test_mode_skew.rst
   * - r09
     - new floorplan terminals, subtree drivers, repair at global route; routed, filled GDS with bond pads and the whole sign-off run (build ``punelo``, commit 89599cd flow)
     - -0.963 at sign-off (func, slow); -0.773 at global route
     - -12.27
     - -0.153 at fast (func)
     - 0
     - 0 router violations; 36 antenna nets; ECO routing did not converge; drc 12 of 15 items failing (fill density, pad rules)
     - 72,837 logic cells, core 2,086.6 um, utilization 52.6% at the floorplan
     - r09_routed_signoff.rst
   * - r10
     - own inverters for the fall-edge pad flops, pad buffers, hold repair at global route, lockup latches at their launching flops, antenna rounds after routing (build ``punelo-r10``, commit 57bed6e)
     - -1.365 at sign-off (func, slow); -0.301 at global route
     - -47.19
     - -0.052 at fast (func)
     - 0
     - 2 router violations (Metal4 shorts); 1 antenna net
     - core 2,086.6 um, utilization 64.1% final
     - r10_pad_timing.rst
   * - r11
     - every change of the closure work together, stopped in the repair step of global routing (build ``punelo-r11``, commit 83ba90f)
     - -4.806 at global route before repair (hold cells of capture mode on functional paths); RMII outputs -1.61
     - -371.4
     - transmit pins +0.07 to +0.15 at fast after the trees; 3,049 hold buffers in capture mode
     - 0
     - -
     - 73,705 logic cells, core 2,086.6 um, utilization 53.0% at the floorplan and 56.9% placed
     - r11_integrated.rst
   * - r11 trials
     - studies on the r10 and r09 databases: receiver model (C1), root-gated trees, post-route repair, scan order and area, fill and bond pads, hand-off views
     - -0.694 after one post-route round on r10 (flow view)
     - -
     - -
     - -
     - kit density and pad rules clean on the r09 GDS with the new fill
     - -
     - r11_receiver.rst, r11_root_gates.rst, r11_clocks.rst, r11_post_route.rst, r11_area.rst, r11_drc.rst, r11_handoff.rst, r11_idle_activity.rst
   * - r12
     - test clock feeds and constraints read again in the tree stage; stopped in the tree stage by an edit of ``cts.tcl`` during the run (build ``punelo-r12``)
     - -
     - -
     - -
     - -
     - -
     - 73,615 logic cells
     - r12_clocks.rst
   * - r12b
     - routed, post-route stage, GDS (build ``punelo-r12b``, flow and RTL of commit 616e5de); sign-off ``--only`` on the final database
     - +0.258 (func); capture hold -0.395, mbist setup -0.336, test-mode output setup of the transmit pins -2.174
     - 0 (func)
     - +0.022 at fast (func); transmit pins +0.035 at fast
     - 0 at global route (7.96 m)
     - 0 router violations; 0 antenna nets; sign-off drc 0 markers (863 rules and density)
     - utilization 61.8% final; idle 9.8% and one_port 31.6% of full-load power
     - r12_clocks.rst, r12_routed.rst
   * - r13
     - as r12b with review row D6 (commit 00a14dc), ``NUM_THREADS=6``; routed, post-route stage unfinished in this record
     - -4.029 at global route before repair, -1.019 after; -1.449 after routing, -0.336 after one post-route round (flow view, extracted)
     - -84.69 at global route after repair
     - +0.007 at fast at global route
     - 0 at global route
     - 0 router violations
     - 73,656 logic cells
     - r12_routed.rst
   * - r13 skew trials
     - tree stage and test-mode hold on copies of the r13 placement, leaf balance of each clock (``NUM_THREADS=2``)
     - -0.04 at the tree stage (placement parasitics)
     - -
     - hold buffers 1,049 func, 448 capture
     - -
     - -
     - ``clk_core`` spread 2.330 to 0.690 ns, 324 more clock buffers
     - r13_skew.rst
   * - r13 test-mode trial
     - hold in all four modes on the extracted wires (``flow/test_modes.tcl``) run on r13's first post-route database (``NUM_THREADS=4``)
     - -0.336 (func and mbist, unchanged)
     - -
     - capture and mbist -0.318 at slow and -0.156 at fast before, met after a new extraction; 142 delay cells
     - -
     - 0 router violations, 0 antenna nets after the changed nets were routed again
     - -
     - r13_test_modes.rst
   * - r14
     - routed to GDS with the leaf balance, D6, the post-route ``scan_en`` repair and hold in every mode (build ``punelo-r14``, flow and RTL of commit 624e541); post-route stopped after round 1 for time; sign-off ``--only`` on the final database
     - -3.766 at global route before repair, -1.304 after; -0.920 after routing, -0.847 after one post-route round; sign-off -0.671 (func and mbist, 16 endpoints, port 0's receive hand-off), transmit pins in shift and capture -2.120
     - -29.197 at global route after repair
     - met in every mode at every corner (func +0.054 at fast); transmit pins +0.041 at fast
     - 0 at global route (8.03 m)
     - 0 router violations; 0 antenna nets; sign-off lvs and drc pass (0 markers)
     - 73,656 logic cells; utilization 62.0% final; ``clk_core`` spread 0.927 ns; idle 9.9% and one_port 31.8% of full-load power
     - r14_routed.rst
   * - r14 tree trials
     - tree stage and test-mode hold on copies of the r14 placement: split of crowded tree buffers, rise-edge receive flops buffered up to the mean, shared leaf-balance chains (``NUM_THREADS=3``)
     - -0.076 at the tree stage (placement parasitics)
     - -
     - hold buffers 984 func, 420 capture
     - -
     - -
     - fanout violators 20 to 0; front-end port skew at slow 0.805 / 0.802 to 0.368 / 0.350 ns
     - r14_clock_tree.rst
   * - r15
     - routed to GDS with D7, D8 and the tree-stage changes of the r14 trials (build ``punelo-r15``, clean clone of commit bf593f2, Makefile thread counts); sign-off ``--only`` on the final database
     - -2.685 at global route before repair, -0.344 after; -0.415 after routing, -0.128 after round 1, 0 after round 2 (flow view); sign-off +0.386 (func), +0.234 (mbist), test-mode outputs met
     - -2.415 at global route after repair
     - met in every mode at every corner (+0.051 at fast); transmit pins +0.033 at fast
     - 0 at global route (8.02 m)
     - 0 router violations; 0 antenna nets; sign-off slack and clocks pass, 3 slew pins
     - 73,585 logic cells; utilization 62.1% final; ``clk_core`` spread 0.899 ns
     - r15_routed.rst
   * - r15b
     - r15's stages to post-route, then the test-mode stage with the slew fix (build ``punelo-r15b``, clean clone of commit 17040dd); sign-off ``--only`` on the final database
     - sign-off +0.395 (func), +0.234 (mbist)
     - -
     - met in every mode at every corner (+0.051 at fast); transmit pins +0.033 at fast
     - -
     - 0 router violations; 0 antenna nets; sign-off electrical passes; sign-off drc passes (3 of 3)
     - one ``o21ai_1`` net buffered, one ``nor2b`` sized up
     - r15_routed.rst
   * - r16
     - run of record: ``make signoff`` from a clean clone of commit 5e73c1f and an empty build (``punelo-r16``); every database equals r15b's
     - -0.344 at global route after repair; sign-off slack passes (75 of 75 items)
     - -2.415 at global route after repair
     - met in every mode at every corner (sign-off slack)
     - 0 at global route
     - 0 router violations; 0 antenna nets; sign-off routing, electrical and clocks pass
     - 73,585 logic cells; utilization 62.1% final; ``clk_core`` spread 0.899 ns
     - r16_record.rst
   * - r17
     - run of record: ``make gds`` and ``make signoff --record`` from a clean clone (commits e8df364 and 8a9e818) and an empty build (``punelo-r17``) on a new machine; stage figures and picture equal r16's; whole sign-off run SIGNOFF OPEN (bench, coverage, mutants, gatesim on their C1 rows)
     - -0.344 at global route after repair; sign-off +0.395 (func), +0.234 (mbist)
     - -2.415 at global route after repair
     - met in every mode at every corner (+0.033 at fast, a transmit pin)
     - 0 at global route
     - 0 router violations; 0 antenna nets; sign-off drc passes (3 of 3), and with the kit's extra rules (3 of 3)
     - 73,585 logic cells; utilization 62.1% final; ``clk_core`` spread 0.899 ns
     - r17_record.rst
   * - r18
     - clock spread stage planned on bare-pin arrivals (three balance buffers out), hold stage, final database and GDS on r17's stages; ``make signoff --record`` from a clean clone of commit 9c5b583; SIGNOFF OPEN (C1 rows); showed that the clock check had read no parasitics
     - sign-off +0.395 (func), +0.234 (mbist)
     - -2.415 at global route after repair (r17's stages)
     - met in every mode at every corner (+0.033 at fast, a transmit pin)
     - 0 at global route (r17's stages)
     - 0 router violations; 0 antenna nets; sign-off drc passes (3 of 3)
     - 73,585 logic cells; utilization 62.1% final; ``clk_core`` spread 1.021 ns on extracted wires (0.783 ns on bare pins)
     - r18_record.rst
   * - r19
     - run of record: clock spread stage on extracted wires (six balance buffers out, 118 ``buf_8`` stages ahead of 513 early pins), hold stage, final database and GDS on r17's stages; ``make signoff --record`` from a clean clone of commit 31a24b7; SIGNOFF OPEN (bench, coverage, mutants, gatesim on their C1 rows)
     - sign-off +0.300 (func), +0.235 (mbist)
     - -2.415 at global route after repair (r17's stages)
     - met in every mode at every corner (+0.033 at fast, a transmit pin)
     - 0 at global route (r17's stages)
     - 0 router violations; 0 antenna nets; sign-off drc passes (3 of 3), and with the kit's extra rules (3 of 3)
     - 73,585 logic cells; utilization 62.1% final; ``clk_core`` spread 0.809 ns (pass)
     - r19_record.rst
   * - r20
     - area at three causes (fanout trees from ``buf_2``, ``buf_4`` clock leaves within 200 um, lockup latches only between clock domains), whole flow from an empty build in a clean clone (commits 38f0e30 and 59f98eb); sign-off stopped after electrical failed on one driver (613 fF against 600)
     - -0.710 at global route after repair; routed -0.496, 0 after the first post-route round
     - -5.069 at global route after repair
     - met after the hold stage of the four modes
     - 0 at global route
     - 0 router violations; 0 antenna nets
     - 73,585 logic cells; utilization 58.9% at the hold stage, 59.9% final; ``clk_core`` spread 0.948 -> 0.798 ns
     - r20_record.rst
   * - r20b
     - run of record: r20's stages, last stage (hold in four modes, slew and capacitance sizing), final database and GDS at commit 577adb5; ``make signoff --record`` from a clean clone; SIGNOFF OPEN (bench, coverage, mutants, gatesim on their C1 rows)
     - sign-off +0.223 (func), +0.223 (mbist)
     - -5.069 at global route after repair (r20's stages)
     - met in every mode at every corner (+0.014 at fast, a scan data pin; +0.031 at a transmit pin)
     - 0 at global route (r20's stages)
     - 0 router violations; 0 antenna nets; sign-off drc passes (3 of 3), and with the kit's extra rules (3 of 3)
     - 73,585 logic cells; utilization 59.9% final; ``clk_core`` spread 0.798 ns (pass)
     - r20_record.rst
   * - r21
     - pads at their own clock edges, cut-frame drop, quiet-error adaptation, handshake bounds; whole flow from an empty build in a clean clone, three starts (floorplan one step too large, then stopped in placement for the RMII gate fault, then after the first post-route round for review findings G1 and G4)
     - -1.315 at global route after repair; routed -0.262, 0 after the first post-route round
     - -17.741 at global route
     - +0.001 at global route
     - 0 at global route
     - -
     - 74,134 logic cells; floorplan core 2,086.56 um at 0.531 after the rounding change (2,116.80 um at 0.515 before it)
     - r22_record.rst
   * - r22
     - as r21 with the review's port 0 and link-down synchronizer fixes; whole flow from an empty build in a clean clone of commit 720b4dc (GDS after 1 h 52 min); sign-off stopped after drc: slack fails (73 of 75) and crossings (35 of 38, entries naming the hold flops)
     - -0.251 after the post-route rounds (round 1 kept; round 2 -0.364), 10 endpoints (port 3 equalizer products behind 14 rebuffer ``buf_1`` in series, two ``cfg`` response bits)
     - -0.8 (round 2, before repair)
     - met after the test-mode stage
     - 0 at global route
     - 0 router violations; 0 antenna nets; sign-off drc passes (3 of 3)
     - 73,951 logic cells; ``clk_core`` spread 0.777 ns after the clock spread stage
     - r22_record.rst
   * - r22b
     - run of record: r22's stages through the clock spread stage, then the setup ECO stage (89 rebuffer cells on failing paths out, repair, 42 nets routed again), test modes, final database and GDS at commit ffdb38c; ``make signoff --record`` from a clean clone; SIGNOFF OPEN (bench, coverage, mutants, gatesim on their rows); ``make signoff`` exits non-zero, as for every verdict but PASS
     - sign-off +0.164 (func and mbist), +11.956 (shift and capture)
     - 0 (every mode, slow)
     - met in every mode at every corner (+0.031 at fast, a transmit pin; +0.073 on the registers)
     - 0 at global route (r22's stages)
     - 0 router violations; 0 antenna nets; sign-off drc passes (3 of 3), and with the kit's extra rules (3 of 3)
     - 73,951 logic cells; utilization 59.7% final; ``clk_core`` spread 0.778 ns (pass)
     - r22_record.rst
   * - r23
     - model study only (``dsp_performance.py reach``): least-squares bound on every linear receiver after the cubic and on the samples, raised-cosine pulse and channel, 6 and 8 taps; no RTL, bench or layout run
     - -
     - -
     - -
     - -
     - -
     - -
     - r23_receiver_reach.rst
   * - r24
     - run of record: the rounded receive symbol time (commit 0fc2b8b) from an empty build in a clean clone (GDS after 2 h 25 min); then at commit bfbefc4 the ECO stage on the routed database (one antenna net, one pair of overlapping cells after a sizing, fillers placed once), final database and GDS; ``make signoff --record`` SIGNOFF OPEN (bench, coverage, mutants, gatesim on their rows) on the third start, the first two ended at their placement check
     - -0.753 at global route (r22 -1.307); sign-off +0.230 (func), +0.409 (mbist), +11.855 (shift and capture)
     - -4.511 at global route; 0 at sign-off (every mode, slow)
     - met in every mode at every corner (+0.032 at fast, a transmit pin; +0.059 on the registers)
     - 0 at global route
     - 0 router violations; 0 antenna nets; sign-off drc passes (3 of 3), and with the kit's extra rules (3 of 3)
     - 74,256 logic cells; utilization 59.8% final; ``clk_core`` spread 0.794 ns (pass)
     - r24_record.rst
   * - r25
     - model study only (``dsp_performance.py adaptation``, ``acquisition --lead``, ``detector``): the equalizer with 1 to 3 symbols of look-ahead, timing held on the far end's symbols, from its start taps, trained on the sent symbols and tracking 100 and 200 ppm; the closed loop with look-ahead at 16 phases; a detector on the interpolated samples alone; no RTL, bench or layout run
     - -
     - -
     - -
     - -
     - -
     - -
     - r25_receiver_adaptation.rst
   * - r26
     - GDS from a clean clone of commit 3c58db8 (core ring nets 5 um apart, exit metal ending with the pad pin); no sign-off run
     - -0.753 at global route, as r24
     - -4.511 at global route
     - -
     - 0 at global route
     - 0 router violations, 0 antenna nets; TM2.bR 0 markers on the final GDS (own deck; r24's flow 72)
     - as r24
     - r26_record.rst
   * - r27
     - GDS from an empty build in a clean clone of commit fd28e7b (``rx_rmii`` leaves its reset in the gap, TM2.bR space of r26); 885 balance stages in the clock-spread stage; sign-off run ended unfinished, electrical (2 slew pins) and parasitics (one net in two pieces) fail, slack passes
     - -0.731 at global route
     - -4.992 at global route
     - -0.056 at fast at global route; repaired in every mode in the test-mode stage (flow estimate)
     - 0 at global route
     - 0 router violations, 0 antenna nets; TM2.bR 0 markers on the final GDS (own deck)
     - 74,156 logic cells; ``clk_core`` spread 0.798 ns (flow estimate)
     - r27_record.rst
   * - r27b
     - r27's test-mode database through the route ECO stage of commit 7e0c241 (drivers over 90% of the slew limit sized up on the final wires: 3 nor3 to nor3_2, 2 buf_4 added); net ``_073193_`` stays split in the extraction, routed shapes whole (own check); SIGNOFF FAIL on drc (1 M2.b marker), electrical passes, parasitics open (tool row)
     - as r27
     - as r27
     - +0.042 at fast (sign-off)
     - as r27
     - 0 router violations, 0 antenna nets; sign-off drc 1 M2.b marker; TM2.bR 0 markers (own deck)
     - r27 plus 2 buf_4; final utilization 0.604
     - r27b_record.rst
   * - r28
     - r27b rebuilt from an empty build in a clean clone of commit df671ab (every stage report as r27 and r27b; the M2.b marker traced to a notch of ``_074431_`` in the detailed routing database), then the notch stage of commit 0409d3c, the final database and the GDS; whole sign-off run SIGNOFF OPEN (drc 4 of 4, parasitics open on its tool row); extra DRC rules pass (4 of 4); run of record, release 1.4
     - -0.731 at global route, as r27; +0.271 at sign-off
     - -4.992 at global route
     - +0.029 at fast (sign-off, transmit pin)
     - 0 at global route
     - 0 router violations, 0 antenna nets; 1 notch inside one net found and patched, 0 left (``flow/notch.py``); sign-off drc 0 markers
     - as r27b; sign-off utilization 59.1% of the core
     - r28_record.rst
