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

<img src="runs/r09_final.png" width="480" alt="Routed chip, run r09">

The design is **not signed off**. The last whole sign-off run is the one on
run r09 (build `punelo`, flow of commit 89599cd, run from commit d693a8a,
`runs/signoff.csv`); it ended SIGNOFF FAIL on drc and record, with the other
misses in `signoff/pending`. Since then the RTL has changed for the root
clock gates (with energy detect and the wake-up burst in the front-end clock)
and for lane loops that let the mutants check simulate; the flow has new
trees, scan order, post-route repair, fill and bond pads. Run r11 took all of
it to global routing and was stopped there (`runs/r11_integrated.rst`); the
other r11 records are trials on the r10 and r09 databases. No `make signoff`
from a clean checkout has run on the present commit.

| target | limit | measured | run and commit |
|---|---|---|---|
| timing loop, interpolator sample to next phase | at most 10 cycles | 9 cycles | bench `test=full_load` on the RTL, commit of this README |
| cycles per symbol, slowest of eight paths | at most 3.0 | 2.9994 | bench `test=throughput` on the RTL, commit of this README |
| bench runs passing on the RTL | all | 8 of 12 (`sync_offsets`, `line_errors`, `timestamps` and `resets` fail through receiver limitation C1) | `signoff run --only lock,design,bench`, commit of this README |
| line and branch coverage | at least 90% | 95.94% of lines, 95.05% of branches over the 8 passing runs | `signoff run signoff/coverage_passing.toml --only coverage` (CI) |
| mutants caught | 85% of 30, 70% of 20 in control | check stops before drawing: the four failing runs fail with no mutant on; over the passing runs 21 of 30 and 15 of 20 (before four survivors got tests) | `--only mutants`, `runs/r11_*` and `signoff/pending` |
| cells | about 32,000 planned | 73,705 logic cells (r09: 72,837) | synthesis of r11 |
| die outline | at most 7,580,000 um2 | 7,572,623 um2 (core 2,086.56 um, die 2,751.84 um, 53.0% utilization) | floorplan of r11 |
| clock-gated flops | at least 90% | 96.67% of 16,777 flops (r09 and r10: 93.17%) | `tests/power/gated_share.sh` on the root-gate RTL's synthesis |
| idle and one-port power over full load | at most 15% and 38% | r10 (routed, extracted): 20.4% and 39.6% (idle 21.10 mW, one_port 40.88 mW, full_load 103.35 mW); r11 with root gates, after the trees with placement parasitics (an estimate): 11.7% and 32.6% (10.18, 28.42 and 87.07 mW) | `tests/power/power_ratio.sh`, typical corner |
| setup, every mode, slow corner | no negative slack | r09: -0.963 ns; r10: -1.365 ns (func), -1.406 ns (mbist); r11: -4.806 ns at global route, from capture-mode hold cells | whole run on r09; `--only` on r10; flow view on r11 |
| hold, every mode, fast corner | no negative slack | r09: -0.153 ns; r10: -0.052 ns (func), -0.061 ns (capture) | whole run on r09; `--only` on r10 |
| transmit pad window (output setup and hold) | no negative slack | r10: hold -1.59 ns; r11 after the trees: hold +0.07 to +0.15 ns at fast and setup +0.56 to +0.79 ns at slow on all 12 pins | `--only` on r10; flow view on r11 (placement parasitics) |
| port skew at the pad registers | 3% of the period | r10: fe_e 0.94 ns, fe_n 0.86 ns (0.75), rmii 0.69 ns (0.6) | `--only` on r10 |
| antennas | clean | r09: 36 nets; r10: 1 net | whole run on r09; `--only` on r10 |
| slew and capacitance | within Liberty's limits | r09: 65 and 64 pins; r10: 40 and 55 pins | whole run on r09; `--only` on r10 |
| detailed routing violations | none | r09: 0; r10: 2 Metal4 shorts at an SRAM edge (signals now kept 1 um off the SRAMs on Metal4, not yet routed) | r09, r10 |
| static IR drop | at most 2% at 1.25 times full load | VDD 0.62%, VSS 0.53% (0.498% and 0.421% at full load) | whole sign-off run on r09 |
| LVS | clean | pass (23 of 23 items) | whole sign-off run on r09 |
| DRC | clean | r09: fill density and recommended pad rules fail; with the new fill and 49 um bond pads the kit's density, fill and pad rules pass on the r09 database | whole run on r09; kit decks on the r09 database (`runs/r11_drc.rst`) |
| gate-level bench runs | all | r10: 18 of 24 (the three receiver runs fail on both netlists) | `--only` on r10 |
| gate-level scan, reset and BIST | pass | scan shift through 8 chains, reset X check, BIST with a stuck SRAM pass on r10 | `tests/gate/*.sh` |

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
- **Trees with root gates.** In r11 the tree builder moved the root gates
  toward their loads, and balancing raised the front-end branches to about
  9 ns against 5 ns for `clk_core`. Capture-mode hold repair then added 3,049
  buffers whose delay broke functional setup (-4.8 ns at global route), and
  RMII outputs missed by 1.61 ns. With the gates held at their roots (trial
  r11b, tree stage) `clk_core` balances at 3.1 to 3.4 ns and RMII outputs
  pass (+1.37 ns), but the front-end branches still grow to 6.5 ns over the
  balancing rounds for a cause not yet found (`runs/r11_integrated.rst`).
- **Timing after routing.** The post-route stage gained 0.83 ns of setup in
  one round on r10 but raised antenna nets from 1 to 22, and no run has taken
  it to the end (`runs/r11_post_route.rst`).
- **Power.** Idle and one-port power miss their budgets in every routed run.
  With the root gates the estimate after the trees meets both (idle 11.7%,
  one_port 32.6%), but no routed run has confirmed it
  (`runs/r11_root_gates.rst`).
- **Hand-off.** The views, pinout, scan description and integration notes
  are built from r10 (`doc/integration.rst`, `runs/r11_handoff.rst`); there
  is no database of record for a release.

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
    make route            # global routing with repair, detailed routing with antenna rounds, post-route repair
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
