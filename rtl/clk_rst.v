// Test clock selection and the reset synchronizers of every domain.
module clk_rst (
    input  wire       clk_core,
    input  wire       fe_e_clk_i,
    input  wire       fe_n_clk_i,
    input  wire       rmii_ref_clk,
    input  wire       rst_n,
    input  wire       test_mode,

    input  wire       soft_fe_e,         // clk_core pulses from cfg
    input  wire       soft_fe_n,
    input  wire       soft_rmii,
    input  wire [3:0] soft_port,
    input  wire [3:0] link_clear,        // clk_core levels from link_ctrl

    output wire       clk_fe_e,
    output wire       clk_fe_n,
    output wire       clk_rmii,

    output wire       rst_core_n,
    output wire       rst_tck_n,
    output wire [3:0] port_rst_core_n,
    output wire [3:0] port_rst_fifo_core_n,
    output wire [3:0] port_rst_fe_n,
    output wire [3:0] port_rst_rmii_core_n,
    output wire [3:0] port_rst_rmii_n,
    output wire [3:0] pad_rst_fe_n,       // rst_n alone, for the pad flops
    output wire       pad_rst_rmii_n,
    output wire [2:0] domain_in_reset     // fe_e, fe_n, rmii, clk_core view
);

    // TEST CLOCK MUXES
    clock_mux u_mux_fe_e (
        .clk_func    (fe_e_clk_i),
        .clk_test    (clk_core),
        .select_test (test_mode),
        .clk_out     (clk_fe_e)
    );

    clock_mux u_mux_fe_n (
        .clk_func    (fe_n_clk_i),
        .clk_test    (clk_core),
        .select_test (test_mode),
        .clk_out     (clk_fe_n)
    );

    clock_mux u_mux_rmii (
        .clk_func    (rmii_ref_clk),
        .clk_test    (clk_core),
        .select_test (test_mode),
        .clk_out     (clk_rmii)
    );

    // CORE RESET
    reset_sync u_sync_core (
        .clk       (clk_core),
        .rst_in_n     (rst_n),
        .hold_request (1'b0),
        .rst_pin_n    (rst_n),
        .test_mode    (test_mode),
        .rst_out_n    (rst_core_n)
    );

    // The TAP runs only in test mode, where every synchronizer is bypassed.
    assign rst_tck_n = rst_n & test_mode;

    // SOFT RESET REQUESTS
    // Registered once so that each reset input comes from a flop and cannot glitch.
    reg        hold_fe_e;
    reg        hold_fe_n;
    reg        hold_rmii;
    reg  [3:0] hold_port;
    reg  [3:0] hold_port_fe;
    reg  [3:0] hold_port_rmii;

    wire [3:0] fe_domain_reset = {soft_fe_n, soft_fe_n, soft_fe_e, soft_fe_e};
    wire [3:0] port_reset = soft_port | link_clear;
    wire [3:0] rmii_port_reset = {port_reset[3:1], 1'b0};   // port 0 RMII side stays up

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            hold_fe_e      <= 1'b0;
            hold_fe_n      <= 1'b0;
            hold_rmii      <= 1'b0;
            hold_port      <= 4'd0;
            hold_port_fe   <= 4'd0;
            hold_port_rmii <= 4'd0;
        end else begin
            hold_fe_e      <= soft_fe_e;
            hold_fe_n      <= soft_fe_n;
            hold_rmii      <= soft_rmii;
            hold_port      <= port_reset;
            hold_port_fe   <= port_reset | fe_domain_reset;
            hold_port_rmii <= rmii_port_reset | {4{soft_rmii}};
        end
    end

    assign domain_in_reset = {hold_rmii, hold_fe_n, hold_fe_e};

    // PAD FLOP RESETS
    // The pad flops take only the pin reset asynchronously. Soft resets reach them as a synchronous
    // clear, so the pads change only at their own clock edges.
    wire fe_e_pad_rst_n;
    wire fe_n_pad_rst_n;

    reset_sync u_sync_pad_fe_e (
        .clk          (clk_fe_e),
        .rst_in_n     (rst_n),
        .hold_request (1'b0),
        .rst_pin_n    (rst_n),
        .test_mode    (test_mode),
        .rst_out_n    (fe_e_pad_rst_n)
    );

    reset_sync u_sync_pad_fe_n (
        .clk          (clk_fe_n),
        .rst_in_n     (rst_n),
        .hold_request (1'b0),
        .rst_pin_n    (rst_n),
        .test_mode    (test_mode),
        .rst_out_n    (fe_n_pad_rst_n)
    );

    reset_sync u_sync_pad_rmii (
        .clk          (clk_rmii),
        .rst_in_n     (rst_n),
        .hold_request (1'b0),
        .rst_pin_n    (rst_n),
        .test_mode    (test_mode),
        .rst_out_n    (pad_rst_rmii_n)
    );

    assign pad_rst_fe_n = {fe_n_pad_rst_n, fe_n_pad_rst_n, fe_e_pad_rst_n, fe_e_pad_rst_n};

    // PORT RESETS
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            wire clk_fe = (p < 2) ? clk_fe_e : clk_fe_n;

            reset_sync u_sync_core (
                .clk          (clk_core),
                .rst_in_n     (rst_n & ~hold_port[p]),
                .hold_request (1'b0),
                .rst_pin_n    (rst_n),
                .test_mode    (test_mode),
                .rst_out_n    (port_rst_core_n[p])
            );

            reset_sync u_sync_fifo_core (
                .clk          (clk_core),
                .rst_in_n     (rst_n & ~hold_port_fe[p]),
                .hold_request (1'b0),
                .rst_pin_n    (rst_n),
                .test_mode    (test_mode),
                .rst_out_n    (port_rst_fifo_core_n[p])
            );

            reset_sync u_sync_fe (
                .clk          (clk_fe),
                .rst_in_n     (rst_n),
                .hold_request (hold_port_fe[p]),
                .rst_pin_n    (rst_n),
                .test_mode    (test_mode),
                .rst_out_n    (port_rst_fe_n[p])
            );

            reset_sync u_sync_rmii_core (
                .clk          (clk_core),
                .rst_in_n     (rst_n & ~hold_port_rmii[p]),
                .hold_request (1'b0),
                .rst_pin_n    (rst_n),
                .test_mode    (test_mode),
                .rst_out_n    (port_rst_rmii_core_n[p])
            );

            reset_sync u_sync_rmii (
                .clk          (clk_rmii),
                .rst_in_n     (rst_n),
                .hold_request (hold_port_rmii[p]),
                .rst_pin_n    (rst_n),
                .test_mode    (test_mode),
                .rst_out_n    (port_rst_rmii_n[p])
            );
        end
    endgenerate

endmodule
