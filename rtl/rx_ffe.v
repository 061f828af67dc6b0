// Feed-forward equalizer toward the 1 + D target with sign-error LMS adaptation on shared multipliers.
module rx_ffe #(
    parameter FFE_TAPS = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         dsp_run,
    input  wire         adapt_enable,
    input  wire         itp_valid,
    input  wire [9:0]   itp_sample,
    input  wire [7:0]   itp_mu,
    input  wire [15:0]  itp_index,
    input  wire         itp_probe,
    input  wire [2:0]   err_history,
    input  wire [2:0]   err_quiet,
    input  wire         restart,
    output reg          ffe_valid,
    output reg  [14:0]  ffe_sum,
    output reg  [7:0]   ffe_mu,
    output reg  [15:0]  ffe_index,
    output reg          ffe_probe,
    output wire [127:0] ffe_coef
);

    localparam LINE   = FFE_TAPS + 2;           // older samples kept for the delayed update
    localparam SHARED = (FFE_TAPS - 1) / 2;     // post-cursor multipliers beside the cursor one
    localparam [18:0] CURSOR_INIT = 19'd41984;  // 82 / 256 in the multiplier bits
    localparam [4:0]  RESTART_SLOT = 5'd5;

    // SYMBOL SLOTS
    // Symbols arrive at least two cycles apart. The cycle after a symbol (first slot) and the one after
    // that (second slot) compute the post-cursor sum of the next symbol, and the cursor product waits
    // for the symbol itself. Pipeline registers load in every cycle and are read only in their slot.
    reg first_slot;
    reg first_probe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_slot  <= 1'b0;
            first_probe <= 1'b0;
        end else begin
            first_slot  <= itp_valid & dsp_run;
            first_probe <= itp_probe & dsp_run;
        end
    end

    wire second_slot = ffe_valid;

    always @(posedge clk) begin
        if (rst_n && dsp_run && itp_valid)
            assert (!first_slot);
    end

    // DELAY LINE
    // line[j] holds the interpolated sample j + 1 symbols before the one at the input, and j symbols
    // before the newest once the symbol has been taken.
    wire [10*LINE-1:0] line;

    genvar j;
    generate
        for (j = 0; j < LINE; j = j + 1) begin : g_line
            reg [9:0] stage;
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    stage <= 10'd0;
                else if (!dsp_run)
                    stage <= 10'd0;
                else if (itp_valid)
                    stage <= (j == 0) ? itp_sample : line[10*j-1 -: 10];
            end
            assign line[10*j+9 -: 10] = stage;
        end
    endgenerate

    // DELAYED ERROR
    // The error of symbol n - 3 sits one place less deep while symbol n - 1 is still between here and
    // the slicer. It is picked one cycle ahead from the history as it will be, to keep the selection
    // out of the tap update path.
    reg next_negative;
    reg next_quiet;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_negative <= 1'b0;
            next_quiet    <= 1'b1;
        end else if (first_slot) begin
            next_negative <= ffe_valid ? err_history[0] : err_history[1];
            next_quiet    <= ffe_valid ? err_quiet[0] : err_quiet[1];
        end else begin
            next_negative <= ffe_valid ? err_history[1] : err_history[2];
            next_quiet    <= ffe_valid ? err_quiet[1] : err_quiet[2];
        end
    end

    wire error_negative = next_negative;

    reg  [4:0] symbol_count;
    wire       restart_now = restart & (symbol_count == RESTART_SLOT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            symbol_count <= 5'd0;
        else if (!dsp_run)
            symbol_count <= 5'd0;
        else if (itp_valid)
            symbol_count <= symbol_count + 5'd1;
    end

    // An error within one LSB of the decision is rounding on a clean line and moves no tap. Stepping
    // every tap on it lets the taps swing together over the update delay.
    wire early_restart = itp_valid & restart_now;
    wire early_adapt   = itp_valid & adapt_enable & ~next_quiet;

    // Taps are updated in pairs by one adder: the odd tap with the symbol, the even tap below it one cycle
    // later, when the delay line has moved on by one so that both take the same line entry.
    reg late_restart;
    reg late_adapt;
    reg late_negative;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_restart  <= 1'b0;
            late_adapt    <= 1'b0;
            late_negative <= 1'b0;
        end else begin
            late_restart  <= itp_valid & restart_now;
            late_adapt    <= early_adapt;
            late_negative <= error_negative;
        end
    end

    wire step_negative = first_slot ? late_negative : error_negative;

    // TAP PAIRS
    // Pair 0 is the cursor (even) and the first post-cursor tap (odd) on the cursor multiplier.
    // Pair i takes taps 2i + 1 and 2i on a shared multiplier, or tap 2i alone for an odd tap count.
    wire [16*FFE_TAPS-1:0] reported;
    wire [16*SHARED-1:0]   shared_products;

    wire signed [18:0] cursor_even;
    wire signed [18:0] cursor_odd;
    wire signed [9:0]  cursor_history = line[39:30];

    // Cursor pair
    // A subtraction adds the complement and a carry, and a sum that leaves the register width
    // saturates toward its sign.
    wire signed [18:0] cursor_current = first_slot ? cursor_even : cursor_odd;
    wire signed [9:0]  cursor_step    = step_negative ? cursor_history : ~cursor_history;
    wire signed [1:0]  cursor_carry   = {1'b0, ~step_negative};
    wire signed [19:0] cursor_stepped = cursor_current + cursor_step + cursor_carry;
    wire               cursor_over    = cursor_stepped[19] ^ cursor_stepped[18];
    wire signed [18:0] cursor_limited = cursor_over ? {cursor_stepped[19], {18{~cursor_stepped[19]}}} :
                                                      cursor_stepped[18:0];

    reg signed [18:0] cursor_even_reg;
    reg signed [18:0] cursor_odd_reg;
    assign cursor_even = cursor_even_reg;
    assign cursor_odd  = cursor_odd_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cursor_even_reg <= CURSOR_INIT;
            cursor_odd_reg  <= CURSOR_INIT;
        end else if (!dsp_run) begin
            cursor_even_reg <= CURSOR_INIT;
            cursor_odd_reg  <= CURSOR_INIT;
        end else begin
            if (early_restart)
                cursor_odd_reg <= CURSOR_INIT;
            else if (early_adapt)
                cursor_odd_reg <= cursor_limited;
            if (first_slot && late_restart)
                cursor_even_reg <= CURSOR_INIT;
            else if (first_slot && late_adapt)
                cursor_even_reg <= cursor_limited;
        end
    end

    assign reported[15:0]  = cursor_even_reg[18:3];
    assign reported[31:16] = cursor_odd_reg[18:3];

    // The cursor multiplier takes the first post-cursor tap in the first slot and the cursor otherwise.
    // The operand selects have their own registers to keep the slot flag's load small.
    reg tap_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tap_slot <= 1'b0;
        else
            tap_slot <= itp_valid;
    end

    wire signed [9:0]  cursor_tap     = tap_slot ? cursor_odd_reg[18:9] : cursor_even_reg[18:9];
    wire signed [9:0]  cursor_sample  = tap_slot ? line[9:0] : itp_sample;
    wire signed [19:0] cursor_full    = cursor_tap * cursor_sample;

    reg signed [15:0] cursor_product;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cursor_product <= 16'sd0;
        else
            cursor_product <= cursor_full[19:4];
    end

    genvar i;
    generate
        for (i = 1; i <= SHARED; i = i + 1) begin : g_pair
            localparam ODD  = (2 * i + 1 < FFE_TAPS) ? 2 * i + 1 : 2 * i;
            localparam EVEN = 2 * i;
            localparam ALONE = (ODD == EVEN);

            reg  signed [15:0] odd_reg;
            reg  signed [15:0] even_reg;
            wire signed [9:0]  history = line[10*(ODD+2)+9 -: 10];

            wire signed [15:0] current = (first_slot && !ALONE) ? even_reg : odd_reg;
            wire signed [9:0]  step    = step_negative ? history : ~history;
            wire signed [1:0]  carry   = {1'b0, ~step_negative};
            wire signed [16:0] stepped = current + step + carry;
            wire               over    = stepped[16] ^ stepped[15];
            wire signed [15:0] limited = over ? {stepped[16], {15{~stepped[16]}}} : stepped[15:0];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    odd_reg  <= 16'sd0;
                    even_reg <= 16'sd0;
                end else if (!dsp_run) begin
                    odd_reg  <= 16'sd0;
                    even_reg <= 16'sd0;
                end else begin
                    if (early_restart)
                        odd_reg <= 16'sd0;
                    else if (early_adapt)
                        odd_reg <= limited;
                    if (!ALONE && first_slot && late_restart)
                        even_reg <= 16'sd0;
                    else if (!ALONE && first_slot && late_adapt)
                        even_reg <= limited;
                end
            end

            assign reported[16*ODD+15 -: 16] = {{3{odd_reg[15]}}, odd_reg[15:3]};
            if (!ALONE) begin : g_even
                assign reported[16*EVEN+15 -: 16] = {{3{even_reg[15]}}, even_reg[15:3]};
            end

            // The odd tap multiplies in the first slot and the even tap in the second.
            wire signed [6:0]  tap    = (!second_slot || ALONE) ? odd_reg[15:9] : even_reg[15:9];
            wire signed [9:0]  sample = (!second_slot || ALONE) ? line[10*(ODD-1)+9 -: 10] :
                                                                  line[10*(EVEN-1)+9 -: 10];
            wire signed [16:0] full   = tap * sample;
            reg  signed [12:0] product;

            // A tap without a partner leaves zero for the adder tree, because the second slot has
            // already summed it.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    product <= 13'sd0;
                else if (!dsp_run)
                    product <= 13'sd0;
                else if (second_slot && ALONE)
                    product <= 13'sd0;
                else if (first_slot || second_slot)
                    product <= full[16:4];
            end

            assign shared_products[16*i-1 -: 16] = {{3{product[12]}}, product};
        end
    endgenerate

    generate
        for (i = FFE_TAPS; i < 8; i = i + 1) begin : g_unused
            assign ffe_coef[16*i+15 -: 16] = 16'd0;
        end
    endgenerate

    // COEFFICIENT READBACK
    // The configuration unit reads a copy one cycle late, so that the coefficient registers stay next
    // to their multipliers and do not drift toward the register file.
    localparam [16*FFE_TAPS-1:0] REPORTED_INIT = {{(16 * FFE_TAPS - 32){1'b0}}, CURSOR_INIT[18:3], CURSOR_INIT[18:3]};

    reg [16*FFE_TAPS-1:0] reported_copy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reported_copy <= REPORTED_INIT;
        else
            reported_copy <= reported;
    end

    assign ffe_coef[16*FFE_TAPS-1:0] = reported_copy;

    // POST-CURSOR SUM
    // The second slot folds the first-slot products into one register, and the shared product
    // registers then keep the second-slot products until the symbol's adder tree.
    reg signed [16:0] post_total;
    integer post_term;
    always @(*) begin
        post_total = {cursor_product[15], cursor_product};
        for (post_term = 0; post_term < SHARED; post_term = post_term + 1)
            post_total = post_total + {shared_products[16*post_term+15], shared_products[16*post_term+15 -: 16]};
    end

    reg signed [16:0] post_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            post_sum <= 17'sd0;
        else if (!dsp_run)
            post_sum <= 17'sd0;
        else if (second_slot)
            post_sum <= post_total;
    end

    // ADDER TREE
    reg signed [18:0] total;
    integer t;
    always @(*) begin
        total = 19'sd8 + {{3{cursor_product[15]}}, cursor_product} + {{2{post_sum[16]}}, post_sum};
        for (t = 0; t < SHARED; t = t + 1)
            total = total + {{3{shared_products[16*t+15]}}, shared_products[16*t+15 -: 16]};
    end

    reg [7:0]  product_mu;
    reg [15:0] product_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_mu    <= 8'd0;
            product_index <= 16'd0;
        end else begin
            product_mu    <= itp_mu;
            product_index <= itp_index;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ffe_valid <= 1'b0;
            ffe_sum   <= 15'd0;
            ffe_mu    <= 8'd0;
            ffe_index <= 16'd0;
            ffe_probe <= 1'b0;
        end else begin
            ffe_valid <= first_slot & dsp_run;
            ffe_probe <= first_probe & dsp_run;
            ffe_sum   <= total[18:4];
            ffe_mu    <= product_mu;
            ffe_index <= product_index;
        end
    end

endmodule
