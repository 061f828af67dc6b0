package punelo_tb_pkg;

  // LINE FORMAT
  localparam int CW_SYMBOLS = 126;
  localparam int CW_BITS = 378;
  localparam int CW_PER_SUPERFRAME = 50;
  localparam int SUPERFRAME_SYMBOLS = CW_SYMBOLS * CW_PER_SUPERFRAME;
  localparam logic [47:0] SYNC_WORD = 48'hE53C_960F_A17B;
  localparam int PAYLOAD_FIRST = 2;
  localparam int PAYLOAD_LAST = 44;

  // CONFIGURATION FRAME
  localparam logic [47:0] CFG_DA = 48'h01_80_C2_00_00_0F;
  localparam logic [47:0] PHY_SA = 48'h02_00_00_00_00_01;
  localparam logic [47:0] HOST_SA = 48'h02_48_4F_53_54_00;
  localparam logic [15:0] CFG_TYPE = 16'h88B5;
  localparam logic [15:0] PTP_TYPE = 16'h88F7;

  // REGISTERS
  localparam logic [15:0] REG_CHIP_ID = 16'h0000;
  localparam logic [15:0] REG_SCRATCH = 16'h0001;
  localparam logic [15:0] REG_SOFT_RESET = 16'h0002;
  localparam logic [15:0] REG_CHIP_STATUS = 16'h0003;
  localparam logic [15:0] REG_CFG_STATS = 16'h0004;
  localparam logic [15:0] PORT_CTRL = 16'h00;
  localparam logic [15:0] PORT_STATUS = 16'h01;
  localparam logic [15:0] RX_FRAMES = 16'h02;
  localparam logic [15:0] RX_DROPPED = 16'h03;
  localparam logic [15:0] TX_FRAMES = 16'h04;
  localparam logic [15:0] CW_CORRECTED = 16'h05;
  localparam logic [15:0] CW_UNCORRECTABLE = 16'h06;
  localparam logic [15:0] LOOP_LATENCY = 16'h07;
  localparam logic [15:0] RX_PATH_DELAY = 16'h08;
  localparam logic [15:0] TX_PATH_DELAY = 16'h09;
  localparam logic [15:0] TS_RX_INDEX = 16'h0A;
  localparam logic [15:0] TS_RX_INFO = 16'h0B;
  localparam logic [15:0] TS_TX_INDEX = 16'h0C;
  localparam logic [15:0] TS_TX_INFO = 16'h0D;
  localparam logic [15:0] TX_UNDERRUN = 16'h0E;
  localparam logic [15:0] RMII_UNDERRUN = 16'h0F;
  localparam logic [15:0] FFE_COEF = 16'h10;
  localparam logic [15:0] LOOP_FREQ = 16'h18;
  localparam logic [31:0] CHIP_ID_VALUE = 32'h504E_4C01;
  localparam logic [31:0] PORT_CTRL_RESET = 32'h0018_0221;

  // PORT_STATUS sticky bits
  localparam int ST_SAMPLE_OVERFLOW = 8;
  localparam int ST_DAC_UNDERRUN = 9;
  localparam int ST_RX_DROPPED = 10;
  localparam int ST_RMII_UNDERRUN = 11;
  localparam int ST_TX_UNDERRUN = 12;
  localparam int ST_TS_RX_OVERFLOW = 13;
  localparam int ST_TS_TX_OVERFLOW = 14;

  function automatic logic [15:0] port_reg(int port, logic [15:0] offset);
    return 16'(16'h0100 * (port + 1)) + offset;
  endfunction

  // ERROR REPORTING
  int error_count = 0;
  int error_print_limit = 60;
  bit pad_timing_checks = 1;        // off in test mode, where the pads carry scan
  real reset_fall = -1.0;           // last fall of rst_n, -1 before the first
  int check_count = 0;

  function automatic void fail(string msg);
    error_count++;
    if (error_count <= error_print_limit)
      $display("ERROR %0.3f us: %s", $realtime / 1000.0, msg);
    if (error_count == error_print_limit)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    check_count++;
    if (seen != expected)
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
  endfunction

  function automatic void note(string msg);
    $display("NOTE %0.3f us: %s", $realtime / 1000.0, msg);
  endfunction

  // ETHERNET FCS
  logic [31:0] crc_table[256];
  bit crc_ready = 0;

  function automatic void crc_init();
    for (int i = 0; i < 256; i++) begin
      logic [31:0] c = 32'(i);
      for (int k = 0; k < 8; k++)
        c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
      crc_table[i] = c;
    end
    crc_ready = 1;
  endfunction

  function automatic logic [31:0] crc32(const ref byte unsigned d[$], input int count);
    logic [31:0] c = 32'hFFFF_FFFF;
    if (!crc_ready)
      crc_init();
    for (int i = 0; i < count; i++)
      c = crc_table[(c ^ 32'(d[i])) & 32'hFF] ^ (c >> 8);
    return ~c;
  endfunction

  function automatic void append_fcs(ref byte unsigned d[$]);
    logic [31:0] c = crc32(d, d.size());
    for (int i = 0; i < 4; i++)
      d.push_back(c[8*i +: 8]);
  endfunction

  function automatic bit fcs_good(const ref byte unsigned d[$]);
    logic [31:0] c;
    logic [31:0] seen;
    if (d.size() < 5)
      return 0;
    c = crc32(d, d.size() - 4);
    seen = {d[d.size()-1], d[d.size()-2], d[d.size()-3], d[d.size()-4]};
    return c == seen;
  endfunction

  // BCH (378,360)
  // Each codeword bit i is the coefficient of x^(377-i); bch_rem[i] is that
  // monomial reduced modulo g(x), so a syndrome is the XOR over set bits.
  logic [18:0] bch_g;
  logic [17:0] bch_rem[CW_BITS];
  int bch_lookup[int];
  bit bch_ready = 0;

  function automatic int gf_mul(int a, int b);
    int r = 0;
    for (int i = 0; i < 9; i++) begin
      if (b[i])
        r ^= a;
      a = a << 1;
      if (a & 32'h200)
        a ^= 32'h211;
    end
    return r;
  endfunction

  function automatic int gf_pow(int e);
    int r = 1;
    for (int i = 0; i < e; i++)
      r = gf_mul(r, 2);
    return r;
  endfunction

  function automatic void bch_init();
    int m3[10];
    int coset[$];
    int c;
    logic [18:0] m1;
    logic [9:0] m3_bits;
    logic [18:0] g;
    logic [18:0] r;

    // minimal polynomial of alpha^3 from its cyclotomic coset
    c = 3;
    do begin
      coset.push_back(c);
      c = (c * 2) % 511;
    end while (c != 3);
    foreach (m3[i])
      m3[i] = 0;
    m3[0] = 1;
    foreach (coset[k]) begin
      int root = gf_pow(coset[k]);
      for (int i = 9; i >= 1; i--)
        m3[i] = m3[i-1] ^ gf_mul(m3[i], root);
      m3[0] = gf_mul(m3[0], root);
    end
    for (int i = 0; i < 10; i++) begin
      if (m3[i] > 1)
        fail("BCH setup: minimal polynomial of alpha^3 is not binary");
      m3_bits[i] = m3[i][0];
    end

    // g = m1 * m3 over GF(2)
    m1 = 19'h211;
    g = '0;
    for (int i = 0; i < 10; i++)
      if (m3_bits[i])
        g ^= m1 << i;
    bch_g = g;

    r = 19'd1;
    for (int k = 0; k < CW_BITS; k++) begin
      bch_rem[CW_BITS - 1 - k] = r[17:0];
      r = r << 1;
      if (r[18])
        r ^= g;
    end

    for (int i = 0; i < CW_BITS; i++) begin
      bch_lookup[int'(bch_rem[i])] = i + 1;
      for (int j = i + 1; j < CW_BITS; j++)
        bch_lookup[int'(bch_rem[i] ^ bch_rem[j])] = (i + 1) | ((j + 1) << 10);
    end
    bch_ready = 1;
  endfunction

  function automatic logic [17:0] bch_syndrome(const ref logic [CW_BITS-1:0] cw);
    logic [17:0] s = '0;
    for (int i = 0; i < CW_BITS; i++)
      if (cw[i])
        s ^= bch_rem[i];
    return s;
  endfunction

  function automatic void bch_encode(ref logic [CW_BITS-1:0] cw);
    logic [17:0] p = '0;
    for (int i = 0; i < 360; i++)
      if (cw[i])
        p ^= bch_rem[i];
    for (int j = 0; j < 18; j++)
      cw[360 + j] = p[17 - j];
  endfunction

  // 0 clean, 1 corrected (one or two bits), 2 uncorrectable
  function automatic int bch_decode(ref logic [CW_BITS-1:0] cw);
    logic [17:0] s = bch_syndrome(cw);
    int e;
    if (s == 0)
      return 0;
    if (!bch_lookup.exists(int'(s)))
      return 2;
    e = bch_lookup[int'(s)];
    cw[(e & 1023) - 1] ^= 1'b1;
    if ((e >> 10) != 0)
      cw[(e >> 10) - 1] ^= 1'b1;
    return 1;
  endfunction

  function automatic bit bch_correctable(logic [17:0] s);
    return (s == 0) || bch_lookup.exists(int'(s));
  endfunction

  // SCRAMBLER x^15 + x^14 + 1
  function automatic bit scramble_bit(ref logic [14:0] s);
    bit o = s[14] ^ s[13];
    s = {s[13:0], o};
    return o;
  endfunction

  // SYMBOL MAPPING
  function automatic logic [2:0] gray_to_index(logic [2:0] u);
    return {u[2], u[2] ^ u[1], u[2] ^ u[1] ^ u[0]};
  endfunction

  function automatic logic [2:0] index_to_gray(logic [2:0] a);
    return a ^ (a >> 1);
  endfunction

  function automatic int dac_code(int x, int x_prev, int c);
    return 3 * x - ((c * x_prev) >>> 3);
  endfunction

  function automatic int sign6(logic [5:0] v);
    return int'($signed(v));
  endfunction

  // Code 0 is idle. Any other code is a level under pre-emphasis c, after some level or after idle.
  function automatic bit line_code_valid(logic [5:0] code, int c);
    if (code == 6'd0)
      return 1;
    for (int x = -7; x <= 7; x += 2)
      for (int x_prev = -7; x_prev <= 7; x_prev++)
        if ((x_prev == 0 || x_prev % 2 != 0) && dac_code(x, x_prev, c) == sign6(code))
          return 1;
    return 0;
  endfunction

  // FRAMES
  class Frame;
    byte unsigned data[$];
    int id;
    int port;
    bit may_lose;        // loss allowed around a link or reset event
    bit may_cut;         // may end early with a bad FCS
    bit must_cut;        // must end early (abort or uncorrectable codeword)
    int first_bad_byte;  // bytes from here on may be corrupt in a cut frame
    int cut_length;      // exact bytes of a cut frame, -1 unknown
    real release_time;   // far end: ready on the line from this time
    int start_cw;        // far end: forced start codeword, -1 any
    int start_offset;    // far end: forced start byte offset
    int abort_after;     // far end: abort after this many bytes, 0 never
    bit on_line;         // MAC: the chip must pass this frame to the line
    int tx_dibits;       // MAC: cut tx_en after this many dibits, 0 whole frame
    bit preamble_glitch; // MAC: one preamble dibit reads 10
    real delimiter_time; // pad time of the delimiter symbol
    int delimiter_cw;
    int delimiter_offset;
    bit delivered;

    function new();
      id = -1;
      port = 0;
      first_bad_byte = 1 << 30;
      cut_length = -1;
      start_cw = -1;
      start_offset = 2;
      abort_after = 0;
      on_line = 1;
      tx_dibits = 0;
      delimiter_time = 0.0;
      delimiter_cw = -1;
      delimiter_offset = -1;
    endfunction
  endclass

  // Frame identity lives in the source address: 02 5p dd ss ss kk.
  function automatic Frame make_frame(int port, int direction, int seq, int length,
                                      int fill, logic [15:0] ethertype);
    Frame f = new();
    byte unsigned d[$];
    logic [31:0] lfsr = 32'h1234_5678 ^ 32'(seq * 7919) ^ 32'(port << 20) ^ 32'(direction << 28);
    f.id = seq;
    f.port = port;
    d.push_back(8'h02);
    d.push_back(8'h10 + 8'(port));
    d.push_back(8'h00);
    d.push_back(8'h00);
    d.push_back(8'h00);
    d.push_back(8'h42);
    d.push_back(8'h02);
    d.push_back(8'h50 + 8'(port));
    d.push_back(8'(direction));
    d.push_back(8'(seq >> 8));
    d.push_back(8'(seq));
    d.push_back(8'hA5);
    d.push_back(ethertype[15:8]);
    d.push_back(ethertype[7:0]);
    while (d.size() < length - 4) begin
      if (fill >= 0) begin
        d.push_back(8'(fill));
      end else begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        d.push_back(lfsr[7:0]);
      end
    end
    append_fcs(d);
    f.data = d;
    return f;
  endfunction

  function automatic int frame_id_of(const ref byte unsigned d[$], input int port, input int direction);
    if (d.size() < 11)
      return -1;
    if (d[6] != 8'h02 || d[7] != 8'h50 + 8'(port) || d[8] != 8'(direction))
      return -1;
    return (int'(d[9]) << 8) | int'(d[10]);
  endfunction

  // SCOREBOARD
  // Frames are matched by the identity in their source address, in order.
  // A frame may be skipped only when marked may_lose; a frame with a bad FCS
  // must be a strict prefix of a frame marked may_cut or must_cut.
  class Scoreboard;
    string name;
    int port;
    int direction;
    Frame expected[$];
    int received;
    int cut;
    int lost;
    int lost_allowed_drop;  // frames that may be dropped whole (receive buffer full)
    int dropped;
    bit noise_window;       // the receiver sees noise: bad-FCS fragments are expected
    int garbage;

    function new(string name, int port, int direction);
      this.name = name;
      this.port = port;
      this.direction = direction;
    endfunction

    function void push(Frame f);
      expected.push_back(f);
    endfunction

    function int find(int id);
      foreach (expected[i])
        if (expected[i].id == id)
          return i;
      return -1;
    endfunction

    function void take_before(int index);
      for (int i = 0; i < index; i++) begin
        Frame f = expected.pop_front();
        if (f.may_lose) begin
          lost++;
        end else if (lost_allowed_drop > 0) begin
          dropped++;
        end else begin
          fail($sformatf("%s: frame %0d (%0d bytes) lost; frame %0d arrived after it",
                         name, f.id, f.data.size(), expected.size() > 0 ? expected[0].id : -1));
        end
      end
    endfunction

    function void check(byte unsigned d[$], bit odd_end, bit aborted, bit abort_bit = 0);
      int id = frame_id_of(d, port, direction);
      int index;
      Frame f;
      bit good = fcs_good(d) && !odd_end && !aborted;
      check_count++;
      if (id < 0) begin
        if (noise_window && !good) begin
          garbage++;
          return;
        end
        fail($sformatf("%s: unknown frame of %0d bytes (fcs %0s)", name, d.size(), good ? "good" : "bad"));
        return;
      end
      index = find(id);
      if (index < 0 && noise_window && !good) begin
        garbage++;
        return;
      end
      if (index < 0) begin
        fail($sformatf("%s: frame %0d not expected (duplicate or reordered), %0d bytes", name, id, d.size()));
        return;
      end
      take_before(index);
      f = expected.pop_front();
      f.delivered = 1;
      if (good) begin
        if (f.must_cut)
          fail($sformatf("%s: frame %0d should have ended early but arrived whole with a good FCS", name, id));
        if (d.size() != f.data.size()) begin
          fail($sformatf("%s: frame %0d length %0d, expected %0d", name, id, d.size(), f.data.size()));
        end else begin
          foreach (d[i])
            if (d[i] != f.data[i]) begin
              fail($sformatf("%s: frame %0d byte %0d is %02h, expected %02h", name, id, i, d[i], f.data[i]));
              break;
            end
        end
        received++;
      end else begin
        if (!f.may_cut && !f.must_cut)
          fail($sformatf("%s: frame %0d arrived cut or with a bad FCS (%0d of %0d bytes%s%s)", name, id,
                         d.size(), f.data.size(), odd_end ? ", odd dibit end" : "", aborted ? ", abort" : ""));
        if (d.size() >= f.data.size() && !aborted)
          fail($sformatf("%s: frame %0d with a bad FCS is not shorter than sent (%0d of %0d bytes)",
                         name, id, d.size(), f.data.size()));

        // frame cut by the MAC inside a byte
        if (f.tx_dibits % 4 != 0 && !f.may_cut) begin
          check_count++;
          if (!abort_bit)
            fail($sformatf("%s: frame %0d cut by the MAC inside byte %0d did not end with abort (%0d bytes)",
                           name, id, f.tx_dibits / 4, d.size()));
          else if (d.size() != f.tx_dibits / 4)
            fail($sformatf("%s: frame %0d cut by the MAC after %0d whole bytes carries %0d bytes before its abort",
                           name, id, f.tx_dibits / 4, d.size()));
        end

        if (f.cut_length >= 0 && !f.may_cut && d.size() != f.cut_length)
          fail($sformatf("%s: frame %0d cut at a word boundary carries %0d bytes, expected %0d", name, id, d.size(),
                         f.cut_length));

        foreach (d[i]) begin
          if (i >= f.data.size() || i >= f.first_bad_byte)
            break;
          if (d[i] != f.data[i]) begin
            fail($sformatf("%s: cut frame %0d byte %0d is %02h, expected %02h", name, id, i, d[i], f.data[i]));
            break;
          end
        end
        cut++;
      end
    endfunction

    // At the end of a run every frame that must arrive has arrived.
    function void finish();
      foreach (expected[i]) begin
        if (expected[i].may_lose)
          lost++;
        else if (lost_allowed_drop > 0)
          dropped++;
        else
          fail($sformatf("%s: frame %0d (%0d bytes) never arrived", name, expected[i].id,
                         expected[i].data.size()));
      end
      expected.delete();
    endfunction

    function int outstanding();
      int n = 0;
      foreach (expected[i])
        if (!expected[i].may_lose)
          n++;
      return n;
    endfunction
  endclass

  // line to MAC (far end transmits) and MAC to line (far end receives)
  Scoreboard sb_rx[4];
  Scoreboard sb_tx[4];

  function automatic void scoreboards_init();
    for (int p = 0; p < 4; p++) begin
      sb_rx[p] = new($sformatf("port %0d line-to-MAC", p), p, 1);
      sb_tx[p] = new($sformatf("port %0d MAC-to-line", p), p, 2);
    end
  endfunction

  // MODEL CONTROLS
  // The top drives the port models through these objects, indexed by port.
  typedef byte unsigned bytes_t[$];

  typedef struct {
    int bits[3];
    int count;
    bit inside_frame;
    bit aligned;         // the frame bytes before the codeword are a multiple of four
  } injection_t;

  class FarEnd;
    int    port;
    real   ppm = 0.0;              // symbol clock against nominal 40 MBd
    real   input_delay = 3.0;      // launch delay after each front-end edge, 1.0 to 5.5 ns
    real   noise_rms = 0.0;
    int    dc_level = 0;           // front-end output stuck here while the fiber is dark
    bit    signal_on = 1;          // fiber toward our receiver connected
    bit    rx_connected = 1;       // fiber from our transmitter connected
    bit    data_enable = 0;        // frames may start on the line
    bit    check_tx = 0;           // every codeword from our transmitter must be clean
    int    preemph = 2;            // our PORT_CTRL.preemph, to undo pre-emphasis
    int    start_cw = 30;          // superframe position of the first symbol
    real   phase = 0.55;           // where our first sample falls in a symbol
    bit    phase_pulse_on = 0;     // use the pulse of +phase_pulse in place of +pulse
    bit    pace_frames = 1;        // release frames at the rate of a 100 Mb/s MAC
    int    facing = -1;            // port whose transmit pads feed our receiver, -1 for our own transmitter
    real   line_delay = 136.25;    // fiber between facing ports, 5.45 symbols for a sample phase of 0.55
    bit    feeding = 0;            // keep our transmit levels for a facing port
    int    line_level[$];
    real   line_time[$];
    Frame  pending[$];
    real   next_release;
    injection_t injections[$];
    injection_t sync_injections[$];  // applied to the sync codewords after sync_skip more
    int    sync_skip;
    int    injected_total;
    int    injected_corrected;
    int    injected_uncorrectable;
    Frame  sent_ptp[$];            // PTP frames sent, with their delimiter times
    Frame  received_ptp[$];        // PTP frames received from our transmitter

    // receiver status, written by the model
    bit     rx_locked;
    bit     remote_locked;
    bit     remote_up;
    longint rx_valid_symbols;
    longint rx_bad_codes;
    int     rx_codewords;
    int     rx_codeword_errors;
    int     rx_locks;
    real    lock_times[$];
    bit     log_codes = 0;         // keep every nonzero DAC code from our transmitter
    int     code_log[$];
    longint code_cycle[$];         // forwarded-clock cycle of each kept code
    int     rx_frames;
    int     rx_aborts;             // frames ended by an end header with the abort bit
    int     rx_sync_seen;
    bit     tx_busy;               // a frame is on the line now

    function new(int port);
      this.port = port;
    endfunction

    function real symbol_period();
      return 25.0 / (1.0 + ppm * 1.0e-6);
    endfunction

    function void send(Frame f);
      real gap;
      if (pace_frames) begin
        f.release_time = ($realtime > next_release) ? $realtime : next_release;
        gap = real'(f.data.size() + 20) * 80.0 / (1.0 + ppm * 1.0e-6);
        next_release = f.release_time + gap;
      end else begin
        f.release_time = $realtime;
      end
      pending.push_back(f);
      sb_rx[port].push(f);
    endfunction

    function int busy();
      return pending.size() + (tx_busy ? 1 : 0);
    endfunction

    function void inject(int count, int bit0, int bit1, int bit2, bit inside_frame, bit aligned = 0);
      injection_t e;
      e.count = count;
      e.bits[0] = bit0;
      e.bits[1] = bit1;
      e.bits[2] = bit2;
      e.inside_frame = inside_frame;
      e.aligned = aligned;
      injections.push_back(e);
    endfunction

    function void inject_sync(int bit0, int bit1, int bit2, int skip = 0);
      injection_t e;
      sync_skip = skip;
      e.count = 3;
      e.bits[0] = bit0;
      e.bits[1] = bit1;
      e.bits[2] = bit2;
      sync_injections.push_back(e);
    endfunction
  endclass

  class Mac;
    int     port;
    bit     enabled = 1;           // off in test mode, where the pads carry scan
    bit     armed = 0;             // pins are judged once the first reset has reached the chip
    bit     event_window = 0;      // a link or reset event may cut frames
    int     gap_bytes = 12;
    Frame   tx_queue[$];
    Frame   tx_urgent[$];          // configuration requests jump the queue
    bit     tx_busy;
    bit     cut_tx;                // drop tx_en at once and abandon the frame
    int     tx_sent;
    int     rx_frames;
    int     rx_cut;
    int     rx_responses;
    real    rx_last_fall;          // crs_dv fell
    real    rx_last_rise;
    bit     crs_high;
    bytes_t responses[$];

    function new(int port);
      this.port = port;
    endfunction

    function void send(Frame f);
      tx_queue.push_back(f);
    endfunction

    function void send_urgent(Frame f);
      tx_urgent.push_back(f);
    endfunction

    function int busy();
      return tx_queue.size() + tx_urgent.size() + (tx_busy ? 1 : 0);
    endfunction
  endclass

  FarEnd far_ends[4];
  Mac    macs[4];

  function automatic FarEnd get_far(int port);
    if (sb_rx[0] == null)
      scoreboards_init();
    if (far_ends[port] == null)
      far_ends[port] = new(port);
    return far_ends[port];
  endfunction

  function automatic Mac get_mac(int port);
    if (sb_rx[0] == null)
      scoreboards_init();
    if (macs[port] == null)
      macs[port] = new(port);
    return macs[port];
  endfunction

  // CONFIGURATION REQUESTS
  function automatic Frame make_request(logic [7:0] opcode, logic [7:0] tag, logic [15:0] address,
                                        logic [31:0] data, logic [47:0] da, logic [15:0] ethertype,
                                        bit bad_fcs);
    Frame f = new();
    byte unsigned d[$];
    for (int i = 5; i >= 0; i--)
      d.push_back(da[8 * i +: 8]);
    for (int i = 5; i >= 0; i--)
      d.push_back(HOST_SA[8 * i +: 8]);
    d.push_back(ethertype[15:8]);
    d.push_back(ethertype[7:0]);
    d.push_back(opcode);
    d.push_back(tag);
    d.push_back(address[15:8]);
    d.push_back(address[7:0]);
    for (int i = 3; i >= 0; i--)
      d.push_back(data[8 * i +: 8]);
    while (d.size() < 60)
      d.push_back(8'h00);
    append_fcs(d);
    if (bad_fcs)
      d[62] = d[62] ^ 8'h01;
    f.data = d;
    f.on_line = 0;
    return f;
  endfunction

  // PTP event frame: messageType in byte 14, sequenceId in bytes 44 and 45
  function automatic Frame make_ptp(int port, int direction, int seq, int message_type, int sequence_id,
                                    int length = 90);
    Frame f = make_frame(port, direction, seq, length, -1, PTP_TYPE);
    byte unsigned d[$];
    d = f.data;
    void'(d.pop_back());
    void'(d.pop_back());
    void'(d.pop_back());
    void'(d.pop_back());
    d[14] = 8'(message_type & 15) | 8'h10;
    d[15] = 8'h02;
    d[44] = 8'(sequence_id >> 8);
    d[45] = 8'(sequence_id);
    append_fcs(d);
    f.data = d;
    return f;
  endfunction

endpackage
