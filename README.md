# Punelo-PHY

Punelo-PHY is a four-port 100 Mb/s Ethernet PHY for plastic optical fiber in
factory networks, in IHP SG13G2. Each port sits between one channel of a quad
optical front-end die (8-bit samples at 40 MS/s in, 6-bit DAC codes out) and
one RMII port of a switch. The line carries eight levels at 40 MBd with
modulo-8 precoding toward a 1 + D receiver target, a scrambler, and a
shortened BCH (378,360) code in superframes of 50 codewords. The chip is one
flat level, `punelo`: 76 pads around a core with eight 512x32 SRAMs, to be
signed off at 120 MHz at slow_1p08V_125C in the modes func, shift, capture
and mbist.

<img src="runs/r28_final.png" width="480" alt="Routed chip, run r28 (run of record)">

The design is **not signed off**. The run of record is r28
(`runs/r28_record.rst`): a clean clone of commit df671ab built the chip from
an empty build folder, and the same clone, brought to commit 0409d3c (flow
only), ran `make signoff SIGNOFF_FLAGS=--record`, which ran the notch stage,
the final database and the GDS and then the whole sign-off run. The RTL of
r28 is that of commit fd28e7b, in which `rx_rmii` leaves its reset in the
gap, its bench checks that gap (from commit 6fa4622), and its flow keeps the
TopMetal2 space of commit 3c58db8 and patches notches inside one net. The
whole sign-off run ends in **SIGNOFF OPEN**: setup and hold in every mode at
every corner, crossings, electrical, drc, lvs, power and IR pass; bench,
coverage, mutants and gatesim fail only on their rows in `signoff/pending`,
through receiver limitation C1 and the timing loop's lock point, and
parasitics only on its row: the extraction leaves one input of net
`_073193_` without a resistor to the rest of the net, although the routed
shapes join it (own check `split_nets`). The run's drc applies the kit's
main rules and density and leaves its extra rules out, as a release does
above 10,000 cells (`signoff/drc_release.toml`); `make drc-extra` runs them
on the same GDS, and they pass on r28's (4 of 4 items, 863 rules and the
project's TM2.bR deck, 90 minutes). The lock compare passes in the
project's checkout (`signoff lock`).

Release 1.4 is r28's GDS and hand-off views (commit 0409d3c, whose flow
laid out the RTL of commit fd28e7b). It is the first release with the
TopMetal2 space of commit 3c58db8 and with `rx_rmii` leaving its reset in
the gap (commit fd28e7b; the bench checks the gap from commit 6fa4622), and
its flow patches notches inside one net (commit 0409d3c). Release 1.3 was
r24's GDS and hand-off views (commit bfbefc4), release 1.2 r22b's (commit
ffdb38c), which carries neither the rounded receive symbol time nor the
routed-database ECO stage, and release 1.1 r20b's (commit 42cfdcd). Every
one of these three breaks the kit's TM2.bR and lets a frame toward the MAC
follow an RMII reset with a short gap (known issues below). The repository
carries no release tags. The flow's routed-database stages (route ECO and
notch patches) run in every build from `make route`, and no ECO script or
patch outside the flow is kept.

