include = ["signoff/punelo.limits.toml", "signoff/coverage.toml", "signoff/crossings.toml", "signoff/power_sources.toml", "signoff/drc_$drc_rules.toml"]
design = "design.json"
# The drc deck extra0 took 164 minutes on the whole die in run r14, against its time-out of 180 minutes
# at patience 3, and ran past that time-out in run r15 on a loaded machine.
patience = 4

[vars]
build = "build/punelo"           # make's BUILD folder
drc_rules = "release"          # signoff/drc_release.toml; "extra" adds the kit's extra rules

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# PAD VIEWS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# TEST ACCESS PORT
[[timing.port]]
name = ["tms", "tdi"]
input_ns = [2.0, 20.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 20.0]

# TESTER PINS IN TEST MODES
# Against clk_core, in shares of its period: 50 ns in shift and capture, 8.333 ns in mbist.
[[timing.port]]
name = ["fe*_rxd*", "rmii*_txd*", "rmii*_tx_en"]
modes = ["shift", "capture", "mbist"]
input_pct = [2, 20]

[[timing.port]]
name = ["fe*_txd*", "fe_e_clk_o", "fe_n_clk_o", "rmii*_rxd*"]
modes = ["shift", "capture", "mbist"]
output_pct = [0, 20]

# OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_fe*_txd*/pad", "u_pad_fe_e_clk_o/pad", "u_pad_fe_n_clk_o/pad", "u_pad_rmii*_rxd*/pad",
        "u_pad_rmii*_crs_dv/pad", "u_pad_tdo/pad"]
reason = "the 10 pF board load lies above the output pads' Liberty capacitance limit but inside their delay tables"

# SCAN
[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan-out muxes at the RMII pads are added in layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock-tree branches"
