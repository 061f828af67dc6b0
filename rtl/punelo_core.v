// Core of Punelo-PHY: four port slices, configuration, TAP, memory BIST and clocking.
module punelo_core #(
    parameter FFE_TAPS = 4
) (
    input  wire [3:0]  fe0_rxd,
    output wire [2:0]  fe0_txd,
    input  wire [3:0]  fe1_rxd,
    output wire [2:0]  fe1_txd,
    input  wire [3:0]  fe2_rxd,
    output wire [2:0]  fe2_txd,
    input  wire [3:0]  fe3_rxd,
    output wire [2:0]  fe3_txd,
    input  wire        fe_e_clk_i,
    output wire        fe_e_clk_o,
    input  wire        fe_n_clk_i,
    output wire        fe_n_clk_o,
    input  wire [1:0]  rmii0_txd,
    input  wire        rmii0_tx_en,
    output wire [1:0]  rmii0_rxd,
    output wire        rmii0_crs_dv,
    input  wire [1:0]  rmii1_txd,
    input  wire        rmii1_tx_en,
    output wire [1:0]  rmii1_rxd,
    output wire        rmii1_crs_dv,
    input  wire [1:0]  rmii2_txd,
    input  wire        rmii2_tx_en,
    output wire [1:0]  rmii2_rxd,
    output wire        rmii2_crs_dv,
    input  wire [1:0]  rmii3_txd,
    input  wire        rmii3_tx_en,
    output wire [1:0]  rmii3_rxd,
    output wire        rmii3_crs_dv,
    input  wire        clk_core,
    input  wire        rmii_ref_clk,
    input  wire        rst_n,
    input  wire        tck,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // CLOCKS AND RESETS
    wire       clk_fe_e;
    wire       clk_fe_n;
    wire       clk_rmii;
    wire       rst_core_n;
    wire       rst_tck_n;
    wire [3:0] port_rst_core_n;
    wire [3:0] port_rst_fifo_core_n;
    wire [3:0] port_rst_fe_n;
    wire [3:0] port_rst_rmii_core_n;
    wire [3:0] port_rst_rmii_n;
    wire [3:0] pad_rst_fe_n;
    wire       pad_rst_rmii_n;
    wire [2:0] domain_in_reset;
    wire       soft_fe_e;
    wire       soft_fe_n;
    wire       soft_rmii;
    wire [3:0] soft_port;
    wire [3:0] link_clear;

    // Scan chains are stitched after placement; until then the outputs are low.
    assign scan_out = 8'd0;

    clk_rst u_clk_rst (
        .clk_core             (clk_core),
        .fe_e_clk_i           (fe_e_clk_i),
        .fe_n_clk_i           (fe_n_clk_i),
        .rmii_ref_clk         (rmii_ref_clk),
        .rst_n                (rst_n),
        .test_mode            (test_mode),
        .soft_fe_e            (soft_fe_e),
        .soft_fe_n            (soft_fe_n),
        .soft_rmii            (soft_rmii),
        .soft_port            (soft_port),
        .link_clear           (link_clear),
        .clk_fe_e             (clk_fe_e),
        .clk_fe_n             (clk_fe_n),
        .clk_rmii             (clk_rmii),
        .rst_core_n           (rst_core_n),
        .rst_tck_n            (rst_tck_n),
        .port_rst_core_n      (port_rst_core_n),
        .port_rst_fifo_core_n (port_rst_fifo_core_n),
        .port_rst_fe_n        (port_rst_fe_n),
        .port_rst_rmii_core_n (port_rst_rmii_core_n),
        .port_rst_rmii_n      (port_rst_rmii_n),
        .pad_rst_fe_n         (pad_rst_fe_n),
        .pad_rst_rmii_n       (pad_rst_rmii_n),
        .domain_in_reset      (domain_in_reset)
    );

    // PORT SIGNALS, ONE SLICE PER PORT
    wire [15:0] pad_fe_rxd = {fe3_rxd, fe2_rxd, fe1_rxd, fe0_rxd};
    wire [11:0] pad_fe_txd;
    wire [3:0]  pad_fe_clk_o;
    wire [7:0]  pad_rmii_txd = {rmii3_txd, rmii2_txd, rmii1_txd, rmii0_txd};
    wire [3:0]  pad_rmii_tx_en = {rmii3_tx_en, rmii2_tx_en, rmii1_tx_en, rmii0_tx_en};
    wire [7:0]  pad_rmii_rxd;
    wire [3:0]  pad_rmii_crs_dv;

    assign {fe3_txd, fe2_txd, fe1_txd, fe0_txd} = pad_fe_txd;
    assign fe_e_clk_o = pad_fe_clk_o[0];
    assign fe_n_clk_o = pad_fe_clk_o[2];
    assign {rmii3_rxd, rmii2_rxd, rmii1_rxd, rmii0_rxd} = pad_rmii_rxd;
    assign {rmii3_crs_dv, rmii2_crs_dv, rmii1_crs_dv, rmii0_crs_dv} = pad_rmii_crs_dv;

    wire [3:0]   mac_byte_valid;
    wire [31:0]  mac_byte;
    wire [3:0]   mac_byte_first;
    wire [3:0]   mac_byte_last;
    wire [3:0]   mac_byte_bad;
    wire [3:0]   line_valid;
    wire [31:0]  line_data;
    wire [3:0]   line_last;
    wire [3:0]   line_abort;
    wire [3:0]   line_ready;
    wire [3:0]   mac_valid;
    wire [31:0]  mac_data;
    wire [3:0]   mac_last;
    wire [3:0]   mac_abort;
    wire [3:0]   mac_ready;
    wire [3:0]   mac_idle;
    wire         cfg_claim;

    wire [3:0]   port_enable;
    wire [3:0]   adapt_enable;
    wire [11:0]  preemph;
    wire [31:0]  ed_threshold;
    wire [7:0]   link_state;
    wire [3:0]   energy;
    wire [3:0]   sync_lock;
    wire [3:0]   remote_locked;
    wire [3:0]   in_reset;
    wire [27:0]  sticky_set;
    wire [27:0]  count_inc;
    wire [15:0]  loop_latency;
    wire [511:0] ffe_coef;
    wire [63:0]  loop_freq;
    wire [127:0] ts_rx_index;
    wire [127:0] ts_rx_info;
    wire [3:0]   ts_rx_pop;
    wire [127:0] ts_tx_index;
    wire [127:0] ts_tx_info;
    wire [3:0]   ts_tx_pop;

    wire         mbist_run;
    wire         bist_en;
    wire         bist_men;
    wire         bist_wen;
    wire         bist_ren;
    wire [8:0]   bist_addr;
    wire [31:0]  bist_din;
    wire         bist_check;
    wire [31:0]  bist_expect;
    wire         bist_clear;
    wire [7:0]   bist_fail;

    // Ports 1 to 3 send their line stream straight to RMII; port 0 goes through cfg.
    assign mac_valid[3:1] = line_valid[3:1];
    assign mac_data[31:8] = line_data[31:8];
    assign mac_last[3:1]  = line_last[3:1];
    assign mac_abort[3:1] = line_abort[3:1];
    assign line_ready[3:1] = mac_ready[3:1];

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            phy_port #(
                .PORT     (p),
                .FFE_TAPS (FFE_TAPS)
            ) u_port (
                .clk_core             (clk_core),
                .clk_fe               ((p < 2) ? clk_fe_e : clk_fe_n),
                .clk_rmii             (clk_rmii),
                .test_mode            (test_mode),
                .scan_en              (scan_en),
                .rst_core_n           (rst_core_n),
                .port_rst_core_n      (port_rst_core_n[p]),
                .port_rst_fifo_core_n (port_rst_fifo_core_n[p]),
                .port_rst_fe_n        (port_rst_fe_n[p]),
                .port_rst_rmii_core_n (port_rst_rmii_core_n[p]),
                .port_rst_rmii_n      (port_rst_rmii_n[p]),
                .pad_rst_fe_n         (pad_rst_fe_n[p]),
                .pad_rst_rmii_n       (pad_rst_rmii_n),
                .soft_reset           (soft_port[p]),
                .link_clear           (link_clear[p]),
                .fe_rxd               (pad_fe_rxd[4*p+3:4*p]),
                .fe_txd               (pad_fe_txd[3*p+2:3*p]),
                .fe_clk_o             (pad_fe_clk_o[p]),
                .rmii_txd             (pad_rmii_txd[2*p+1:2*p]),
                .rmii_tx_en           (pad_rmii_tx_en[p]),
                .rmii_rxd             (pad_rmii_rxd[2*p+1:2*p]),
                .rmii_crs_dv          (pad_rmii_crs_dv[p]),
                .mac_byte_valid       (mac_byte_valid[p]),
                .mac_byte             (mac_byte[8*p+7:8*p]),
                .mac_byte_first       (mac_byte_first[p]),
                .mac_byte_last        (mac_byte_last[p]),
                .mac_byte_bad         (mac_byte_bad[p]),
                .cfg_claim            ((p == 0) ? cfg_claim : 1'b0),
                .line_valid           (line_valid[p]),
                .line_data            (line_data[8*p+7:8*p]),
                .line_last            (line_last[p]),
                .line_abort           (line_abort[p]),
                .line_ready           (line_ready[p]),
                .mac_valid            (mac_valid[p]),
                .mac_data             (mac_data[8*p+7:8*p]),
                .mac_last             (mac_last[p]),
                .mac_abort            (mac_abort[p]),
                .mac_ready            (mac_ready[p]),
                .mac_idle             (mac_idle[p]),
                .port_enable          (port_enable[p]),
                .adapt_enable         (adapt_enable[p]),
                .preemph              (preemph[3*p+2:3*p]),
                .ed_threshold         (ed_threshold[8*p+7:8*p]),
                .link_state           (link_state[2*p+1:2*p]),
                .energy               (energy[p]),
                .sync_lock            (sync_lock[p]),
                .remote_locked        (remote_locked[p]),
                .in_reset             (in_reset[p]),
                .sticky_set           (sticky_set[7*p+6:7*p]),
                .count_inc            (count_inc[7*p+6:7*p]),
                .loop_latency         (loop_latency[4*p+3:4*p]),
                .ffe_coef             (ffe_coef[128*p+127:128*p]),
                .loop_freq            (loop_freq[16*p+15:16*p]),
                .ts_rx_index          (ts_rx_index[32*p+31:32*p]),
                .ts_rx_info           (ts_rx_info[32*p+31:32*p]),
                .ts_rx_pop            (ts_rx_pop[p]),
                .ts_tx_index          (ts_tx_index[32*p+31:32*p]),
                .ts_tx_info           (ts_tx_info[32*p+31:32*p]),
                .ts_tx_pop            (ts_tx_pop[p]),
                .mbist_run            (mbist_run),
                .bist_en              (bist_en),
                .bist_men             (bist_men),
                .bist_wen             (bist_wen),
                .bist_ren             (bist_ren),
                .bist_addr            (bist_addr),
                .bist_din             (bist_din),
                .bist_check           (bist_check),
                .bist_expect          (bist_expect),
                .bist_clear           (bist_clear),
                .bist_fail_rx         (bist_fail[2*p]),
                .bist_fail_tx         (bist_fail[2*p+1])
            );
        end
    endgenerate

    // CONFIGURATION
    // Path delays in 1/64 sample: a sample is indexed two front-end edges after it was on the pads,
    // and a DAC code reaches the pads one edge after the cycle that the transmit stamp counts.
    cfg #(
        .RX_PATH_DELAY (128),
        .TX_PATH_DELAY (64)
    ) u_cfg (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .mac_byte_valid  (mac_byte_valid[0]),
        .mac_byte        (mac_byte[7:0]),
        .mac_byte_first  (mac_byte_first[0]),
        .mac_byte_last   (mac_byte_last[0]),
        .mac_byte_bad    (mac_byte_bad[0]),
        .cfg_claim       (cfg_claim),
        .line_valid      (line_valid[0]),
        .line_data       (line_data[7:0]),
        .line_last       (line_last[0]),
        .line_abort      (line_abort[0]),
        .line_ready      (line_ready[0]),
        .line_reset_n    (port_rst_core_n[0]),
        .mac_valid       (mac_valid[0]),
        .mac_data        (mac_data[7:0]),
        .mac_last        (mac_last[0]),
        .mac_abort       (mac_abort[0]),
        .mac_ready       (mac_ready[0]),
        .mac_idle        (mac_idle[0]),
        .soft_fe_e       (soft_fe_e),
        .soft_fe_n       (soft_fe_n),
        .soft_rmii       (soft_rmii),
        .soft_port       (soft_port),
        .domain_in_reset (domain_in_reset),
        .port_enable     (port_enable),
        .adapt_enable    (adapt_enable),
        .preemph         (preemph),
        .ed_threshold    (ed_threshold),
        .link_state      (link_state),
        .energy          (energy),
        .sync_lock       (sync_lock),
        .remote_locked   (remote_locked),
        .in_reset        (in_reset),
        .sticky_set      (sticky_set),
        .count_inc       (count_inc),
        .loop_latency    (loop_latency),
        .ffe_coef        (ffe_coef),
        .loop_freq       (loop_freq),
        .ts_rx_index     (ts_rx_index),
        .ts_rx_info      (ts_rx_info),
        .ts_rx_pop       (ts_rx_pop),
        .ts_tx_index     (ts_tx_index),
        .ts_tx_info      (ts_tx_info),
        .ts_tx_pop       (ts_tx_pop)
    );

    // TEST ACCESS AND MEMORY BIST
    wire       mbist_request;
    wire       mbist_done;

    tap u_tap (
        .tck           (tck),
        .rst_tck_n     (rst_tck_n),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .mbist_request (mbist_request),
        .mbist_done    (mbist_done),
        .mbist_fail    (bist_fail)
    );

    mbist u_mbist (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .mbist_request (mbist_request),
        .mbist_run     (mbist_run),
        .mbist_done    (mbist_done),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_din      (bist_din),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_clear    (bist_clear)
    );

endmodule
