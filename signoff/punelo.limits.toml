# Punelo-PHY, chip level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the planned core of about 32,000 cells

[limits]
ir_drop_pct = 1.6              # 2% per rail at 1.25 times full-load power; static drop scales with current

[power]
workload = "test=full_load"    # all four ports at line rate, both directions

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # grid on Metal5, TopMetal1 and TopMetal2

[decks]
density = true                 # filled chip

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"   # receive and transmit buffer of each port

# CLOCKS
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]   # scan clock on the core clock pad
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "fe_e_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "fe_n_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "fe_e_fwd"              # forwarded on fe_e_clk_o
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "fe_n_fwd"              # forwarded on fe_n_clk_o
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "rmii_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# FRONT-END INTERFACE
[[timing.port]]
name = "fe*_rxd*"
modes = ["func"]
input_ns = [1.0, 5.5]
both_edges = true
against = "pin"

[[timing.port]]
name = "fe*_txd*"
modes = ["func"]
output_ns = [-1.0, 5.0]
both_edges = true
against = "pin"

# RMII
[[timing.port]]
name = "rmii*_txd*"
modes = ["func"]
input_ns = [2.0, 10.0]
against = "pin"

[[timing.port]]
name = "rmii*_tx_en"
modes = ["func"]
input_ns = [2.0, 10.0]
against = "pin"

[[timing.port]]
name = "rmii*_rxd*"
modes = ["func"]
output_ns = [0.0, 8.0]         # only the maximum is specified; zero hold at the MAC
against = "pin"

[[timing.port]]
name = "rmii*_crs_dv"
modes = ["func"]
output_ns = [0.0, 8.0]
against = "pin"

# BOARD DRIVERS AND LOADS
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "mbist"]
driver = "sg13g2_buf_4"
load_ff = 10000                # 10 pF board load on every output

# TARGETS
[[goal]]
figure = "bench_loop_latency_cycles"   # interpolator sample to next phase
max = 10

[[goal]]
figure = "bench_cycles_per_symbol"     # slowest of the eight paths, full load
max = 3.0

[[goal]]
figure = "die_area_um2"                # square core at 53% utilization: frozen RTL gives core 2,086.6 um, die 2,751.84 um
max = 7580000
