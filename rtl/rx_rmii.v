// RMII receive toward the MAC: preamble, delimiter, frame bytes and the inter-frame gap.
module rx_rmii #(
    parameter PORT = 0
) (
    input  wire       clk_rmii,
    input  wire       rst_rmii_n,
    input  wire       rst_pad_n,        // rst_n alone
    input  wire       rmii_rx_valid,
    input  wire [7:0] rmii_rx_data,
    input  wire       rmii_rx_last,
    input  wire       rmii_rx_abort,
    output wire       rmii_rx_pop,
    input  wire       short_gap,
    input  wire       line_down,
    output wire [1:0] rmii_rxd,
    output wire       rmii_crs_dv,

    input  wire       clk_core,
    input  wire       rst_core_n,
    output reg        rmii_underrun,
    output wire       mac_idle
);

    localparam IDLE     = 2'd0;
    localparam PREAMBLE = 2'd1;
    localparam DATA     = 2'd2;
    localparam GAP      = 2'd3;

    localparam [7:0] PREAMBLE_BYTE = 8'h55;
    localparam [7:0] SFD_BYTE      = 8'hD5;
    localparam [5:0] GAP_LONG      = 6'd46;    // 48 cycles (12 bytes) with the start cycle
    localparam [5:0] GAP_SHORT     = 6'd30;    // 32 cycles (8 bytes)

    // LEVELS FROM CLK_CORE
    wire down_synced;
    wire short_synced;

    // Only rst_n clears it, so a soft reset cannot drop cut, and with it the pad gate, between edges.
    sync_2ff u_sync_down (
        .clk   (clk_rmii),
        .rst_n (rst_pad_n),
        .d     (line_down),
        .q     (down_synced)
    );

    sync_2ff u_sync_short (
        .clk   (clk_rmii),
        .rst_n (rst_rmii_n),
        .d     (short_gap),
        .q     (short_synced)
    );

    // Port 0 also carries configuration responses, so it never cuts on link-down.
    wire cut = (PORT != 0) & down_synced;

    // SEQUENCER
    reg  [1:0] state;
    reg  [1:0] dibit;
    reg  [5:0] count;                      // preamble bytes, then gap cycles
    reg  [7:0] shift;
    reg        last_byte;                  // shift holds the frame's last byte
    reg        discard;                    // drop words through the end of a cut frame
    reg        crs_dv_out;
    reg  [1:0] rxd_out;
    reg        underrun_toggle;
    reg        idle;

    wire head_ends = rmii_rx_last | rmii_rx_abort;
    wire sending = (state == PREAMBLE) | (state == DATA);
    wire byte_done = sending & (dibit == 2'd3);
    wire need_byte = byte_done & ~cut & (((state == PREAMBLE) & (count == 6'd7)) | ((state == DATA) & ~last_byte));
    wire start = (state == IDLE) & ~discard & ~cut & rmii_rx_valid & ~rmii_rx_abort;
    wire drop_stray = (state == IDLE) & ~discard & rmii_rx_valid & rmii_rx_abort;

    assign rmii_rx_pop = rmii_rx_valid & (discard | need_byte | drop_stray);

    always @(posedge clk_rmii or negedge rst_rmii_n) begin
        if (!rst_rmii_n) begin
            // A reset may cut a frame toward the MAC, so the gap follows it as it follows a frame.
            state           <= GAP;
            dibit           <= 2'd0;
            count           <= 6'd0;
            shift           <= 8'd0;
            last_byte       <= 1'b0;
            discard         <= 1'b0;
            underrun_toggle <= 1'b0;
            idle            <= 1'b1;
        end else begin
            idle <= (state == IDLE) & ~rmii_rx_valid & ~discard;

            if (discard && rmii_rx_valid && head_ends)
                discard <= 1'b0;

            if (sending && cut) begin
                // Link-down: the output gate has already dropped crs_dv
                state      <= GAP;
                count      <= 6'd0;
                if (state == PREAMBLE || !last_byte)
                    discard <= 1'b1;
            end else if (sending) begin
                shift      <= {2'b00, shift[7:2]};
                dibit      <= dibit + 2'd1;
                if (byte_done) begin
                    if (state == PREAMBLE) begin
                        count <= count + 6'd1;
                        if (count == 6'd6)
                            shift <= SFD_BYTE;
                        else if (count != 6'd7)
                            shift <= PREAMBLE_BYTE;
                    end
                    if (need_byte) begin
                        // Next frame byte, an abort word, or nothing: an underrun
                        if (rmii_rx_valid && !rmii_rx_abort) begin
                            state     <= DATA;
                            shift     <= rmii_rx_data;
                            last_byte <= rmii_rx_last;
                        end else begin
                            state <= GAP;
                            count <= 6'd0;
                            if (!rmii_rx_valid) begin
                                discard         <= 1'b1;
                                underrun_toggle <= ~underrun_toggle;
                            end
                        end
                    end else if (state == DATA) begin
                        state <= GAP;
                        count <= 6'd0;
                    end
                end
            end else begin
                if (state == GAP) begin
                    count <= count + 6'd1;
                    if (count >= (short_synced ? GAP_SHORT : GAP_LONG))
                        state <= IDLE;
                end else if (start) begin
                    state     <= PREAMBLE;
                    shift     <= PREAMBLE_BYTE;
                    dibit     <= 2'd0;
                    count     <= 6'd0;
                    last_byte <= 1'b0;
                end
            end
        end
    end

    // PAD FLOPS
    // Only rst_n clears them asynchronously. A soft reset clears them as data, so crs_dv and rxd
    // change only at rising edges of rmii_clk.
    wire send_dibit = sending & ~cut & rst_rmii_n;

    always @(posedge clk_rmii or negedge rst_pad_n) begin
        if (!rst_pad_n) begin
            crs_dv_out <= 1'b0;
            rxd_out    <= 2'b00;
        end else begin
            crs_dv_out <= send_dibit;
            rxd_out    <= send_dibit ? shift[1:0] : 2'b00;
        end
    end

    // PAD OUTPUTS
    // The synchronized link-down gates the pad flops directly, so crs_dv falls
    // two rmii_clk edges after the request rather than three.
    assign rmii_crs_dv = crs_dv_out & ~cut;
    assign rmii_rxd    = rxd_out & {2{~cut}};

    // REPORTS TO CLK_CORE
    // Underruns are at least a preamble apart, so a toggle carries each one.
    wire underrun_core;
    reg  underrun_seen;

    sync_2ff u_sync_underrun (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (underrun_toggle),
        .q     (underrun_core)
    );

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            underrun_seen <= 1'b0;
            rmii_underrun <= 1'b0;
        end else begin
            underrun_seen <= underrun_core;
            rmii_underrun <= underrun_core ^ underrun_seen;
        end
    end

    sync_2ff #(
        .RESET_VALUE (1)
    ) u_sync_idle (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (idle),
        .q     (mac_idle)
    );

endmodule