| target | limit | measured | run and commit |
|---|---|---|---|
| timing loop, interpolator sample to next phase | at most 10 cycles | 9 cycles | bench `test=full_load` on the RTL, commit of this README |
| cycles per symbol, slowest of eight paths | at most 3.0 | 2.9994 | bench `test=throughput` on the RTL, commit of this README |
| bench runs passing on the RTL | all | 8 of 12 (`sync_offsets`, `line_errors` and `resets` fail through receiver limitation C1, `timestamps` through C1 and the timing loop's lock point at far-end phases of 0.12 to 0.95 sample) | `signoff run signoff/punelo.toml --only bench`, commit of this README |
| line and branch coverage | at least 90% | 97.66% of lines, 96.47% of branches over the 8 passing runs | `signoff run signoff/coverage_passing.toml --only coverage`, commit 87d8e56 (RTL and bench of r24) |
| mutants caught | 85% of 30, 70% of 20 in control | check stops before drawing: the four failing runs fail with no mutant on; over the eight passing runs 24 of 30 (80%) and 16 of 20 (80%) | `signoff run signoff/coverage_passing.toml --only mutants`, commit 87d8e56; survivors in `signoff/pending` |
| cells | about 32,000 planned | 74,156 logic cells (r24: 74,256; r22: 73,951) | synthesis of r28 (RTL of commit fd28e7b) and of r24 (commit 0fc2b8b) |
| die outline | at most 7,580,000 um2 | 7,572,623 um2 (core 2,086.56 um, die 2,751.84 um, 53.2% utilization at the floorplan, core side rounded to the nearest 30.24 um step) | floorplan of r28, as r24 |
| clock-gated flops | at least 90% | 96.65% of 16,847 flops | `tests/power/gated_share.sh` on the final netlist of r28 |
| idle and one-port power over full load | at most 15% and 38% | 10.5% and 32.0% (idle 8.97 mW, one_port 27.41 mW, full_load 85.66 mW); r24: 10.2% and 31.9%; r10: 20.4% and 39.6% | `tests/power/power_ratio.sh` on r28, routed and extracted, typical corner |
| idle activity | only the always-on set toggles | 758 flops of the 1,752 of the set toggle, none outside it | `tests/power/idle_activity.sh` on the final netlist of r28 |
| setup, every mode, slow corner | no negative slack | r28: func +0.271 ns, mbist +0.271 ns, shift and capture +11.903 ns (r24: +0.230, +0.409, +11.855) | whole sign-off run of r28 |
| hold, every mode, fast corner | no negative slack | r28: func +0.029 ns (transmit pin `fe1_txd[0]`), every mode +0.042 ns on the registers at fast (r24: +0.032 and +0.059 ns); met at every corner | whole sign-off run of r28 |
| transmit pad window (output setup and hold) | no negative slack | r28: hold +0.029 ns at fast, setup +0.673 ns at slow on all 12 pins (r24: +0.032 and +0.678; r10: hold -1.59 ns) | whole sign-off run of r28 (`doc/port_timing.inc`) |
| handshake-qualified crossings into `clk_core` | within their bounds | r28 at slow: transmit stamp +13.991 ns of 15.833, sample FIFO words +19.373 ns and resync index +22.425 ns of 24.167 (r24: +14.423, +19.008, +22.631) | `scripts/crossing_slack.tcl` on r28's final database with its sign-off SPEF |
| port skew at the pad registers | 0.75 ns front end, 0.6 ns RMII | r28: fe_e 0.141 ns, fe_n 0.414 ns, rmii 0.352 ns at slow (r24: 0.226, 0.389, 0.363) | whole sign-off run of r28 |
| clock-pin slew | 150 ps at typical | r28: 91 ps (r24: 119 ps) | whole sign-off run of r28 |
| `clk_core` register spread | a tenth of the period (0.833 ns) | r28: 0.798 ns at slow on extracted wires (r24: 0.794 ns) | `scripts/check_clocks.tcl` on r28 |
| antennas | clean | r28: 0 nets | whole sign-off run of r28 |
| slew, capacitance and fanout | within Liberty's limits | r28: 0, 0 and 0 pins (electrical 37 of 37) | whole sign-off run of r28 |
| detailed routing violations | none | r28: 0; sign-off routing 6 of 6 | whole sign-off run of r28 |
| static IR drop | at most 2% at 1.25 times full load | VDD 0.379%, VSS 0.302% at full-load power (137.0 mW), 0.47% and 0.38% at 1.25 times | whole sign-off run of r28 (`doc/ir_drop.inc`) |
| LVS | clean | r28: pass (23 of 23 items); every earlier run of record: pass | whole sign-off run of r28 |
| DRC | clean | r28: pass (4 of 4 items, 0 markers: the kit's main rules and density, the project's TM2.bR deck, GDS held to the database); with the kit's extra rules: pass (4 of 4, 863 rules); r24: pass, but 72 TM2.bR markers that its run did not check (known issue) | whole sign-off run of r28; `make drc-extra` on r28's GDS; `signoff/rules/topmetal2_wide_space.drc` |
| gate-level bench runs | all | r28: 16 of 24 (the four failing runs of the RTL fail on both netlists), as r24 | whole sign-off run of r28 |
| gate-level scan, reset and BIST | pass | r28: scan shift through 8 chains of 2,096 or 2,097 flops, reset X check with no unknown control output, BIST clean and with SRAM 5 stuck pass | `tests/gate/*.sh` on the final netlist of r28 |

Open items, each with its best figure and cause:

- **Receiver limitation C1.** The receiver loses lock where the interpolator
  phase lies between about 0.25 and 0.7 of a sample, so any far-end clock
  offset breaks the link. What clears it, and why nothing within the
  receiver's present structure does, is stated in `doc/plan.rst` (Known
  limitation); the studies are in `runs/r11_receiver.rst`,
  `runs/r23_receiver_reach.rst` and `runs/r25_receiver_adaptation.rst`. Four
  bench runs, coverage of the full configuration, mutants and the gate-level
  bench runs stay open for this reason.
