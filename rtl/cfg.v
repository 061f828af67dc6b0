// Configuration frames on RMII port 0, the register file and the soft resets.
module cfg #(
    parameter RX_PATH_DELAY = 0,          // register values, 1/64 sample
    parameter TX_PATH_DELAY = 0
) (
    input  wire         clk_core,
    input  wire         rst_core_n,

    input  wire         mac_byte_valid,
    input  wire [7:0]   mac_byte,
    input  wire         mac_byte_first,
    input  wire         mac_byte_last,
    input  wire         mac_byte_bad,
    output wire         cfg_claim,

    input  wire         line_valid,
    input  wire [7:0]   line_data,
    input  wire         line_last,
    input  wire         line_abort,
    output reg          line_ready,
    input  wire         line_reset_n,
    output reg          mac_valid,
    output reg  [7:0]   mac_data,
    output reg          mac_last,
    output reg          mac_abort,
    input  wire         mac_ready,
    input  wire         mac_idle,

    output reg          soft_fe_e,
    output reg          soft_fe_n,
    output reg          soft_rmii,
    output reg  [3:0]   soft_port,
    input  wire [2:0]   domain_in_reset,

    output reg  [3:0]   port_enable,
    output reg  [3:0]   adapt_enable,
    output reg  [11:0]  preemph,
    output reg  [31:0]  ed_threshold,
    input  wire [7:0]   link_state,
    input  wire [3:0]   energy,
    input  wire [3:0]   sync_lock,
    input  wire [3:0]   remote_locked,
    input  wire [3:0]   in_reset,
    input  wire [27:0]  sticky_set,
    input  wire [27:0]  count_inc,
    input  wire [15:0]  loop_latency,
    input  wire [511:0] ffe_coef,
    input  wire [63:0]  loop_freq,
    input  wire [127:0] ts_rx_index,
    input  wire [127:0] ts_rx_info,
    output reg  [3:0]   ts_rx_pop,
    input  wire [127:0] ts_tx_index,
    input  wire [127:0] ts_tx_info,
    output reg  [3:0]   ts_tx_pop
);

    localparam [31:0] CHIP_ID = 32'h504E_4C01;
    localparam [31:0] FCS_RESIDUE = 32'hDEBB_20E3;

    localparam [1:0] RESET_IDLE          = 2'd0;
    localparam [1:0] RESET_WAIT_RESPONSE = 2'd1;
    localparam [1:0] RESET_WAIT_IDLE     = 2'd2;
    localparam [1:0] RESET_PULSE         = 2'd3;

    // REQUEST PARSER
    reg  [6:0]  byte_count;        // index of the next byte, saturates at 64
    reg         header_match;      // every address and type byte so far matched
    reg         claim;
    reg         check_pending;
    reg         check_bad;
    reg  [47:0] request_source;
    reg  [7:0]  request_opcode;
    reg  [7:0]  request_tag;
    reg  [15:0] request_address;
    reg  [31:0] request_data;
    reg  [7:0]  expected_byte;
    reg         compared_byte;

    wire [6:0]  byte_index = mac_byte_first ? 7'd0 : byte_count;
    wire        rmii_in_reset = domain_in_reset[2];

    always @(*) begin
        compared_byte = 1'b1;
        case (byte_index)
            7'd0:    expected_byte = 8'h01;
            7'd1:    expected_byte = 8'h80;
            7'd2:    expected_byte = 8'hC2;
            7'd3:    expected_byte = 8'h00;
            7'd4:    expected_byte = 8'h00;
            7'd5:    expected_byte = 8'h0F;
            7'd12:   expected_byte = 8'h88;
            7'd13:   expected_byte = 8'hB5;
            default: begin
                expected_byte = 8'h00;
                compared_byte = 1'b0;
            end
        endcase
    end

    wire byte_matches = mac_byte == expected_byte;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            byte_count    <= 7'd64;
            header_match  <= 1'b0;
            claim         <= 1'b0;
            check_pending <= 1'b0;
            check_bad     <= 1'b0;
        end else if (rmii_in_reset) begin
            byte_count    <= 7'd64;
            header_match  <= 1'b0;
            claim         <= 1'b0;
            check_pending <= 1'b0;
        end else begin
            check_pending <= 1'b0;
            if (mac_byte_valid) begin
                if (byte_index != 7'd64)
                    byte_count <= byte_index + 7'd1;
                if (byte_index == 7'd0)
                    header_match <= byte_matches;
                else if (compared_byte)
                    header_match <= header_match & byte_matches;
                if (mac_byte_last) begin
                    claim         <= 1'b0;
                    check_pending <= claim & (byte_index != 7'd0);
                    check_bad     <= mac_byte_bad | (byte_index < 7'd63);
                end else if (byte_index == 7'd13) begin
                    claim <= header_match & byte_matches;
                end else if (byte_index == 7'd0) begin
                    claim <= 1'b0;
                end
            end
        end
    end

    assign cfg_claim = claim;

    // Request fields are kept apart from the response so that a new request can arrive during a response.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            request_source  <= 48'd0;
            request_opcode  <= 8'd0;
            request_tag     <= 8'd0;
            request_address <= 16'd0;
            request_data    <= 32'd0;
        end else if (mac_byte_valid) begin
            if (header_match && byte_index >= 7'd6 && byte_index <= 7'd11)
                request_source <= {request_source[39:0], mac_byte};
            if (claim && byte_index == 7'd14)
                request_opcode <= mac_byte;
            if (claim && byte_index == 7'd15)
                request_tag <= mac_byte;
            if (claim && (byte_index == 7'd16 || byte_index == 7'd17))
                request_address <= {request_address[7:0], mac_byte};
            if (claim && byte_index >= 7'd18 && byte_index <= 7'd21)
                request_data <= {request_data[23:0], mac_byte};
        end
    end

    // FCS CHECK
    wire [31:0] check_crc;

    crc32 u_check_crc (
        .clk     (clk_core),
        .rst_n   (rst_core_n),
        .enable  (mac_byte_valid & (byte_index == 7'd0 | header_match | claim)),
        .restart (byte_index == 7'd0),
        .data    (mac_byte),
        .crc     (check_crc)
    );

    wire request_good = check_pending & ~check_bad & (check_crc == FCS_RESIDUE);
    wire request_bad  = check_pending & (check_bad | (check_crc != FCS_RESIDUE));

    // EXECUTION
    reg  [1:0]  exec_step;         // 1 write, 2 read back
    reg  [47:0] response_destination;
    reg  [7:0]  response_opcode;
    reg  [7:0]  response_tag;
    reg  [15:0] response_address;
    reg  [31:0] response_data;     // write data until the read-back step
    reg  [1:0]  response_status;
    reg         response_pending;
    reg         response_active;
    reg  [5:0]  response_index;
    reg  [1:0]  reset_state;
    reg  [5:0]  pulse_count;
    reg  [6:0]  reset_bits;        // port 3..0, rmii, fe_n, fe_e
    reg  [31:0] read_value;

    wire busy = (exec_step != 2'd0) | response_pending | response_active | (reset_state != RESET_IDLE);
    wire request_accept = request_good & ~busy;

    wire [7:0]  offset = response_address[7:0];
    wire        global_page = response_address[15:8] == 8'h00;
    wire        port_page = response_address[15:8] >= 8'h01 && response_address[15:8] <= 8'h04;
    wire [1:0]  port_index = response_address[9:8] - 2'd1;
    wire        address_known = (global_page && offset <= 8'h04) || (port_page && offset <= 8'h18);
    wire        opcode_read = response_opcode == 8'h01;
    wire        opcode_write = response_opcode == 8'h02;
    wire        write_strobe = exec_step == 2'd1 && opcode_write && address_known;
    wire        read_step = exec_step == 2'd2;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            exec_step            <= 2'd0;
            response_destination <= 48'd0;
            response_opcode      <= 8'd0;
            response_tag         <= 8'd0;
            response_address     <= 16'd0;
            response_data        <= 32'd0;
            response_status      <= 2'd0;
        end else begin
            if (request_accept) begin
                exec_step            <= 2'd1;
                response_destination <= request_source;
                response_opcode      <= request_opcode;
                response_tag         <= request_tag;
                response_address     <= request_address;
                response_data        <= request_data;
            end else if (exec_step == 2'd1) begin
                exec_step <= 2'd2;
            end else if (read_step) begin
                exec_step <= 2'd0;
                if (!opcode_read && !opcode_write) begin
                    response_status <= 2'd2;
                    response_data   <= 32'd0;
                end else if (!address_known) begin
                    response_status <= 2'd1;
                    response_data   <= 32'd0;
                end else begin
                    response_status <= 2'd0;
                    response_data   <= read_value;
                end
            end
        end
    end

    // Timestamp entries pop on a read of the info register that returned valid. The pop follows the
    // read by one cycle and takes the valid bit from response_data, because the read path from a far
    // port leaves no time for the pop decode in the same cycle.
    reg         pop_check;
    reg         pop_rx_info;
    reg         pop_tx_info;
    reg  [1:0]  pop_port;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            pop_check   <= 1'b0;
            pop_rx_info <= 1'b0;
            pop_tx_info <= 1'b0;
            pop_port    <= 2'd0;
            ts_rx_pop   <= 4'd0;
            ts_tx_pop   <= 4'd0;
        end else begin
            pop_check   <= read_step && opcode_read && port_page;
            pop_rx_info <= offset == 8'h0B;
            pop_tx_info <= offset == 8'h0D;
            pop_port    <= port_index;
            ts_rx_pop   <= 4'd0;
            ts_tx_pop   <= 4'd0;
            if (pop_check && response_data[31]) begin
                if (pop_rx_info)
                    ts_rx_pop[pop_port] <= 1'b1;
                if (pop_tx_info)
                    ts_tx_pop[pop_port] <= 1'b1;
            end
        end
    end

    // CONTROL REGISTERS
    reg  [31:0] scratch;
    wire        port_write = write_strobe && port_page && offset == 8'h00;

    integer port_lane;
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            scratch      <= 32'd0;
            port_enable  <= 4'b1111;
            adapt_enable <= 4'b1111;
            preemph      <= {4{3'd2}};
            ed_threshold <= {4{8'd24}};
        end else if (write_strobe) begin
            if (global_page && offset == 8'h01)
                scratch <= response_data;
            if (port_write) begin
                port_enable[port_index]          <= response_data[0];
                adapt_enable[port_index]         <= response_data[5];
                for (port_lane = 0; port_lane < 4; port_lane = port_lane + 1) begin
                    if (port_index == port_lane[1:0]) begin
                        preemph[3 * port_lane +: 3]      <= response_data[10:8];
                        ed_threshold[8 * port_lane +: 8] <= response_data[23:16];
                    end
                end
            end
        end
    end

    // STICKY STATUS
    reg  [27:0] sticky;
    wire        status_write = write_strobe && port_page && offset == 8'h01;
    wire [27:0] sticky_clear = status_write ? {21'd0, response_data[14:8]} << (7 * port_index) : 28'd0;

    // Hardware sets win over a write-1-to-clear in the same cycle.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            sticky <= 28'd0;
        else
            sticky <= (sticky & ~sticky_clear) | sticky_set;
    end

    // EVENT COUNTERS
    wire [447:0] counters;

    genvar g;
    generate
        for (g = 0; g < 28; g = g + 1) begin : g_counter
            reg [15:0] value;

            always @(posedge clk_core or negedge rst_core_n) begin
                if (!rst_core_n)
                    value <= 16'd0;
                else if (count_inc[g])
                    value <= value + 16'd1;
            end

            assign counters[16*g +: 16] = value;
        end
    endgenerate

    reg [15:0] executed_count;
    reg [7:0]  bad_count;
    reg [7:0]  dropped_count;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            executed_count <= 16'd0;
            bad_count      <= 8'd0;
            dropped_count  <= 8'd0;
        end else begin
            if (request_accept)
                executed_count <= executed_count + 16'd1;
            if (request_bad)
                bad_count <= bad_count + 8'd1;
            if (request_good && busy)
                dropped_count <= dropped_count + 8'd1;
        end
    end

    // READ MULTIPLEXER
    wire [3:0]  link_up;
    wire [31:0] chip_status;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_link_up
            assign link_up[q] = link_state[2*q +: 2] == 2'd2;
        end
    endgenerate

    assign chip_status = {21'd0, domain_in_reset, in_reset, link_up};

    wire [111:0] port_counters = counters[112*port_index +: 112];
    wire [127:0] port_coef = ffe_coef[128*port_index +: 128];
    wire [15:0]  port_loop_freq = loop_freq[16*port_index +: 16];
    wire [15:0]  coef_word = port_coef[16*offset[2:0] +: 16];

    always @(*) begin
        read_value = 32'd0;
        if (global_page) begin
            case (offset)
                8'h00:   read_value = CHIP_ID;
                8'h01:   read_value = scratch;
                8'h03:   read_value = chip_status;
                8'h04:   read_value = {dropped_count, bad_count, executed_count};
                default: read_value = 32'd0;
            endcase
        end else if (port_page) begin
            case (offset)
                8'h00: begin
                    read_value[0]     = port_enable[port_index];
                    read_value[5]     = adapt_enable[port_index];
                    read_value[10:8]  = preemph[3*port_index +: 3];
                    read_value[23:16] = ed_threshold[8*port_index +: 8];
                end
                8'h01: begin
                    read_value[1:0]  = link_state[2*port_index +: 2];
                    read_value[2]    = energy[port_index];
                    read_value[3]    = sync_lock[port_index];
                    read_value[4]    = remote_locked[port_index];
                    read_value[5]    = in_reset[port_index];
                    read_value[14:8] = sticky[7*port_index +: 7];
                end
                8'h02:   read_value[15:0] = port_counters[15:0];
                8'h03:   read_value[15:0] = port_counters[31:16];
                8'h04:   read_value[15:0] = port_counters[47:32];
                8'h05:   read_value[15:0] = port_counters[63:48];
                8'h06:   read_value[15:0] = port_counters[79:64];
                8'h07:   read_value[3:0] = loop_latency[4*port_index +: 4];
                8'h08:   read_value = RX_PATH_DELAY;
                8'h09:   read_value = TX_PATH_DELAY;
                8'h0A:   read_value = ts_rx_index[32*port_index +: 32];
                8'h0B:   read_value = ts_rx_info[32*port_index +: 32];
                8'h0C:   read_value = ts_tx_index[32*port_index +: 32];
                8'h0D:   read_value = ts_tx_info[32*port_index +: 32];
                8'h0E:   read_value[15:0] = port_counters[95:80];
                8'h0F:   read_value[15:0] = port_counters[111:96];
                8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17:
                         read_value = {{16{coef_word[15]}}, coef_word};
                8'h18:   read_value = {{16{port_loop_freq[15]}}, port_loop_freq};
                default: read_value = 32'd0;
            endcase
        end
    end

    // RESPONSE FRAME
    reg  [7:0]  response_byte;
    wire [31:0] response_crc;
    wire        response_take = response_active & mac_ready;
    wire        response_done = response_take & (response_index == 6'd63);

    always @(*) begin
        case (response_index)
            6'd0:    response_byte = response_destination[47:40];
            6'd1:    response_byte = response_destination[39:32];
            6'd2:    response_byte = response_destination[31:24];
            6'd3:    response_byte = response_destination[23:16];
            6'd4:    response_byte = response_destination[15:8];
            6'd5:    response_byte = response_destination[7:0];
            6'd6:    response_byte = 8'h02;
            6'd11:   response_byte = 8'h01;
            6'd12:   response_byte = 8'h88;
            6'd13:   response_byte = 8'hB5;
            6'd14:   response_byte = response_opcode | 8'h80;
            6'd15:   response_byte = response_tag;
            6'd16:   response_byte = response_address[15:8];
            6'd17:   response_byte = response_address[7:0];
            6'd18:   response_byte = response_data[31:24];
            6'd19:   response_byte = response_data[23:16];
            6'd20:   response_byte = response_data[15:8];
            6'd21:   response_byte = response_data[7:0];
            6'd22:   response_byte = {6'd0, response_status};
            6'd60:   response_byte = ~response_crc[7:0];
            6'd61:   response_byte = ~response_crc[15:8];
            6'd62:   response_byte = ~response_crc[23:16];
            6'd63:   response_byte = ~response_crc[31:24];
            default: response_byte = 8'h00;
        endcase
    end

    crc32 u_response_crc (
        .clk     (clk_core),
        .rst_n   (rst_core_n),
        .enable  (response_take & (response_index < 6'd60)),
        .restart (response_index == 6'd0),
        .data    (response_byte),
        .crc     (response_crc)
    );

    // MERGE TOWARD THE MAC
    reg  in_line;                 // a line frame has started and not ended
    reg  abort_pending;
    wire hold_line = reset_state != RESET_IDLE;
    wire line_pass = in_line ? line_reset_n : (line_reset_n & ~response_pending & ~hold_line);
    wire line_take = ~response_active & ~abort_pending & line_pass & line_valid & mac_ready;

    always @(*) begin
        mac_valid  = 1'b0;
        mac_data   = 8'h00;
        mac_last   = 1'b0;
        mac_abort  = 1'b0;
        line_ready = 1'b0;
        if (response_active) begin
            mac_valid = 1'b1;
            mac_data  = response_byte;
            mac_last  = response_index == 6'd63;
        end else if (abort_pending) begin
            mac_valid = 1'b1;
            mac_last  = 1'b1;
            mac_abort = 1'b1;
        end else if (line_pass) begin
            mac_valid  = line_valid;
            mac_data   = line_data;
            mac_last   = line_last;
            mac_abort  = line_abort;
            line_ready = mac_ready;
        end
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            in_line          <= 1'b0;
            abort_pending    <= 1'b0;
            response_pending <= 1'b0;
            response_active  <= 1'b0;
            response_index   <= 6'd0;
        end else begin
            if (in_line && !line_reset_n) begin
                in_line       <= 1'b0;
                abort_pending <= 1'b1;
            end else if (line_take) begin
                in_line <= ~(line_last | line_abort);
            end
            if (abort_pending && mac_ready)
                abort_pending <= 1'b0;

            if (read_step)
                response_pending <= 1'b1;
            if (response_pending && !response_active && !in_line && !abort_pending)
                response_active <= 1'b1;
            if (response_take)
                response_index <= response_index + 6'd1;
            if (response_done) begin
                response_pending <= 1'b0;
                response_active  <= 1'b0;
            end
        end
    end

    // SOFT RESETS
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            reset_state <= RESET_IDLE;
            reset_bits  <= 7'd0;
            pulse_count <= 6'd0;
            soft_fe_e   <= 1'b0;
            soft_fe_n   <= 1'b0;
            soft_rmii   <= 1'b0;
            soft_port   <= 4'd0;
        end else begin
            case (reset_state)
                RESET_IDLE: begin
                    if (write_strobe && global_page && offset == 8'h02) begin
                        reset_bits <= {response_data[7:4], response_data[2:0]};
                        if (response_data[7:4] != 4'd0 || response_data[2:0] != 3'd0)
                            reset_state <= RESET_WAIT_RESPONSE;
                    end
                end
                RESET_WAIT_RESPONSE: begin
                    if (response_done)
                        reset_state <= RESET_WAIT_IDLE;
                end
                RESET_WAIT_IDLE: begin
                    if (mac_idle) begin
                        reset_state <= RESET_PULSE;
                        pulse_count <= 6'd0;
                        soft_fe_e   <= reset_bits[0];
                        soft_fe_n   <= reset_bits[1];
                        soft_rmii   <= reset_bits[2];
                        soft_port   <= reset_bits[6:3];
                    end
                end
                default: begin
                    pulse_count <= pulse_count + 6'd1;
                    if (pulse_count == 6'd63) begin
                        reset_state <= RESET_IDLE;
                        soft_fe_e   <= 1'b0;
                        soft_fe_n   <= 1'b0;
                        soft_rmii   <= 1'b0;
                        soft_port   <= 4'd0;
                    end
                end
            endcase
        end
    end

endmodule
