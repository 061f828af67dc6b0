// Receive frame buffer: decoded frames into the SRAM, sent cut-through toward the MAC.
module rx_buffer #(
    parameter QUEUE_DEPTH = 32,                // 2,048 bytes of 64-byte frames, a power of two
    parameter OUTPUT_STAGE = 0                 // 1: line_* and send_ready from flops
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        link_up,
    input  wire        mac_rst_n,                 // RMII side's reset, clk_core view

    input  wire        rxb_valid,
    input  wire [7:0]  rxb_data,
    input  wire        rxb_first,
    input  wire        rxb_last,
    input  wire        rxb_abort,

    output wire        line_valid,
    output wire [7:0]  line_data,
    output wire        line_last,
    output wire        line_abort,
    input  wire        line_ready,
    output reg         short_gap,
    output reg         rx_frame,
    output reg         rx_dropped,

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

    localparam [3:0] START_WORDS = 4'd10;         // 40 bytes
    localparam [8:0] ROOM_USED   = 9'd128;        // 384 of 512 words free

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

    // The functional side runs only while the link is up and no march test is on. Both flags come
    // across the die and reached every state register in the same cycle (setup -2.64 ns at global
    // route, run r12b), so the buffer takes them a cycle late. The SRAM enable still takes them at
    // once, which keeps A_MEN low on a port that is down.
    reg  accept;
    wire flush = ~accept;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            accept <= 1'b0;
        else
            accept <= link_up & ~mbist_run;
    end

    // STATE
    reg         storing;                          // a frame from the line is being written
    reg  [1:0]  lane;                             // next byte lane of write_word
    reg  [31:0] write_word;
    reg  [8:0]  write_pointer;                    // next word to allocate
    reg  [3:0]  frame_words;                      // saturates at START_WORDS

    reg  [8:0]  read_pointer;                     // next word to read
    reg         write_request;                    // SRAM access registers
    reg         read_request;
    reg  [8:0]  sram_addr;
    reg         request_last;                     // the word read is the head frame's last
    reg         flight;
    reg         flight_last;
    reg         dout_valid;
    reg         dout_last;
    reg  [31:0] dout;                             // A_DOUT register
    reg         word_valid;
    reg         word_last;
    reg  [31:0] word;
    reg  [1:0]  word_lane;
    reg         frame_open;                       // part of the head frame has gone out
    reg         end_pending;                      // close an open frame after a flush

    reg  [8:0]  queue_end [0:QUEUE_DEPTH-1];      // word after the frame's last
    reg  [1:0]  queue_lane [0:QUEUE_DEPTH-1];     // lane of the last byte
    reg         queue_abort [0:QUEUE_DEPTH-1];
    reg  [INDEX-1:0] queue_head;
    reg  [INDEX-1:0] queue_tail;
    reg  [INDEX:0]   queue_count;

    wire [31:0] sram_dout;

    // HEAD FRAME
    wire       queue_empty = (queue_count == {(INDEX + 1){1'b0}});
    wire [8:0] head_end = queue_end[queue_head];
    wire [1:0] head_lane = queue_lane[queue_head];
    wire       head_abort = queue_abort[queue_head];
    wire       frame_ready = storing & queue_empty & (frame_words == START_WORDS);
    wire       head_exists = ~queue_empty | frame_ready;
    wire [8:0] words_used = write_pointer - read_pointer;

    // WRITE SIDE
    // A byte completes a word in lane 3 or at the frame's end, and the word
    // is written in the next cycle. One word is always left free so that
    // equal pointers mean an empty buffer. An abort word carries no byte, so
    // the bytes already in write_word become the frame's last word. A frame
    // that is cut (overflow, or a new start before its end) closes with
    // abort at the last whole word. A frame with no word stored is dropped
    // silently, and so is a one-byte frame.
    wire       byte_in = accept & rxb_valid;
    wire       frame_head = byte_in & rxb_first;
    wire       begin_frame = frame_head & ~rxb_last;
    wire       frame_byte = byte_in & storing & ~rxb_first & ~rxb_abort;
    wire       abort_word = byte_in & storing & ~rxb_first & rxb_abort;
    wire       word_done = (frame_byte & ((lane == 2'd3) | rxb_last)) | (abort_word & (lane != 2'd0));
    wire       buffer_full = (write_pointer + 9'd1 == read_pointer);
    wire       write_now = word_done & ~buffer_full;
    wire       frame_ends = storing & (frame_head | abort_word | (word_done & (buffer_full | rxb_last)));
    wire       has_words = (frame_words != 4'd0) | write_now;
    wire       close_good = write_now & ~rxb_abort & rxb_last;
    wire       close_abort = frame_ends & ~close_good & has_words;
    wire       push = close_good | close_abort;
    wire [8:0] close_end = write_pointer + {8'd0, write_now};
    wire [1:0] close_lane = ~write_now ? 2'd3 : (abort_word ? lane - 2'd1 : lane);
    wire [INDEX:0] entries_after = queue_count + {{INDEX{1'b0}}, push};
    wire       room = (words_used <= ROOM_USED) & (entries_after < QUEUE_DEPTH);
    wire       admit = begin_frame & room;

    // READ SIDE
    // At most two words are between the read request and the byte output, so
    // the A_DOUT register is always free when a word lands in it.
    wire [8:0] read_limit = queue_empty ? write_pointer : head_end;
    wire [1:0] words_held = {1'b0, read_request} + {1'b0, flight} + {1'b0, dout_valid} + {1'b0, word_valid};
    wire       read_now = accept & head_exists & (read_pointer != read_limit) & (words_held < 2'd2) & ~write_now;
    wire       read_last = ~queue_empty & (read_pointer + 9'd1 == head_end);

    // BYTE OUTPUT
    // An aborted frame ends with an abort word after its stored bytes, since
    // its last byte may have gone out before the abort arrived. A frame left
    // open by a flush is closed the same way.
    wire offer_word = word_valid & accept;
    wire word_end_byte = word_last & (word_lane == head_lane);
    wire all_read = ~read_request & ~flight & ~dout_valid & ~word_valid & (read_pointer == head_end);
    wire abort_end = accept & ~queue_empty & head_abort & all_read & ~end_pending;
    wire closing = ~offer_word & (end_pending | abort_end);

    wire       send_valid = offer_word | closing;
    wire [7:0] send_data = offer_word ? word[8 * word_lane +: 8] : 8'd0;
    wire       send_last = (offer_word & word_end_byte & ~head_abort) | closing;
    wire       send_abort = closing;
    wire       send_ready;

    // RMII RESET
    // A reset of the RMII side ends the frame going out toward the MAC. The rest of its bytes, and
    // a close still owed after a flush, are read and dropped until the frame's end, so its tail never
    // reaches the MAC as a frame of its own. A frame not yet begun waits for the reset to end. Port 0
    // never cuts: cfg holds line frames from the reset's write to the end of its pulse, so a frame
    // that reaches the output stage then has not begun at the MAC.
    reg  cutting;
    wire mac_in_reset = ~mac_rst_n;

    wire take = send_valid & (cutting | (send_ready & ~mac_in_reset));
    wire deliver = take & ~cutting;
    wire word_take = take & offer_word;
    wire word_release = word_take & (word_end_byte | (word_lane == 2'd3));
    wire frame_taken = (word_take & word_end_byte & ~head_abort) | (take & abort_end);
    wire end_taken = take & ~offer_word & end_pending;
    wire word_load = dout_valid & (~word_valid | word_release);

    // SEQUENTIAL
    integer entry;
    integer byte_lane;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            storing       <= 1'b0;
            lane          <= 2'd0;
            write_word    <= 32'd0;
            write_pointer <= 9'd0;
            frame_words   <= 4'd0;
            read_pointer  <= 9'd0;
            write_request <= 1'b0;
            read_request  <= 1'b0;
            sram_addr     <= 9'd0;
            request_last  <= 1'b0;
            flight        <= 1'b0;
            flight_last   <= 1'b0;
            dout_valid    <= 1'b0;
            dout_last     <= 1'b0;
            word_valid    <= 1'b0;
            word_last     <= 1'b0;
            word          <= 32'd0;
            word_lane     <= 2'd0;
            frame_open    <= 1'b0;
            end_pending   <= 1'b0;
            queue_head    <= {INDEX{1'b0}};
            queue_tail    <= {INDEX{1'b0}};
            queue_count   <= {(INDEX + 1){1'b0}};
            short_gap     <= 1'b0;
            rx_frame      <= 1'b0;
            rx_dropped    <= 1'b0;
            for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
                queue_end[entry]   <= 9'd0;
                queue_lane[entry]  <= 2'd0;
                queue_abort[entry] <= 1'b0;
            end
        end else if (flush) begin
            // Link down: drop every stored frame and close the one going out
            storing       <= 1'b0;
            lane          <= 2'd0;
            write_pointer <= 9'd0;
            frame_words   <= 4'd0;
            read_pointer  <= 9'd0;
            write_request <= 1'b0;
            read_request  <= 1'b0;
            flight        <= 1'b0;
            dout_valid    <= 1'b0;
            word_valid    <= 1'b0;
            frame_open    <= 1'b0;
            end_pending   <= (end_pending & ~end_taken) | frame_open;
            queue_head    <= {INDEX{1'b0}};
            queue_tail    <= {INDEX{1'b0}};
            queue_count   <= {(INDEX + 1){1'b0}};
            short_gap     <= 1'b0;
            rx_frame      <= 1'b0;
            rx_dropped    <= 1'b0;
        end else begin
            // Frame writing
            rx_frame   <= push;
            rx_dropped <= begin_frame & ~room;
            short_gap  <= (words_used > ROOM_USED);

            for (byte_lane = 0; byte_lane < 4; byte_lane = byte_lane + 1)
                if (frame_byte && lane == byte_lane[1:0])
                    write_word[8 * byte_lane +: 8] <= rxb_data;

            if (admit) begin
                write_word[7:0] <= rxb_data;
                lane            <= 2'd1;
                storing         <= 1'b1;
                frame_words     <= 4'd0;
            end else if (frame_ends) begin
                storing <= 1'b0;
                lane    <= 2'd0;
            end else begin
                if (frame_byte)
                    lane <= lane + 2'd1;
                if (write_now && frame_words != START_WORDS)
                    frame_words <= frame_words + 4'd1;
            end

            if (write_now)
                write_pointer <= write_pointer + 9'd1;

            if (push) begin
                queue_end[queue_tail]   <= close_end;
                queue_lane[queue_tail]  <= close_lane;
                queue_abort[queue_tail] <= close_abort;
                queue_tail              <= queue_tail + 1'b1;
            end

            if (frame_taken)
                queue_head <= queue_head + 1'b1;

            queue_count <= queue_count + {{INDEX{1'b0}}, push} - {{INDEX{1'b0}}, frame_taken};

            // SRAM access, writes first
            write_request <= write_now;
            read_request  <= read_now;
            request_last  <= read_last;
            if (write_now)
                sram_addr <= write_pointer;
            else if (read_now)
                sram_addr <= read_pointer;

            if (read_now)
                read_pointer <= read_pointer + 9'd1;

            // Read pipeline
            flight      <= read_request;
            flight_last <= request_last;
            if (flight) begin
                dout_valid <= 1'b1;
                dout_last  <= flight_last;
            end else if (word_load) begin
                dout_valid <= 1'b0;
            end

            if (word_load) begin
                word_valid <= 1'b1;
                word_last  <= dout_last;
                word       <= dout;
                word_lane  <= 2'd0;
            end else if (word_release) begin
                word_valid <= 1'b0;
            end else if (word_take) begin
                word_lane <= word_lane + 2'd1;
            end

            // Frame toward the MAC
            if (frame_taken)
                frame_open <= 1'b0;
            else if (word_take)
                frame_open <= 1'b1;

            if (end_taken)
                end_pending <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cutting <= 1'b0;
        else if (cutting)
            cutting <= ~(frame_taken | end_taken);
        else
            cutting <= (OUTPUT_STAGE == 0) & mac_in_reset & (frame_open | end_pending);
    end

    // OUTPUT STAGE
    // Port 0 sends its bytes toward the MAC from flops, and send_ready comes from a flop, to cut the path
    // from the head entry select through cfg into its RMII FIFO (setup -0.671 ns at sign-off in run
    // r14). The spare register takes the byte offered in the cycle the output stalls, so a byte can
    // still leave every cycle. Both data registers load without the valid term, which keeps the head
    // entry select off their clock-gate enables. Ports 1 to 3 hand line_* straight to their MAC and
    // go without the stage to keep the outline.
    generate
        if (OUTPUT_STAGE) begin : g_stage
            reg        stage_valid;
            reg  [7:0] stage_data;
            reg        stage_last;
            reg        stage_abort;
            reg        spare_valid;
            reg  [7:0] spare_data;
            reg        spare_last;
            reg        spare_abort;

            wire stage_free = ~stage_valid | line_ready;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stage_valid <= 1'b0;
                    stage_data  <= 8'd0;
                    stage_last  <= 1'b0;
                    stage_abort <= 1'b0;
                    spare_valid <= 1'b0;
                    spare_data  <= 8'd0;
                    spare_last  <= 1'b0;
                    spare_abort <= 1'b0;
                end else if (stage_free) begin
                    stage_valid <= spare_valid | deliver;
                    stage_data  <= spare_valid ? spare_data : send_data;
                    stage_last  <= spare_valid ? spare_last : send_last;
                    stage_abort <= spare_valid ? spare_abort : send_abort;
                    spare_valid <= 1'b0;
                end else if (!spare_valid) begin
                    spare_valid <= deliver;
                    spare_data  <= send_data;
                    spare_last  <= send_last;
                    spare_abort <= send_abort;
                end
            end

            assign line_valid = stage_valid;
            assign line_data  = stage_data;
            assign line_last  = stage_last;
            assign line_abort = stage_abort;
            assign send_ready = ~spare_valid;
        end else begin : g_direct
            assign line_valid = send_valid & ~cutting & ~mac_in_reset;
            assign line_data  = send_data;
            assign line_last  = send_last;
            assign line_abort = send_abort;
            assign send_ready = line_ready;
        end
    endgenerate

    // SRAM
    wire sram_men = (write_request | read_request) & accept & link_up & ~mbist_run;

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
