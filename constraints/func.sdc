# CASE ANALYSIS
# In functional mode the test clock muxes pass the functional clocks and scan_en is low.
set_case_analysis 0 [get_ports test_mode]

# CORE CLOCK
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# FRONT-END CLOCKS
create_clock -name fe_e_clk -period 25.0 [get_ports fe_e_clk_i]
create_clock -name fe_n_clk -period 25.0 [get_ports fe_n_clk_i]
# The forwarded clocks leave through the DDR output mux, which the input clock selects.
create_generated_clock -name fe_e_fwd -source [get_ports fe_e_clk_i] -master_clock fe_e_clk -divide_by 1 [get_ports fe_e_clk_o]
create_generated_clock -name fe_n_fwd -source [get_ports fe_n_clk_i] -master_clock fe_n_clk -divide_by 1 [get_ports fe_n_clk_o]
set_clock_uncertainty -setup 0.75 [get_clocks {fe_e_clk fe_n_clk fe_e_fwd fe_n_fwd}]
set_clock_uncertainty -hold 0.05 [get_clocks {fe_e_clk fe_n_clk fe_e_fwd fe_n_fwd}]

# FRONT-END PINS
set fe_e_rxd [get_ports {fe0_rxd[*] fe1_rxd[*]}]
set fe_n_rxd [get_ports {fe2_rxd[*] fe3_rxd[*]}]
set fe_e_txd [get_ports {fe0_txd[*] fe1_txd[*]}]
set fe_n_txd [get_ports {fe2_txd[*] fe3_txd[*]}]
foreach {clock inputs} [list fe_e_clk $fe_e_rxd fe_n_clk $fe_n_rxd] {
    set_input_delay -clock $clock -max 5.5 $inputs
    set_input_delay -clock $clock -min 1.0 $inputs
    set_input_delay -clock $clock -clock_fall -add_delay -max 5.5 $inputs
    set_input_delay -clock $clock -clock_fall -add_delay -min 1.0 $inputs
}
foreach {clock outputs} [list fe_e_fwd $fe_e_txd fe_n_fwd $fe_n_txd] {
    set_output_delay -clock $clock -max 5.0 $outputs
    set_output_delay -clock $clock -min -1.0 $outputs
    set_output_delay -clock $clock -clock_fall -add_delay -max 5.0 $outputs
    set_output_delay -clock $clock -clock_fall -add_delay -min -1.0 $outputs
}

# RMII CLOCK AND PINS
create_clock -name rmii_clk -period 20.0 [get_ports rmii_ref_clk]
set_clock_uncertainty -setup 0.6 [get_clocks rmii_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rmii_clk]
set rmii_inputs [get_ports {rmii*_txd[*] rmii*_tx_en}]
set rmii_outputs [get_ports {rmii*_rxd[*] rmii*_crs_dv}]
set_input_delay -clock rmii_clk -max 10.0 $rmii_inputs
set_input_delay -clock rmii_clk -min 2.0 $rmii_inputs
set_output_delay -clock rmii_clk -max 8.0 $rmii_outputs
set_output_delay -clock rmii_clk -min 0.0 $rmii_outputs

# TEST ACCESS PORT
create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 3.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
set_input_delay -clock tck -max 20.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 2.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 20.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]
# A code reaches a transmit pad only through the select of its DDR mux: each data input is loaded on the
# clock edge after which the select shows the other input, and holds for the half period until it is
# shown (assertion in fe_tx_ddr). The data inputs also change a clock-to-output delay after the select
# switches, since both come from the same clock net. The pad timing is therefore that of the select
# path, which the output delays above judge, and paths through the data inputs to the pads are false.
set_false_path -through [get_pins -hierarchical {*u_fe_tx_ddr.g_txd*.u_mux/A0 *u_fe_tx_ddr.g_txd*.u_mux/A1}] \
    -to [get_ports {fe*_txd[*]}]

# RESET
# rst_n is asynchronous and reaches only the reset synchronizers here; its release is bounded to one core cycle.
set_max_delay 8.333 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# Every crossing goes through a synchronizer or a Gray-coded FIFO pointer, and a FIFO word is read only
# after its pointer has crossed. Each path is bounded by one period of its launching clock, which keeps
# the bits of a pointer within one period of each other.
set periods {fe_e_clk 25.0 fe_n_clk 25.0 rmii_clk 20.0 tck 100.0}
dict for {other period} $periods {
    set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks $other]
    set_max_delay $period -ignore_clock_latency -from [get_clocks $other] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $other]
    set_false_path -hold -from [get_clocks $other] -to [get_clocks clk_core]
}

# Data that a synchronized request or pointer qualifies must settle before the clk_core edge that takes
# it, which comes a fixed number of edges after the qualifier reaches its first stage. The qualifier's
# own path can be nearly zero, so each bound is that many clk_core periods less the 0.833 ns spread
# limit of clk_core: two for the transmit stamp (taken on the edge after the synchronized toggle), three
# for the sample FIFO words and the resync index (loaded after the registered empty flag).
set_max_delay 15.833 -ignore_clock_latency -from [get_cells -hierarchical *u_timestamp.fe_stamp*] \
    -to [get_clocks clk_core]
# Sample FIFO words and the resync index: three clk_core periods less the spread limit
set_max_delay 24.167 -ignore_clock_latency \
    -from [get_cells -hierarchical {*u_rx_sample_fifo.u_fifo.entries* *u_rx_sample_fifo.resync_index*}] \
    -to [get_clocks clk_core]

source [file join [file dirname [info script]] board.sdc]
