# Punelo-PHY

Punelo-PHY is a four-port 100 Mb/s Ethernet PHY for plastic optical fiber in
factory networks, in IHP SG13G2. Each port sits between one channel of a quad
optical front-end die (8-bit samples at 40 MS/s in, 6-bit DAC codes out) and
one RMII port of a switch. The line carries eight levels at 40 MBd with
modulo-8 precoding toward a 1 + D receiver target, a scrambler, and a
shortened BCH (378,360) code in superframes of 50 codewords. The chip is one
flat level, `punelo`: 76 pads around a core with eight 512x32 SRAMs, signed off
at 120 MHz at slow_1p08V_125C in the modes func, shift, capture and mbist.

![Placed chip](runs/r03_placement.png)

The design is **not signed off**. It is placed with its timing closed in func
mode, and it has clock trees with setup and hold repaired in every mode. The
first global routing overflowed by 103,447 in the SRAM pin channels; a new
floorplan brought that to 998 at placement and 6,586 after the clock trees
(runs/r04). Detailed routing, the GDS and the
whole sign-off run have not been made yet. Each figure below names the run
and commit that made it.

| target | limit | measured | run |
|---|---|---|---|
| timing loop, interpolator sample to next phase | at most 10 cycles | 9 cycles | bench `test=full_load`, FIGURE loop_latency_cycles (commit ae29764) |
| cycles per symbol, slowest of eight paths | at most 3.0 | 2.9994 | bench `test=throughput` (commit ae29764) |
| bench runs passing on the RTL | all | 8 of 12 (four in `tb/pending`) | `signoff run signoff/punelo.toml --only lock,design,bench` (commit ae29764) |
| line and branch coverage | at least 90% | 99.25% of lines, 98.25% of branches over the 8 passing runs | `signoff run signoff/coverage_passing.toml --only coverage` (commit ae29764) |
| cells | about 32,000 planned, 64,000 ceiling | 87,875 logic cells at FFE_TAPS = 4 | synthesis of commit 1b57de1 |
| placed slow-corner setup, func mode | WNS at least -0.42 ns (trial) | +0.070 ns, TNS 0 | runs/r03 (commit 74617e0) |
| placed slow-corner setup, func mode, current floorplan | WNS at least -0.42 ns (trial) | +0.065 ns, TNS 0 | CI run of `make ci` on a clean clone (commit bf8559c) |
| placed slow-corner setup, mbist mode | no negative slack | -0.821 ns | CI run of `make ci` on a clean clone (commit bf8559c) |
| setup after clock trees, func, slow corner | no negative slack | +0.051 ns (flow estimate, not sign-off) | runs/r04 (commit 1b57de1) |
| setup after clock trees, mbist, slow corner | no negative slack | -1.184 ns (flow estimate) | runs/r04 |
| hold after clock trees, fast corner | no negative slack | +0.050 ns in func, shift, capture and mbist (flow estimate) | runs/r04 |
| utilization | 53% | 51.7% at floorplan, 55.9% after placement (core 2,147.0 um, die 2,812.3 um) | runs/r04 |
| global routing overflow | none | 6,586 after clock trees and hold repair (103,447 before the floorplan fix; 998 on the placed database) | runs/r04 (commit bf8559c) |
| setup and hold at sign-off, every mode and corner | no negative slack | not run (not routed) | |
| clock-gated flops | at least 90% | 68.35% (11,365 of 16,628) on the netlist after clock trees | `tests/power/gated_share.sh` (commit 1b57de1 netlist) |
| idle and one-port power over full load | at most 15% and 38% | 34.4% and 51.1% (standard cells 58.2, 86.4 and 169.0 mW), estimate from placement parasitics at typ_1p20V_25C | `tests/power/power_ratio.sh` (commit 1b57de1 netlist) |
| static IR drop | at most 1.6% at full load | not measured | |
| DRC, LVS, antennas | clean | not run (no GDS) | |

Open items that bind:

- The receiver holds lock only where the interpolator phase stays outside
  about 0.25 to 0.7 of a sample, so any clock offset between the far end and
  the front end breaks the link (doc/plan.rst, Known limitation; review case
  C1). Three bench runs with a clock offset fail for this reason and stand in
  `tb/pending`.
- An RMII-domain reset in the middle of a MAC frame passes the frame's tail
  to the line (review table D2, fourth row of `tb/pending`); D3 and D4 are
  smaller deviations listed there too.
- The chip synthesizes to 2.7 times the planned cell count.
- Clock gating covers 68% of the flops, not 90%: ``cfg`` (777 flops), each
  port's ``timestamp`` (659) and the sample FIFOs and ``link_ctrl`` run on the
  free ``clk_core``. That is also why idle power is 34% and one-port power 51%
  of full load, against 15% and 38%. Both call for enables on those units.
- mbist mode misses setup in the front-end domains, which run on ``clk_core``
  at 8.333 ns in that mode (runs/r03, runs/r04).
- RTL freeze is not declared, because D2 to D4 are open and the clock-gating
  and power misses call for RTL changes.

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | Verilog, one module per file; `punelo_top` holds the pads, `punelo_core` the ports and shared units |
| `tb/` | self-checking top-level bench with far-end PHY, MAC, host and TAP models; `tb/pending` lists failing runs |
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
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed OpenROAD, Yosys (with read_slang), Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off
command `signoff`. Only a run of `signoff` that ends in SIGNOFF PASS signs the
design off; the project writes no check of its own that stands in for one of
its checks.

## Test command

    make ci

This runs, and ends with a line `N passed, N failed`:

1. `signoff lock`, and `signoff run signoff/punelo.toml --only lock,design,bench`
   (a verdict of SIGNOFF PARTIAL or OPEN passes; the runs in `tb/pending`
   are still run and printed). Mutants are not in CI, since the bench does not
   pass every run.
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
    make route            # global and detailed routing
    make gds              # final database, DEF, netlist and the GDS with seal ring and fill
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
