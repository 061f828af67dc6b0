// March C- controller for the eight buffer SRAMs through their shared BIST bus.
module mbist (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        mbist_request,    // tck level
    output reg         mbist_run,
    output reg         mbist_done,
    output reg         bist_en,
    output reg         bist_men,
    output reg         bist_wen,
    output reg         bist_ren,
    output reg  [8:0]  bist_addr,
    output wire [31:0] bist_din,
    output reg         bist_check,
    output wire [31:0] bist_expect,
    output reg         bist_clear
);

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] START = 3'd1;
    localparam [2:0] MARCH = 3'd2;
    localparam [2:0] TAIL  = 3'd3;
    localparam [2:0] DONE  = 3'd4;

    // The port gates open two cycles after mbist_run, so the checkers are cleared for eight.
    localparam [3:0] START_CYCLES = 4'd8;
    localparam [3:0] TAIL_CYCLES  = 4'd4;

    wire request_sync;

    sync_2ff u_sync_request (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (mbist_request),
        .q     (request_sync)
    );

    wire go = request_sync & test_mode;

    // ROOT GATE
    // The controller is clocked from a request until its read pipeline has emptied. The enable lags
    // go by one cycle, so the registers see go fall once and clear before the gate closes.
    wire    clk_march;
    reg     root_enable_mbist;
    reg     read_pending;
    wire    busy;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            root_enable_mbist <= 1'b0;
        else
            root_enable_mbist <= go | busy;
    end

    clock_gate u_root_gate_mbist (
        .clk     (clk_core),
        .enable  (root_enable_mbist),
        .scan_en (scan_en),
        .gclk    (clk_march)
    );

    // MARCH SEQUENCE
    reg  [2:0] state;
    reg  [3:0] wait_count;
    reg        background;       // 0 for all zeros, 1 for all ones
    reg  [2:0] element;          // 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
    reg        phase;            // second operation of an element
    reg  [8:0] address;

    wire       going_down = element == 3'd3 || element == 3'd4;
    wire       single_op = element == 3'd0 || element == 3'd5;
    wire       op_write = element == 3'd0 || phase;
    wire       last_op = single_op || phase;
    wire       last_word = going_down ? (address == 9'd0) : (address == 9'd511);
    wire       next_down = element == 3'd2 || element == 3'd3;
    wire       read_inverted = element == 3'd2 || element == 3'd4;
    wire       write_inverted = element == 3'd1 || element == 3'd3;
    wire       op_data = background ^ (op_write ? write_inverted : read_inverted);

    always @(posedge clk_march or negedge rst_core_n) begin
        if (!rst_core_n) begin
            state      <= IDLE;
            wait_count <= 4'd0;
            background <= 1'b0;
            element    <= 3'd0;
            phase      <= 1'b0;
            address    <= 9'd0;
            mbist_run  <= 1'b0;
            mbist_done <= 1'b0;
            bist_en    <= 1'b0;
            bist_clear <= 1'b0;
        end else if (!go) begin
            state      <= IDLE;
            wait_count <= 4'd0;
            background <= 1'b0;
            element    <= 3'd0;
            phase      <= 1'b0;
            address    <= 9'd0;
            mbist_run  <= 1'b0;
            mbist_done <= 1'b0;
            bist_en    <= 1'b0;
            bist_clear <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    state      <= START;
                    wait_count <= 4'd0;
                    background <= 1'b0;
                    element    <= 3'd0;
                    phase      <= 1'b0;
                    address    <= 9'd0;
                    mbist_run  <= 1'b1;
                    bist_en    <= 1'b1;
                    bist_clear <= 1'b1;
                end
                START: begin
                    wait_count <= wait_count + 4'd1;
                    if (wait_count == START_CYCLES - 4'd1) begin
                        state      <= MARCH;
                        bist_clear <= 1'b0;
                    end
                end
                MARCH: begin
                    phase <= ~last_op;
                    if (last_op) begin
                        if (!last_word) begin
                            address <= going_down ? address - 9'd1 : address + 9'd1;
                        end else begin
                            address <= next_down ? 9'd511 : 9'd0;
                            if (element != 3'd5) begin
                                element <= element + 3'd1;
                            end else if (!background) begin
                                element    <= 3'd0;
                                background <= 1'b1;
                            end else begin
                                state      <= TAIL;
                                wait_count <= 4'd0;
                            end
                        end
                    end
                end
                TAIL: begin
                    wait_count <= wait_count + 4'd1;
                    if (wait_count == TAIL_CYCLES - 4'd1) begin
                        state      <= DONE;
                        mbist_run  <= 1'b0;
                        mbist_done <= 1'b1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // SRAM OPERATIONS AND CHECK TIMING
    // A read on the bus in cycle k is compared by the checkers in cycle k+2.
    reg data_bit;
    reg expect_pending;
    reg expect_bit;

    wire marching = go && state == MARCH;

    assign busy = bist_men | read_pending | bist_check;

    always @(posedge clk_march or negedge rst_core_n) begin
        if (!rst_core_n) begin
            bist_men       <= 1'b0;
            bist_wen       <= 1'b0;
            bist_ren       <= 1'b0;
            bist_addr      <= 9'd0;
            data_bit       <= 1'b0;
            read_pending   <= 1'b0;
            expect_pending <= 1'b0;
            bist_check     <= 1'b0;
            expect_bit     <= 1'b0;
        end else begin
            bist_men       <= marching;
            bist_wen       <= marching & op_write;
            bist_ren       <= marching & ~op_write;
            bist_addr      <= address;
            data_bit       <= op_data;
            read_pending   <= bist_ren;
            expect_pending <= data_bit;
            bist_check     <= read_pending;
            expect_bit     <= expect_pending;
        end
    end

    assign bist_din    = {32{data_bit}};
    assign bist_expect = {32{expect_bit}};

endmodule
