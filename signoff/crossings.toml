# TEST MODES
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "mbist"]
reason = "test_mode bypasses every reset synchronizer, so rst_n clears each flop directly and is held high by the tester through capture and the march test"

# RESET SYNCHRONIZERS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "pin reset, asserted asynchronously and released through the two-flop synchronizer of each domain"

# SOFT RESETS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clk_rst.g_port[*].u_sync_fe.hold_request"]
modes = ["func"]
reason = "registered soft and link-down reset of a port (hold_port_fe), a level taken into its front-end clock by the two stages of the port's fe synchronizer, so the domain enters and leaves it at its own edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clk_rst.g_port[*].u_sync_rmii.hold_request", "u_core.u_cfg.rmii_in_reset"]
modes = ["func"]
reason = "registered rmii and port resets (hold_port_rmii, merged for port 0 with the flop that cfg reads as rmii_in_reset), a level taken into rmii_clk by the two stages of each port's rmii synchronizer"

# SAMPLE FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.u_rx_sample_fifo.u_fifo.u_sync_wr_gray.d"]
reason = "Gray-coded write pointer of the sample FIFO into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.u_rx_sample_fifo.u_fifo.rd_gray", "u_core.g_port[*].u_port.u_rx_sample_fifo.u_fifo.rd_binary"]
reason = "Gray-coded read pointer of the sample FIFO into the front-end clock, whose top bit synthesis keeps in rd_binary"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_port[*].u_port.u_rx_sample_fifo.u_fifo.entries"]
to = ["u_core.g_port[*].u_port.smp_data", "u_core.g_port[*].u_port.smp_count", "u_core.g_port[*].u_port.u_rx_sample_fifo.resync_taken"]
reason = "sample FIFO words, loaded into the head register only after the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_port[*].u_port.u_rx_sample_fifo.resync_index"]
to = ["u_core.g_port[*].u_port.smp_count"]
reason = "index written with the flagged sample and held until resync_taken returns, so it is read only once the write pointer shows that sample"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.u_rx_sample_fifo.overflow_request", "u_core.g_port[*].u_port.u_rx_sample_fifo.overflow_request_core"]
reason = "request and acknowledge of the four-phase handshake that reports a sample FIFO overflow"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.u_rx_sample_fifo.resync_taken"]
reason = "toggle from the core side that frees resync_index for the next overflow"

# DAC FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.u_tx_dac_fifo.u_fifo.u_sync_wr_gray.d"]
reason = "Gray-coded write pointer of the DAC FIFO into the front-end clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.u_tx_dac_fifo.u_fifo.rd_gray", "u_core.g_port[*].u_port.u_tx_dac_fifo.u_fifo.rd_binary"]
reason = "Gray-coded read pointer of the DAC FIFO into clk_core, whose top bit synthesis keeps in rd_binary"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_port[*].u_port.u_tx_dac_fifo.u_fifo.entries"]
to = ["u_core.g_port[*].u_port.fe_code", "u_core.g_port[*].u_port.fe_sof"]
reason = "DAC FIFO words, passed to the pads only while the synchronized write pointer shows a word, else code 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.u_tx_dac_fifo.u_sync_request.d", "u_core.g_port[*].u_port.u_tx_dac_fifo.u_sync_ack.d"]
reason = "request and acknowledge of the four-phase handshake that reports a DAC underrun"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.u_tx_dac_fifo.tx_running"]
reason = "transmit-running level from link_ctrl into the front-end clock, which enables the underrun check"

# TRANSMIT TIMESTAMP
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.u_timestamp.fe_request", "u_core.g_port[*].u_port.u_timestamp.core_seen"]
reason = "request and acknowledge toggles of the transmit stamp handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_port[*].u_port.u_timestamp.fe_stamp"]
to = ["u_core.g_port[*].u_port.u_timestamp.tx_stamp", "u_core.g_port[*].u_port.u_timestamp.tx_entry_held"]
reason = "transmit stamp, held from the request toggle until the acknowledge returns and taken when the synchronized request differs from core_seen"

