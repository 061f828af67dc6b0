// Cubic Farrow interpolator that takes samples from the sample FIFO at the phase given by the NCO.
module rx_interp (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        dsp_run,
    input  wire        smp_valid,
    input  wire [7:0]  smp_data,
    input  wire [31:0] smp_count,
    output wire        smp_pop,
    input  wire        nco_valid,
    input  wire [1:0]  nco_advance,
    input  wire [7:0]  nco_mu,
    output wire        nco_take,
    input  wire        probe_busy,
    output wire        probe_start,
    output reg         itp_valid,
    output reg  [9:0]  itp_sample,
    output reg  [7:0]  itp_mu,
    output reg  [15:0] itp_index,
    output reg         itp_probe
);

    // SAMPLE WINDOW
    reg  [7:0]  window0;                // oldest
    reg  [7:0]  window1;                // base sample, mu is measured from it
    reg  [7:0]  window2;
    reg  [7:0]  window3;                // newest
    reg  [15:0] newest_index;
    reg  [1:0]  fill;                   // samples still needed before the first symbol
    reg         have;
    reg  [1:0]  need;
    reg  [7:0]  mu_hold;

    wire        filling      = (fill != 2'd0);
    wire        slot_full    = have | (nco_valid & ~filling);
    wire [1:0]  slot_need    = have ? need : nco_advance;
    wire [7:0]  slot_mu      = have ? mu_hold : nco_mu;
    wire        pop          = dsp_run & smp_valid & (filling | (slot_full & (slot_need != 2'd0)));
    wire [1:0]  need_after   = slot_need - {1'b0, pop & ~filling};
    // A symbol never issues in the cycle after another, because the first multiply-add and the
    // equalizer's multipliers are shared over the two cycles that follow each symbol.
    reg         c_valid;
    wire        issue        = dsp_run & ~filling & slot_full & (need_after == 2'd0) & ~c_valid;

    wire [7:0]  next0        = pop ? window1 : window0;
    wire [7:0]  next1        = pop ? window2 : window1;
    wire [7:0]  next2        = pop ? window3 : window2;
    wire [7:0]  next3        = pop ? smp_data : window3;
    wire [15:0] next_index   = pop ? smp_count[15:0] : newest_index;

    assign smp_pop  = pop;
    assign nco_take = dsp_run & ~have & nco_valid & ~filling;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window0      <= 8'd0;
            window1      <= 8'd0;
            window2      <= 8'd0;
            window3      <= 8'd0;
            newest_index <= 16'd0;
            fill         <= 2'd3;
            have         <= 1'b0;
            need         <= 2'd0;
            mu_hold      <= 8'd0;
        end else if (!dsp_run) begin
            fill         <= 2'd3;
            have         <= 1'b0;
            need         <= 2'd0;
        end else begin
            window0      <= next0;
            window1      <= next1;
            window2      <= next2;
            window3      <= next3;
            newest_index <= next_index;
            if (filling && pop)
                fill <= fill - 2'd1;
            have         <= slot_full & ~issue;
            need         <= need_after;
            mu_hold      <= slot_mu;
        end
    end

    // FARROW COEFFICIENTS
    // c0..c3 are twice the Catmull-Rom coefficients so that they stay integers, built from three
    // sample differences. Both windows, shifted and held, are worked out in parallel and pop picks
    // one at the register, because pop settles late in the cycle.
    function [39:0] farrow;
        input signed [7:0] s_m1;
        input signed [7:0] s_0;
        input signed [7:0] s_1;
        input signed [7:0] s_2;
        reg signed [8:0]  rise;
        reg signed [8:0]  prior;
        reg signed [8:0]  span;
        reg signed [9:0]  outer;
        reg signed [8:0]  coef1;
        reg signed [11:0] coef2;
        reg signed [10:0] coef3;
        begin
            rise   = s_1 - s_0;
            prior  = s_0 - s_m1;
            span   = s_2 - s_m1;
            outer  = prior + span;
            coef1  = s_1 - s_m1;
            coef2  = (rise <<< 2) - outer;
            coef3  = span - rise - (rise <<< 1);
            farrow = {s_0, coef1, coef2, coef3};
        end
    endfunction

    wire [39:0] shifted_coefs = farrow(window1, window2, window3, smp_data);
    wire [39:0] held_coefs    = farrow(window0, window1, window2, window3);
    wire [39:0] next_coefs    = pop ? shifted_coefs : held_coefs;
    wire [15:0] shifted_index = smp_count[15:0] - 16'd2;
    wire [15:0] held_index    = newest_index - 16'd2;

    reg  signed [7:0]  c_base;
    reg  signed [8:0]  c1_reg;
    reg  signed [11:0] c2_reg;
    reg  signed [10:0] c3_reg;
    reg         [7:0]  c_mu;
    reg         [15:0] c_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c_valid <= 1'b0;
            c_base  <= 8'sd0;
            c1_reg  <= 9'sd0;
            c2_reg  <= 12'sd0;
            c3_reg  <= 11'sd0;
            c_mu    <= 8'd0;
            c_index <= 16'd0;
        end else begin
            c_valid <= issue;
            c_base  <= next_coefs[39:32];
            c1_reg  <= next_coefs[31:23];
            c2_reg  <= next_coefs[22:11];
            c3_reg  <= next_coefs[10:0];
            c_mu    <= slot_mu;
            c_index <= pop ? shifted_index : held_index;
        end
    end

    // HORNER STAGES 1 AND 2
    // One multiply-add serves both stages, because a symbol uses it in two consecutive cycles and the
    // next symbol comes two cycles later at the earliest. Stage 1 works at twice its scale so that both
    // stages drop 8 bits, with the rounding constant in the zero low bits of the addend.
    assign probe_start = c_valid & ~probe_busy & dsp_run;

    reg                m1_valid;
    reg  signed [12:0] horner;
    reg  signed [8:0]  m1_c1;
    reg  signed [7:0]  m1_base;
    reg         [7:0]  m1_mu;
    reg         [15:0] m1_index;
    reg                m1_probe;

    wire signed [12:0] early_operand = m1_valid ? horner : {c3_reg[10], c3_reg, 1'b0};
    wire signed [11:0] early_high    = m1_valid ? {{3{m1_c1[8]}}, m1_c1} : c2_reg;
    wire        [7:0]  early_mu      = m1_valid ? m1_mu : c_mu;
    wire signed [8:0]  mu_early      = {1'b0, early_mu};
    wire signed [21:0] early_addend  = {{1{early_high[11]}}, early_high, 9'd128};
    wire signed [21:0] early_sum     = early_operand * mu_early + early_addend;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m1_valid <= 1'b0;
            horner   <= 13'sd0;
            m1_c1    <= 9'sd0;
            m1_base  <= 8'sd0;
            m1_mu    <= 8'd0;
            m1_index <= 16'd0;
            m1_probe <= 1'b0;
        end else begin
            m1_valid <= c_valid & dsp_run;
            m1_probe <= probe_start;
            horner   <= early_sum[20:8];
            m1_c1    <= c1_reg;
            m1_base  <= c_base;
            m1_mu    <= c_mu;
            m1_index <= c_index;
        end
    end

    reg                m2_valid;
    reg  signed [7:0]  m2_base;
    reg         [7:0]  m2_mu;
    reg         [15:0] m2_index;
    reg                m2_probe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m2_valid <= 1'b0;
            m2_base  <= 8'sd0;
            m2_mu    <= 8'd0;
            m2_index <= 16'd0;
            m2_probe <= 1'b0;
        end else begin
            m2_valid <= m1_valid & dsp_run;
            m2_probe <= m1_probe;
            m2_base  <= m1_base;
            m2_mu    <= m1_mu;
            m2_index <= m1_index;
        end
    end

    // HORNER STAGE 3
    wire signed [8:0]  mu3     = {1'b0, m2_mu};
    wire signed [21:0] addend3 = {{4{m2_base[7]}}, m2_base, 10'd256};
    wire signed [21:0] sum3    = horner * mu3 + addend3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            itp_valid  <= 1'b0;
            itp_sample <= 10'd0;
            itp_mu     <= 8'd0;
            itp_index  <= 16'd0;
            itp_probe  <= 1'b0;
        end else begin
            itp_valid  <= m2_valid & dsp_run;
            itp_probe  <= m2_probe;
            itp_sample <= sum3[18:9];
            itp_mu     <= m2_mu;
            itp_index  <= m2_index;
        end
    end

endmodule
