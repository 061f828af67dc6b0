// Link state of one port and the enables of its root clock gates.
module link_ctrl (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       soft_reset,

    input  wire       fifo_in_reset,    // core side of the sample FIFO held in reset
    input  wire       energy_fe,        // front-end clock level from energy_detect
    input  wire       sync_lock,
    input  wire       port_enable,
    input  wire       mbist_run,

    output reg  [1:0] link_state,
    output wire       energy,
    output reg        dsp_run,
    output reg  [1:0] tx_mode,
    output reg        ctl_locked,
    output reg        ctl_up,
    output reg        line_down,
    output reg        link_clear,
    output reg        in_reset,
    output wire       link_up,

    output reg        root_enable_core,
    output reg        root_enable_buffer,
    output reg        en_fe_rmii,       // to the front-end and RMII root gates through synchronizers
    output reg        burst_enable      // to the wake-up burst generator through a synchronizer
);

    localparam [1:0] DOWN    = 2'd0;
    localparam [1:0] ACQUIRE = 2'd1;
    localparam [1:0] UP      = 2'd2;
    localparam [1:0] CLEAR   = 2'd3;

    // Eight superframes to lock, in core cycles.
    localparam [17:0] ACQUIRE_LIMIT = 18'd151200;
    localparam [17:0] DRAIN_CYCLES  = 18'd32;
    localparam [17:0] CLEAR_END     = DRAIN_CYCLES + 18'd63;

    // The front-end and RMII gates close this many cycles before the clear ends. Their enable passes
    // two synchronizer stages, the root enable flop and the gate's latch, four cycles of a 25 ns clock
    // or 12 core cycles, and must arrive before the front-end reset releases.
    localparam [17:0] FAR_GATE_LEAD = 18'd16;

    // ENERGY
    // One bit from the front-end clock. A sample FIFO reset counts as energy lost at once, as the
    // synchronizer shows the cleared detector only two cycles later.
    wire energy_synced;

    sync_2ff u_sync_energy (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (energy_fe),
        .q     (energy_synced)
    );

    assign energy = energy_synced & ~fifo_in_reset;

    // STATE MACHINE
    reg  [17:0] timer;
    reg         waking;            // gates opened, state moves to ACQUIRE next
    reg         port_open;
    reg  [1:0]  state_next;
    reg  [17:0] timer_next;
    reg         waking_next;
    reg         open_next;

    wire clearing = link_state == CLEAR && timer >= DRAIN_CYCLES;

    always @(*) begin
        state_next  = link_state;
        timer_next  = timer + 18'd1;
        waking_next = 1'b0;
        open_next   = port_open;
        case (link_state)
            DOWN: begin
                if (waking) begin
                    state_next = ACQUIRE;
                    timer_next = 18'd0;
                end else if (energy && port_enable) begin
                    waking_next = 1'b1;
                    open_next   = 1'b1;
                end
            end
            ACQUIRE: begin
                if (timer == ACQUIRE_LIMIT - 18'd1 || !energy || !port_enable) begin
                    state_next = CLEAR;
                    timer_next = 18'd0;
                end else if (sync_lock) begin
                    state_next = UP;
                end
            end
            UP: begin
                if (!sync_lock || !energy || !port_enable) begin
                    state_next = CLEAR;
                    timer_next = 18'd0;
                end
            end
            default: begin
                if (timer == CLEAR_END) begin
                    state_next = DOWN;
                    timer_next = 18'd0;
                    open_next  = 1'b0;
                end
            end
        endcase
        if (soft_reset && !clearing) begin
            state_next  = CLEAR;
            timer_next  = DRAIN_CYCLES;
            waking_next = 1'b0;
        end
    end

    wire next_running = state_next == ACQUIRE || state_next == UP;
    // The drain window is found from the present state rather than from timer_next, which would put the
    // timer's increment in front of the compare. Only CLEAR counts into the window, and a soft reset
    // outside it starts there.
    wire count_reaches_drain = timer >= DRAIN_CYCLES - 18'd1 && timer != 18'h3FFFF && timer != CLEAR_END;
    wire next_clear = (soft_reset && !clearing) || (link_state == CLEAR && count_reaches_drain);
    wire far_gates_closing = link_state == CLEAR && timer >= CLEAR_END - FAR_GATE_LEAD;

    // The timer holds in UP and DOWN, so an idle port keeps it still.
    wire timer_load = (state_next != UP && state_next != DOWN) || link_state == CLEAR;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_state <= DOWN;
            timer      <= 18'd0;
            waking     <= 1'b0;
            port_open  <= 1'b0;
            dsp_run    <= 1'b0;
            tx_mode    <= 2'd0;
            ctl_locked <= 1'b0;
            ctl_up     <= 1'b0;
            line_down  <= 1'b1;
            link_clear <= 1'b0;
            in_reset   <= 1'b0;
        end else begin
            link_state <= state_next;
            if (timer_load)
                timer <= timer_next;
            waking     <= waking_next;
            port_open  <= open_next;
            dsp_run    <= next_running;
            ctl_locked <= sync_lock;
            ctl_up     <= state_next == UP;
            line_down  <= state_next != UP;
            link_clear <= next_clear;
            in_reset   <= soft_reset | next_clear;
            case (state_next)
                ACQUIRE: tx_mode <= 2'd2;
                UP:      tx_mode <= 2'd3;
                default: tx_mode <= 2'd0;
            endcase
        end
    end

    assign link_up = ctl_up;

    // ROOT GATE ENABLES
    // Set from the next state, so a clk_core gate opens one cycle ahead of its logic.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_enable_core   <= 1'b0;
            root_enable_buffer <= 1'b0;
            en_fe_rmii         <= 1'b0;
            burst_enable       <= 1'b0;
        end else begin
            root_enable_core   <= open_next;
            root_enable_buffer <= open_next | mbist_run;
            en_fe_rmii         <= open_next & ~far_gates_closing;
            burst_enable       <= state_next == DOWN && port_enable;
        end
    end

endmodule
