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

<img src="runs/r22b_final.png" width="480" alt="Routed chip, run r22b (run of record)">

The design is **not signed off**. The run of record is r22b
(`runs/r22_record.rst`): run r22 built the chip from an empty build folder
in a clean clone of commit 720b4dc, and r22b, a clean clone of commit
ffdb38c, ran `make signoff SIGNOFF_FLAGS=--record` on a copy of r22's build
folder, which reran the new setup ECO stage and every stage after it (test
modes, final database, GDS) and then the whole sign-off run. The RTL of
r22b is that of commit 720b4dc; later commits change the bench, the model's
studies, the documents, the crossing entries, the flow's setup ECO stage, the
make targets' verdict check and the counts in the project's reset and
idle-activity checks and the rounding of the receive symbol time in
`rx_slicer.v` (to the nearest 1/64 sample, with a carry into the sample
index), and add a further ECO stage on the routed database
(`flow/route_eco.tcl`, `make route`); r22b, its hand-off views and release
1.2 carry neither the rounding nor that stage. The
whole sign-off run ends in **SIGNOFF OPEN**: setup and hold in every mode at
every corner, crossings, drc, lvs, power and IR pass, and bench, coverage,
mutants and gatesim fail only on their rows in `signoff/pending`, through
receiver limitation C1 and the timing loop's lock point. The run's drc
applies the kit's main rules and density and leaves its extra rules out, as
a release does above 10,000 cells (`signoff/drc_release.toml`); `make
drc-extra` runs them on the same GDS, and they pass on r22b's (3 of 3
items, 103 minutes). The lock compare passes in the project's checkout
(`signoff lock`). Release 1.2 is r22b's GDS and hand-off views; release 1.1
was r20b's (commit 42cfdcd). The repository carries no release tags.

