// Asynchronous FIFO with Gray-coded pointers and a flop array.
module cdc_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 8,                  // power of two, at least 2
    parameter ROOM = 1                    // free entries that raise wr_room
) (
    input  wire             clk_wr,
    input  wire             rst_wr_n,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output reg              wr_full,
    output reg              wr_room,      // write-side view, one cycle behind

    input  wire             clk_rd,
    input  wire             rst_rd_n,
    input  wire             rd_en,
    output wire             rd_valid,
    output wire [WIDTH-1:0] rd_data
);

    function integer address_bits;
        input integer depth;
        integer bits;
        begin
            bits = 0;
            while ((1 << bits) < depth)
                bits = bits + 1;
            address_bits = bits;
        end
    endfunction

    localparam ADDR = address_bits(DEPTH);

    function [ADDR:0] to_gray;
        input [ADDR:0] binary;
        begin
            to_gray = binary ^ (binary >> 1);
        end
    endfunction

    function [ADDR:0] from_gray;
        input [ADDR:0] gray;
        integer bit_index;
        begin
            from_gray[ADDR] = gray[ADDR];
            for (bit_index = ADDR - 1; bit_index >= 0; bit_index = bit_index - 1)
                from_gray[bit_index] = from_gray[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    // RESET ORDER
    // Both sides are always put into reset by the same request, each at its
    // own clock's edges, so they overlap for all but the first and last two
    // cycles of the slower clock. Each synchronizer is cleared by the reset
    // of the side that reads it. Whichever side leaves reset first therefore
    // sees the other pointer at zero, either held there or not yet moved: the
    // read side sees an empty FIFO and the write side sees DEPTH free entries.
    // Every entry that the read side can reach was written after the reset,
    // so no stale word or over-full count appears. A reset of one side alone
    // would break this and is never applied.

    // STORAGE AND POINTERS
    reg  [WIDTH-1:0] entries [0:DEPTH-1];
    reg  [ADDR:0]    wr_binary;
    reg  [ADDR:0]    wr_gray;
    reg  [ADDR:0]    rd_binary;
    reg  [ADDR:0]    rd_gray;
    reg              rd_empty;
    wire [ADDR:0]    rd_gray_synced;
    wire [ADDR:0]    wr_gray_synced;

    // WRITE SIDE

    sync_2ff #(
        .WIDTH (ADDR + 1)
    ) u_sync_rd_gray (
        .clk   (clk_wr),
        .rst_n (rst_wr_n),
        .d     (rd_gray),
        .q     (rd_gray_synced)
    );

    wire          write = wr_en & ~wr_full;
    wire [ADDR:0] wr_binary_next = wr_binary + {{ADDR{1'b0}}, write};
    wire [ADDR:0] rd_binary_seen = from_gray(rd_gray_synced);
    wire [ADDR:0] level_next = wr_binary_next - rd_binary_seen;

    // wr_room is low in reset, so a writer that waits for it never pushes into
    // a held side. wr_full is low in reset so that a writer that pushes every
    // cycle sees no overflow in the first cycle after the release.
    always @(posedge clk_wr or negedge rst_wr_n) begin
        if (!rst_wr_n) begin
            wr_binary <= {(ADDR + 1){1'b0}};
            wr_gray   <= {(ADDR + 1){1'b0}};
            wr_full   <= 1'b0;
            wr_room   <= 1'b0;
        end else begin
            if (write) begin
                wr_binary <= wr_binary_next;
                wr_gray   <= to_gray(wr_binary_next);
            end
            wr_full   <= level_next[ADDR];
            wr_room   <= (level_next <= DEPTH - ROOM);
        end
    end

    integer entry;

    always @(posedge clk_wr or negedge rst_wr_n) begin
        if (!rst_wr_n) begin
            for (entry = 0; entry < DEPTH; entry = entry + 1)
                entries[entry] <= {WIDTH{1'b0}};
        end else if (write) begin
            entries[wr_binary[ADDR-1:0]] <= wr_data;
        end
    end

    // READ SIDE
    sync_2ff #(
        .WIDTH (ADDR + 1)
    ) u_sync_wr_gray (
        .clk   (clk_rd),
        .rst_n (rst_rd_n),
        .d     (wr_gray),
        .q     (wr_gray_synced)
    );

    wire          read = rd_en & ~rd_empty;
    wire [ADDR:0] rd_binary_next = rd_binary + {{ADDR{1'b0}}, read};
    wire [ADDR:0] rd_gray_next = to_gray(rd_binary_next);

    always @(posedge clk_rd or negedge rst_rd_n) begin
        if (!rst_rd_n) begin
            rd_binary <= {(ADDR + 1){1'b0}};
            rd_gray   <= {(ADDR + 1){1'b0}};
            rd_empty  <= 1'b1;
        end else begin
            if (read) begin
                rd_binary <= rd_binary_next;
                rd_gray   <= rd_gray_next;
            end
            rd_empty  <= (rd_gray_next == wr_gray_synced);
        end
    end

    assign rd_valid = ~rd_empty;
    assign rd_data  = entries[rd_binary[ADDR-1:0]];

endmodule