# RMII RECEIVE FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.u_rx_rmii_fifo.u_sync_wr_gray.d"]
reason = "Gray-coded write pointer of the RMII receive FIFO into rmii_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.u_rx_rmii_fifo.rd_gray", "u_core.g_port[*].u_port.u_rx_rmii_fifo.rd_binary"]
reason = "Gray-coded read pointer of the RMII receive FIFO into clk_core, whose top bit synthesis keeps in rd_binary"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_port[*].u_port.u_rx_rmii_fifo.entries"]
to = ["u_core.g_port[*].u_port.u_rx_rmii.*", "u_core.g_port[*].u_port.u_rx_rmii_fifo.rd_binary", "u_core.g_port[*].u_port.u_rx_rmii_fifo.rd_gray", "u_core.g_port[*].u_port.u_rx_rmii_fifo.rd_empty", "clknet_*.GATE"]
reason = "RMII receive FIFO words, used by rx_rmii and its pop only while rmii_rx_valid, from the synchronized write pointer, is set. The same words reach the enables of the clock gates that synthesis inferred on the rx_rmii registers (clknet_*.GATE), under the same qualifier"

# RMII TRANSMIT FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.u_tx_rmii_fifo.u_sync_wr_gray.d"]
reason = "Gray-coded write pointer of the RMII transmit FIFO into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.u_tx_rmii_fifo.rd_gray", "u_core.g_port[*].u_port.u_tx_rmii_fifo.rd_binary"]
reason = "Gray-coded read pointer of the RMII transmit FIFO into rmii_clk, whose top bit synthesis keeps in rd_binary"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_port[*].u_port.u_tx_rmii_fifo.entries"]
to = ["u_core.g_port[*].u_port.mac_byte", "u_core.g_port[*].u_port.mac_byte_first", "u_core.g_port[*].u_port.mac_byte_last", "u_core.g_port[*].u_port.mac_byte_bad"]
reason = "RMII transmit FIFO words, registered with mac_byte_valid, which follows the synchronized write pointer"

# RMII CONTROL AND REPORTS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.line_down", "u_core.g_port[*].u_port.short_gap"]
reason = "link-down and short-gap levels from clk_core into rmii_clk, with tx_rmii sharing the link-down synchronizer of rx_rmii after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.u_rx_rmii.u_sync_underrun.d"]
reason = "underrun toggle of rx_rmii into clk_core, where underruns are at least a preamble apart"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.u_rx_rmii.idle"]
reason = "idle level of port 0's RMII receive side into clk_core, which cfg waits for before it starts a soft reset"

# ROOT GATES, ENERGY AND WAKE-UP BURST
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.en_fe_rmii"]
reason = "root-gate enable of a port's front-end branch and of the RMII side of ports 1 to 3, from link_ctrl through u_sync_root_fe and u_sync_root_rmii to the root enable flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.energy_fe"]
reason = "energy flag of energy_detect from the front-end clock into link_ctrl through u_sync_energy, a level that changes at most once a window of 256 samples"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_port.burst_enable"]
reason = "burst enable level from link_ctrl into the front-end clock of tx_wake_burst"

[[crossing]]
scheme = "static"
from = ["u_core.ed_threshold", "u_core.g_port[*].u_port.preemph"]
reason = "PORT_CTRL.ed_threshold and PORT_CTRL.preemph, read by energy_detect and tx_wake_burst in the front-end clock. They change only on a register write, and a write during a window or a burst can affect one sample count or one code, as doc/interface.rst states"

# TAP AND MARCH TEST
[[crossing]]
scheme = "synchroniser"
from = ["u_core.mbist_request"]
reason = "MBIST_CTRL start level from the TAP into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.mbist_done", "u_core.g_port[*].u_port.bist_fail_rx", "u_core.g_port[*].u_port.bist_fail_tx"]
reason = "march done flag and sticky SRAM fail bits into tck for MBIST_STATUS, each a level that holds until the next start"
