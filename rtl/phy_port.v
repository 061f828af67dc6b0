// One PHY port: receive and transmit paths between a front-end channel and an RMII port.
module phy_port #(
    parameter PORT = 0,
    parameter FFE_TAPS = 6
) (
    input  wire         clk_core,
    input  wire         clk_fe,
    input  wire         clk_rmii,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         rst_core_n,
    input  wire         port_rst_core_n,
    input  wire         port_rst_fifo_core_n,
    input  wire         port_rst_fe_n,
    input  wire         port_rst_rmii_core_n,
    input  wire         port_rst_rmii_n,
    input  wire         pad_rst_fe_n,            // rst_n alone
    input  wire         pad_rst_rmii_n,
    input  wire         soft_reset,
    output wire         link_clear,

    input  wire [3:0]   fe_rxd,
    output wire [2:0]   fe_txd,
    output wire         fe_clk_o,
    input  wire [1:0]   rmii_txd,
    input  wire         rmii_tx_en,
    output wire [1:0]   rmii_rxd,
    output wire         rmii_crs_dv,

    output wire         mac_byte_valid,
    output wire [7:0]   mac_byte,
    output wire         mac_byte_first,
    output wire         mac_byte_last,
    output wire         mac_byte_bad,
    input  wire         cfg_claim,
    output wire         line_valid,
    output wire [7:0]   line_data,
    output wire         line_last,
    output wire         line_abort,
    input  wire         line_ready,
    input  wire         mac_valid,
    input  wire [7:0]   mac_data,
    input  wire         mac_last,
    input  wire         mac_abort,
    output wire         mac_ready,
    output wire         mac_idle,

    input  wire         port_enable,
    input  wire         adapt_enable,
    input  wire [2:0]   preemph,
    input  wire [7:0]   ed_threshold,
    output wire [1:0]   link_state,
    output wire         energy,
    output wire         sync_lock,
    output wire         remote_locked,
    output reg          in_reset,
    output wire [6:0]   sticky_set,
    output wire [6:0]   count_inc,
    output wire [3:0]   loop_latency,
    output wire [127:0] ffe_coef,
    output wire [15:0]  loop_freq,
    output wire [31:0]  ts_rx_index,
    output wire [31:0]  ts_rx_info,
    input  wire         ts_rx_pop,
    output wire [31:0]  ts_tx_index,
    output wire [31:0]  ts_tx_info,
    input  wire         ts_tx_pop,

    input  wire         mbist_run,
    input  wire         bist_en,
    input  wire         bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [8:0]   bist_addr,
    input  wire [31:0]  bist_din,
    input  wire         bist_check,
    input  wire [31:0]  bist_expect,
    input  wire         bist_clear,
    output wire         bist_fail_rx,
    output wire         bist_fail_tx
);

    // LINK CONTROL AND ROOT CLOCK GATES
    wire        smp_valid;
    wire [7:0]  smp_data;
    wire [31:0] smp_count;
    wire        smp_pop;
    wire        smp_pop_dsp;
    wire        dsp_run;
    wire [1:0]  tx_mode;
    wire        ctl_locked;
    wire        ctl_up;
    wire        line_down;
    wire        link_up;
    wire        energy_fe;
    wire        root_enable_core;
    wire        root_enable_buffer;
    wire        en_fe_rmii;
    wire        burst_enable;

    // Samples that arrive while the receiver does not run are dropped.
    assign smp_pop = dsp_run ? smp_pop_dsp : smp_valid;

    // RESET STATUS
    // Registered again on its way to the status register in the configuration unit.
    wire in_reset_link;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            in_reset <= 1'b0;
        else
            in_reset <= in_reset_link;
    end

    // MARCH TEST FLAG
    // Registered here because the flag comes across the die from the BIST controller. The controller
    // waits eight cycles before the march, which covers the extra cycle.
    reg mbist_run_port;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            mbist_run_port <= 1'b0;
        else
            mbist_run_port <= mbist_run;
    end

    link_ctrl u_link_ctrl (
        .clk                (clk_core),
        .rst_n              (rst_core_n),
        .soft_reset         (soft_reset),
        .fifo_in_reset      (~port_rst_fifo_core_n),
        .energy_fe          (energy_fe),
        .sync_lock          (sync_lock),
        .port_enable        (port_enable),
        .mbist_run          (mbist_run_port),
        .link_state         (link_state),
        .energy             (energy),
        .dsp_run            (dsp_run),
        .tx_mode            (tx_mode),
        .ctl_locked         (ctl_locked),
        .ctl_up             (ctl_up),
        .line_down          (line_down),
        .link_clear         (link_clear),
        .in_reset           (in_reset_link),
        .link_up            (link_up),
        .root_enable_core   (root_enable_core),
        .root_enable_buffer (root_enable_buffer),
        .en_fe_rmii         (en_fe_rmii),
        .burst_enable       (burst_enable)
    );

    // CORE GATES
    // Receive and transmit processing share the port's logic gate, and both buffers share the gate
    // that the march test opens.
    wire clk_port;
    wire clk_buffer;
    wire clk_rx = clk_port;
    wire clk_tx = clk_port;

    clock_gate u_root_gate_core (
        .clk     (clk_core),
        .enable  (root_enable_core),
        .scan_en (scan_en),
        .gclk    (clk_port)
    );

    clock_gate u_root_gate_buffer (
        .clk     (clk_core),
        .enable  (root_enable_buffer),
        .scan_en (scan_en),
        .gclk    (clk_buffer)
    );

    // FRONT-END GATE
    // The pad flops, energy detect and the wake-up burst stay on the ungated clock.
    wire clk_fe_port;
    wire en_fe_synced;
    reg  root_enable_fe;

    sync_2ff u_sync_root_fe (
        .clk   (clk_fe),
        .rst_n (port_rst_fe_n),
        .d     (en_fe_rmii),
        .q     (en_fe_synced)
    );

    always @(posedge clk_fe or negedge port_rst_fe_n) begin
        if (!port_rst_fe_n)
            root_enable_fe <= 1'b0;
        else
            root_enable_fe <= en_fe_synced;
    end

    clock_gate u_root_gate_fe (
        .clk     (clk_fe),
        .enable  (root_enable_fe),
        .scan_en (scan_en),
        .gclk    (clk_fe_port)
    );

    // RMII GATE
    // Port 0 keeps its RMII side and its core side clocked for configuration frames.
    wire clk_rmii_port;
    wire clk_rmii_core;

    generate
        if (PORT == 0) begin : g_rmii_on
            assign clk_rmii_port = clk_rmii;
            assign clk_rmii_core = clk_core;
        end else begin : g_rmii_gated
            wire en_rmii_synced;
            reg  root_enable_rmii;

            // Only rst_n clears the enable. The pad flops of rx_rmii take a soft reset as a synchronous
            // clear, so the gate must stay open until link_ctrl closes it after the clear.
            sync_2ff u_sync_root_rmii (
                .clk   (clk_rmii),
                .rst_n (pad_rst_rmii_n),
                .d     (en_fe_rmii),
                .q     (en_rmii_synced)
            );

            always @(posedge clk_rmii or negedge pad_rst_rmii_n) begin
                if (!pad_rst_rmii_n)
                    root_enable_rmii <= 1'b0;
                else
                    root_enable_rmii <= en_rmii_synced;
            end

            clock_gate u_root_gate_rmii (
                .clk     (clk_rmii),
                .enable  (root_enable_rmii),
                .scan_en (scan_en),
                .gclk    (clk_rmii_port)
            );

            assign clk_rmii_core = clk_port;
        end
    endgenerate

    // FRONT-END RECEIVE
    wire [7:0] fe_sample;
    wire       sample_overflow;

    fe_rx_ddr u_fe_rx_ddr (
        .clk       (clk_fe),
        .rst_n     (port_rst_fe_n),
        .fe_rxd    (fe_rxd),
        .fe_sample (fe_sample)
    );

    energy_detect u_energy_detect (
        .clk       (clk_fe),
        .rst_n     (port_rst_fe_n),
        .fe_sample (fe_sample),
        .threshold (ed_threshold),
        .energy    (energy_fe)
    );

    rx_sample_fifo u_rx_sample_fifo (
        .clk_fe          (clk_fe_port),
        .rst_fe_n        (port_rst_fe_n),
        .fe_sample       (fe_sample),
        .clk_core        (clk_rx),
        .rst_core_n      (port_rst_fifo_core_n),
        .smp_valid       (smp_valid),
        .smp_data        (smp_data),
        .smp_count       (smp_count),
        .smp_pop         (smp_pop),
        .sample_overflow (sample_overflow)
    );

    // TIMING LOOP AND EQUALIZER
    wire        nco_valid;
    wire [1:0]  nco_advance;
    wire [7:0]  nco_mu;
    wire        nco_take;
    wire        probe_busy;
    wire        probe_start;
    wire        itp_valid;
    wire [9:0]  itp_sample;
    wire [7:0]  itp_mu;
    wire [15:0] itp_index;
    wire        itp_probe;
    wire        ffe_valid;
    wire [14:0] ffe_sum;
    wire [7:0]  ffe_mu;
    wire [15:0] ffe_index;
    wire        ffe_probe;
    wire [2:0]  err_history;
    wire [2:0]  err_quiet;
    wire        restart;
    wire        sym_valid;
    wire [2:0]  sym_bits;
    wire [5:0]  sym_mu;
    wire [15:0] sym_index;
    wire [9:0]  slc_level;
    wire [3:0]  slc_decision;
    wire        slc_bad;
    wire        slc_probe;
    wire        ted_valid;
    wire [14:0] ted_error;
    wire        ted_bad;
    wire        ted_probe;
    wire        lf_valid;
    wire [23:0] lf_correction;
    wire        lf_probe;

    rx_interp u_rx_interp (
        .clk         (clk_rx),
        .rst_n       (port_rst_core_n),
        .dsp_run     (dsp_run),
        .smp_valid   (smp_valid),
        .smp_data    (smp_data),
        .smp_count   (smp_count),
        .smp_pop     (smp_pop_dsp),
        .nco_valid   (nco_valid),
        .nco_advance (nco_advance),
        .nco_mu      (nco_mu),
        .nco_take    (nco_take),
        .probe_busy  (probe_busy),
        .probe_start (probe_start),
        .itp_valid   (itp_valid),
        .itp_sample  (itp_sample),
        .itp_mu      (itp_mu),
        .itp_index   (itp_index),
        .itp_probe   (itp_probe)
    );

    rx_ffe #(
        .FFE_TAPS (FFE_TAPS)
    ) u_rx_ffe (
        .clk          (clk_rx),
        .rst_n        (port_rst_core_n),
        .dsp_run      (dsp_run),
        .adapt_enable (adapt_enable),
        .itp_valid    (itp_valid),
        .itp_sample   (itp_sample),
        .itp_mu       (itp_mu),
        .itp_index    (itp_index),
        .itp_probe    (itp_probe),
        .err_history  (err_history),
        .err_quiet    (err_quiet),
        .restart      (restart),
        .ffe_valid    (ffe_valid),
        .ffe_sum      (ffe_sum),
        .ffe_mu       (ffe_mu),
        .ffe_index    (ffe_index),
        .ffe_probe    (ffe_probe),
        .ffe_coef     (ffe_coef)
    );

    rx_slicer u_rx_slicer (
        .clk          (clk_rx),
        .rst_n        (port_rst_core_n),
        .dsp_run      (dsp_run),
        .ffe_valid    (ffe_valid),
        .ffe_sum      (ffe_sum),
        .ffe_mu       (ffe_mu),
        .ffe_index    (ffe_index),
        .ffe_probe    (ffe_probe),
        .sym_valid    (sym_valid),
        .sym_bits     (sym_bits),
        .sym_mu       (sym_mu),
        .sym_index    (sym_index),
        .slc_level    (slc_level),
        .slc_decision (slc_decision),
        .slc_bad      (slc_bad),
        .slc_probe    (slc_probe),
        .err_history  (err_history),
        .err_quiet    (err_quiet)
    );

    rx_ted u_rx_ted (
        .clk          (clk_rx),
        .rst_n        (port_rst_core_n),
        .dsp_run      (dsp_run),
        .sym_valid    (sym_valid),
        .slc_level    (slc_level),
        .slc_decision (slc_decision),
        .slc_bad      (slc_bad),
        .slc_probe    (slc_probe),
        .ted_valid    (ted_valid),
        .ted_error    (ted_error),
        .ted_bad      (ted_bad),
        .ted_probe    (ted_probe)
    );

    rx_loop_filter u_rx_loop_filter (
        .clk           (clk_rx),
        .rst_n         (port_rst_core_n),
        .dsp_run       (dsp_run),
        .ted_valid     (ted_valid),
        .ted_error     (ted_error),
        .ted_bad       (ted_bad),
        .ted_probe     (ted_probe),
        .lf_valid      (lf_valid),
        .lf_correction (lf_correction),
        .lf_probe      (lf_probe),
        .restart       (restart),
        .loop_freq     (loop_freq)
    );

    rx_nco u_rx_nco (
        .clk           (clk_rx),
        .rst_n         (port_rst_core_n),
        .dsp_run       (dsp_run),
        .lf_valid      (lf_valid),
        .lf_correction (lf_correction),
        .lf_probe      (lf_probe),
        .nco_take      (nco_take),
        .nco_valid     (nco_valid),
        .nco_advance   (nco_advance),
        .nco_mu        (nco_mu),
        .probe_start   (probe_start),
        .probe_busy    (probe_busy),
        .loop_latency  (loop_latency)
    );

    // DEFRAMER AND DECODER
    wire        dfr_valid;
    wire [2:0]  dfr_bits;
    wire [5:0]  dfr_mu;
    wire [15:0] dfr_index;
    wire [6:0]  dfr_pos;
    wire        dfr_sync_cw;
    wire        rxb_valid;
    wire [7:0]  rxb_data;
    wire        rxb_first;
    wire        rxb_last;
    wire        rxb_abort;
    wire        dec_hdr_valid;
    wire [15:0] dec_hdr;
    wire        remote_up;
    wire        cw_corrected;
    wire        cw_uncorrectable;

    rx_deframer u_rx_deframer (
        .clk         (clk_rx),
        .rst_n       (port_rst_core_n),
        .sym_valid   (sym_valid),
        .sym_bits    (sym_bits),
        .sym_mu      (sym_mu),
        .sym_index   (sym_index),
        .dfr_valid   (dfr_valid),
        .dfr_bits    (dfr_bits),
        .dfr_mu      (dfr_mu),
        .dfr_index   (dfr_index),
        .dfr_pos     (dfr_pos),
        .dfr_sync_cw (dfr_sync_cw),
        .sync_lock   (sync_lock)
    );

    rx_bch_dec u_rx_bch_dec (
        .clk              (clk_rx),
        .rst_n            (port_rst_core_n),
        .dfr_valid        (dfr_valid),
        .dfr_bits         (dfr_bits),
        .dfr_pos          (dfr_pos),
        .dfr_sync_cw      (dfr_sync_cw),
        .rxb_valid        (rxb_valid),
        .rxb_data         (rxb_data),
        .rxb_first        (rxb_first),
        .rxb_last         (rxb_last),
        .rxb_abort        (rxb_abort),
        .dec_hdr_valid    (dec_hdr_valid),
        .dec_hdr          (dec_hdr),
        .remote_locked    (remote_locked),
        .remote_up        (remote_up),
        .cw_corrected     (cw_corrected),
        .cw_uncorrectable (cw_uncorrectable)
    );

    // RECEIVE BUFFER
    wire short_gap;
    wire rx_frame;
    wire rx_dropped;

    rx_buffer #(
        .QUEUE_DEPTH  (16),
        .OUTPUT_STAGE (PORT == 0)
    ) u_rx_buffer (
        .clk         (clk_buffer),
        .rst_n       (port_rst_core_n),
        .link_up     (link_up),
        .mac_rst_n   (port_rst_rmii_core_n),
        .rxb_valid   (rxb_valid),
        .rxb_data    (rxb_data),
        .rxb_first   (rxb_first),
        .rxb_last    (rxb_last),
        .rxb_abort   (rxb_abort),
        .line_valid  (line_valid),
        .line_data   (line_data),
        .line_last   (line_last),
        .line_abort  (line_abort),
        .line_ready  (line_ready),
        .short_gap   (short_gap),
        .rx_frame    (rx_frame),
        .rx_dropped  (rx_dropped),
        .mbist_run   (mbist_run_port),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_din    (bist_din),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail_rx)
    );

    // RMII RECEIVE
    wire       rmii_rx_valid;
    wire [7:0] rmii_rx_data;
    wire       rmii_rx_last;
    wire       rmii_rx_abort;
    wire       rmii_rx_pop;
    wire       rmii_underrun;
    wire       rx_fifo_full;

    cdc_fifo #(
        .WIDTH (10),
        .DEPTH (4),
        .ROOM  (1)
    ) u_rx_rmii_fifo (
        .clk_wr   (clk_rmii_core),
        .rst_wr_n (port_rst_rmii_core_n),
        .wr_en    (mac_valid & mac_ready),
        .wr_data  ({mac_abort, mac_last, mac_data}),
        .wr_full  (rx_fifo_full),
        .wr_room  (mac_ready),
        .clk_rd   (clk_rmii_port),
        .rst_rd_n (port_rst_rmii_n),
        .rd_en    (rmii_rx_pop),
        .rd_valid (rmii_rx_valid),
        .rd_data  ({rmii_rx_abort, rmii_rx_last, rmii_rx_data})
    );

    rx_rmii #(
        .PORT (PORT)
    ) u_rx_rmii (
        .clk_rmii      (clk_rmii_port),
        .rst_rmii_n    (port_rst_rmii_n),
        .rst_pad_n     (pad_rst_rmii_n),
        .rmii_rx_valid (rmii_rx_valid),
        .rmii_rx_data  (rmii_rx_data),
        .rmii_rx_last  (rmii_rx_last),
        .rmii_rx_abort (rmii_rx_abort),
        .rmii_rx_pop   (rmii_rx_pop),
        .short_gap     (short_gap),
        .line_down     (line_down),
        .rmii_rxd      (rmii_rxd),
        .rmii_crs_dv   (rmii_crs_dv),
        .clk_core      (clk_rmii_core),
        .rst_core_n    (port_rst_rmii_core_n),
        .rmii_underrun (rmii_underrun),
        .mac_idle      (mac_idle)
    );

    // RMII TRANSMIT
    wire       rmii_tx_valid;
    wire [7:0] rmii_tx_data;
    wire       rmii_tx_first;
    wire       rmii_tx_last;
    wire       rmii_tx_bad;
    wire       tx_fifo_full;
    wire       tx_fifo_room;
    wire       fifo_byte_valid;
    wire [10:0] fifo_byte_word;

    tx_rmii #(
        .PORT (PORT)
    ) u_tx_rmii (
        .clk           (clk_rmii_port),
        .rst_n         (port_rst_rmii_n),
        .rmii_txd      (rmii_txd),
        .rmii_tx_en    (rmii_tx_en),
        .line_down     (line_down),
        .rmii_tx_valid (rmii_tx_valid),
        .rmii_tx_data  (rmii_tx_data),
        .rmii_tx_first (rmii_tx_first),
        .rmii_tx_last  (rmii_tx_last),
        .rmii_tx_bad   (rmii_tx_bad)
    );

    // The core side reads every cycle, faster than RMII can write, so the FIFO never fills.
    cdc_fifo #(
        .WIDTH (11),
        .DEPTH (4),
        .ROOM  (1)
    ) u_tx_rmii_fifo (
        .clk_wr   (clk_rmii_port),
        .rst_wr_n (port_rst_rmii_n),
        .wr_en    (rmii_tx_valid),
        .wr_data  ({rmii_tx_bad, rmii_tx_last, rmii_tx_first, rmii_tx_data}),
        .wr_full  (tx_fifo_full),
        .wr_room  (tx_fifo_room),
        .clk_rd   (clk_rmii_core),
        .rst_rd_n (port_rst_rmii_core_n),
        .rd_en    (1'b1),
        .rd_valid (fifo_byte_valid),
        .rd_data  (fifo_byte_word)
    );

    // The FIFO entries sit in the RMII clock domain, so the word is registered before any logic uses it.
    reg        mac_byte_valid_q;
    reg [10:0] mac_byte_word_q;

    always @(posedge clk_rmii_core or negedge port_rst_rmii_core_n) begin
        if (!port_rst_rmii_core_n) begin
            mac_byte_valid_q <= 1'b0;
            mac_byte_word_q  <= 11'd0;
        end else begin
            mac_byte_valid_q <= fifo_byte_valid;
            if (fifo_byte_valid)
                mac_byte_word_q <= fifo_byte_word;
        end
    end

    assign mac_byte_valid = mac_byte_valid_q;
    assign {mac_byte_bad, mac_byte_last, mac_byte_first, mac_byte} = mac_byte_word_q;

    // TRANSMIT BUFFER
    wire       txb_avail;
    wire [6:0] txb_level;
    wire       txb_complete;
    wire       txb_failed;
    wire       txb_next;
    wire       txb_valid;
    wire [7:0] txb_data;
    wire       txb_last;
    wire       txb_bad;
    wire       txb_ready;
    wire       tx_overflow;

    tx_buffer u_tx_buffer (
        .clk            (clk_buffer),
        .rst_n          (port_rst_core_n),
        .link_up        (link_up),
        .line_down      (line_down),
        .mac_byte_valid (mac_byte_valid),
        .mac_byte       (mac_byte),
        .mac_byte_first (mac_byte_first),
        .mac_byte_last  (mac_byte_last),
        .mac_byte_bad   (mac_byte_bad),
        .cfg_claim      (cfg_claim),
        .txb_ready      (txb_ready),
        .txb_avail      (txb_avail),
        .txb_level      (txb_level),
        .txb_complete   (txb_complete),
        .txb_failed     (txb_failed),
        .txb_next       (txb_next),
        .txb_valid      (txb_valid),
        .txb_data       (txb_data),
        .txb_last       (txb_last),
        .txb_bad        (txb_bad),
        .tx_overflow    (tx_overflow),
        .mbist_run      (mbist_run_port),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_din       (bist_din),
        .bist_check     (bist_check),
        .bist_expect    (bist_expect),
        .bist_clear     (bist_clear),
        .bist_fail      (bist_fail_tx)
    );

    // TRANSMIT LINE PATH
    wire       frm_valid;
    wire [2:0] frm_bits;
    wire [6:0] frm_pos;
    wire       frm_sof;
    wire       tx_frame;
    wire       tx_underrun;
    wire       tx_abort;
    wire       enc_valid;
    wire [2:0] enc_bits;
    wire       enc_sof;
    wire       map_valid;
    wire [3:0] map_level;
    wire       map_sof;
    wire       dac_valid;
    wire [5:0] dac_code;
    wire       dac_sof;
    wire       dac_room;
    wire       dac_underrun;
    wire [5:0] fe_code;
    wire       fe_sof;
    wire [31:0] fe_count;

    tx_framer u_tx_framer (
        .clk          (clk_tx),
        .rst_n        (port_rst_core_n),
        .txb_avail    (txb_avail),
        .txb_level    (txb_level),
        .txb_complete (txb_complete),
        .txb_failed   (txb_failed),
        .txb_next     (txb_next),
        .txb_valid    (txb_valid),
        .txb_data     (txb_data),
        .txb_last     (txb_last),
        .txb_bad      (txb_bad),
        .txb_ready    (txb_ready),
        .dac_room     (dac_room),
        .tx_mode      (tx_mode),
        .ctl_locked   (ctl_locked),
        .ctl_up       (ctl_up),
        .frm_valid    (frm_valid),
        .frm_bits     (frm_bits),
        .frm_pos      (frm_pos),
        .frm_sof      (frm_sof),
        .tx_frame     (tx_frame),
        .tx_underrun  (tx_underrun),
        .tx_abort     (tx_abort)
    );

    tx_bch_enc u_tx_bch_enc (
        .clk       (clk_tx),
        .rst_n     (port_rst_core_n),
        .frm_valid (frm_valid),
        .frm_bits  (frm_bits),
        .frm_pos   (frm_pos),
        .frm_sof   (frm_sof),
        .enc_valid (enc_valid),
        .enc_bits  (enc_bits),
        .enc_sof   (enc_sof)
    );

    tx_pam8_map u_tx_pam8_map (
        .clk       (clk_tx),
        .rst_n     (port_rst_core_n),
        .enc_valid (enc_valid),
        .enc_bits  (enc_bits),
        .enc_sof   (enc_sof),
        .map_valid (map_valid),
        .map_level (map_level),
        .map_sof   (map_sof)
    );

    tx_preemph u_tx_preemph (
        .clk       (clk_tx),
        .rst_n     (port_rst_core_n),
        .map_valid (map_valid),
        .map_level (map_level),
        .map_sof   (map_sof),
        .preemph   (preemph),
        .dac_valid (dac_valid),
        .dac_code  (dac_code),
        .dac_sof   (dac_sof)
    );

    tx_dac_fifo u_tx_dac_fifo (
        .clk_core     (clk_tx),
        .rst_core_n   (port_rst_fifo_core_n),
        .dac_valid    (dac_valid),
        .dac_code     (dac_code),
        .dac_sof      (dac_sof),
        .dac_room     (dac_room),
        .tx_running   (tx_mode[1]),
        .dac_underrun (dac_underrun),
        .clk_fe       (clk_fe_port),
        .rst_fe_n     (port_rst_fe_n),
        .fe_code      (fe_code),
        .fe_sof       (fe_sof),
        .fe_count     (fe_count)
    );

    // WAKE-UP BURST
    // Made beside the pad flops, so a down port sends its bursts with every other gate closed. The
    // DAC FIFO sends code 0 while the port is down, and the burst stops before the port's first code.
    wire       burst_active;
    wire [5:0] burst_code;
    wire [5:0] line_code = burst_active ? burst_code : fe_code;

    tx_wake_burst u_tx_wake_burst (
        .clk          (clk_fe),
        .rst_n        (port_rst_fe_n),
        .burst_enable (burst_enable),
        .preemph      (preemph),
        .burst_active (burst_active),
        .burst_code   (burst_code)
    );

    fe_tx_ddr #(
        .FORWARD_CLOCK ((PORT == 0) || (PORT == 2))
    ) u_fe_tx_ddr (
        .clk       (clk_fe),
        .rst_n     (pad_rst_fe_n),
        .clear_n   (port_rst_fe_n),
        .test_mode (test_mode),
        .fe_code   (line_code),
        .fe_txd    (fe_txd),
        .fe_clk_o  (fe_clk_o)
    );

    // TIMESTAMPS
    wire ts_rx_overflow;
    wire ts_tx_overflow;

    // The front-end reset restarts the sample index, so the queues follow the FIFO reset.
    timestamp u_timestamp (
        .clk_core       (clk_rx),
        .rst_core_n     (port_rst_fifo_core_n),
        .clk_fe         (clk_fe_port),
        .rst_fe_n       (port_rst_fe_n),
        .smp_count      (smp_count),
        .dfr_valid      (dfr_valid),
        .dfr_bits       (dfr_bits),
        .dfr_mu         (dfr_mu),
        .dfr_index      (dfr_index),
        .dfr_pos        (dfr_pos),
        .dfr_sync_cw    (dfr_sync_cw),
        .dec_hdr_valid  (dec_hdr_valid),
        .dec_hdr        (dec_hdr),
        .rxb_valid      (rxb_valid),
        .rxb_data       (rxb_data),
        .rxb_first      (rxb_first),
        .rxb_last       (rxb_last),
        .rxb_abort      (rxb_abort),
        .txb_valid      (txb_valid),
        .txb_ready      (txb_ready),
        .txb_data       (txb_data),
        .txb_last       (txb_last),
        .txb_bad        (txb_bad),
        .fe_sof         (fe_sof),
        .fe_count       (fe_count),
        .ts_rx_index    (ts_rx_index),
        .ts_rx_info     (ts_rx_info),
        .ts_rx_pop      (ts_rx_pop),
        .ts_tx_index    (ts_tx_index),
        .ts_tx_info     (ts_tx_info),
        .ts_tx_pop      (ts_tx_pop),
        .ts_rx_overflow (ts_rx_overflow),
        .ts_tx_overflow (ts_tx_overflow)
    );

    // STATUS TO THE REGISTER FILE
    assign count_inc = {rmii_underrun, tx_abort, cw_uncorrectable, cw_corrected, tx_frame, rx_dropped, rx_frame};
    assign sticky_set = {ts_tx_overflow, ts_rx_overflow, tx_underrun | tx_overflow, rmii_underrun, rx_dropped, dac_underrun, sample_overflow};

endmodule
