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

<img src="runs/r20b_final.png" width="480" alt="Routed chip, run r20b (run of record)">

The design is **not signed off**. The run of record is r20b
(`runs/r20_record.rst`): a clean clone of commit 577adb5 ran `make signoff
SIGNOFF_FLAGS=--record` on a copy of run r20's build folder. r20 was built
from an empty build folder in a clean clone (synthesis through placement at
commit 38f0e30, the clock trees and every later stage at 59f98eb, whose
changes leave the earlier stages' input hashes alone); r20b ran the last
stage (hold in the four modes and the last slew and capacitance fixes), the
final database and the GDS again. The whole sign-off run ends in
**SIGNOFF OPEN**: 24 checks pass, setup and hold in every mode at every
corner, drc, lvs, power and IR among them, and bench, coverage, mutants and
gatesim fail only on their rows in `signoff/pending`, all through receiver
limitation C1. The run's drc applies the kit's main rules and density and
leaves its extra rules out, as a release does above 10,000 cells
(`signoff/drc_release.toml`); `make drc-extra` runs them on the same GDS.
The lock compare passes in the project's checkout (`signoff lock`); in the
run's clone it was not applicable, for want of the locked limits beside the
clone. The project's power, scan, reset, BIST, gated-share, idle-activity
and clock checks pass on r20b, and its final utilization check fails (0.599
against 0.58; r19 0.621). The kit's extra DRC rules pass on r20b's GDS
(`make drc-extra`). Release 1.1 (tag `v1.1`) is r20b's state; release 1.0
(tag `v1.0`) is r17's.

| target | limit | measured | run and commit |
|---|---|---|---|
| timing loop, interpolator sample to next phase | at most 10 cycles | 9 cycles | bench `test=full_load` on the RTL, commit of this README |
| cycles per symbol, slowest of eight paths | at most 3.0 | 2.9994 | bench `test=throughput` on the RTL, commit of this README |
| bench runs passing on the RTL | all | 8 of 13 (`sync_offsets`, `line_errors`, `timestamps` and `resets` fail through receiver limitation C1, and `timestamp_phases` because the receive timing is off at far-end phases of 0.12 to 0.95 sample) | `signoff run signoff/punelo.toml --only bench`, commit of this README |
| line and branch coverage | at least 90% | 95.94% of lines, 95.05% of branches over the 8 passing runs | `signoff run signoff/coverage_passing.toml --only coverage` (CI) |
| mutants caught | 85% of 30, 70% of 20 in control | check stops before drawing: the four failing runs fail with no mutant on; over the passing runs 21 of 30 and 15 of 20 (before four survivors got tests) | `--only mutants`, `runs/r11_*` and `signoff/pending` |
| cells | about 32,000 planned | 73,585 logic cells (r14: 73,656) | synthesis of r17, r19 and r20 (commit e8df364 and later; the RTL is unchanged) |
| die outline | at most 7,580,000 um2 | 7,572,623 um2 (core 2,086.56 um, die 2,751.84 um, 53.0% utilization); 29 um2 of cells below the step to the next core size | floorplan of r17, r19 and r20 |
| clock-gated flops | at least 90% | 96.68% of 16,803 flops | `tests/power/gated_share.sh` on the final netlist of r20b |
| idle and one-port power over full load | at most 15% and 38% | 10.1% and 31.6% (idle 8.65 mW, one_port 27.13 mW, full_load 85.86 mW; r19: 9.9% and 31.9%; r10: 20.4% and 39.6%) | `tests/power/power_ratio.sh` on r20b, routed and extracted, typical corner |
| idle activity | only the always-on set toggles | 756 flops of the 1,746 of the set toggle, none outside it | `tests/power/idle_activity.sh` on the final netlist of r20b |
| setup, every mode, slow corner | no negative slack | r20b: func +0.223 ns, mbist +0.223 ns, shift and capture +11.703 ns (r19: +0.300, +0.235, +11.619; r14: -0.671 ns in func and mbist, -2.120 ns at the transmit pins in shift and capture) | whole sign-off run of r20b |
| hold, every mode, fast corner | no negative slack | r20b: func +0.031 ns (a transmit pin), every mode +0.014 ns on the registers at fast (a scan data pin; r19: +0.033 and +0.045 ns); met at every corner | whole sign-off run of r20b |
| transmit pad window (output setup and hold) | no negative slack | r20b: hold +0.031 ns at fast, setup +0.666 ns at slow on all 12 pins (r10: hold -1.59 ns) | whole sign-off run of r20b (`doc/port_timing.inc`) |
| port skew at the pad registers | 0.75 ns front end, 0.6 ns RMII | r20b: fe_e 0.329 ns, fe_n 0.195 ns, rmii 0.350 ns at slow (r19: 0.247, 0.189, 0.386; r14: 0.763, 0.806, 0.408) | whole sign-off run of r20b |
| clock-pin slew | 150 ps at typical | r20b: 130 ps (r19: 130 ps) | whole sign-off run of r20b |
| `clk_core` register spread | a tenth of the period (0.833 ns) | r20b: 0.798 ns at slow on extracted wires (r19: 0.809 ns; r17: 0.998 ns; the check's figures before r19 were read on bare pins) | `scripts/check_clocks.tcl` on r20b |
| antennas | clean | r20b: 0 nets | whole sign-off run of r20b |
| slew, capacitance and fanout | within Liberty's limits | r20b: 0, 0 and 0 pins (r20: 0, 1 and 0; r15: 3, 0 and 0; r14: 14, 1 and 20) | whole sign-off run of r20b |
| detailed routing violations | none | r20b: 0; sign-off routing 6 of 6 | whole sign-off run of r20b |
| static IR drop | at most 2% at 1.25 times full load | VDD 0.384%, VSS 0.322% at full-load power (137.8 mW), 0.48% and 0.40% at 1.25 times | whole sign-off run of r20b (`doc/ir_drop.inc`) |
| LVS | clean | r20b: pass (23 of 23 items); r19, r18, r17, r16, r15, r15b, r14, r12b and r09: pass | whole sign-off run of r20b |
| DRC | clean | r20b: pass (3 of 3 items, 0 markers, the kit's main rules and density, GDS held to the database); r20b, r19 and r17: pass with the kit's extra rules (3 of 3 items, 863 rules); r15b, r14 and r12b: pass with the extra rules | whole sign-off run of r20b; `make drc-extra` on r20b (84 min), r19 (96 min) and r17 (99 min) |
| gate-level bench runs | all | r20b: 16 of 24 (the four receiver runs fail on both netlists) | whole sign-off run of r20b |
| gate-level scan, reset and BIST | pass | r20b: scan shift through 8 chains of 2,090 or 2,091 flops and 48 lockup latches, reset X check, and BIST clean and with SRAM 5 stuck pass | `tests/gate/*.sh` on the final netlist of r20b |

Open items, each with its best figure and cause:

- **Receiver limitation C1.** The receiver loses lock where the interpolator
  phase lies between about 0.2 and 0.7 of a sample, so any far-end clock
  offset breaks the link. The model shows that an ideal interpolator (a
  windowed sinc of 64 or 256 samples) and an interpolator fitted to the
  channel fail the same way, because the channel's content above 20 MHz
  folds at one sample per symbol (`doc/plan/receive_dsp.rst`,
  `runs/r11_receiver.rst`). Clearing it needs less content above 20 MHz
  ahead of the sampler, more than one sample per symbol, or a front-end clock
  that follows the far end, which is a change to the specification of the
  front-end interface. Four bench runs, coverage of the full configuration,
  mutants and the gate-level bench runs stay open for this reason.
- **Final utilization** 59.9% on r20b (r19: 62.1%) against 53% +- 5%
  (`check_floorplan.tcl`); the floorplan itself is at 53.0%. Three changes
  at the causes of the growth took 95,000 um2 out (`runs/r20_record.rst`):
  fanout trees from the x2 buffer, `buf_4` on register-only clock leaves of
  at most 200 um, and lockup latches only between clock domains. The bar
  needs about 81,000 um2 more; what is left is mostly the trees that the
  Liberty fanout limit of 8 calls for (`scan_en`, resets, selects) and hold
  cells.
- **Bench runtime** 47 s for the twelve runs (sign-off run of r20b) against
  an aim of 40 s: 28 s of it are the four runs of limitation C1, which run on
  to their watchdog after the first error.
- **Outline margin.** The cells at the floorplan lie 29 um2 below the step
  at which the 53% core grows to the next size, past the outline goal. Any
  further RTL change can move synthesis by thousands of um2.

The hand-off views (`make handoff`), pinout, scan description, pin timing,
power, IR and clock tables come from r20b, and every hand-off check passes on
them (`runs/r20_record.rst`, `doc/integration.rst`).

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
                          # the clk_core spread on the extracted wires, then hold in all four modes and the
                          # last slew and capacitance fixes
    make gds              # final database, DEF, netlist and the GDS with seal ring, bond pads and fill
    make signoff          # the whole sign-off run, and the project's checks beside it
    make drc-extra        # the kit's extra DRC rules on the same GDS (about 100 minutes)
    make handoff          # GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/punelo/views
    make handoff-checks   # the views read back: LEF pins, Liberty arcs, netlist, constraints
    make FFE_TAPS=6 synth # another equalizer length, in build/punelo-taps6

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
empty build (run r20), the whole sign-off run 64 to 75 minutes (r20b, r19),
and `make drc-extra` about 100 minutes (r19, r17).

`build/` is never committed. Every result is rebuilt from the committed files
and the installed tools; a stage reruns when the content of its inputs
changes. The thread count is pinned by `NUM_THREADS` (default 8) and
`ROUTE_THREADS` (default 12).