- **Timing loop lock point.** On the fiber at 0 ppm the loop settles where
  the phase and the equalizer taps share the work of forming 1 + D, which
  moves with the far end's phase; near `mu` = 0.5 it has a second stable
  point. On a raised-cosine pulse with the far end 0.85 sample after the
  samples, port 2 settles at `mu` 36 to 40 of 64 instead of about 54, and its
  receive timestamps are 6 to 7 ns early against 0.4 ns (first part of bench
  `test=timestamps`; `doc/plan/receive_dsp.rst`, Lock point). A detector on
  the interpolated samples alone, which the taps cannot move, still moves by
  1.8/64 sample over the phases that lock
  (`runs/r25_receiver_adaptation.rst`). On the clean line of `plan.rst`
  (no noise, the far end on the port's own clock) the receive symbol time
  lies within 1/64 sample (0.39 ns) of the sample with 4, 6 and 8 taps
  (`tests/unit/dsp`); that check takes the sample from the symbol index that
  the RTL gives, so it holds the phase only, and the top-level bench has no
  timestamp run on that line.
- **Final utilization** 60.4% on r28 (r24: 59.8%) against 53% +- 5%
  (`check_floorplan.tcl`); the floorplan itself is at 53.2%. What is left is
  mostly the trees that the Liberty fanout limit of 8 calls for (`scan_en`,
  resets, selects) and hold cells (`runs/r20_record.rst`).
- **Bench runtime** 115 s for the twelve runs (CI on commit a1b595f, on an
  idle machine) against an aim of 40 s; the four failing runs, which run on
  to their watchdog after the first error, take 65 s of it, and the checks
  that catch the surviving mutants added about 5 s to full_load, one_port
  and idle. The second part of config_load (the gap after an RMII reset)
  simulates 386 us and took about 5 s alone; the bench's total was not
  measured again.
- **Wake-up precoder after a reset.** A port or front-end reset restarts the
  wake-up burst's precoder at zero, while the far end's decoder keeps the
  level of the last burst, so the first symbol of the first burst after the
  reset can be misread by up to 3 bits. This follows from the plan and the
  far-end model and was seen only on a burst cut short in bench run `idle`.
  A whole burst after a reset was not tested, so whether the far end then
  misses that burst is not known.
- **Soft resets with a stopped clock.** A soft reset reaches a front-end or
  RMII domain only at that domain's clock edges, so a domain whose clock is
  stopped through a whole pulse is not reset (review table, G2); the plan
  states it, and the bench does not test it.

Known issues:

- **`punelo:drc:rule/TM2.bR`**, 72 markers on r24's GDS (releases 1.1 to
  1.3): the kit asks 5 um of space beside a TopMetal2 line
  wider than 5 um over a run of more than 50 um. The two 10 um lines of the
  core ring were 4 um apart (2 markers, south and north), and each bond
  pad's exit metal ended 4.5 um from its pad cell's TopMetal2 bus (70
  markers). Commit 3c58db8 sets 5 um and 5.5 um, and the project's deck
  reports no marker on the GDS of r26, r27, r27b and r28 (on r28 within
  its sign-off drc), so release 1.4 is clear of it.
