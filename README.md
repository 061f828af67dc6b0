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

<img src="runs/r14_final.png" width="480" alt="Routed chip, run r14">

The design is **not signed off**. The last whole sign-off run is the one on
run r09 (build `punelo`, flow of commit 89599cd, run from commit d693a8a,
`runs/signoff.csv`); it ended SIGNOFF FAIL on drc and record. The newest
routed chip is run r14 (flow and RTL of commit 624e541, `runs/r14_routed.rst`),
judged by `signoff run --only` on its final database. There hold passes in
every mode at every corner, the transmit pad window passes, and routing,
antennas, parasitics, equivalence, structure, crossings and lvs pass, and
idle and one-port power meet their budgets, and the sign-off drc finds no
marker on its GDS. Func setup misses by 0.671 ns on port 0's receive
hand-off. No `make signoff` from
a clean checkout has run on the present commit, so there is no database of
record and no release. The changes after commit 624e541 are listed below.

| target | limit | measured | run and commit |
|---|---|---|---|
| timing loop, interpolator sample to next phase | at most 10 cycles | 9 cycles | bench `test=full_load` on the RTL, commit of this README |
| cycles per symbol, slowest of eight paths | at most 3.0 | 2.9994 | bench `test=throughput` on the RTL, commit of this README |
| bench runs passing on the RTL | all | 8 of 12 (`sync_offsets`, `line_errors`, `timestamps` and `resets` fail through receiver limitation C1) | `signoff run --only lock,design,bench`, commit of this README |
| line and branch coverage | at least 90% | 95.94% of lines, 95.05% of branches over the 8 passing runs | `signoff run signoff/coverage_passing.toml --only coverage` (CI) |
| mutants caught | 85% of 30, 70% of 20 in control | check stops before drawing: the four failing runs fail with no mutant on; over the passing runs 21 of 30 and 15 of 20 (before four survivors got tests) | `--only mutants`, `runs/r11_*` and `signoff/pending` |
| cells | about 32,000 planned | 73,656 logic cells in r14 (r09: 72,837); 72,289 with the D7 stage of the present RTL | synthesis of r14 (commit 624e541) and of the present commit |
| die outline | at most 7,580,000 um2 | 7,572,623 um2 (core 2,086.56 um, die 2,751.84 um, 53.0% utilization) | floorplan of r12b, r13 and r14 |
| clock-gated flops | at least 90% | 96.67% of 16,781 flops | `tests/power/gated_share.sh` on the final netlist of r14 |
| idle and one-port power over full load | at most 15% and 38% | 9.9% and 31.8% (idle 9.15 mW, one_port 29.37 mW, full_load 92.48 mW; r12b: 9.8% and 31.6%; r10: 20.4% and 39.6%) | `tests/power/power_ratio.sh` on r14, routed and extracted, typical corner |
| idle activity | only the always-on set toggles | 756 flops of the 1,746 of the set toggle, none outside it | `tests/power/idle_activity.sh` on the final netlist of r14 |
| setup, every mode, slow corner | no negative slack | r14: func and mbist -0.671 ns (16 endpoints, review row D7); transmit pins in shift and capture -2.120 ns (r12b func +0.258 ns) | `--only` on r14 |
| hold, every mode, fast corner | no negative slack | r14: met in func, shift, capture and mbist at every corner (func +0.054 ns at fast; r12b capture and mbist -0.395 ns at slow) | `--only` on r14 |
| transmit pad window (output setup and hold) | no negative slack | r14: hold +0.041 ns at fast, setup +0.507 ns at slow on all 12 pins (r10: hold -1.59 ns) | `--only` on r14 |
| port skew at the pad registers | 0.75 ns front end, 0.6 ns RMII | r14: fe_e 0.763 ns, fe_n 0.806 ns, rmii 0.408 ns at slow | `--only` on r14 |
| clock-pin slew | 150 ps at typical | r14: 131 ps (r12b: 167 ps on 3 pins) | `--only` on r14 |
| `clk_core` register spread | a tenth of the period (0.833 ns) | r14: 0.927 ns (r12b: 1.588 ns) | `scripts/check_clocks.tcl` on r14 |
| antennas | clean | r14: 0 nets (r09: 36, r10: 1) | `--only` on r14 |
| slew, capacitance and fanout | within Liberty's limits | r14: 14, 1 and 20 pins (r12b: 57, 13 and 19) | `--only` on r14 |
| detailed routing violations | none | r14: 0; sign-off routing 6 of 6 | r14 |
| static IR drop | at most 2% at 1.25 times full load | VDD 0.62%, VSS 0.53% (0.498% and 0.421% at full load) | whole sign-off run on r09 |
| LVS | clean | r14: pass (23 of 23 items); r12b and r09: pass | `--only lvs` on r14 |
| DRC | clean | r14: 0 markers, the kit's 863 rules and density, GDS held to the database (r12b: 0; r09: fill density and recommended pad rules failed) | `--only drc` on r14 (`runs/r14_routed.rst`) |
| gate-level bench runs | all | r10: 18 of 24 (the three receiver runs fail on both netlists); not run on r12b | `--only` on r10 |
| gate-level scan, reset and BIST | pass | r14: scan shift through 8 chains of 2,087 or 2,088 flops, reset X check, and BIST clean and with SRAM 5 stuck pass | `tests/gate/*.sh` on the final netlist of r14 |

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
  front-end interface. Four bench runs, coverage of the full configuration
  and mutants stay open for this reason.
