{
  "top": "punelo_top",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/sram_512x32.v",
    "rtl/cdc_fifo.v",
    "rtl/fe_rx_ddr.v",
    "rtl/energy_detect.v",
    "rtl/rx_sample_fifo.v",
    "rtl/rx_interp.v",
    "rtl/rx_ffe.v",
    "rtl/rx_slicer.v",
    "rtl/rx_ted.v",
    "rtl/rx_loop_filter.v",
    "rtl/rx_nco.v",
    "rtl/rx_deframer.v",
    "rtl/gf512_mul.v",
    "rtl/rx_bch_dec.v",
    "rtl/rx_buffer.v",
    "rtl/rx_rmii.v",
    "rtl/tx_rmii.v",
    "rtl/tx_buffer.v",
    "rtl/tx_framer.v",
    "rtl/tx_bch_enc.v",
    "rtl/tx_pam8_map.v",
    "rtl/tx_preemph.v",
    "rtl/tx_dac_fifo.v",
    "rtl/tx_wake_burst.v",
    "rtl/fe_tx_ddr.v",
    "rtl/link_ctrl.v",
    "rtl/timestamp.v",
    "rtl/phy_port.v",
    "rtl/crc32.v",
    "rtl/cfg.v",
    "rtl/tap.v",
    "rtl/mbist.v",
    "rtl/clk_rst.v",
    "rtl/punelo_core.v",
    "rtl/punelo_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "fe_e_clk_i",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "fe_n_clk_i",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "rmii_ref_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "punelo_tb",
    "files": [
      "tb/punelo_tb_pkg.sv",
      "tb/far_end.sv",
      "tb/rmii_mac.sv",
      "tb/jtag_driver.sv",
      "tb/punelo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=throughput",
      "+test=idle",
      "+test=facing",
      "+test=one_port",
      "+test=config_load",
      "+test=resets",
      "+test=link_pull +link_pull_frames=1",
      "+test=sync_offsets",
      "+test=line_errors",
      "+test=timestamps +phase_pulse=tests/cases/raised_cosine_pulse.hex",
      "+test=mbist"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/dsp.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