- **Gap toward the MAC after an RMII reset**, in the RTL of r24 (releases
  1.1 to 1.3): a reset of the RMII domain
  (SOFT_RESET = 0x04) that cuts a frame toward the MAC lets a frame that
  `rx_buffer` already holds start as the reset ends, 31
  `rmii_clk` cycles (62 bit times) after `crs_dv` fell, against the 8-byte
  minimum. From commit fd28e7b `rx_rmii` leaves its reset in the gap (48
  cycles, 32 once `rx_buffer` holds more than 512 bytes). The second part
  of bench run `config_load` and the unit bench `tb_rmii` check it, and
  fail on the RTL of r24 (gap 31 cycles). r27, r27b and r28, and so release
  1.4, carry the mend.
The hand-off views (`make handoff`), pinout, scan description, pin timing,
power, IR and clock tables come from r28 (`runs/r28_record.rst`,
`doc/integration.rst`).

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | Verilog, one module per file; `punelo_top` holds the pads, `punelo_core` the ports and shared units |
| `tb/` | self-checking top-level bench with far-end PHY, MAC, host and TAP models; failing runs stand in `signoff/pending` |
| `model/` | bit-accurate reference models of the receive DSP and the line code, and the channel model |
| `tests/unit/` | unit benches against the models, each with its own `run.sh` |
| `tests/gate/` | gate-level checks on the final netlist: scan shift, four-state reset levels, TAP and memory BIST with a fault |
| `tests/power/` | clock-gated share and idle and one-port power against full load, on the final netlist |
| `tests/cases/` | vectors written by `model/make_*_vectors.py`, and the bad cases of the project's checks |
| `constraints/` | SDC for func, shift, capture and mbist |
| `flow/` | the Tcl flow: synthesis, floorplan, pads, macros, power grid, scan, placement, clock trees, hold repair, routing, GDS, hand-off views |
| `scripts/` | CI steps, the floorplan and scan check, the clock check |
| `signoff/` | sign-off configuration; `punelo.limits.toml` is the specification's locked limits |
| `designs/` | the design description with the passing bench runs only, for the coverage figure |
| `doc/` | `plan.rst` (specification), `interface.rst` (pins, registers, configuration frame), `design_review.rst`, `plan/` (unit notes) |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv`, the main figures written by `signoff run signoff/punelo.toml --record` |

## Tools

The project needs the installed OpenROAD, Yosys (with read_slang), Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off
command `signoff`. Only a run of `signoff` that ends in SIGNOFF PASS signs the
design off; the project writes no check of its own that stands in for one of
its checks. Its drc also runs the project's deck
`signoff/rules/topmetal2_wide_space.drc` (items `own/topmetal2_wide_space/*`),
which checks the kit's recommended rule TM2.bR: 5 um of space beside a
TopMetal2 line wider than 5 um over a run of more than 50 um. The sign-off
drc passed r24's GDS with 72 such places in it, and the kit's deck run with
its recommended rules on (`run_drc.py --table topmetal2`) reports none of
them on the floorplan's GDS, where this deck reports all 72. The notch search of `flow/notch.py` is a flow check, not
a sign-off check: it finds notches inside one net, which the router does
not judge, so that the flow can patch them before the GDS, and the
sign-off drc still judges M1.b to M5.b on the GDS.

## Test command

    make ci

This runs, and ends with a line `N passed, N failed`:

1. `signoff lock`, and `signoff run signoff/punelo.toml --only
   lock,design,bench,mutants` (a verdict of SIGNOFF PARTIAL or OPEN passes;
   the runs in `signoff/pending` are still run and printed). The mutants check
   needs every run to pass with no mutant on, so it fails while the four
   runs of receiver limitation C1 fail, and its row in `signoff/pending`
   keeps the step passing. With Verilator 5.046 and Yosys 0.69 the check had also failed
   full_load with no mutant on, because Yosys wrote the variable part-select
   writes of `cfg`, `rx_buffer` and `tx_buffer` as negative-position selects
   that Verilator simulated wrongly (SELRANGE). Those writes now loop over the
   lanes with a constant select each.
2. `signoff run signoff/coverage_passing.toml --only coverage`. The coverage
   check of the full configuration gives no figure while runs fail, so this
   configuration holds the eight passing runs (`designs/punelo_passing.json`);
   the figure is then a lower bound for the whole bench.
3. Each unit bench, `tests/unit/*/run.sh`.
4. `make ci-flow`: synthesis through placement with scan stitched and setup
   repair, failing on an unconstrained endpoint, an SDC name that matches
   nothing, an illegal macro placement or an unconnected supply pin.
5. `signoff run signoff/punelo.toml --early build/punelo/3_place.odb`.
6. `make check-floorplan`, which holds the placed design to the floorplan and
   scan targets, and `make check-floorplan-bad`, which shows that check
   failing on a bad case.
7. `make drc-own-bad`, which runs the project's own drc deck on a drawn case
   with one TM2.bR fault and three near misses and needs exactly one marker.
8. `make notch-bad`, which runs the notch search of `flow/notch.py` on a
   drawn jog 45 nm below a Via2 pad beside a near miss at 46 nm, and needs
   exactly one notch.

## Build

    make synth            # build/punelo/1_synth.v and the cell count
    make floorplan        # pads, SRAMs, keep-out, power grid, scan flops
    make place            # placement, scan chains, repair, timing reports, picture
    make cts              # clock trees, setup and hold repair, hold in the test modes
    make route            # global routing with repair, detailed routing with antenna rounds, post-route repair,
                          # the clk_core spread on the extracted wires, the setup ECO (rebuffer chains on
                          # failing paths out, repair, changed nets routed), hold in all four modes and
                          # the last slew and capacitance fixes, then the ECO on the routed database
                          # (overlaps after sizing legalized, antenna diodes, changed nets routed),
                          # then patches on notches inside one net
    make gds              # final database, DEF, netlist and the GDS with seal ring, bond pads and fill
    make signoff          # the whole sign-off run, and the project's checks beside it
    make drc-extra        # the kit's extra DRC rules on the same GDS (about 100 minutes)
    make handoff          # GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/punelo/views
    make handoff-checks   # the views read back: LEF pins, Liberty arcs, netlist, constraints
    make FFE_TAPS=6 synth # another equalizer length, in build/punelo-taps6

`make signoff`, `make project-checks` and `make drc-extra` run every check
to its end and exit non-zero unless the verdict is SIGNOFF PASS (PASS or
PARTIAL for the `--only drc` run of `drc-extra`) and every project check
passes; on run r28 `make signoff` ended with SIGNOFF OPEN and failed, as on r24.
`make signoff` runs `signoff run signoff/punelo.toml` on the final database
(with `SIGNOFF_FLAGS=--record` it also writes the run's figures to
`runs/signoff.csv`, which the record check compares) and, beside it, the
project's own checks on the final netlist: `tests/gate/*.sh`,
`tests/power/*.sh`, `scripts/check_floorplan.tcl`,
`scripts/check_clocks.tcl`, `scripts/net_connectivity.tcl` (`split_nets`)
and `flow/notch.py` (`notch`). Each of these was seen to fail on a bad input
(`tests/gate/bad_cases.sh`, `tests/power/bad_cases.sh`,
`make check-floorplan-bad`, `tests/cases/net_connectivity`, `make
notch-bad` and r27b's route ECO database, and `scripts/check_clocks.tcl` on a placed
database, whose empty extraction it refuses, and on the final database of
run r18, whose `clk_core` registers spread over 1.021 ns). Up to run r18 the
clock check read its arrivals after an in-session extraction, which
annotates nothing for timing, so its earlier figures were those of bare
pins (`runs/r18_record.rst`).

Run `make drc-extra` after `make signoff`, not beside it: with both running
on 48 GB the kernel stopped the sign-off run for want of memory (its own
process held 12 GB, and the extra-rule drc 13 GB beside the run's own decks,
simulators and power runs). On 15 cores the GDS takes about 2 h 15 min from an
empty build (run r20; 1 h 52 min for r22, 2 h 25 min for r24, 4 h 24 min for r27 on a slower machine with other work beside it, 2 h 03 min for r28), the whole sign-off run 58 to 75 minutes (r28, r24, r22b, r20b, r19),
and `make drc-extra` 90 to 105 minutes (r28, r24, r19, r17).

`build/` is never committed. Every result is rebuilt from the committed files
and the installed tools; a stage reruns when the content of its inputs
changes. The thread count is pinned by `NUM_THREADS` (default 8) and
`ROUTE_THREADS` (default 12).
