# CORE CLOCK
# In every test mode clk_core also clocks the front-end and RMII domains.
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# TESTER PINS
set tester_inputs [get_ports {fe*_rxd[*] rmii*_txd[*] rmii0_tx_en rmii1_tx_en rmii2_tx_en}]
set tester_outputs [get_ports {fe*_txd[*] fe_e_clk_o fe_n_clk_o rmii*_rxd[*]}]
set_input_delay -clock clk_core -max [expr {0.2 * $core_period}] $tester_inputs
set_input_delay -clock clk_core -min [expr {0.02 * $core_period}] $tester_inputs
set_output_delay -clock clk_core -max [expr {0.2 * $core_period}] $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs

# At-speed BIST strobes tdo alone; the other outputs are not compared while it runs. In shift and
# capture, test_mode holds the selects of the DDR output muxes low, so each front-end transmit pad
# shows its rising-edge flop for the whole cycle and the forwarded clock pads stay low.
if {!$strobe_outputs} {
    set_false_path -to $tester_outputs
}

# TEST ACCESS PORT
create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 3.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
set_input_delay -clock tck -max 20.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 2.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 20.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# RESET
# The reset synchronizers are bypassed in test mode, so rst_n is asynchronous at every register. The
# tester moves it only between test clock pulses, at the shift rate, so one shift period bounds it.
set_max_delay 50.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# The BIST request and status cross between tck and clk_core through synchronizers. Each path is
# bounded by one period of its launching clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_max_delay 100.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

source [file join [file dirname [info script]] board.sdc]
