// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
    input  wire clk,
    input  wire rst_in_n,      // pin reset combined with soft resets
    input  wire rst_pin_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    // In test mode the stages take the pin reset too. The soft-reset holds that rst_in_n carries are
    // scan flops, and a chain must never reset flops of its own during shift.
    wire stage_reset_n = test_mode ? rst_pin_n : rst_in_n;

    always @(posedge clk or negedge stage_reset_n) begin
        if (!stage_reset_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Test mode takes the pin alone, so scan flops never reset their own chains.
    assign rst_out_n = test_mode ? rst_pin_n : stage2;

endmodule
