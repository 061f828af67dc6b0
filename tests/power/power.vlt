`verilator_config

// The dump is kept to the chip's nets and cell pins. Cell-internal nets are no pins of the netlist.
// The bench's top scope is cut by level, since cutting its file would also cut the chip it holds.
tracing_off -scope "punelo_tb" -levels 1
tracing_off -file "*tb/far_end.sv"
tracing_off -file "*tb/rmii_mac.sv"
tracing_off -file "*tb/jtag_driver.sv"
tracing_off -file "*tb/punelo_tb_pkg.sv"
tracing_off -file "*tests/power/power_window.sv"
tracing_off -scope "*.inner_*"

lint_off -rule WIDTH
lint_off -rule LATCH
lint_off -rule UNOPTFLAT
lint_off -rule MULTIDRIVEN
