module far_end #(
    parameter int PORT = 0
) (
    input  logic       fe_clk,     // our front-end clock, which samples the line
    output logic [3:0] rxd,
    input  logic       fwd_clk,    // forwarded clock of our transmit pads
    input  logic [2:0] txd
);
  import punelo_tb_pkg::*;

  FarEnd c;
  real   sample_delay = 8.25;      // DAC code read point after each forwarded edge
  string pulse_file = "tests/cases/channel_pulse.hex";

  // CHANNEL
  logic [15:0] pulse_raw[512];
  int          pulse[512];
  string       phase_pulse_file = "";
  int          phase_pulse[512];

  // TRANSMITTER STATE
  int          cw_index;
  int          sym_in_cw;
  logic [CW_BITS-1:0] cw_bits;
  real         cw_start_time;
  logic [2:0]  precoder;
  logic [14:0] tx_scrambler;
  real         next_symbol_time;
  bit          started;
  bit          restart_pending;
  real         symbol_time;
  longint      symbols_sent;
  int          ring_level[16];
  real         ring_time[16];
  int          ring_head;
  int          loop_level_prev;
  Frame        tx_current;
  int          tx_pos;

  // RECEIVER STATE
  int          rx_cw_index;
  int          rx_sym;
  int          rx_misses;
  int          rx_bad_run;
  logic [47:0] rx_window;
  logic [CW_BITS-1:0] rx_bits;
  real         rx_code_time[CW_SYMBOLS];
  real         rx_window_time[16];
  int          rx_level_prev;
  logic [2:0]  rx_precoder;
  logic [14:0] rx_scrambler;
  bit          rx_scrambler_valid;
  bit          rx_in_frame;
  byte unsigned rx_frame[$];
  real         rx_frame_delimiter;

  // PAD TIMING
  real         last_fwd_edge;
  real         last_fe_rise;
  logic [7:0]  next_sample;
  logic [5:0]  rx_code;
  real         rx_code_start;
  longint      fwd_cycles = 0;

  // SETUP
  initial begin
    c = get_far(PORT);
    if (!bch_ready)
      bch_init();
    void'($value$plusargs("pulse=%s", pulse_file));
    foreach (pulse_raw[i])
      pulse_raw[i] = 16'h0;
    $readmemh(pulse_file, pulse_raw);
    foreach (pulse[i])
      pulse[i] = int'($signed(pulse_raw[i]));
    if ($value$plusargs("phase_pulse=%s", phase_pulse_file)) begin
      foreach (pulse_raw[i])
        pulse_raw[i] = 16'h0;
      $readmemh(phase_pulse_file, pulse_raw);
      foreach (phase_pulse[i])
        phase_pulse[i] = int'($signed(pulse_raw[i]));
    end
    void'($value$plusargs("start_cw=%d", c.start_cw));
    void'($value$plusargs("phase=%f", c.phase));
    cw_index = c.start_cw;
    sym_in_cw = 0;
    precoder = 3'd0;
    tx_scrambler = 15'h7FFF;
    next_symbol_time = 0.0;
    symbols_sent = 0;
    ring_head = 0;
    foreach (ring_level[i]) begin
      ring_level[i] = 0;
      ring_time[i] = -1.0e9;
    end
    loop_level_prev = 0;
    tx_current = null;
    rx_window = '0;
    rx_level_prev = 0;
    rx_precoder = 3'd0;
    rx_scrambler_valid = 0;
    rx_in_frame = 0;
    rxd = 4'h0;
    next_sample = 8'h00;
    last_fwd_edge = 0.0;
    last_fe_rise = 0.0;
  end

  // TRANSMITTER: CODEWORDS
  function automatic bit frame_may_start(int offset);
    Frame f;
    if (!c.data_enable || c.pending.size() == 0)
      return 0;
    f = c.pending[0];
    if (f.release_time > $realtime)
      return 0;
    if (f.start_cw >= 0)
      return (cw_index == f.start_cw) && (offset >= f.start_offset);
    return 1;
  endfunction

  function automatic void build_codeword();
    byte unsigned payload[45];
    logic [7:0] end_header;
    logic [7:0] start_header;
    bit continuing;
    bit idle;
    bit aborting;
    int first_frame_byte;
    Frame carried;

    cw_bits = '0;
    if (cw_index == 0) begin
      cw_bits[47:0] = SYNC_WORD;
      cw_bits[48] = c.rx_locked;
      cw_bits[49] = c.rx_locked && c.remote_locked;
      tx_scrambler = 15'h7FFF;
      for (int i = 56; i < 360; i++)
        cw_bits[i] = scramble_bit(tx_scrambler);
      bch_encode(cw_bits);
      if (c.sync_injections.size() > 0 && c.sync_skip > 0)
        c.sync_skip--;
      else if (c.sync_injections.size() > 0)
        apply_errors(c.sync_injections.pop_front(), null, 0, 0);
      return;
    end

    end_header = 8'h00;
    start_header = 8'h00;
    continuing = (tx_current != null);
    carried = tx_current;
    first_frame_byte = tx_pos;
    for (int b = PAYLOAD_FIRST; b <= PAYLOAD_LAST; b++) begin
      payload[b] = 8'h00;
      // The null test stands alone because the simulator merges it wrongly with other equalities.
      idle = (tx_current == null);
      if (idle && start_header == 8'h00 && frame_may_start(b)) begin
        tx_current = c.pending.pop_front();
        tx_pos = 0;
        start_header = 8'h80 | 8'(b);
        tx_current.delimiter_cw = cw_index;
        tx_current.delimiter_offset = b;
        tx_current.delimiter_time = cw_start_time + real'((8 * b) / 3) * symbol_time;
        if (tx_current.data.size() > 14 && tx_current.data[12] == 8'h88 && tx_current.data[13] == 8'hF7)
          c.sent_ptp.push_back(tx_current);
      end
      if (tx_current != null) begin
        payload[b] = tx_current.data[tx_pos];
        tx_pos++;
        aborting = tx_current.abort_after > 0 && tx_pos == tx_current.abort_after + 1;
        if (tx_pos == tx_current.data.size() || aborting) begin
          end_header = 8'h80 | 8'(b) | (aborting ? 8'h40 : 8'h00);
          tx_current = null;
        end
      end
    end
    c.tx_busy = (tx_current != null);

    cw_bits[7:0] = end_header;
    cw_bits[15:8] = start_header;
    for (int b = PAYLOAD_FIRST; b <= PAYLOAD_LAST; b++)
      for (int k = 0; k < 8; k++)
        cw_bits[8 * b + k] = payload[b][k] ^ scramble_bit(tx_scrambler);
    bch_encode(cw_bits);

    // error injection, into a codeword wholly inside one frame when asked
    if (c.injections.size() > 0) begin
      bit whole = continuing && end_header == 8'h00 && start_header == 8'h00;
      if ((!c.injections[0].inside_frame || whole) && (!c.injections[0].aligned || first_frame_byte % 4 == 0))
        apply_errors(c.injections.pop_front(), carried, whole, first_frame_byte);
    end
  endfunction

  // An uncorrectable codeword inside a frame must cut it from the codeword's first byte on.
  function automatic void apply_errors(injection_t e, Frame carried, bit whole, int first_frame_byte);
    logic [CW_BITS-1:0] pattern = '0;
    logic [17:0] syndrome;
    for (int i = 0; i < e.count; i++)
      pattern[e.bits[i]] = 1'b1;
    syndrome = bch_syndrome(pattern);
    cw_bits ^= pattern;
    c.injected_total++;
    if (e.count == 0)
      return;
    if (bch_correctable(syndrome)) begin
      c.injected_corrected++;
    end else begin
      c.injected_uncorrectable++;
      if (whole) begin
        carried.must_cut = 1;
        if (first_frame_byte < carried.first_bad_byte)
          carried.first_bad_byte = first_frame_byte;
        if (e.aligned && carried.cut_length < 0)
          carried.cut_length = first_frame_byte;
      end
    end
  endfunction

  // TRANSMITTER: SYMBOLS
  function automatic int next_level();
    bit idle_now;
    logic [2:0] u;
    logic [2:0] a;
    int x;
    if (sym_in_cw == 0) begin
      idle_now = (tx_current == null);
      if (restart_pending && idle_now) begin
        cw_index = 31;
        restart_pending = 0;
      end
      symbol_time = c.symbol_period();
      cw_start_time = next_symbol_time;
      build_codeword();
    end
    u = cw_bits[3 * sym_in_cw +: 3];
    a = gray_to_index(u);
    precoder = a - precoder;
    x = 2 * int'(precoder) - 7;
    sym_in_cw++;
    if (sym_in_cw == CW_SYMBOLS) begin
      sym_in_cw = 0;
      cw_index = (cw_index + 1) % CW_PER_SUPERFRAME;
    end
    ring_head = (ring_head + 1) % 16;
    ring_level[ring_head] = x;
    ring_time[ring_head] = next_symbol_time;
    next_symbol_time += symbol_time;
    symbols_sent++;
    return x;
  endfunction

  // DAC code of the next symbol, to loop the model into its own receiver
  function automatic int next_loop_code();
    int x = next_level();
    int code = dac_code(x, loop_level_prev, c.preemph);
    loop_level_prev = x;
    return code;
  endfunction

  // unit Gaussian values drawn once, read at random
  real noise_table[4096];
  bit  noise_ready = 0;

  function automatic real noise_sample();
    if (!noise_ready) begin
      foreach (noise_table[i])
        noise_table[i] = gaussian();
      noise_ready = 1;
    end
    return noise_table[$urandom % 4096];
  endfunction

  function automatic real gaussian();
    real u1 = (real'($urandom % 1000000) + 1.0) / 1000001.0;
    real u2 = real'($urandom % 1000000) / 1000000.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
  endfunction

  function automatic logic [7:0] sample_at(real t);
    longint acc = 0;
    int value;
    if (!started && c.facing < 0) begin
      symbol_time = c.symbol_period();
      next_symbol_time = t - c.phase * symbol_time;
      started = 1;
    end

    // with the fiber pulled the transmitter runs on unseen, caught up at the next lit sample
    if (!c.signal_on) begin
      value = c.dc_level + ((c.noise_rms > 0.0) ? int'($floor(c.noise_rms * noise_sample() + 0.5)) : 0);
      if (value > 127)
        value = 127;
      if (value < -128)
        value = -128;
      return 8'(value);
    end
    if (c.facing >= 0)
      take_line_levels(t);
    else
      while (next_symbol_time <= t)
        void'(next_level());
    for (int i = 0; i < 16; i++) begin
      real age = t - ring_time[i];
      if (age >= 0.0 && age < 8.0 * symbol_time) begin
        int index = int'($floor(64.0 * age / symbol_time));
        if (index > 511)
          index = 511;
        acc += longint'(ring_level[i]) * longint'(c.phase_pulse_on ? phase_pulse[index] : pulse[index]);
      end
    end
    value = int'($floor(real'(acc) / 256.0 + 0.5));
    if (c.noise_rms > 0.0)
      value += int'($floor(c.noise_rms * noise_sample() + 0.5));
    if (value > 127)
      value = 127;
    if (value < -128)
      value = -128;
    return 8'(value);
  endfunction

  // LINE FROM A FACING PORT
  // Its DAC codes, with the pre-emphasis taken off, enter our channel as levels, as our own
  // transmitter's would. Both ports run on one front-end clock, so the delay alone sets the phase.
  function automatic void take_line_levels(real t);
    FarEnd source = far_ends[c.facing];
    symbol_time = c.symbol_period();
    while (source.line_time.size() > 0 && source.line_time[0] + c.line_delay <= t) begin
      ring_head = (ring_head + 1) % 16;
      ring_level[ring_head] = source.line_level.pop_front();
      ring_time[ring_head] = source.line_time.pop_front() + c.line_delay;
    end
  endfunction

  // RECEIVE PADS OF THE CHIP
  // Bits [3:0] of a sample are launched after the falling edge ahead of the
  // rising edge that captures them, and the sample instant is that rising edge.
  always @(posedge fe_clk) begin
    last_fe_rise = $realtime;
    #(c.input_delay);
    rxd = next_sample[7:4];
  end

  always @(negedge fe_clk) begin
    real half;
    half = $realtime - last_fe_rise;
    next_sample = sample_at($realtime + half);
    #(c.input_delay);
    rxd = next_sample[3:0];
  end

  // TRANSMIT PADS OF THE CHIP
  always @(posedge fwd_clk) begin
    judge_txd_changes();
    last_fwd_edge = $realtime;
    rx_code_start = $realtime;
    #(sample_delay);
    rx_code[2:0] = txd;
  end

  always @(negedge fwd_clk) begin
    real start;
    judge_txd_changes();
    last_fwd_edge = $realtime;
    start = rx_code_start;
    #(sample_delay);
    rx_code[5:3] = txd;
    check_whole_code(rx_code, start);
    fwd_cycles++;
    if (c.log_codes && !$isunknown(rx_code) && rx_code != 6'd0) begin
      c.code_log.push_back(sign6(rx_code));
      c.code_cycle.push_back(fwd_cycles);
    end
    receive_code(c.rx_connected ? rx_code : 6'd0, start);
  end

  // PAD EDGES
  // With cells of no delay every change of fe_txd falls in the time step of a forwarded edge, and
  // only the fall of rst_n may clear the pads between edges. A change is judged at the next edge,
  // when every event of its own time step has run.
  typedef struct {
    real        time_ns;
    logic [2:0] old_value;
    logic [2:0] new_value;
  } txd_change_t;

  txd_change_t txd_changes[$];
  logic [2:0]  txd_last;

  always @(txd) begin
    txd_change_t change;
    change.time_ns = $realtime;
    change.old_value = txd_last;
    change.new_value = txd;
    if (pad_timing_checks && reset_fall >= 0.0)
      txd_changes.push_back(change);
    txd_last = txd;
  end

  function automatic void judge_txd_changes();
    foreach (txd_changes[i]) begin
      real t = txd_changes[i].time_ns;
      if (t != $realtime && t != last_fwd_edge && t != reset_fall)
        fail($sformatf("port %0d: fe%0d_txd %0d -> %0d at %0.3f us, %0.3f ns after a forwarded clock edge", PORT,
                       PORT, txd_changes[i].old_value, txd_changes[i].new_value, t / 1000.0, t - last_fwd_edge));
    end
    txd_changes.delete();
  endfunction

  // The low half of a code leaves after a rising edge and its high half after the next falling
  // edge, so a reset between the two can leave a torn code that is no level of the line.
  function automatic void check_whole_code(logic [5:0] code, real start);
    if (!pad_timing_checks || reset_fall < 0.0 || reset_fall >= start || $isunknown(code))
      return;
    if (!line_code_valid(code, c.preemph))
      fail($sformatf("port %0d: DAC code %0d (%02h) from the rising edge at %0.3f us is no level of the line", PORT,
                     sign6(code), code, start / 1000.0));
  endfunction

  // RECEIVER
  function automatic int popcount48(logic [47:0] v);
    int n = 0;
    for (int i = 0; i < 48; i++)
      n += int'(v[i]);
    return n;
  endfunction

  function automatic bit level_of(int num, output int x);
    x = num / 3;
    return (num % 3 == 0) && (x >= -7) && (x <= 7) && (x % 2 != 0);
  endfunction

  function automatic void receive_code(logic [5:0] code, real t);
    int d = sign6(code);
    int x;
    bit valid;
    logic [2:0] p;
    logic [2:0] a;
    logic [2:0] u;

    // after idle the pre-emphasis memory restarts from level 0
    valid = level_of(d + ((c.preemph * rx_level_prev) >>> 3), x);
    if (!valid)
      valid = level_of(d, x);
    if (!valid) begin
      rx_level_prev = 0;
      c.rx_bad_codes++;
      rx_bad_run++;
      if (c.rx_locked && c.check_tx)
        fail($sformatf("port %0d: invalid DAC code %0d on a locked line", PORT, d));
      u = 3'd0;
    end else begin
      // When our transmitter comes back the far end retrains: its superframe
      // restarts so that the next sync codeword comes 19 codewords (60 us) later.
      if (rx_bad_run >= 16 && !c.rx_locked)
        restart_pending = 1;
      rx_bad_run = 0;
      rx_level_prev = x;
      p = 3'((x + 7) / 2);
      a = p + rx_precoder;
      rx_precoder = p;
      u = index_to_gray(a);
    end
    receive_symbol(u, t, valid);
    if (c.feeding) begin
      c.line_level.push_back(valid ? x : 0);
      c.line_time.push_back(t);
    end

    // a run of idle codes means our transmitter stopped, as a real receiver sees from lost energy
    if (c.rx_locked && rx_bad_run >= 16)
      lose_lock();
  endfunction

  function automatic void receive_symbol(logic [2:0] u, real t, bit valid);
    rx_window = {u, rx_window[47:3]};
    for (int i = 0; i < 15; i++)
      rx_window_time[i] = rx_window_time[i + 1];
    rx_window_time[15] = t;

    if (!c.rx_locked) begin
      if (popcount48(rx_window ^ SYNC_WORD) <= 2) begin
        c.rx_locked = 1;
        c.rx_locks++;
        c.lock_times.push_back($realtime);
        rx_misses = 0;
        rx_cw_index = 0;
        rx_sym = 16;
        rx_bits = '0;
        rx_bits[47:0] = rx_window;
        for (int i = 0; i < 16; i++)
          rx_code_time[i] = rx_window_time[i];
        rx_scrambler_valid = 0;
        rx_in_frame = 0;
      end
      return;
    end

    if (valid)
      c.rx_valid_symbols++;
    rx_bits[3 * rx_sym +: 3] = u;
    rx_code_time[rx_sym] = t;
    rx_sym++;
    if (rx_sym == CW_SYMBOLS) begin
      receive_codeword();
      rx_sym = 0;
      rx_cw_index = (rx_cw_index + 1) % CW_PER_SUPERFRAME;
    end
  endfunction

  function automatic void lose_lock();
    c.rx_locked = 0;
    c.remote_locked = 0;
    c.remote_up = 0;
    rx_scrambler_valid = 0;
    if (rx_in_frame)
      finish_rx_frame(1);
  endfunction

  function automatic void receive_codeword();
    logic [CW_BITS-1:0] cw = rx_bits;
    int status;
    logic [7:0] end_header;
    logic [7:0] start_header;
    byte unsigned payload[45];

    c.rx_codewords++;
    if (rx_cw_index == 0) begin
      if (popcount48(cw[47:0] ^ SYNC_WORD) > 2) begin
        rx_misses++;
        if (c.check_tx)
          fail($sformatf("port %0d: sync codeword missing from our transmitter", PORT));
        if (rx_misses >= 3)
          lose_lock();
        rx_scrambler_valid = 0;
        return;
      end
      rx_misses = 0;
      c.rx_sync_seen++;
    end

    status = bch_decode(cw);
    if (status != 0) begin
      c.rx_codeword_errors++;
      if (c.check_tx)
        fail($sformatf("port %0d: codeword %0d from our transmitter is %0s", PORT, rx_cw_index,
                       status == 1 ? "corrected" : "uncorrectable"));
    end
    if (status == 2 && rx_cw_index != 0) begin
      if (rx_in_frame)
        finish_rx_frame(1);
      for (int i = 16; i < 360; i++)
        void'(scramble_bit(rx_scrambler));
      return;
    end

    if (rx_cw_index == 0) begin
      rx_scrambler = 15'h7FFF;
      rx_scrambler_valid = 1;
      c.remote_locked = cw[48];
      c.remote_up = cw[49];
      if (c.check_tx && cw[55:50] != 6'd0)
        fail($sformatf("port %0d: control byte bits 7:2 are %02h", PORT, cw[55:50]));
      for (int i = 56; i < 360; i++)
        if ((cw[i] ^ scramble_bit(rx_scrambler)) != 1'b0) begin
          if (c.check_tx)
            fail($sformatf("port %0d: sync codeword bit %0d is not a scrambled zero", PORT, i));
          break;
        end
      return;
    end
    if (!rx_scrambler_valid)
      return;

    end_header = cw[7:0];
    start_header = cw[15:8];
    for (int b = PAYLOAD_FIRST; b <= PAYLOAD_LAST; b++)
      for (int k = 0; k < 8; k++)
        payload[b][k] = cw[8 * b + k] ^ scramble_bit(rx_scrambler);

    if (c.check_tx) begin
      if (start_header[6])
        fail($sformatf("port %0d: start header %02h has bit 6 set", PORT, start_header));
      if (end_header[7] && (end_header[5:0] < 2 || end_header[5:0] > 44))
        fail($sformatf("port %0d: end header offset %0d", PORT, end_header[5:0]));
      if (start_header[7] && (start_header[5:0] < 2 || start_header[5:0] > 44))
        fail($sformatf("port %0d: start header offset %0d", PORT, start_header[5:0]));
      // a frame that ends in its own codeword starts at offset 2, alone
      if (end_header[7] && start_header[7] && end_header[5:0] >= start_header[5:0]
          && (start_header[5:0] != 6'd2 || rx_in_frame))
        fail($sformatf("port %0d: end offset %0d not below start offset %0d", PORT, end_header[5:0],
                       start_header[5:0]));
      if (!end_header[7] && end_header != 8'h00)
        fail($sformatf("port %0d: end header %02h without end present", PORT, end_header));
      if (!start_header[7] && start_header != 8'h00)
        fail($sformatf("port %0d: start header %02h without start present", PORT, start_header));
    end

    for (int b = PAYLOAD_FIRST; b <= PAYLOAD_LAST; b++) begin
      if (start_header[7] && b == int'(start_header[5:0])) begin
        if (rx_in_frame) begin
          if (c.check_tx)
            fail($sformatf("port %0d: frame start at offset %0d inside a frame", PORT, b));
          finish_rx_frame(1);
        end
        rx_in_frame = 1;
        rx_frame.delete();
        rx_frame_delimiter = rx_code_time[(8 * b) / 3];
      end
      if (rx_in_frame) begin
        // the byte under an abort is not part of the frame
        if (end_header[7] && b == int'(end_header[5:0])) begin
          if (!end_header[6])
            rx_frame.push_back(payload[b]);
          finish_rx_frame(end_header[6], end_header[6]);
        end else begin
          rx_frame.push_back(payload[b]);
        end
      end else begin
        if (end_header[7] && b == int'(end_header[5:0]) && c.check_tx)
          fail($sformatf("port %0d: end header at offset %0d outside a frame", PORT, b));
        if (payload[b] != 8'h00 && c.check_tx)
          fail($sformatf("port %0d: idle fill byte %02h at offset %0d", PORT, payload[b], b));
      end
    end
  endfunction

  // A frame cut by lost lock or an uncorrectable codeword is broken but carries no
  // abort bit, so only an end header with the abort bit counts as an abort.
  function automatic void finish_rx_frame(bit aborted, bit abort_bit = 0);
    byte unsigned d[$];
    d = rx_frame;
    rx_in_frame = 0;
    c.rx_frames++;
    if (abort_bit)
      c.rx_aborts++;
    if (!aborted && d.size() >= 46 && d[12] == 8'h88 && d[13] == 8'hF7) begin
      Frame f = new();
      f.data = d;
      f.delimiter_time = rx_frame_delimiter;
      c.received_ptp.push_back(f);
    end
    sb_tx[PORT].check(d, 0, aborted, abort_bit);
  endfunction

endmodule
