// Fifteen-level slicer on the 1 + D equalizer output with symbol bit recovery.
module rx_slicer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        dsp_run,
    input  wire        ffe_valid,
    input  wire [14:0] ffe_sum,
    input  wire [7:0]  ffe_mu,
    input  wire [15:0] ffe_index,
    input  wire        ffe_probe,
    output reg         sym_valid,
    output reg  [2:0]  sym_bits,
    output reg  [5:0]  sym_mu,
    output reg  [15:0] sym_index,
    output reg  [9:0]  slc_level,
    output reg  [3:0]  slc_decision,
    output reg         slc_bad,
    output reg         slc_probe,
    output reg  [2:0]  err_history,
    output reg  [2:0]  err_quiet
);

    localparam signed [10:0] BAD_ERROR   = 11'sd6;
    localparam signed [10:0] QUIET_ERROR = 11'sd1;

    // DECISION
    // The equalized sample counts 1/8 of a level, so decisions are 16 apart.
    wire signed [14:0] sum   = ffe_sum;
    wire signed [9:0]  level = (sum > 15'sd511) ? 10'sd511 :
                               (sum < -15'sd512) ? -10'sd512 : sum[9:0];
    wire signed [10:0] rounded  = {level[9], level} + 11'sd8;
    wire signed [6:0]  coarse   = rounded[10:4];
    wire signed [3:0]  decision = (coarse > 7'sd7) ? 4'sd7 :
                                  (coarse < -7'sd7) ? -4'sd7 : coarse[3:0];
    wire signed [10:0] error    = {level[9], level} - {{3{decision[3]}}, decision, 4'd0};
    wire               bad      = (error >= BAD_ERROR) || (error <= -BAD_ERROR);
    wire               quiet    = (error <= QUIET_ERROR) && (error >= -QUIET_ERROR);

    // SYMBOL BITS
    wire [2:0] index = decision[2:0] + 3'd7;
    wire [2:0] bits  = index ^ {1'b0, index[2:1]};

    // SYMBOL TIME
    // The phase is rounded to the nearest 1/64 sample, so a phase of 254/256 or more counts as the next sample.
    wire [6:0] phase_rounded = {1'b0, ffe_mu[7:2]} + {6'd0, ffe_mu[1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid    <= 1'b0;
            sym_bits     <= 3'd0;
            sym_mu       <= 6'd0;
            sym_index    <= 16'd0;
            slc_level    <= 10'd0;
            slc_decision <= 4'd0;
            slc_bad      <= 1'b0;
            slc_probe    <= 1'b0;
            err_history  <= 3'd0;
            err_quiet    <= 3'b111;
        end else if (!dsp_run) begin
            sym_valid    <= 1'b0;
            slc_probe    <= 1'b0;
            err_history  <= 3'd0;
            err_quiet    <= 3'b111;
        end else begin
            sym_valid <= ffe_valid;
            slc_probe <= ffe_probe;
            if (ffe_valid) begin
                sym_bits     <= bits;
                sym_mu       <= phase_rounded[5:0];
                sym_index    <= ffe_index + {15'd0, phase_rounded[6]};
                slc_level    <= level;
                slc_decision <= decision;
                slc_bad      <= bad;
                err_history  <= {err_history[1:0], error[10]};
                err_quiet    <= {err_quiet[1:0], quiet};
            end
        end
    end

endmodule
