// Energy detect on the received samples, in the front-end clock beside the pad flops.
module energy_detect (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] fe_sample,
    input  wire [7:0] threshold,        // PORT_CTRL.ed_threshold, static while the port runs
    output reg        energy
);

    // WINDOWS OF 256 SAMPLES
    reg  [7:0] window_count;
    reg  [6:0] loud_count;              // saturates at 64
    reg        quiet_window;            // the last window had no energy

    wire [7:0] magnitude = fe_sample[7] ? (~fe_sample + 8'd1) : fe_sample;
    wire       loud = magnitude >= threshold;
    wire       window_end = window_count == 8'd255;
    wire       window_loud = loud_count == 7'd64 || (loud_count == 7'd63 && loud);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_count <= 8'd0;
            loud_count   <= 7'd0;
            quiet_window <= 1'b0;
            energy       <= 1'b0;
        end else begin
            window_count <= window_count + 8'd1;
            if (window_end)
                loud_count <= 7'd0;
            else if (loud && loud_count != 7'd64)
                loud_count <= loud_count + 7'd1;

            // One window with energy sets the flag, two quiet windows in a row clear it.
            if (window_end) begin
                quiet_window <= ~window_loud;
                if (window_loud)
                    energy <= 1'b1;
                else if (quiet_window)
                    energy <= 1'b0;
            end
        end
    end

endmodule