- **Setup on port 0's receive hand-off (review row D7).** On r14 func and
  mbist setup miss by 0.671 ns on 16 endpoints, all on the path from
  `queue_head` of port 0's `rx_buffer` through the head entry select, `cfg`
  and the RMII FIFO's write enable, about 30 cells and 8 ns at slow. Repair
  after routing gains 0.07 ns. Port 0's `rx_buffer` now sends from a skid
  stage, which puts the path at 3.86 ns in synthesis without wires and keeps
  the outline. No routed run has it yet.
- **Transmit pins in the test modes.** The seven delay cells that close the
  transmit window in func mode put the transmit pins 2.120 ns past the
  tester's strobe in shift and capture on r14. Sign-off holds every
  test-mode output to a strobe at least a fifth of the period before the
  edge, so the fix must come from the design.
- **Clock spread and port skew.** `clk_core` registers spread over 0.927 ns
  on r14 against 0.833 ns (r12b 1.588 ns, before the leaf balance). The
  rise-edge receive flops of ports 0 and 2 come early, by 13 and 56 ps over
  the port-skew limit at slow, because the clock input pad falls about 0.6 ns
  slower than it rises. The tree stage now buffers them up to the mean
  (0.37 and 0.35 ns at the tree stage on the r14 placement,
  `runs/r14_clock_tree.rst`).
- **Slew, capacitance and fanout.** 14, 1 and 20 pins on r14 (r12b: 57, 13
  and 19). The fanout pins are first tree buffers with 16 loads, which the
  tree stage now splits. The post-route stage of r14 was stopped after one
  round for time.
- **Final utilization** 62.0% against 53% +- 5% (`check_floorplan.tcl`),
  from trees, hold buffers and repair.
- **Changes not yet in a routed run.** The split of crowded tree buffers,
  the buffers ahead of the rise-edge receive flops and the shared
  leaf-balance chains (`runs/r14_clock_tree.rst`), the repair of the
  `scan_en` nets in the tree stage, the routing stages leaving the signal
  layers at Metal1 to Metal5 in the database, and the skid stage of port 0's
  `rx_buffer` (D7).
- **Views and hand-off.** The views (`make handoff`), pinout, scan
  description and pin timing come from r14, and the hand-off checks pass on
  them. There is no database of record for a release.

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
                          # then hold in all four modes on the extracted wires
    make gds              # final database, DEF, netlist and the GDS with seal ring, bond pads and fill
    make signoff          # the whole sign-off run and the project's checks
    make handoff          # GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/punelo/views
    make handoff-checks   # the views read back: LEF pins, Liberty arcs, netlist, constraints
    make FFE_TAPS=6 synth # another equalizer length, in build/punelo-taps6

`make signoff` runs `signoff run signoff/punelo.toml` on the final database
and then the project's own checks on the final netlist: `tests/gate/*.sh`,
`tests/power/*.sh`, `scripts/check_floorplan.tcl` and
`scripts/check_clocks.tcl`. Each of these was seen to fail on a bad input
(`tests/gate/bad_cases.sh`, `tests/power/bad_cases.sh`,
`make check-floorplan-bad`, and `scripts/check_clocks.tcl` on a placed
database without clock trees).

`build/` is never committed. Every result is rebuilt from the committed files
and the installed tools; a stage reruns when the content of its inputs
changes. The thread count is pinned by `NUM_THREADS` (default 8) and
`ROUTE_THREADS` (default 12).
