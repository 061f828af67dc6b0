// Wake-up burst of a down port, made in the front-end clock beside the transmit pad flops.
module tx_wake_burst (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       burst_enable,     // clk_core level from link_ctrl
    input  wire [2:0] preemph,          // PORT_CTRL.preemph, static while the port is down
    output reg        burst_active,
    output reg  [5:0] burst_code
);

    localparam [47:0] SYNC_WORD = 48'hE53C_960F_A17B;
    localparam [17:0] GENERATOR = 18'h095C9;    // g(x) less x^18
    localparam [15:0] SYMBOLS   = 16'd126;

    // SYNC CODEWORD OF A DOWN PORT
    // Control byte zero, scrambled zero field and BCH parity, Gray mapped to level indices.
    // Symbol n holds its index a[n] in bits 3n+2 to 3n.
    function [377:0] codeword_indices;
        input integer control;
        reg   [377:0] bits;
        reg   [14:0]  scrambler;
        reg   [17:0]  remainder;
        reg           feedback;
        reg   [2:0]   data;
        integer       i;
        begin
            bits = 378'd0;
            for (i = 0; i < 48; i = i + 1)
                bits[i] = SYNC_WORD[i];
            for (i = 0; i < 8; i = i + 1)
                bits[48 + i] = control[i];

            scrambler = 15'h7FFF;
            for (i = 56; i < 360; i = i + 1) begin
                bits[i]   = scrambler[14] ^ scrambler[13];
                scrambler = {scrambler[13:0], bits[i]};
            end

            remainder = 18'd0;
            for (i = 0; i < 360; i = i + 1) begin
                feedback  = remainder[17] ^ bits[i];
                remainder = {remainder[16:0], 1'b0} ^ (feedback ? GENERATOR : 18'd0);
            end
            for (i = 0; i < 18; i = i + 1)
                bits[360 + i] = remainder[17 - i];

            for (i = 0; i < 126; i = i + 1) begin
                data = bits[3 * i +: 3];
                codeword_indices[3 * i +: 3] = {data[2], data[2] ^ data[1], data[2] ^ data[1] ^ data[0]};
            end
        end
    endfunction

    localparam [377:0] INDICES = codeword_indices(0);

    // ENABLE FROM LINK CONTROL
    wire enabled;

    sync_2ff u_sync_enable (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (burst_enable),
        .q     (enabled)
    );

    // SYMBOL COUNT
    // The count runs from the front-end reset and wraps at 65,536 symbols, so the bursts keep their
    // period while the port is disabled for a time. The first 126 symbols of a period carry the
    // codeword, which starts only at symbol 0, so an enable inside that slot sends no partial burst.
    // The count starts 16 symbols short of a period, so that the enable, which leaves link_ctrl
    // as the port enters DOWN, has crossed before the first burst.
    localparam [15:0] FIRST_BURST = 16'd16;

    reg  [15:0] symbol_count;
    wire        in_burst = enabled && symbol_count < SYMBOLS && (symbol_count == 16'd0 || burst_active);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            symbol_count <= 16'd0 - FIRST_BURST;
        else
            symbol_count <= symbol_count + 16'd1;
    end

    // PRECODER, LEVEL AND PRE-EMPHASIS
    // The precoder keeps its state from one burst to the next, as the far end's decoder does through
    // the idle codes between bursts. The pre-emphasis memory starts each burst from level 0.
    reg         [2:0] precoded;
    reg  signed [3:0] previous;
    wire        [2:0] index = INDICES[3 * symbol_count[6:0] +: 3];
    wire        [2:0] precoded_next = index - precoded;
    wire        [3:0] level_bits = {precoded_next, 1'b1} - 4'd8;
    wire signed [3:0] level = level_bits;
    wire signed [4:0] weight = {2'b00, preemph};
    wire signed [7:0] wide = {{4{level[3]}}, level};
    wire signed [7:0] tilt = previous * weight;
    // verilator lint_off UNUSEDSIGNAL
    wire signed [7:0] code = (wide <<< 1) + wide - (tilt >>> 3);
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            precoded     <= 3'd0;
            previous     <= 4'sd0;
            burst_active <= 1'b0;
            burst_code   <= 6'd0;
        end else begin
            burst_active <= in_burst;
            if (in_burst) begin
                precoded   <= precoded_next;
                previous   <= level;
                burst_code <= code[5:0];
            end else begin
                previous   <= 4'sd0;
                burst_code <= 6'd0;
            end
        end
    end

endmodule
