// Transmit frame buffer: frames from the MAC into the SRAM, released to the framer at the start level.
module tx_buffer #(
    parameter QUEUE_DEPTH = 8                 // frames waiting for the line, a power of two
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        link_up,
    input  wire        line_down,

    input  wire        mac_byte_valid,
    input  wire [7:0]  mac_byte,
    input  wire        mac_byte_first,
    input  wire        mac_byte_last,
    input  wire        mac_byte_bad,
    input  wire        cfg_claim,

    output reg         txb_avail,
    output reg  [6:0]  txb_level,
    output reg         txb_complete,
    output reg         txb_failed,
    output reg         txb_next,
    output wire        txb_valid,
    output wire [7:0]  txb_data,
    output wire        txb_last,
    output wire        txb_bad,
    input  wire        txb_ready,
    output reg         tx_overflow,

    input  wire        mbist_run,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [31:0] bist_din,
    input  wire        bist_check,
    input  wire [31:0] bist_expect,
    input  wire        bist_clear,
    output reg         bist_fail
);

    localparam [5:0] START_WORDS = 6'd48;         // 192 bytes
    localparam [5:0] FOLLOW_WORDS = 6'd10;        // with two more bytes, one payload of 43

    function integer index_bits;
        input integer depth;
        integer bits;
        begin
            bits = 0;
            while ((1 << bits) < depth)
                bits = bits + 1;
            index_bits = bits;
        end
    endfunction

    localparam INDEX = index_bits(QUEUE_DEPTH);

    // The functional side runs only while the line is up and no march test is on.
    wire accept = link_up & ~line_down & ~mbist_run;
    wire flush = ~accept;

    // STATE
    reg         storing;                          // a frame from the MAC is being written
    reg  [1:0]  lane;                             // next byte lane of write_word
    reg  [31:0] write_word;
    reg  [8:0]  write_pointer;                    // next word to allocate
    reg  [8:0]  frame_start;
    reg  [5:0]  frame_words;                      // saturates at START_WORDS
    reg         committed;                        // the framer has been offered this frame

    reg  [8:0]  read_pointer;                     // next word to read
    reg         write_request;                    // SRAM access registers
    reg         read_request;
    reg  [8:0]  sram_addr;
    reg         flight;
    reg  [31:0] dout;                             // A_DOUT register
    reg         word_valid;
    reg  [10:0] pop_address;                      // byte the framer takes next
    reg         frame_open;                       // the framer has taken part of the head frame
    reg         end_pending;                      // close an open frame after a flush
    reg  [6:0]  fill_left;                        // level at the flush, less the bytes taken since
    reg         fill_exact;                       // the close is the last of those bytes
    reg         fill_bad;                         // the close carries txb_bad

    reg  [8:0]  queue_end [0:QUEUE_DEPTH-1];      // word after the frame's last
    reg  [1:0]  queue_lane [0:QUEUE_DEPTH-1];     // lane of the last byte
    reg         queue_long [0:QUEUE_DEPTH-1];     // at least 43 bytes
    reg         head_bad;                         // only a frame offered as head can close bad
    reg  [INDEX-1:0] queue_head;
    reg  [INDEX-1:0] queue_tail;
    reg  [INDEX:0]   queue_count;

    wire [31:0] sram_dout;

    // HEAD FRAME
    wire       queue_empty = (queue_count == {(INDEX + 1){1'b0}});
    wire [8:0] head_end = queue_end[queue_head];
    wire [1:0] head_lane = queue_lane[queue_head];
    wire       frame_ready = storing & queue_empty & (frame_words == START_WORDS);
    wire       committed_now = committed | frame_ready;
    wire       head_avail = ~queue_empty | frame_ready;
    wire [INDEX-1:0] second = queue_head + 1'b1;

    // WRITE SIDE
    // A byte completes a word in lane 3 or at the frame's end, and the word
    // is written in the next cycle. One word is always left free so that
    // equal pointers mean an empty buffer. A frame that fails before the
    // framer has been offered it is rolled back. Once offered, it is closed
    // where it stands and marked bad. A frame that finds no free word, or no
    // free queue entry at its end, does not fit. The byte of a bad last word
    // is not stored, because tx_rmii closes a frame cut inside a byte with a
    // zero byte that the MAC never sent.
    // A one-byte frame is never a valid frame and is dropped on arrival.
    wire       byte_in = accept & mac_byte_valid;
    wire       frame_head = byte_in & mac_byte_first;
    wire       begin_frame = frame_head & ~mac_byte_last;
    wire       cut_frame = storing & (frame_head | cfg_claim);
    wire       frame_byte = byte_in & storing & ~mac_byte_first & ~cfg_claim;
    wire       word_done = frame_byte & ((lane == 2'd3) | mac_byte_last);
    wire       buffer_full = (write_pointer + 9'd1 == read_pointer);
    wire       queue_full = (queue_count == QUEUE_DEPTH);
    wire       bad_last = word_done & mac_byte_last & mac_byte_bad;
    wire       overflow = word_done & (buffer_full | (mac_byte_last & ~mac_byte_bad & queue_full));
    wire       frame_fails = overflow | bad_last;
    wire       write_now = word_done & ~overflow & ~(bad_last & (~committed_now | (lane == 2'd0)));
    wire       close_bad = (cut_frame | frame_fails) & committed_now;
    wire       close_good = word_done & mac_byte_last & ~frame_fails;
    wire       roll_back = (cut_frame | frame_fails) & ~committed_now;
    wire       push = close_bad | close_good;
    wire [8:0] close_end = write_pointer + {8'd0, write_now};
    wire       close_long = (frame_words > FOLLOW_WORDS) | ((frame_words == FOLLOW_WORDS) & lane[1]);

    // BYTE OUTPUT
    // A bad frame ends with an extra byte that carries txb_last and txb_bad
    // and no data, because its last stored byte may have gone out already.
    // A frame left open by a flush is closed the same way, but only after as
    // many zero bytes as the level last reported, because the framer may have
    // sent headers that count on them.
    wire fill_byte = end_pending & ((fill_left[6:1] != 6'd0) | (fill_left[0] & ~fill_exact));
    wire offer_word = word_valid & accept & ~end_pending;
    wire [1:0] word_lane = pop_address[1:0];
    wire head_read = read_pointer == head_end;
    wire word_last = ~queue_empty & head_read;            // the word out is the head frame's last
    wire word_end_byte = word_last & (word_lane == head_lane);
    wire all_read = ~read_request & ~flight & ~word_valid & head_read;
    wire bad_end = accept & ~queue_empty & head_bad & all_read & ~end_pending;
    wire closing = ~offer_word & (end_pending | bad_end);

    assign txb_valid = offer_word | closing;
    assign txb_data  = offer_word ? dout[8 * word_lane +: 8] : 8'd0;
    assign txb_last  = (offer_word & word_end_byte & ~head_bad) | (closing & ~fill_byte);
    assign txb_bad   = closing & ~fill_byte & (fill_bad | ~end_pending);

    wire take = txb_valid & txb_ready;
    wire word_take = take & offer_word;
    wire word_release = word_take & (word_end_byte | (word_lane == 2'd3));
    wire frame_taken = (word_take & word_end_byte & ~head_bad) | (take & bad_end);
    wire fill_taken = take & ~offer_word & fill_byte;
    wire end_taken = take & ~offer_word & end_pending & ~fill_byte;

    // READ SIDE
    // One word is read at a time and its bytes go out straight from the A_DOUT
    // register, which holds them until the next read. The next read is issued
    // as the word's last byte is taken.
    wire [8:0] read_limit = queue_empty ? write_pointer : head_end;
    wire       word_free = ~read_request & ~flight & (~word_valid | word_release);
    wire       read_now = accept & head_avail & (read_pointer != read_limit) & word_free & ~write_now;

    // HEAD FRAME STATE
    // Bytes of the head frame that are readable and not yet taken: up to the last
    // word written while it is stored, else up to its last byte, and one more for
    // the closing byte of a bad frame. The framer samples these registers only
    // after it has taken nothing for a few cycles.
    wire [10:0] stored_end = queue_empty ? {write_pointer, 2'b00}
                           : {head_end, 2'b00} - {9'd0, ~head_lane} + {10'd0, head_bad};
    wire [10:0] level = stored_end - pop_address;
    wire [6:0]  level_held = (level[10:7] != 4'd0) ? 7'd127 : level[6:0];

    // At a flush, a head frame with an exact level and its end stored keeps its
    // promised end, so its last owed byte is the close. Any other open frame gets
    // every byte reported and then a bad close.
    wire        end_promised = ~queue_empty & (level_held != 7'd127);
    wire [7:0]  owed = {1'b0, fill_left} + {7'd0, ~fill_exact};
    wire [6:0]  owed_held = owed[7] ? 7'd127 : owed[6:0];

    // SEQUENTIAL
    integer entry;
    integer byte_lane;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            storing       <= 1'b0;
            lane          <= 2'd0;
            write_word    <= 32'd0;
            write_pointer <= 9'd0;
            frame_start   <= 9'd0;
            frame_words   <= 6'd0;
            committed     <= 1'b0;
            read_pointer  <= 9'd0;
            write_request <= 1'b0;
            read_request  <= 1'b0;
            sram_addr     <= 9'd0;
            flight        <= 1'b0;
            word_valid    <= 1'b0;
            pop_address   <= 11'd0;
            frame_open    <= 1'b0;
            end_pending   <= 1'b0;
            fill_left     <= 7'd0;
            fill_exact    <= 1'b0;
            fill_bad      <= 1'b0;
            head_bad      <= 1'b0;
            queue_head    <= {INDEX{1'b0}};
            queue_tail    <= {INDEX{1'b0}};
            queue_count   <= {(INDEX + 1){1'b0}};
            tx_overflow   <= 1'b0;
            for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
                queue_end[entry]  <= 9'd0;
                queue_lane[entry] <= 2'd0;
                queue_long[entry] <= 1'b0;
            end
        end else if (flush) begin
            // Line down: drop the frame arriving and every stored frame
            storing       <= 1'b0;
            lane          <= 2'd0;
            write_pointer <= 9'd0;
            frame_start   <= 9'd0;
            frame_words   <= 6'd0;
            committed     <= 1'b0;
            read_pointer  <= 9'd0;
            write_request <= 1'b0;
            read_request  <= 1'b0;
            flight        <= 1'b0;
            word_valid    <= 1'b0;
            pop_address   <= 11'd0;
            frame_open    <= 1'b0;
            head_bad      <= 1'b0;
            if (frame_open) begin
                end_pending <= 1'b1;
                fill_left   <= level_held;
                fill_exact  <= end_promised;
                fill_bad    <= ~end_promised | head_bad;
            end else if (fill_taken) begin
                fill_left <= fill_left - 7'd1;
            end else if (end_taken) begin
                end_pending <= 1'b0;
            end
            queue_head    <= {INDEX{1'b0}};
            queue_tail    <= {INDEX{1'b0}};
            queue_count   <= {(INDEX + 1){1'b0}};
            tx_overflow   <= 1'b0;
        end else begin
            // Frame writing
            tx_overflow <= overflow;

            for (byte_lane = 0; byte_lane < 4; byte_lane = byte_lane + 1)
                if (frame_byte && lane == byte_lane[1:0])
                    write_word[8 * byte_lane +: 8] <= mac_byte;

            if (begin_frame) begin
                write_word[7:0] <= mac_byte;
                lane            <= 2'd1;
                storing         <= 1'b1;
                frame_start     <= roll_back ? frame_start : write_pointer;
                frame_words     <= 6'd0;
                committed       <= 1'b0;
            end else if (roll_back || close_bad || close_good) begin
                storing   <= 1'b0;
                lane      <= 2'd0;
                committed <= 1'b0;
            end else begin
                if (frame_byte)
                    lane <= lane + 2'd1;
                if (storing)
                    committed <= committed_now;
                if (write_now && frame_words != START_WORDS)
                    frame_words <= frame_words + 6'd1;
            end

            if (roll_back)
                write_pointer <= frame_start;
            else if (write_now)
                write_pointer <= write_pointer + 9'd1;

            if (push) begin
                queue_end[queue_tail]  <= close_end;
                queue_lane[queue_tail] <= write_now ? lane - {1'b0, bad_last} : 2'd3;
                queue_long[queue_tail] <= close_long;
                queue_tail             <= queue_tail + 1'b1;
            end

            if (frame_taken)
                queue_head <= queue_head + 1'b1;

            if (push && close_bad)
                head_bad <= 1'b1;
            else if (frame_taken)
                head_bad <= 1'b0;

            queue_count <= queue_count + {{INDEX{1'b0}}, push} - {{INDEX{1'b0}}, frame_taken};

            // SRAM access, writes first
            write_request <= write_now;
            read_request  <= read_now;
            if (write_now)
                sram_addr <= write_pointer;
            else if (read_now)
                sram_addr <= read_pointer;

            if (read_now)
                read_pointer <= read_pointer + 9'd1;

            // Read pipeline
            flight <= read_request;
            if (flight) begin
                word_valid <= 1'b1;
            end else if (word_release) begin
                word_valid <= 1'b0;
            end

            // A frame ends its last word early, and the next one starts on a word boundary.
            if (frame_taken)
                pop_address <= {head_end, 2'b00};
            else if (word_take)
                pop_address <= pop_address + 11'd1;

            // Frame toward the framer
            if (frame_taken)
                frame_open <= 1'b0;
            else if (word_take)
                frame_open <= 1'b1;

            if (fill_taken)
                fill_left <= fill_left - 7'd1;
            if (end_taken)
                end_pending <= 1'b0;
        end
    end

    // HEAD FRAME STATE TOWARD THE FRAMER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            txb_avail    <= 1'b0;
            txb_level    <= 7'd0;
            txb_complete <= 1'b0;
            txb_failed   <= 1'b0;
            txb_next     <= 1'b0;
        end else begin
            txb_avail    <= accept & head_avail;
            txb_level    <= end_pending ? owed_held : level_held;
            txb_complete <= end_pending | ~queue_empty;
            txb_failed   <= end_pending ? fill_bad : (~queue_empty & head_bad);
            txb_next     <= end_pending ? (~queue_empty & queue_long[queue_head])
                                        : (queue_count > {{(INDEX - 1){1'b0}}, 2'd1}) & queue_long[second];
        end
    end

    // SRAM
    wire sram_men = (write_request | read_request) & accept;

    sram_512x32 u_sram (
        .clk       (clk),
        .men       (sram_men),
        .wen       (write_request),
        .ren       (read_request),
        .addr      (sram_addr),
        .din       (write_word),
        .dout      (sram_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    // A_DOUT REGISTER AND BIST CHECKER
    // A_DOUT holds between reads, so the register loads every cycle with
    // nothing between the macro pins and the flops.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            dout <= 32'd0;
        else
            dout <= sram_dout;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bist_fail <= 1'b0;
        else if (bist_clear)
            bist_fail <= 1'b0;
        else if (bist_check && dout != bist_expect)
            bist_fail <= 1'b1;
    end

    // ASSERTIONS
    always @(posedge clk) begin
        if (!bist_en && sram_men)
            assert (link_up);
    end

endmodule