| target | limit | measured | run and commit |
|---|---|---|---|
| timing loop, interpolator sample to next phase | at most 10 cycles | 9 cycles | bench `test=full_load` on the RTL, commit of this README |
| cycles per symbol, slowest of eight paths | at most 3.0 | 2.9994 | bench `test=throughput` on the RTL, commit of this README |
| bench runs passing on the RTL | all | 8 of 12 (`sync_offsets`, `line_errors` and `resets` fail through receiver limitation C1, `timestamps` through C1 and the timing loop's lock point at far-end phases of 0.12 to 0.95 sample) | `signoff run signoff/punelo.toml --only bench`, commit of this README |
| line and branch coverage | at least 90% | 97.66% of lines, 96.47% of branches over the 8 passing runs | `signoff run signoff/coverage_passing.toml --only coverage` (CI, commit 76a5eb7) |
| mutants caught | 85% of 30, 70% of 20 in control | check stops before drawing: the four failing runs fail with no mutant on; over the eight passing runs 24 of 30 (80%) and 16 of 20 (80%) | `signoff run signoff/coverage_passing.toml --only mutants` on the RTL and bench of commit f6bd43b; survivors in `signoff/pending` |
| cells | about 32,000 planned | 73,951 logic cells (r20: 73,585) | synthesis of r22 (commit 720b4dc) |
| die outline | at most 7,580,000 um2 | 7,572,623 um2 (core 2,086.56 um, die 2,751.84 um, 53.1% utilization at the floorplan, core side rounded to the nearest 30.24 um step) | floorplan of r22 |
| clock-gated flops | at least 90% | 96.65% of 16,835 flops | `tests/power/gated_share.sh` on the final netlist of r22b |
| idle and one-port power over full load | at most 15% and 38% | 10.0% and 31.8% (idle 8.39 mW, one_port 26.57 mW, full_load 83.52 mW); with the bench of commit f6bd43b on the same netlist 10.1% and 31.9% (8.39, 26.61 and 83.33 mW); r20b: 10.1% and 31.6%; r10: 20.4% and 39.6% | `tests/power/power_ratio.sh` on r22b, routed and extracted, typical corner |
| idle activity | only the always-on set toggles | 756 flops of the 1,752 of the set toggle, none outside it (with the set file counting the three new reset synchronizers; the run's own check stopped on the old count of 55); 758 with the bench of commit f6bd43b | `tests/power/idle_activity.sh` on the final netlist of r22b |
| setup, every mode, slow corner | no negative slack | r22b: func +0.164 ns, mbist +0.164 ns, shift and capture +11.956 ns (r22 before the setup ECO: -0.251 ns in func and mbist; r20b: +0.223, +0.223, +11.703) | whole sign-off run of r22b |
| hold, every mode, fast corner | no negative slack | r22b: func +0.031 ns (a transmit pin), every mode +0.073 ns on the registers at fast (r20b: +0.031 and +0.014 ns); met at every corner | whole sign-off run of r22b |
| transmit pad window (output setup and hold) | no negative slack | r22b: hold +0.031 ns at fast, setup +0.602 ns at slow on all 12 pins (r10: hold -1.59 ns) | whole sign-off run of r22b (`doc/port_timing.inc`) |
| handshake-qualified crossings into `clk_core` | within their bounds | r22b at slow: transmit stamp +14.474 ns of 15.833, sample FIFO words +19.017 ns and resync index +23.055 ns of 24.167 | `scripts/crossing_slack.tcl` on r22b's final database with its sign-off SPEF |
| port skew at the pad registers | 0.75 ns front end, 0.6 ns RMII | r22b: fe_e 0.397 ns, fe_n 0.199 ns, rmii 0.412 ns at slow (r20b: 0.329, 0.195, 0.350) | whole sign-off run of r22b |
| clock-pin slew | 150 ps at typical | r22b: 130 ps (r20b: 130 ps) | whole sign-off run of r22b |
| `clk_core` register spread | a tenth of the period (0.833 ns) | r22b: 0.778 ns at slow on extracted wires (r20b: 0.798 ns) | `scripts/check_clocks.tcl` on r22b |
| antennas | clean | r22b: 0 nets | whole sign-off run of r22b |
| slew, capacitance and fanout | within Liberty's limits | r22b: 0, 0 and 0 pins (electrical 37 of 37) | whole sign-off run of r22b |
| detailed routing violations | none | r22b: 0; sign-off routing 6 of 6 | whole sign-off run of r22b |
| static IR drop | at most 2% at 1.25 times full load | VDD 0.375%, VSS 0.302% at full-load power (135.7 mW), 0.47% and 0.38% at 1.25 times | whole sign-off run of r22b (`doc/ir_drop.inc`) |
| LVS | clean | r22b: pass (23 of 23 items); r20b, r19 and earlier runs of record: pass | whole sign-off run of r22b |
| DRC | clean | r22b: pass (3 of 3 items, 0 markers, the kit's main rules and density, GDS held to the database); r22: pass; with the kit's extra rules: pass (3 of 3) | whole sign-off run of r22b; `make drc-extra` on r22b's GDS |
| gate-level bench runs | all | r22b: 16 of 24 (the four failing runs of the RTL fail on both netlists), and 16 of 24 with the bench of commit f6bd43b (`--only gatesim` on r22b's netlists) | whole sign-off run of r22b |
| gate-level scan, reset and BIST | pass | r22b: scan shift through 8 chains of 2,094 or 2,095 flops, BIST clean and with SRAM 5 stuck pass; reset X check: 24 of 24 synchronizers released and no unknown control output, which the run's own check failed for counting 21 (script fixed in commit 0955cf2 and run again on r22b's netlist) | `tests/gate/*.sh` on the final netlist of r22b |

Open items, each with its best figure and cause:

- **Receiver limitation C1.** The receiver loses lock where the interpolator
  phase lies between about 0.2 and 0.7 of a sample, so any far-end clock
  offset breaks the link. What clears it, and why nothing within the
  receiver's present structure does, is stated in `doc/plan.rst` (Known
  limitation); the studies are in `runs/r11_receiver.rst`,
  `runs/r23_receiver_reach.rst` and `runs/r25_receiver_adaptation.rst`. Four
  bench runs, coverage of the full configuration, mutants and the gate-level
  bench runs stay open for this reason.
- **Timing loop lock point.** At 0 ppm the loop settles where the phase and
  the equalizer taps share the work of forming 1 + D, which moves with the
  far end's phase; near `mu` = 0.5 it has a second stable point. On a
  raised-cosine pulse with the far end 0.85 sample after the samples, port 2
  settles at `mu` 36 to 40 of 64 instead of about 54, and its receive
  timestamps are 6 to 7 ns early against 0.4 ns (first part of bench
  `test=timestamps`; model figures in `doc/plan/receive_dsp.rst`, Lock point).
  The two detectors tried in the model lose margin on the channel
  (`runs/r21_lock_point.rst`); the loop is unchanged. The bound of run r23
  leaves no lock point at all where the samples fall 4/16 to 7/16 sample
  after the raised-cosine peak, so the 0.4 ns rule cannot hold at every
  far-end phase with this structure; the four phases of the bench do have
  one.
- **Final utilization** 59.7% on r22b (r20b: 59.9%) against 53% +- 5% (`check_floorplan.tcl`);
  the floorplan itself is at 53.1%. What is left is mostly the trees that
  the Liberty fanout limit of 8 calls for (`scan_en`, resets, selects) and
  hold cells (`runs/r20_record.rst`).
- **Bench runtime** 115 s for the twelve runs (CI on commit a1b595f, on an
  idle machine) against an aim of 40 s; the four failing runs, which run on
  to their watchdog after the first error, take 65 s of it, and the checks
  that catch the surviving mutants added about 5 s to full_load, one_port
  and idle.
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

The hand-off views (`make handoff`), pinout, scan description, pin timing,
power, IR and clock tables come from r22b (`runs/r22_record.rst`,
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
its checks.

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

## Build

    make synth            # build/punelo/1_synth.v and the cell count
    make floorplan        # pads, SRAMs, keep-out, power grid, scan flops
    make place            # placement, scan chains, repair, timing reports, picture
    make cts              # clock trees, setup and hold repair, hold in the test modes
    make route            # global routing with repair, detailed routing with antenna rounds, post-route repair,
                          # the clk_core spread on the extracted wires, the setup ECO (rebuffer chains on
                          # failing paths out, repair, changed nets routed), then hold in all four modes and
                          # the last slew and capacitance fixes
    make gds              # final database, DEF, netlist and the GDS with seal ring, bond pads and fill
    make signoff          # the whole sign-off run, and the project's checks beside it
    make drc-extra        # the kit's extra DRC rules on the same GDS (about 100 minutes)
    make handoff          # GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/punelo/views
    make handoff-checks   # the views read back: LEF pins, Liberty arcs, netlist, constraints
    make FFE_TAPS=6 synth # another equalizer length, in build/punelo-taps6

`make signoff`, `make project-checks` and `make drc-extra` run every check
to its end and exit non-zero unless the verdict is SIGNOFF PASS (PASS or
PARTIAL for the `--only drc` run of `drc-extra`) and every project check
passes; on run r22b `make signoff` ended with SIGNOFF OPEN and failed.
`make signoff` runs `signoff run signoff/punelo.toml` on the final database
(with `SIGNOFF_FLAGS=--record` it also writes the run's figures to
`runs/signoff.csv`, which the record check compares) and, beside it, the
project's own checks on the final netlist: `tests/gate/*.sh`,
`tests/power/*.sh`, `scripts/check_floorplan.tcl` and
`scripts/check_clocks.tcl`. Each of these was seen to fail on a bad input
(`tests/gate/bad_cases.sh`, `tests/power/bad_cases.sh`,
`make check-floorplan-bad`, and `scripts/check_clocks.tcl` on a placed
database, whose empty extraction it refuses, and on the final database of
run r18, whose `clk_core` registers spread over 1.021 ns). Up to run r18 the
clock check read its arrivals after an in-session extraction, which
annotates nothing for timing, so its earlier figures were those of bare
pins (`runs/r18_record.rst`).

Run `make drc-extra` after `make signoff`, not beside it: with both running
on 48 GB the kernel stopped the sign-off run for want of memory (its own
process held 12 GB, and the extra-rule drc 13 GB beside the run's own decks,
simulators and power runs). On 15 cores the GDS takes about 2 h 15 min from an
empty build (run r20; 1 h 52 min for r22), the whole sign-off run 62 to 75 minutes (r22b, r20b, r19),
and `make drc-extra` about 100 minutes (r19, r17).

`build/` is never committed. Every result is rebuilt from the committed files
and the installed tools; a stage reruns when the content of its inputs
changes. The thread count is pinned by `NUM_THREADS` (default 8) and
`ROUTE_THREADS` (default 12).
