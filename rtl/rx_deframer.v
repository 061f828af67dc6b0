// Sync word search, lock and codeword positions of the received symbols.
module rx_deframer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sym_valid,
    input  wire [2:0]  sym_bits,
    input  wire [5:0]  sym_mu,
    input  wire [15:0] sym_index,
    output reg         dfr_valid,
    output reg  [2:0]  dfr_bits,
    output reg  [5:0]  dfr_mu,
    output reg  [15:0] dfr_index,
    output reg  [6:0]  dfr_pos,
    output reg         dfr_sync_cw,
    output reg         sync_lock
);

    localparam [47:0] SYNC_WORD = 48'hE53C960FA17B;
    localparam [6:0]  CHECK_POS = 7'd16;        // first symbol after the sync word
    localparam [6:0]  LAST_POS = 7'd125;
    localparam [5:0]  LAST_CW = 6'd49;

    reg [44:0] history;          // last 15 symbols, oldest in bits 2:0
    reg [15:0] group_errors;     // window ending at the previous symbol, 2 bits a group
    reg [1:0]  misses;
    reg [6:0]  position;         // of the next symbol
    reg [5:0]  codeword;

    // MISMATCH COUNT
    // Eight groups of six bits, each count held at 3, are registered with the symbol and
    // summed when the next one arrives, which keeps the 48-bit count off the input path.
    function [1:0] count6;
        input [5:0] bits;
        reg [2:0] total;
        integer k;
        begin
            total = 3'd0;
            for (k = 0; k < 6; k = k + 1) begin
                total = total + {2'd0, bits[k]};
            end
            count6 = (total > 3'd3) ? 2'd3 : total[1:0];
        end
    endfunction

    wire [47:0] mismatch = {sym_bits, history} ^ SYNC_WORD;
    wire [15:0] groups_next;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : group
            assign groups_next[2*g +: 2] = count6(mismatch[6*g +: 6]);
        end
    endgenerate

    wire [2:0] sum01 = {1'b0, group_errors[1:0]} + {1'b0, group_errors[3:2]};
    wire [2:0] sum23 = {1'b0, group_errors[5:4]} + {1'b0, group_errors[7:6]};
    wire [2:0] sum45 = {1'b0, group_errors[9:8]} + {1'b0, group_errors[11:10]};
    wire [2:0] sum67 = {1'b0, group_errors[13:12]} + {1'b0, group_errors[15:14]};
    wire [3:0] sum03 = {1'b0, sum01} + {1'b0, sum23};
    wire [3:0] sum47 = {1'b0, sum45} + {1'b0, sum67};
    wire [4:0] errors = {1'b0, sum03} + {1'b0, sum47};
    wire       window_match = errors <= 5'd2;

    // LOCK
    // A far end can restart its superframe after a relink and keep its codeword boundaries. A sync word
    // that ends on our codeword boundary while locked makes that codeword 0, so it is never parsed as data.
    wire       acquire = !sync_lock && window_match;
    wire       restart = sync_lock && window_match && position == CHECK_POS && codeword != 6'd0;
    wire [6:0] pos_now = acquire ? CHECK_POS : position;
    wire [5:0] cw_now = (acquire || restart) ? 6'd0 : codeword;
    wire       check = sync_lock && cw_now == 6'd0 && pos_now == CHECK_POS;
    wire       miss = check && !window_match;
    wire       lose = miss && misses == 2'd2;
    wire       lock_next = acquire || (sync_lock && !lose);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history      <= 45'd0;
            group_errors <= 16'hFFFF;
            misses       <= 2'd0;
            position     <= 7'd0;
            codeword     <= 6'd0;
            sync_lock    <= 1'b0;
        end else if (sym_valid) begin
            history      <= {sym_bits, history[44:3]};
            group_errors <= groups_next;
            sync_lock    <= lock_next;

            if (acquire || (check && !miss)) begin
                misses <= 2'd0;
            end else if (miss) begin
                misses <= misses + 2'd1;
            end

            if (pos_now == LAST_POS) begin
                position <= 7'd0;
                codeword <= (cw_now == LAST_CW) ? 6'd0 : cw_now + 6'd1;
            end else begin
                position <= pos_now + 7'd1;
                codeword <= cw_now;
            end
        end
    end

    // OUTPUT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dfr_valid   <= 1'b0;
            dfr_bits    <= 3'd0;
            dfr_mu      <= 6'd0;
            dfr_index   <= 16'd0;
            dfr_pos     <= 7'd0;
            dfr_sync_cw <= 1'b0;
        end else begin
            dfr_valid <= sym_valid && sync_lock && lock_next;
            if (sym_valid) begin
                dfr_bits    <= sym_bits;
                dfr_mu      <= sym_mu;
                dfr_index   <= sym_index;
                dfr_pos     <= pos_now;
                dfr_sync_cw <= cw_now == 6'd0;
            end
        end
    end

endmodule
