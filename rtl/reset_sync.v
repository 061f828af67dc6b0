// Reset synchronizer: the pin reset asserts asynchronously, soft resets at this clock's edges.
module reset_sync (
    input  wire clk,
    input  wire rst_in_n,      // asynchronous: the pin reset, in clk_core also its soft resets
    input  wire hold_request,  // soft reset level from clk_core, taken at this clock's edges
    input  wire rst_pin_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    // In test mode the stages take the pin reset too. The soft-reset holds are scan flops, and a
    // chain must never reset flops of its own during shift.
    wire stage_reset_n = test_mode ? rst_pin_n : rst_in_n;

    // A soft reset from another clock passes both stages like any level, so the domain enters and
    // leaves it at its own edges and its output flops never change between them.
    always @(posedge clk or negedge stage_reset_n) begin
        if (!stage_reset_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= ~hold_request;
            stage2 <= stage1;
        end
    end

    // Test mode takes the pin alone, so scan flops never reset their own chains.
    assign rst_out_n = test_mode ? rst_pin_n : stage2;

endmodule
