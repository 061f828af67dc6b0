# CASE ANALYSIS
# Memory BIST runs at speed in test mode, so clk_core reaches every domain through the test clock muxes and scan_en is low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports rmii3_tx_en]
# The march needs no traffic. Every link is held down while it runs, with the front-end receive pins
# and the RMII transmit pins at 0 (tests/gate/bist_tb.sv drives them so), so no path starts at them.
set_case_analysis 0 [get_ports {fe*_rxd[*] rmii*_txd[*] rmii0_tx_en rmii1_tx_en rmii2_tx_en}]

set strobe_outputs 0
set core_period 8.333
set core_setup_uncertainty 0.25
source [file join [file dirname [info script]] test.sdc]
