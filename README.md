# Punelo-PHY

Punelo-PHY is a four-port 100 Mb/s Ethernet PHY for plastic optical fiber in
factory networks, in IHP SG13G2. Each port sits between one channel of a quad
optical front-end die (8-bit samples at 40 MS/s in, 6-bit DAC codes out) and
one RMII port of a switch. The line carries eight levels at 40 MBd with
modulo-8 precoding toward a 1 + D receiver target, a scrambler, and a
shortened BCH (378,360) code in superframes of 50 codewords. The chip is one
flat level, `punelo`: 76 pads around a core with eight 512x32 SRAMs, signed off
at 120 MHz at slow_1p08V_125C in the modes func, shift, capture and mbist.

![Routed chip, run r10](runs/r10_final.png)

The design is **not signed off**. The RTL is frozen (doc/plan.rst); since
the freeze it has changed only by an assertion in `fe_tx_ddr` on which a
timing exception rests (commits 57bed6e and d4cded4). The whole sign-off
run on run r09 (build `punelo`, flow of commit 89599cd, run from commit
d693a8a) is recorded in `runs/signoff.csv`. It ended SIGNOFF FAIL on drc
(fill density and the recommended bond-pad rules, no spacing or width
error), with antenna, slack, clocks, electrical, bench, coverage, mutants and
gatesim open; every miss stands in `signoff/pending`. Run r10 (build
`punelo-r10`, flow and RTL of commit 57bed6e) then took up the port skew,
hold and antenna misses and was judged with `signoff run --only` on every
check but drc, lvs, routing, rtl, size and the RTL-only checks
(runs/r10_pad_timing.rst). The integration view of the chip is in
doc/integration.rst.

| target | limit | measured | run |
|---|---|---|---|
| timing loop, interpolator sample to next phase | at most 10 cycles | 9 cycles | whole sign-off run on r09 (bench `test=full_load`) |
| cycles per symbol, slowest of eight paths | at most 3.0 | 2.9994 | whole sign-off run on r09 (bench `test=throughput`) |
| bench runs passing on the RTL | all | 9 of 12 runs (three receiver runs in `signoff/pending`) | `signoff run --only bench`, commit d4cded4 |
| line and branch coverage | at least 90% | 99.26% of lines, 98.45% of branches over the 9 passing runs | `signoff run signoff/coverage_passing.toml --only coverage` (in CI) |
| cells | about 32,000 planned, 64,000 ceiling | 72,837 logic cells; sign-off `size` passes | whole sign-off run on r09 |
| clock-gated flops | at least 90% | 93.17% (15,508 of 16,645) | `tests/power/gated_share.sh`, r09 and r10 |
| idle and one-port power over full load | at most 15% and 38% | r09: 20.6% and 39.5% (standard cells: idle 22.1 mW, one_port 42.5 mW, full_load 107.6 mW; the clock network is 15.9 mW of idle); r10: 20.4% and 39.6%. SRAM power is an estimate from its behavioral model | `tests/power/power_ratio.sh --extract`, typical corner |
| detailed routing violations | none | r09: 0; r10: 2 Metal4 shorts between one signal net and an SRAM's VDD pin | r09, r10 |
| setup, every mode, slow corner | no negative slack | r09: func and mbist -0.963 ns; r10: func -1.365 ns, mbist -1.406 ns | whole run on r09; `--only` on r10 |
| hold, every mode, fast corner | no negative slack | r09: func -0.153 ns (94 endpoints), capture -0.153 ns; r10: func -0.052 ns (2 endpoints), capture -0.061 ns | whole run on r09; `--only` on r10 |
| forwarded-clock output hold | no negative slack | r09: -1.71 ns; r10: -1.59 ns (the delay chains were not inserted, see below) | whole run on r09; `--only` on r10 |
| front-end port skew at slow | 0.75 ns | r09: 2.26 ns; r10: 0.94 ns | whole run on r09; `--only` on r10 |
| antennas | clean | r09: 36 nets; r10: 1 net | whole run on r09; `--only` on r10 |
| slew and capacitance | within Liberty's limits | r09: 65 and 64 pins; r10: 40 and 55 pins | whole run on r09; `--only` on r10 |
| utilization | 53% | 52.6% at the floorplan, 64.6% (r09) and 64.1% (r10) final | `flow/floorplan.tcl`, `scripts/check_floorplan.tcl` |
| static IR drop | at most 1.6% at full load | VDD 0.50%, VSS 0.42%, fed at the pads' supply bars; ir passes on r10 too | whole sign-off run on r09 |
| LVS | clean | pass (23 of 23 items) | whole sign-off run on r09 |
| DRC | clean | 3 of 15 items pass: fill density (GFil.g, M2.j, M2Fil.h to M5Fil.h) and recommended pad rules (Pad.dR, Pad.fR_*) fail | whole sign-off run on r09 |
| clock skew, project check | a tenth of each period | clk_core 1.81 ns (r09), 1.49 ns (r10); the other clocks pass | `scripts/check_clocks.tcl` |
| gate-level bench runs (sign-off gatesim) | all | 18 of 24 items on r10: only the three receiver runs fail, on both netlists | `--only` on r10 |
| gate-level scan, reset and BIST | pass | scan shift through all 8 chains, reset X check and BIST with a stuck SRAM pass | `tests/gate/*.sh` on the r09 and r10 netlists |

Open items that bind:

- The receiver holds lock only where the interpolator phase stays outside
  about 0.25 to 0.7 of a sample, so any clock offset between the far end and
  the front end breaks the link (doc/plan.rst, Known limitation; review case
  C1). Three bench runs fail for this reason, and mutants cannot run.
- Nothing repairs timing after detailed routing: the ECO stage (`make
  ECO=1`) did not converge in a new session. Antenna repair now runs in the
  routing session, where it converges.
- In r10 `flow/cts.tcl` looked up the new pad buffers by the name that it
  had given them, `insert_buffer` had appended a number, and the delay
  chains of the transmit pads were never inserted. The lookup is fixed and
  checked; on the r10 placement its chains leave hold at fast 0.25 to 0.49 ns
  short with under 1.2 ns of setup at slow, so delay cells alone cannot
  close the transmit pads.
- Idle and one-port power miss their budgets; the clock network carries
  most of the idle figure (runs/r10_pad_timing.rst compares tree settings).
- DRC needs a fill of its own (GatPoly and metal density) and bond pads
  placed for the recommended pad rules.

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
   needs every run to pass with no mutant on, so it fails while the three
   receiver runs fail, and its row in `signoff/pending` keeps the step
   passing. With Verilator 5.046 and Yosys 0.69 the check had also failed
   full_load with no mutant on, because Yosys wrote the variable part-select
   writes of `cfg`, `rx_buffer` and `tx_buffer` as negative-position selects
   that Verilator simulated wrongly (SELRANGE). Those writes are now a mask
   and a shift.
2. `signoff run signoff/coverage_passing.toml --only coverage`. The coverage
   check of the full configuration gives no figure while runs fail, so this
   configuration holds the nine passing runs (`designs/punelo_passing.json`);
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
    make route            # global routing with repair and antenna repair, detailed routing
    make eco              # hold and antenna repair on the routed database (used by the final stage only with ECO=1)
    make gds              # final database, DEF, netlist and the GDS with seal ring, bond pads and fill
    make signoff          # the whole sign-off run and the project's checks
    make handoff          # GDS, LEF, Liberty, netlist, SPEF and SDC in build/punelo/views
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
