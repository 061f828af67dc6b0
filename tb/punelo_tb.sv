module punelo_tb;
  import punelo_tb_pkg::*;

  // CLOCKS AND RESET
  logic clk_core = 1'b0;
  logic fe_e_clk_i = 1'b0;
  logic fe_n_clk_i = 1'b0;
  logic rmii_ref_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;

  real core_period = 8.333;
  real fe_e_period = 25.0;
  real fe_n_period = 25.0;
  real rmii_period = 20.0;
  real tck_period = 100.0;
  bit  tck_running = 0;

  longint core_cycles = 0;
  longint fe_e_cycles = 0;
  longint fe_n_cycles = 0;
  real    fe_e_first_rise = -1.0;
  real    fe_n_first_rise = -1.0;

  // PINS
  logic [3:0] fe0_rxd;
  logic [3:0] fe1_rxd;
  logic [3:0] fe2_rxd;
  logic [3:0] fe3_rxd;
  wire  [2:0] fe0_txd;
  wire  [2:0] fe1_txd;
  wire  [2:0] fe2_txd;
  wire  [2:0] fe3_txd;
  wire        fe_e_clk_o;
  wire        fe_n_clk_o;
  logic [1:0] rmii0_txd;
  logic [1:0] rmii1_txd;
  logic [1:0] rmii2_txd;
  logic [1:0] rmii3_txd;
  logic       rmii0_tx_en;
  logic       rmii1_tx_en;
  logic       rmii2_tx_en;
  logic       rmii3_tx_en;
  wire  [1:0] rmii0_rxd;
  wire  [1:0] rmii1_rxd;
  wire  [1:0] rmii2_rxd;
  wire  [1:0] rmii3_rxd;
  wire        rmii0_crs_dv;
  wire        rmii1_crs_dv;
  wire        rmii2_crs_dv;
  wire        rmii3_crs_dv;
  logic       tms;
  logic       tdi;
  wire        tdo;

  // DESIGN
  punelo_top dut (
      .fe0_rxd      (fe0_rxd),
      .fe0_txd      (fe0_txd),
      .fe1_rxd      (fe1_rxd),
      .fe1_txd      (fe1_txd),
      .fe2_rxd      (fe2_rxd),
      .fe2_txd      (fe2_txd),
      .fe3_rxd      (fe3_rxd),
      .fe3_txd      (fe3_txd),
      .fe_e_clk_i   (fe_e_clk_i),
      .fe_e_clk_o   (fe_e_clk_o),
      .fe_n_clk_i   (fe_n_clk_i),
      .fe_n_clk_o   (fe_n_clk_o),
      .rmii0_txd    (rmii0_txd),
      .rmii0_tx_en  (rmii0_tx_en),
      .rmii0_rxd    (rmii0_rxd),
      .rmii0_crs_dv (rmii0_crs_dv),
      .rmii1_txd    (rmii1_txd),
      .rmii1_tx_en  (rmii1_tx_en),
      .rmii1_rxd    (rmii1_rxd),
      .rmii1_crs_dv (rmii1_crs_dv),
      .rmii2_txd    (rmii2_txd),
      .rmii2_tx_en  (rmii2_tx_en),
      .rmii2_rxd    (rmii2_rxd),
      .rmii2_crs_dv (rmii2_crs_dv),
      .rmii3_txd    (rmii3_txd),
      .rmii3_tx_en  (rmii3_tx_en),
      .rmii3_rxd    (rmii3_rxd),
      .rmii3_crs_dv (rmii3_crs_dv),
      .clk_core     (clk_core),
      .rmii_ref_clk (rmii_ref_clk),
      .rst_n        (rst_n),
      .tck          (tck),
      .tms          (tms),
      .tdi          (tdi),
      .tdo          (tdo),
      .test_mode    (test_mode)
  );

  // PORT MODELS
  far_end #(.PORT(0)) u_far0 (.fe_clk(fe_e_clk_i), .rxd(fe0_rxd), .fwd_clk(fe_e_clk_o), .txd(fe0_txd));
  far_end #(.PORT(1)) u_far1 (.fe_clk(fe_e_clk_i), .rxd(fe1_rxd), .fwd_clk(fe_e_clk_o), .txd(fe1_txd));
  far_end #(.PORT(2)) u_far2 (.fe_clk(fe_n_clk_i), .rxd(fe2_rxd), .fwd_clk(fe_n_clk_o), .txd(fe2_txd));
  far_end #(.PORT(3)) u_far3 (.fe_clk(fe_n_clk_i), .rxd(fe3_rxd), .fwd_clk(fe_n_clk_o), .txd(fe3_txd));

  rmii_mac #(.PORT(0)) u_mac0 (.ref_clk(rmii_ref_clk), .txd(rmii0_txd), .tx_en(rmii0_tx_en),
                               .rxd(rmii0_rxd), .crs_dv(rmii0_crs_dv));
  rmii_mac #(.PORT(1)) u_mac1 (.ref_clk(rmii_ref_clk), .txd(rmii1_txd), .tx_en(rmii1_tx_en),
                               .rxd(rmii1_rxd), .crs_dv(rmii1_crs_dv));
  rmii_mac #(.PORT(2)) u_mac2 (.ref_clk(rmii_ref_clk), .txd(rmii2_txd), .tx_en(rmii2_tx_en),
                               .rxd(rmii2_rxd), .crs_dv(rmii2_crs_dv));
  rmii_mac #(.PORT(3)) u_mac3 (.ref_clk(rmii_ref_clk), .txd(rmii3_txd), .tx_en(rmii3_tx_en),
                               .rxd(rmii3_rxd), .crs_dv(rmii3_crs_dv));

  jtag_driver u_jtag (.tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo));

  // CLOCK GENERATORS
  // Edges are placed from a running real sum, so the mean period is exact
  // although each edge lands on the 1 ps grid.
  bit core_held = 0;                // clk_core stays low while set

  initial begin
    real next_edge;
    next_edge = 1.3;
    forever begin
      #(next_edge - $realtime);
      if (!core_held || clk_core)
        clk_core = ~clk_core;
      next_edge += core_period / 2.0;
    end
  end

  bit fe_e_held = 0;                // fe_e_clk_i stays low while set

  initial begin
    real next_edge;
    next_edge = 3.7;
    forever begin
      #(next_edge - $realtime);
      if (!fe_e_held || fe_e_clk_i)
        fe_e_clk_i = ~fe_e_clk_i;
      next_edge += fe_e_period / 2.0;
    end
  end

  initial begin
    real next_edge;
    next_edge = 9.1;
    forever begin
      #(next_edge - $realtime);
      fe_n_clk_i = ~fe_n_clk_i;
      next_edge += fe_n_period / 2.0;
    end
  end

  bit rmii_held = 0;                // rmii_ref_clk stays low while set

  initial begin
    real next_edge;
    next_edge = 5.9;
    forever begin
      #(next_edge - $realtime);
      if (!rmii_held || rmii_ref_clk)
        rmii_ref_clk = ~rmii_ref_clk;
      next_edge += rmii_period / 2.0;
    end
  end

  initial begin
    real next_edge;
    next_edge = 20.0;
    forever begin
      #(next_edge - $realtime);
      if (tck_running)
        tck = ~tck;
      next_edge += tck_period / 2.0;
    end
  end

  always @(posedge clk_core)
    core_cycles++;

  always @(posedge fe_e_clk_i) begin
    if (fe_e_first_rise < 0.0)
      fe_e_first_rise = $realtime;
    fe_e_cycles++;
  end

  always @(posedge fe_n_clk_i) begin
    if (fe_n_first_rise < 0.0)
      fe_n_first_rise = $realtime;
    fe_n_cycles++;
  end

  // OUTPUT CHECKS
  bit outputs_checked = 0;

  always @(negedge clk_core) begin
    if (outputs_checked && rst_n && !test_mode)
      if ($isunknown({fe0_txd, fe1_txd, fe2_txd, fe3_txd, fe_e_clk_o, fe_n_clk_o, rmii0_rxd, rmii1_rxd,
                      rmii2_rxd, rmii3_rxd, rmii0_crs_dv, rmii1_crs_dv, rmii2_crs_dv, rmii3_crs_dv}))
        fail("unknown value on an output after reset");
  end

  // While rst_n is low no interface may pass anything.
  always @(negedge rst_n)
    reset_fall = $realtime;

  always @(negedge rmii_ref_clk) begin
    if (!rst_n && $realtime > reset_fall + 1.0 && {rmii0_crs_dv, rmii1_crs_dv, rmii2_crs_dv, rmii3_crs_dv} != 4'b0000)
      fail("crs_dv high while rst_n is low");
  end

  always @(negedge fe_e_clk_i) begin
    if (!rst_n && $realtime > reset_fall + 1.0 && {fe0_txd, fe1_txd} != 6'd0)
      fail("east DAC pads not at code 0 while rst_n is low");
  end

  always @(negedge fe_n_clk_i) begin
    if (!rst_n && $realtime > reset_fall + 1.0 && {fe2_txd, fe3_txd} != 6'd0)
      fail("north DAC pads not at code 0 while rst_n is low");
  end

  real mac0_tx_end;                 // tx_en of MAC 0 fell, which ends a request

  always @(negedge rmii0_tx_en)
    mac0_tx_end = $realtime;

  // RUN CONTROL
  string test_name = "full_load";
  int    seed = 1;
  real   watchdog_ns = 3.0e6;
  int    seq_rx[4];
  int    seq_tx[4];

  task automatic finish_run();
    for (int p = 0; p < 4; p++) begin
      sb_rx[p].finish();
      sb_tx[p].finish();
    end
    for (int p = 0; p < 4; p++)
      $display("port %0d: line-to-MAC %0d whole, %0d cut, %0d lost, %0d dropped, %0d noise fragments; MAC-to-line %0d whole, %0d cut",
               p, sb_rx[p].received, sb_rx[p].cut, sb_rx[p].lost, sb_rx[p].dropped, sb_rx[p].garbage,
               sb_tx[p].received, sb_tx[p].cut);
    $display("checks %0d, errors %0d, simulated %0.1f us", check_count, error_count, $realtime / 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(1.0);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.1f us of test %s", watchdog_ns / 1000.0, test_name));
    finish_run();
  end

  task automatic wait_ns(real t);
    #(t);
  endtask

  // HOST ON PORT 0
  int host_tag = 0;
  int host_executed = 0;
  bit host_busy = 0;
  real host_timeout = 400000.0;

  task automatic host_access(input logic [7:0] opcode, input logic [15:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic [7:0] status, output bit answered);
    Frame f;
    byte unsigned r[$];
    real deadline;
    Mac m;
    logic [7:0] tag;
    m = macs[0];
    while (host_busy)
      @(posedge rmii_ref_clk);
    host_busy = 1;
    host_tag = (host_tag + 1) % 256;
    tag = 8'(host_tag);
    f = make_request(opcode, tag, address, wdata, CFG_DA, CFG_TYPE, 0);
    m.send_urgent(f);
    deadline = $realtime + host_timeout;
    while (m.responses.size() == 0 && $realtime < deadline)
      @(posedge rmii_ref_clk);
    answered = m.responses.size() > 0;
    rdata = 32'h0;
    status = 8'hFF;
    if (!answered) begin
      fail($sformatf("no response to request %02h for register %04h", opcode, address));
      host_busy = 0;
      return;
    end
    host_executed++;
    r = m.responses.pop_front();
    host_busy = 0;
    check_count++;
    if (r.size() != 64)
      fail($sformatf("response length %0d", r.size()));
    if (r.size() < 64)
      return;
    for (int i = 0; i < 6; i++)
      if (r[i] != HOST_SA[8 * (5 - i) +: 8]) begin
        fail("response destination is not the request's source address");
        break;
      end
    if (r[14] != (opcode | 8'h80))
      fail($sformatf("response opcode %02h for request %02h", r[14], opcode));
    if (r[15] != tag)
      fail($sformatf("response tag %02h, expected %02h", r[15], tag));
    if ({r[16], r[17]} != address)
      fail($sformatf("response address %04h, expected %04h", {r[16], r[17]}, address));
    for (int i = 23; i < 60; i++)
      if (r[i] != 8'h00) begin
        fail($sformatf("response byte %0d is %02h, expected zero", i, r[i]));
        break;
      end
    rdata = {r[18], r[19], r[20], r[21]};
    status = r[22];
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    bit answered;
    host_access(8'h01, address, 32'h0, data, status, answered);
    if (answered && status != 8'h00)
      fail($sformatf("read of %04h: status %0d", address, status));
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] after;
    logic [7:0] status;
    bit answered;
    host_access(8'h02, address, data, after, status, answered);
    if (answered && status != 8'h00)
      fail($sformatf("write of %04h: status %0d", address, status));
  endtask

  task automatic write_check(input logic [15:0] address, input logic [31:0] data, input logic [31:0] expected);
    logic [31:0] after;
    logic [7:0] status;
    bit answered;
    host_access(8'h02, address, data, after, status, answered);
    if (answered) begin
      expect_equal($sformatf("write of %04h: status", address), status, 0);
      expect_equal($sformatf("write of %04h: value after the write", address), after, expected);
    end
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read(address, value);
    expect_equal($sformatf("register %04h", address), value, expected);
  endtask

  task automatic read_port(input int p, input logic [15:0] offset, output logic [31:0] data);
    read(port_reg(p, offset), data);
  endtask

  // LINKS
  // Traffic starts once the chip reports the link up and the far end has
  // locked to our transmitter.
  task automatic bring_up(input logic [3:0] ports, input real timeout_ns);
    logic [31:0] chip_status;
    real deadline;
    bit far_ready;
    deadline = $realtime + timeout_ns;
    forever begin
      read(REG_CHIP_STATUS, chip_status);
      far_ready = 1;
      for (int p = 0; p < 4; p++)
        if (ports[p] && !far_ends[p].rx_locked)
          far_ready = 0;
      if ((chip_status[3:0] & ports) == ports && far_ready)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("links %04b not up after %0.1f us: CHIP_STATUS %08h, far-end lock %0d%0d%0d%0d",
                       ports, timeout_ns / 1000.0, chip_status, far_ends[3].rx_locked, far_ends[2].rx_locked,
                       far_ends[1].rx_locked, far_ends[0].rx_locked));
        return;
      end
      wait_ns(3000.0);
    end
    note($sformatf("links %04b up", ports));
    for (int p = 0; p < 4; p++)
      if (ports[p]) begin
        far_ends[p].data_enable = 1;
        far_ends[p].check_tx = 1;
      end
  endtask

  // Flops start at 0 or at random, so rst_n is first held high until the
  // reset synchronizers release. Its fall then reaches every flop as an
  // edge, which matters behind clock gates that stay closed during reset.
  // The MACs judge the RMII pins only from that fall on.
  task automatic power_on(input real reset_ns);
    rst_n = 1'b1;
    wait_ns(120.0);
    rst_n = 1'b0;
    for (int p = 0; p < 4; p++)
      macs[p].armed = 1;
    wait_ns(reset_ns);
    @(posedge clk_core);
    #(2.0);
    rst_n = 1'b1;
    wait_ns(200.0);
    outputs_checked = 1;
  endtask

  // TRAFFIC
  function automatic Frame far_frame(int p, int length, int fill);
    Frame f;
    f = make_frame(p, 1, seq_rx[p], length, fill, 16'h0800);
    seq_rx[p]++;
    far_ends[p].send(f);
    return f;
  endfunction

  function automatic Frame mac_frame(int p, int length, int fill);
    Frame f;
    f = make_frame(p, 2, seq_tx[p], length, fill, 16'h0800);
    seq_tx[p]++;
    macs[p].send(f);
    return f;
  endfunction

  function automatic int outstanding(logic [3:0] ports);
    int n = 0;
    for (int p = 0; p < 4; p++)
      if (ports[p])
        n += far_ends[p].busy() + macs[p].busy() + sb_rx[p].outstanding() + sb_tx[p].outstanding();
    return n;
  endfunction

  task automatic drain(input logic [3:0] ports, input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (outstanding(ports) > 0 && $realtime < deadline)
      wait_ns(1000.0);
    if (outstanding(ports) > 0)
      fail($sformatf("traffic on ports %04b not drained after %0.1f us", ports, timeout_ns / 1000.0));
  endtask

  // Frames in flight at a link or reset event may be lost or cut.
  function automatic void mark_event(int p);
    foreach (sb_rx[p].expected[i]) begin
      sb_rx[p].expected[i].may_lose = 1;
      sb_rx[p].expected[i].may_cut = 1;
    end
    foreach (sb_tx[p].expected[i]) begin
      sb_tx[p].expected[i].may_lose = 1;
      sb_tx[p].expected[i].may_cut = 1;
    end
    foreach (macs[p].tx_queue[i]) begin
      macs[p].tx_queue[i].may_lose = 1;
      macs[p].tx_queue[i].may_cut = 1;
    end
    macs[p].event_window = 1;
    far_ends[p].check_tx = 0;
  endfunction

  // With the fiber pulled both receivers decode noise, and about a quarter of
  // noise codewords pass the decoder as corrected: frames in flight may carry
  // corrupt bytes before their cut, and fragments with a bad FCS may appear.
  function automatic void mark_noise(int p);
    foreach (sb_rx[p].expected[i])
      sb_rx[p].expected[i].first_bad_byte = 0;
    foreach (sb_tx[p].expected[i])
      sb_tx[p].expected[i].first_bad_byte = 0;
    foreach (macs[p].tx_queue[i])
      macs[p].tx_queue[i].first_bad_byte = 0;
    sb_rx[p].noise_window = 1;
    sb_tx[p].noise_window = 1;
  endfunction

  task automatic expect_status(input int p, input logic [15:0] sticky_allowed, input bit up,
                               input logic [15:0] sticky_needed = 16'h0000);
    logic [31:0] status;
    read_port(p, PORT_STATUS, status);
    if (up)
      expect_equal($sformatf("port %0d PORT_STATUS state", p), status[1:0], 2);
    if ((status[14:8] & ~sticky_allowed[14:8]) != 0)
      fail($sformatf("port %0d PORT_STATUS %08h has sticky error bits", p, status));
    if ((status[14:8] & sticky_needed[14:8]) != sticky_needed[14:8])
      fail($sformatf("port %0d PORT_STATUS %08h lacks sticky bits %04h", p, status, sticky_needed));
  endtask

  // MONITOR
  // +monitor=N reads the receive state of port N every 20 us, for debugging.
  int monitor_port = -1;

  initial begin
    logic [31:0] status;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] frames;
    logic [31:0] frequency;
    if ($value$plusargs("monitor=%d", monitor_port)) begin
      wait_ns(20000.0);
      forever begin
        read_port(monitor_port, PORT_STATUS, status);
        read_port(monitor_port, CW_CORRECTED, corrected);
        read_port(monitor_port, CW_UNCORRECTABLE, uncorrectable);
        read_port(monitor_port, RX_FRAMES, frames);
        read_port(monitor_port, LOOP_FREQ, frequency);
        note($sformatf("monitor port %0d: status %08h corrected %0d uncorrectable %0d rx frames %0d freq %0d",
                       monitor_port, status, corrected, uncorrectable, frames, $signed(frequency)));
        wait_ns(20000.0);
      end
    end
  end

  // Channel settings for experiments; every run sets its own before it starts.
  real setting_noise;
  real setting_ppm;
  real setting_delay;
  int  setting_cw;
  bit  has_noise;
  bit  has_ppm;
  bit  has_delay;
  bit  has_cw;

  function automatic void apply_channel_settings();
    has_noise = $value$plusargs("noise=%f", setting_noise);
    has_ppm = $value$plusargs("far_ppm=%f", setting_ppm);
    has_delay = $value$plusargs("input_delay=%f", setting_delay);
    has_cw = $value$plusargs("start_cw=%d", setting_cw);
    for (int p = 0; p < 4; p++) begin
      if (has_noise)
        far_ends[p].noise_rms = setting_noise;
      if (has_ppm)
        far_ends[p].ppm = setting_ppm;
      if (has_delay)
        far_ends[p].input_delay = setting_delay;
    end
  endfunction

  // RUNS
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("max_errors=%d", error_print_limit));
    void'($urandom(seed));
    bch_init();
    scoreboards_init();
    for (int p = 0; p < 4; p++) begin
      void'(get_far(p));
      void'(get_mac(p));
      far_ends[p].noise_rms = 1.0;
    end
    apply_channel_settings();
    $display("test %s, seed %0d, clk_core %0.4f ns", test_name, seed, core_period);
    case (test_name)
      "full_load":   run_full_load();
      "throughput":  run_throughput();
      "idle":        run_idle();
      "facing":      run_facing();
      "one_port":    run_one_port();
      "config_load": begin
        run_config_load();
        // the second part starts from rst_n, which the far ends must not take for a line fault
        for (int p = 0; p < 4; p++)
          far_ends[p].check_tx = 0;
        run_rmii_reset_gap();
      end
      "resets":      run_resets();
      "link_pull": begin
        run_link_pull();
        // the second part starts from rst_n, which the far ends must not take for a line fault
        for (int p = 0; p < 4; p++)
          far_ends[p].check_tx = 0;
        run_reset_outputs();
      end
      "sync_offsets": run_sync_offsets();
      "line_errors": run_line_errors();
      "timestamps": begin
        run_timestamp_phases();
        run_timestamps();
      end
      "mbist":       run_mbist();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // FULL LOAD
  int full_load_frames = 2;
  int throughput_frames = 3;                // the window spans all but the first frame

  task automatic line_rate(input logic [3:0] ports, input int frames);
    for (int i = 0; i < frames; i++)
      for (int p = 0; p < 4; p++)
        if (ports[p]) begin
          void'(far_frame(p, 1522, -1));
          void'(mac_frame(p, 1522, -1));
        end
  endtask

  // Sticky bits cover dropped frames and every underrun and overflow.
  task automatic check_counters(input logic [3:0] ports);
    logic [31:0] value;
    for (int p = 0; p < 4; p++)
      if (ports[p]) begin
        read_port(p, PORT_STATUS, value);
        expect_equal($sformatf("port %0d PORT_STATUS state", p), value[1:0], 2);
        if (value[14:8] != 0)
          fail($sformatf("port %0d PORT_STATUS %08h has sticky error bits", p, value));
        if (!value[4])
          fail($sformatf("port %0d: PORT_STATUS does not show the far-end receiver locked", p));
        if (!far_ends[p].remote_locked)
          fail($sformatf("port %0d: our control byte never reported the receiver locked", p));
        read_port(p, RX_FRAMES, value);
        expect_equal($sformatf("port %0d RX_FRAMES", p), value[15:0], 16'(sb_rx[p].received + sb_rx[p].cut));
        read_port(p, TX_FRAMES, value);
        expect_equal($sformatf("port %0d TX_FRAMES", p), value[15:0], 16'(far_ends[p].rx_frames));
      end
  endtask

  task automatic read_loop_latency(input logic [3:0] ports, output int largest);
    logic [31:0] value;
    largest = 0;
    for (int p = 0; p < 4; p++)
      if (ports[p]) begin
        read_port(p, LOOP_LATENCY, value);
        note($sformatf("port %0d LOOP_LATENCY %0d", p, value));
        if (value == 0 || value > 10)
          fail($sformatf("port %0d LOOP_LATENCY %0d, the limit is 10 and 0 means not measured", p, value));
        if (int'(value) > largest)
          largest = int'(value);
      end
  endtask

  task automatic run_full_load();
    int latency;
    logic [31:0] value;
    watchdog_ns = 2.0e6;
    power_on(300.0);
    bring_up(4'b1111, 600000.0);

    // Far end 1 runs 100 ppm slow for 1500 symbols. Its phase moves 0.15 sample, in the direction
    // that keeps mu out of the band where the receiver cannot hold lock, and the loop must follow.
    far_ends[1].ppm = -100.0;
    wait_ns(37500.0);
    far_ends[1].ppm = 0.0;
    read_port(1, CW_UNCORRECTABLE, value);
    expect_equal("port 1 CW_UNCORRECTABLE after its far end moved 0.15 sample", value, 0);
    line_rate(4'b1111, full_load_frames);
    drain(4'b1111, 300000.0 * full_load_frames);
    read_loop_latency(4'b1111, latency);
    $display("FIGURE loop_latency_cycles %0d", latency);
    check_counters(4'b1111);
    check_taps_adapted(4'b1111);
  endtask

  // With 1 LSB of noise the LMS moves the cursor and the first post-cursor tap off 82/256.
  task automatic check_taps_adapted(input logic [3:0] ports);
    logic [31:0] value;
    for (int p = 0; p < 4; p++)
      if (ports[p])
        for (int k = 0; k < 2; k++) begin
          read_port(p, FFE_COEF + 16'(k), value);
          note($sformatf("port %0d FFE_COEF %0d %08h", p, k, value));
          check_count++;
          if (value == 32'h0000_1480)
            fail($sformatf("port %0d: FFE tap %0d still at its reset value 82/256 with adaptation on", p, k));
        end
  endtask

  // THROUGHPUT
  // Front end 100 ppm fast, clk_core 100 ppm slow, far end 100 ppm fast.
  task automatic run_throughput();
    longint core_start;
    longint fe_e_start;
    longint fe_n_start;
    longint tx_start[4];
    longint core_window;
    longint slowest;
    longint count;
    watchdog_ns = 2.0e6;
    core_period = 8.3342;
    fe_e_period = 24.9975;
    fe_n_period = 24.9975;
    for (int p = 0; p < 4; p++)
      far_ends[p].ppm = 100.0;
    power_on(300.0);
    bring_up(4'b1111, 600000.0);
    line_rate(4'b1111, throughput_frames);

    // window while both directions of every port carry frames
    wait_ns(30000.0);
    core_start = core_cycles;
    fe_e_start = fe_e_cycles;
    fe_n_start = fe_n_cycles;
    for (int p = 0; p < 4; p++)
      tx_start[p] = far_ends[p].rx_valid_symbols;
    wait_ns(120000.0 * (throughput_frames - 1));
    core_window = core_cycles - core_start;
    slowest = fe_e_cycles - fe_e_start;
    if (fe_n_cycles - fe_n_start < slowest)
      slowest = fe_n_cycles - fe_n_start;
    for (int p = 0; p < 4; p++) begin
      count = far_ends[p].rx_valid_symbols - tx_start[p];
      if (count < slowest)
        slowest = count;
    end

    drain(4'b1111, 300000.0 * throughput_frames);
    check_counters(4'b1111);
    if (slowest <= 0)
      fail("no symbols in the throughput window");
    else
      $display("FIGURE cycles_per_symbol %0.4f", real'(core_window) / real'(slowest));
  endtask

  // ONE PORT
  // Port 0 also carries codewords with errors and a PTP exchange. Two errors in one search
  // step land in symbols 20 and 21. The codeword that cannot be corrected starts on a word
  // boundary of the frame. The sync word that is missed comes after the first one to report
  // the far end locked, and the link stays up.
  task automatic run_one_port();
    logic [31:0] value;
    int bits[3];
    watchdog_ns = 2.0e6;
    for (int p = 1; p < 4; p++)
      far_ends[p].signal_on = 0;
    power_on(300.0);
    bring_up(4'b0001, 600000.0);

    // The front end of port 1 sticks at full scale for 30 us: energy without a signal takes
    // the port to ACQUIRE, and the energy lost afterwards takes it back down.
    // Port 3 sticks at -28, whose magnitude is only 4 above the threshold of 24.
    far_ends[1].dc_level = 127;
    far_ends[3].dc_level = -28;
    wait_ns(8000.0);
    read_port(1, PORT_STATUS, value);
    expect_equal("port 1 state and energy with the front end stuck", value[2:0], 3'b101);
    read_port(3, PORT_STATUS, value);
    expect_equal("port 3 state and energy with the front end stuck below zero", value[2:0], 3'b101);
    wait_ns(10000.0);
    far_ends[1].dc_level = 0;
    far_ends[3].dc_level = 0;

    far_ends[0].inject(2, 60, 63, 0, 1);
    uncorrectable_bits(16, 359, bits);
    far_ends[0].inject(3, bits[0], bits[1], bits[2], 1, 1);
    uncorrectable_bits(0, 47, bits);
    far_ends[0].inject_sync(bits[0], bits[1], bits[2], 1);
    line_rate(4'b0001, 2);
    for (int i = 0; i < 3; i++) begin
      far_ends[0].send(make_ptp(0, 1, seq_rx[0], i == 1 ? 8 : i, 16'h5100 + i));
      seq_rx[0]++;
      macs[0].send(make_ptp(0, 2, seq_tx[0], i == 1 ? 11 : 3 - i, 16'h6100 + i));
      seq_tx[0]++;
    end
    drain(4'b0001, 600000.0);

    check_counters(4'b0001);
    read_port(1, PORT_STATUS, value);
    expect_equal("port 1 state and energy once the front end is released", value[2:0], 3'b000);
    read_port(3, PORT_STATUS, value);
    expect_equal("port 3 state and energy once the front end is released", value[2:0], 3'b000);
    check_timestamps(0, 0, 32'h0, 1);
    check_timestamps(0, 1, 32'h0, 1);
    expect_links(4'b0001);
    if (far_ends[0].injections.size() != 0 || far_ends[0].sync_injections.size() != 0)
      fail("port 0: error injections not applied");
    read_port(0, CW_CORRECTED, value);
    expect_equal("port 0 CW_CORRECTED", value[15:0], 16'(far_ends[0].injected_corrected));
    read_port(0, CW_UNCORRECTABLE, value);
    expect_equal("port 0 CW_UNCORRECTABLE", value[15:0], 16'(far_ends[0].injected_uncorrectable));
  endtask

  // three bit positions in first..last that the code detects but cannot correct
  task automatic uncorrectable_bits(input int first, input int last, output int bits[3]);
    logic [CW_BITS-1:0] pattern;
    for (int a = first; a <= last; a++)
      for (int b = a + 1; b <= last; b++) begin
        pattern = '0;
        pattern[a] = 1'b1;
        pattern[b] = 1'b1;
        pattern[last] = 1'b1;
        if (b != last && !bch_correctable(bch_syndrome(pattern))) begin
          bits = '{a, b, last};
          return;
        end
      end
    fail($sformatf("no uncorrectable pattern of three bits in %0d to %0d", first, last));
  endtask

  task automatic expect_links(input logic [3:0] up);
    logic [31:0] value;
    read(REG_CHIP_STATUS, value);
    expect_equal("CHIP_STATUS link bits", value[3:0], up);
  endtask

  // IDLE: every register with every link down
  // PORT_CTRL patterns stay inside its fields and keep the port disabled.
  logic [31:0] ctrl_pattern[4] = '{32'h00A5_0520, 32'h005A_0300, 32'h00C3_0620, 32'h003C_0100};

  task automatic run_idle();
    logic [31:0] value;
    logic [31:0] path_delay;
    logic [7:0] status;
    bit answered;
    watchdog_ns = 3.0e6;
    for (int p = 0; p < 4; p++)
      far_ends[p].signal_on = 0;
    power_on(300.0);
    for (int p = 0; p < 4; p++)
      far_ends[p].log_codes = 1;
    cut_wake_burst(2);

    read_check(REG_CHIP_ID, CHIP_ID_VALUE);
    read_check(REG_SCRATCH, 32'h0);
    read_check(REG_SOFT_RESET, 32'h0);
    write_check(REG_SOFT_RESET, 32'h0, 32'h0);
    read(REG_CHIP_STATUS, value);
    expect_equal("CHIP_STATUS at idle", value[10:0], 0);
    read(REG_CFG_STATS, value);
    if (value[15:0] != 16'(host_executed - 1) && value[15:0] != 16'(host_executed))
      fail($sformatf("CFG_STATS requests executed %0d after %0d requests", value[15:0], host_executed));
    expect_equal("CFG_STATS bad FCS and dropped", value[31:16], 0);

    write_check(REG_SCRATCH, 32'hA5C3_0F96, 32'hA5C3_0F96);
    read_check(REG_SCRATCH, 32'hA5C3_0F96);
    write_check(REG_SCRATCH, 32'h5A3C_F069, 32'h5A3C_F069);
    read_check(REG_SCRATCH, 32'h5A3C_F069);
    host_access(8'h02, REG_CHIP_ID, 32'h0, value, status, answered);
    if (answered) begin
      expect_equal("CHIP_ID after a write", value, CHIP_ID_VALUE);
      note($sformatf("write to the read-only CHIP_ID answered with status %0d", status));
    end

    for (int p = 0; p < 4; p++) begin
      read_check(port_reg(p, PORT_CTRL), PORT_CTRL_RESET);
      read(port_reg(p, PORT_STATUS), value);
      expect_equal($sformatf("port %0d PORT_STATUS at idle", p), value, 0);
      for (int r = 2; r <= 7; r++)
        read_check(port_reg(p, 16'(r)), 32'h0);
      read(port_reg(p, RX_PATH_DELAY), path_delay);
      if (path_delay == 0)
        fail($sformatf("port %0d RX_PATH_DELAY reads 0", p));
      read(port_reg(p, TX_PATH_DELAY), path_delay);
      if (path_delay == 0)
        fail($sformatf("port %0d TX_PATH_DELAY reads 0", p));
      for (int r = 16'h0A; r <= 16'h0F; r++)
        read_check(port_reg(p, 16'(r)), 32'h0);
      // reset taps of the reference model: cursor and first post-cursor at 82/256
      for (int k = 0; k < 8; k++)
        read_check(port_reg(p, FFE_COEF + 16'(k)), k < 2 ? 32'h0000_1480 : 32'h0);
      read_check(port_reg(p, LOOP_FREQ), 32'h0);

      // RW fields, then back to the reset value
      write_check(port_reg(p, PORT_CTRL), ctrl_pattern[p], ctrl_pattern[p]);
      read_check(port_reg(p, PORT_CTRL), ctrl_pattern[p]);
      write_check(port_reg(p, PORT_CTRL), PORT_CTRL_RESET, PORT_CTRL_RESET);
      if (p == 0) begin
        write_check(port_reg(p, PORT_STATUS), 32'hFFFF_FFFF, 32'h0);
        host_access(8'h02, port_reg(p, RX_FRAMES), 32'hFFFF_FFFF, value, status, answered);
        if (answered)
          expect_equal($sformatf("port %0d RX_FRAMES after a write", p), value, 0);
      end
    end

    // unknown addresses and opcode
    check_unknown(16'h0005);
    check_unknown(16'h0119);
    check_unknown(16'hFFFF);
    host_access(8'h07, REG_SCRATCH, 32'h1234_5678, value, status, answered);
    if (answered) begin
      expect_equal("unknown opcode: status", status, 2);
      expect_equal("unknown opcode: data", value, 0);
    end
    read_check(REG_SCRATCH, 32'h5A3C_F069);
    read(REG_CFG_STATS, value);
    expect_equal("CFG_STATS bad FCS and dropped at the end", value[31:16], 0);
    expect_links(4'b0000);
    for (int p = 0; p < 4; p++)
      if (macs[p].rx_frames != 0)
        fail($sformatf("port %0d passed %0d frames toward the MAC with its link down", p, macs[p].rx_frames));
    check_bursts();

    // the bursts leave every port down, with no energy and no sticky bit
    expect_links(4'b0000);
    for (int p = 0; p < 4; p++) begin
      read(port_reg(p, PORT_STATUS), value);
      expect_equal($sformatf("port %0d PORT_STATUS after the bursts", p), value, 0);
    end
  endtask

  // Each far end locks briefly to every wake-up burst, one sync codeword each 65,536 symbols.
  task automatic check_bursts();
    real period;
    real spacing;
    real last;
    period = 65536.0 * fe_e_period;
    last = 0.0;
    for (int p = 0; p < 4; p++) begin
      repeat (lock_base[p])
        void'(far_ends[p].lock_times.pop_front());
      if (p == wake_cut_port && wake_cut_due > last)
        last = wake_cut_due;
      else if (far_ends[p].lock_times.size() > 0 && far_ends[p].lock_times[0] + period + 3000.0 > last)
        last = far_ends[p].lock_times[0] + period + 3000.0;
    end
    if (last > $realtime)
      wait_ns(last - $realtime);
    for (int p = 0; p < 4; p++) begin
      // The far end's precoder runs on through our reset, so it misreads the first symbol of the cut
      // burst and locks to the whole one only.
      if (p == wake_cut_port) begin
        expect_equal($sformatf("port %0d: far-end locks to wake-up bursts after the reset", p),
                     far_ends[p].lock_times.size(), 1);
        continue;
      end
      check_count++;
      if (far_ends[p].lock_times.size() != 2) begin
        fail($sformatf("port %0d: %0d wake-up bursts seen in %0.1f us, expected 2", p, far_ends[p].lock_times.size(),
                       $realtime / 1000.0));
        continue;
      end
      spacing = far_ends[p].lock_times[1] - far_ends[p].lock_times[0];
      if (spacing < period * 0.9998 || spacing > period * 1.0002)
        fail($sformatf("port %0d: wake-up bursts %0.3f us apart, expected %0.3f us", p, spacing / 1000.0,
                       period / 1000.0));
    end
    for (int p = 0; p < 4; p++)
      check_wake_codes(p, 2, p == wake_cut_port ? 0 : -1);
    note($sformatf("port %0d: wake-up burst cut after %0d codes", wake_cut_port, wake_cut_length));
  endtask

  // WAKE-UP CODES AT THE PADS
  int lock_base[4] = '{0, 0, 0, 0};         // far-end locks before the port's last reset
  int wake_cut_port = -1;
  int wake_cut_length = -1;
  real wake_cut_due;                        // the whole burst after the cut one has ended
  logic [CW_BITS-1:0] down_sync_cw;

  function automatic void build_down_sync();
    logic [14:0] s = 15'h7FFF;
    down_sync_cw = '0;
    down_sync_cw[47:0] = SYNC_WORD;
    for (int i = 56; i < 360; i++)
      down_sync_cw[i] = scramble_bit(s);
    bch_encode(down_sync_cw);
  endfunction

  // The codes kept since the port's last front-end reset, one burst to each run of nonzero codes.
  // Every burst but the one numbered cut must be whole.
  function automatic void check_wake_codes(int p, int bursts, int cut = -1);
    FarEnd f = far_ends[p];
    logic [2:0] precoder = 3'd0;
    logic [2:0] a;
    int count = 0;
    int n = 0;
    int x;
    int x_prev = 0;
    int expected;
    bit reported = 0;
    if (down_sync_cw[47:0] != SYNC_WORD)
      build_down_sync();
    for (int i = 0; i <= f.code_log.size(); i++) begin
      if (n > 0 && (i == f.code_log.size() || f.code_cycle[i] != f.code_cycle[i - 1] + 1)) begin
        check_count++;
        if (count == cut)
          wake_cut_length = n;
        else if (n != CW_SYMBOLS)
          fail($sformatf("port %0d: wake-up burst %0d has %0d codes, expected %0d", p, count, n, CW_SYMBOLS));
        count++;
        n = 0;
        x_prev = 0;
        reported = 0;
      end
      if (i == f.code_log.size())
        break;
      if (n < CW_SYMBOLS) begin
        a = gray_to_index(down_sync_cw[3 * n +: 3]);
        precoder = a - precoder;
        x = 2 * int'(precoder) - 7;
        expected = dac_code(x, x_prev, f.preemph);
        check_count++;
        if (f.code_log[i] != expected && !reported) begin
          fail($sformatf("port %0d: wake-up burst %0d symbol %0d has DAC code %0d, expected %0d", p, count, n,
                         f.code_log[i], expected));
          reported = 1;
        end
        x_prev = x;
      end
      n++;
    end
    expect_equal($sformatf("port %0d wake-up bursts at the pads", p), count, bursts);
    f.code_log.delete();
    f.code_cycle.delete();
  endfunction

  // A port reset, and a disable of the port sent right behind it on the wire, whose padding holds
  // it back into the first burst after the reset. The port is enabled again at once.
  int wake_padding = 24;

  task automatic cut_wake_burst(input int p);
    Frame reset_request;
    Frame disable_request;
    byte unsigned r[$];
    real deadline;
    void'($value$plusargs("wake_padding=%d", wake_padding));
    wait_ns(4000.0);
    check_wake_codes(p, 1);
    lock_base[p] = far_ends[p].lock_times.size();
    wake_cut_port = p;
    reset_request = make_request(8'h02, 8'hB0, REG_SOFT_RESET, 32'h10 << p, CFG_DA, CFG_TYPE, 0);
    disable_request = make_request(8'h02, 8'hB1, port_reg(p, PORT_CTRL), PORT_CTRL_RESET & ~32'h1, CFG_DA,
                                   CFG_TYPE, 0);
    repeat (wake_padding)
      disable_request.data.insert(60, 8'h00);
    refresh_fcs(disable_request);
    while (host_busy)
      @(posedge rmii_ref_clk);
    host_busy = 1;
    macs[0].send_urgent(reset_request);
    macs[0].send_urgent(disable_request);
    deadline = $realtime + 40000.0;
    while (macs[0].responses.size() < 1 && $realtime < deadline)
      wait_ns(200.0);
    wake_cut_due = $realtime + 65536.0 * (p < 2 ? fe_e_period : fe_n_period) + 8000.0;
    while (macs[0].responses.size() < 2 && $realtime < deadline)
      wait_ns(200.0);
    expect_equal("responses to a port reset and a disable right behind it", macs[0].responses.size(), 2);
    while (macs[0].responses.size() > 0) begin
      r = macs[0].responses.pop_front();
      host_executed++;
      expect_equal($sformatf("status of the request with tag %02h", r[15]), r[22], 0);
    end
    host_busy = 0;
    write(port_reg(p, PORT_CTRL), PORT_CTRL_RESET);
  endtask

  // FACING PORTS
  // Ports 0 and 1 face each other over the line model from power-up, ports 2 and 3 are dark, and
  // no far-end transmitter runs. The slowest wake-up allowed is one burst interval, two energy
  // windows and eight superframes without lock.
  task automatic run_facing();
    real released;
    real limit_ns;
    real deadline;
    Frame f;
    watchdog_ns = 4.0e6;
    limit_ns = (65536.0 + 2.0 * 256.0 + 8.0 * SUPERFRAME_SYMBOLS) * fe_e_period;
    far_ends[0].facing = 1;
    far_ends[1].facing = 0;
    for (int p = 0; p < 2; p++)
      far_ends[p].feeding = 1;
    for (int p = 2; p < 4; p++)
      far_ends[p].signal_on = 0;
    power_on(300.0);
    released = $realtime;
    bring_up(4'b0011, limit_ns);
    note($sformatf("links 0011 up %0.1f us after reset, limit %0.1f us", ($realtime - released) / 1000.0,
                   limit_ns / 1000.0));

    // one frame each way, from MAC to MAC
    sb_rx[1] = new("port 0 MAC to port 1 MAC", 0, 2);
    sb_rx[0] = new("port 1 MAC to port 0 MAC", 1, 2);
    f = mac_frame(0, 600, -1);
    sb_rx[1].push(f);
    f = mac_frame(1, 600, -1);
    sb_rx[0].push(f);
    drain(4'b0011, 200000.0);

    // each control byte reports its receiver from the first sync codeword after lock
    deadline = released + limit_ns + real'(SUPERFRAME_SYMBOLS) * fe_e_period;
    while (!(far_ends[0].remote_up && far_ends[1].remote_up) && $realtime < deadline)
      wait_ns(1000.0);
    check_counters(4'b0011);
    expect_links(4'b0011);
  endtask

  task automatic check_unknown(input logic [15:0] address);
    logic [31:0] value;
    logic [7:0] status;
    bit answered;
    host_access(8'h01, address, 32'h0, value, status, answered);
    if (answered) begin
      expect_equal($sformatf("unknown address %04h: status", address), status, 1);
      expect_equal($sformatf("unknown address %04h: data", address), value, 0);
    end
    if (address[0]) begin
      host_access(8'h02, address, 32'hFFFF_FFFF, value, status, answered);
      if (answered) begin
        expect_equal($sformatf("write to unknown address %04h: status", address), status, 1);
        expect_equal($sformatf("write to unknown address %04h: data", address), value, 0);
      end
    end
  endtask

  // CONFIGURATION DURING FULL LOAD
  // Port 0 carries 500-byte frames back to back from the far end, so that a
  // burst of requests fills its receive buffer within a few frames.
  task automatic run_config_load();
    logic [31:0] value;
    logic [31:0] stats_before;
    logic [31:0] dropped;
    Frame f;
    real deadline;
    watchdog_ns = 3.0e6;
    power_on(300.0);
    bring_up(4'b1111, 600000.0);
    for (int i = 0; i < 16; i++)
      void'(far_frame(0, 500, -1));
    void'(mac_frame(0, 1522, -1));
    for (int i = 0; i < 3; i++)
      for (int p = 1; p < 4; p++) begin
        void'(far_frame(p, 1522, -1));
        void'(mac_frame(p, 1522, -1));
      end
    faulty_mac_frames(1);

    // one and two bit errors inside the frames of ports 1 to 3, and PTP event frames on port 3
    for (int p = 1; p < 4; p++) begin
      far_ends[p].inject(1, 60 + 40 * p, 0, 0, 1);
      far_ends[p].inject(2, 20 + 3 * p, 290 - 7 * p, 0, 1);
    end
    for (int i = 0; i < 2; i++) begin
      far_ends[3].send(make_ptp(3, 1, seq_rx[3], 2 * i, 16'h7300 + i));
      seq_rx[3]++;
      macs[3].send(make_ptp(3, 2, seq_tx[3], 1 + 2 * i, 16'h7400 + i));
      seq_tx[3]++;
    end

    // within the stated rate: one request, and no frame may be dropped
    wait_ns(20000.0);
    read_check(REG_CHIP_ID, CHIP_ID_VALUE);

    // from here on the requests come faster than the stated rate
    sb_rx[0].lost_allowed_drop = 1;

    // frames that only half match a configuration frame go to the line
    f = make_frame(0, 2, seq_tx[0], 64, -1, 16'h0800);
    seq_tx[0]++;
    for (int i = 0; i < 6; i++)
      f.data[i] = CFG_DA[8 * (5 - i) +: 8];
    refresh_fcs(f);
    macs[0].send_urgent(f);
    f = make_frame(0, 2, seq_tx[0], 64, -1, CFG_TYPE);
    seq_tx[0]++;
    macs[0].send_urgent(f);

    // A request with a bad FCS is claimed, counted and not executed. Two good requests follow
    // back to back inside one frame toward the MAC, so the second arrives while the first
    // response waits for the frame to end, and is dropped.
    write(REG_SCRATCH, 32'h1111_2222);
    read(REG_CFG_STATS, stats_before);
    while (macs[0].crs_high)
      wait_ns(100.0);
    while (!macs[0].crs_high)
      wait_ns(100.0);
    macs[0].send_urgent(make_request(8'h02, 8'hEE, REG_SCRATCH, 32'hDEAD_BEEF, CFG_DA, CFG_TYPE, 1));
    macs[0].send_urgent(make_request(8'h01, 8'hE1, REG_CHIP_ID, 32'h0, CFG_DA, CFG_TYPE, 0));
    macs[0].send_urgent(make_request(8'h02, 8'hE2, REG_SCRATCH, 32'h3333_4444, CFG_DA, CFG_TYPE, 0));
    deadline = $realtime + 100000.0;
    while ($realtime < deadline && (macs[0].tx_urgent.size() != 0 || macs[0].responses.size() < 2))
      wait_ns(1000.0);
    if (macs[0].responses.size() != 1) begin
      fail($sformatf("%0d responses to a bad request and two good ones back to back, expected 1",
                     macs[0].responses.size()));
    end else begin
      byte unsigned r[$];
      r = macs[0].responses.pop_front();
      expect_equal("tag of the response to the first good request", r[15], 8'hE1);
      expect_equal("data of the response to the first good request", {r[18], r[19], r[20], r[21]}, CHIP_ID_VALUE);
    end
    macs[0].responses.delete();
    read(REG_CFG_STATS, value);
    expect_equal("CFG_STATS bad FCS count", value[23:16], stats_before[23:16] + 1);
    expect_equal("CFG_STATS requests executed", value[15:0], stats_before[15:0] + 2);
    expect_equal("CFG_STATS dropped while busy", value[31:24], stats_before[31:24] + 1);

    // requests back to back
    for (int i = 0; i < 6; i++)
      read_check(REG_SCRATCH, 32'h1111_2222);

    drain(4'b1111, 1000000.0);
    read_port(0, RX_DROPPED, dropped);
    note($sformatf("port 0 RX_DROPPED %0d, frames missing at the MAC %0d", dropped, sb_rx[0].dropped));
    check_count++;
    if (dropped == 0)
      fail("port 0: the requests above the stated rate dropped no line frame");
    expect_equal("port 0 RX_DROPPED against frames missing at the MAC", dropped[15:0], 16'(sb_rx[0].dropped));
    read_port(0, PORT_STATUS, value);
    expect_equal("port 0 PORT_STATUS frame-dropped bit", value[ST_RX_DROPPED], dropped != 0);
    sb_rx[0].lost_allowed_drop = 0;
    read_port(1, TX_UNDERRUN, value);
    note($sformatf("port 1 TX_UNDERRUN %0d, frames ended with abort at the far end %0d", value,
                   far_ends[1].rx_aborts));
    expect_equal("port 1 TX_UNDERRUN against frames ended with abort at the far end", value[15:0],
                 16'(far_ends[1].rx_aborts));
    read_port(1, PORT_STATUS, value);
    expect_equal("port 1 PORT_STATUS transmit underrun bit", value[ST_TX_UNDERRUN], 1);
    for (int p = 1; p < 4; p++) begin
      if (far_ends[p].injections.size() != 0)
        fail($sformatf("port %0d: %0d error injections not applied", p, far_ends[p].injections.size()));
      read_port(p, CW_CORRECTED, value);
      expect_equal($sformatf("port %0d CW_CORRECTED", p), value[15:0], 16'(far_ends[p].injected_corrected));
      read_port(p, CW_UNCORRECTABLE, value);
      expect_equal($sformatf("port %0d CW_UNCORRECTABLE", p), value[15:0], 0);
    end
    check_timestamps(3, 0, 32'h0, 1);
    check_timestamps(3, 1, 32'h0, 1);
    disable_in_flight();
  endtask

  // Frames that the MAC ends badly, after those already queued. The frame whose tx_en falls
  // between the halves of a byte after the start level has been released, so it ends with
  // abort on the line right after its 300 whole bytes. The shorter ones are discarded, one
  // of them before its first byte. The oversized frame outruns the start level and ends with
  // abort. The last frame has a damaged preamble dibit ahead of its delimiter and passes.
  task automatic faulty_mac_frames(input int p);
    Frame f;
    f = mac_frame(p, 600, -1);
    f.tx_dibits = 4 * 300 + 1;
    f.must_cut = 1;
    f = mac_frame(p, 150, -1);
    f.tx_dibits = 4 * 100 + 2;
    f.on_line = 0;
    f = mac_frame(p, 80, -1);
    f.tx_dibits = 2;
    f.on_line = 0;
    f = mac_frame(p, 3000, -1);
    f.must_cut = 1;
    f = mac_frame(p, 200, -1);
    f.preamble_glitch = 1;
  endtask

  // PORT_CTRL.enable of port 0 cleared while a frame goes to its MAC. rmii_ref_clk stops for
  // 2 us just after the request has been taken, so the frame is still open when the port's
  // line side is reset, and cfg must end it with an abort of its own.
  task automatic disable_in_flight();
    logic [31:0] value;
    int cut_before;
    Frame f;
    byte unsigned r[$];
    real deadline;
    void'(far_frame(0, 1522, -1));
    deadline = $realtime + 100000.0;
    while (!macs[0].crs_high && $realtime < deadline)
      wait_ns(100.0);
    wait_ns(2000.0);
    check_count++;
    if (!macs[0].crs_high)
      fail("port 0: no frame toward the MAC when the port is disabled");
    cut_before = sb_rx[0].cut;
    mark_event(0);
    far_ends[0].data_enable = 0;
    f = make_request(8'h02, 8'hD0, port_reg(0, PORT_CTRL), PORT_CTRL_RESET & ~32'h1, CFG_DA, CFG_TYPE, 0);
    macs[0].send_urgent(f);
    @(posedge rmii0_tx_en);
    @(negedge rmii0_tx_en);
    wait_ns(100.0);
    @(negedge rmii_ref_clk);
    rmii_held = 1;
    wait_ns(2000.0);
    rmii_held = 0;

    deadline = $realtime + 20000.0;
    while (macs[0].responses.size() == 0 && $realtime < deadline)
      wait_ns(100.0);
    if (macs[0].responses.size() != 1) begin
      fail($sformatf("%0d responses to the disable of port 0, expected 1", macs[0].responses.size()));
    end else begin
      r = macs[0].responses.pop_front();
      expect_equal("tag of the response to the disable", r[15], 8'hD0);
      expect_equal("status of the disable", r[22], 0);
      expect_equal("PORT_CTRL after the disable", {r[18], r[19], r[20], r[21]}, PORT_CTRL_RESET & ~32'h1);
    end
    expect_equal("port 0 frames cut by the disable", sb_rx[0].cut - cut_before, 1);
    read(REG_CHIP_STATUS, value);
    expect_equal("CHIP_STATUS links with port 0 disabled", value[3:0], 4'b1110);
    read_port(0, PORT_STATUS, value);
    expect_equal("port 0 RMII underrun bit after a cut by the disable", value[ST_RMII_UNDERRUN], 0);
  endtask

  function automatic void refresh_fcs(Frame f);
    byte unsigned d[$];
    d = f.data;
    repeat (4)
      void'(d.pop_back());
    append_fcs(d);
    f.data = d;
  endfunction

  // RESETS
  task automatic run_resets();
    Frame f;
    watchdog_ns = 4.0e6;
    power_on(300.0);

    // rst_n at its minimum length across a transfer from RMII into clk_core,
    // then a request that starts in the first RMII cycle after the release
    for (int step = 0; step < 6; step++) begin
      f = make_request(8'h01, 8'h40 + 8'(step), REG_CHIP_ID, 32'h0, CFG_DA, CFG_TYPE, 0);
      macs[0].send_urgent(f);
      wait_ns(3000.0 + 1.6 * core_period * step + real'($urandom % 1000) / 1000.0);
      rst_n = 1'b0;
      macs[0].cut_tx = 1;
      wait_ns(200.0);
      rst_n = 1'b1;
      read_check(REG_CHIP_ID, CHIP_ID_VALUE);
      macs[0].responses.delete();
      wait_ns(1000.0 + real'($urandom % 1000));
    end

    // every soft reset alone in mid-traffic; pulses on different ports overlap their relinks
    bring_up(4'b1111, 600000.0);
    // The MACs of ports 1 to 3 queue another frame as the request goes out, so a frame starts on
    // RMII while the RMII reset runs.
    line_rate(4'b1111, 1);
    wait_ns(20000.0 + real'($urandom % 20000));
    for (int p = 1; p < 4; p++)
      void'(mac_frame(p, 200 * p + 200, -1));
    soft_reset(32'h0000_0004, 4'b1111);
    wait_ns(20000.0);
    for (int p = 0; p < 4; p++) begin
      macs[p].event_window = 0;
      far_ends[p].check_tx = 1;
    end
    line_rate(4'b1111, 1);
    wait_ns(20000.0 + real'($urandom % 20000));
    soft_reset(32'h0000_0010, 4'b0001);
    soft_reset(32'h0000_0020, 4'b0010);
    soft_reset(32'h0000_0040, 4'b0100);
    soft_reset(32'h0000_0080, 4'b1000);
    relink(4'b1111);
    line_rate(4'b1111, 1);
    wait_ns(20000.0 + real'($urandom % 20000));
    soft_reset(32'h0000_0001, 4'b0011);
    soft_reset(32'h0000_0002, 4'b1100);
    relink(4'b1111);

    // All together, after clk_core has stopped for 0.5 us in mid-traffic, which overflows
    // every sample FIFO and runs every DAC FIFO empty. fe_e_clk_i stops for 1 us after it,
    // which starves the receivers of ports 0 and 1 while their symbols are in the loop.
    line_rate(4'b1111, 1);
    wait_ns(20000.0 + real'($urandom % 20000));
    for (int p = 0; p < 4; p++) begin
      mark_event(p);
      mark_noise(p);
    end
    @(negedge clk_core);
    core_held = 1;
    wait_ns(500.0);
    core_held = 0;
    wait_ns(2000.0);
    fe_e_held = 1;
    wait_ns(1000.0);
    fe_e_held = 0;
    soft_reset(32'h0000_00F7, 4'b1111);
    relink(4'b1111);

    // the next frames pass in both directions
    line_rate(4'b1111, 1);
    drain(4'b1111, 600000.0);
    for (int p = 0; p < 4; p++)
      expect_status(p, 16'h7F00, 1, 16'h0300);
  endtask

  // A soft reset in mid-traffic, with a register read in the first frame
  // after the pulse; frames of the ports it touches may be lost or cut.
  task automatic soft_reset(input logic [31:0] bits, input logic [3:0] touched);
    // a front-end reset takes samples away from the receiver, as a short pull would
    for (int p = 0; p < 4; p++)
      if (touched[p]) begin
        mark_event(p);
        if (bits[1:0] != 0)
          mark_noise(p);
        if (!bits[2])
          far_ends[p].data_enable = 0;
      end
    write(REG_SOFT_RESET, bits);
    wait_ns(2000.0);
    read_check(REG_CHIP_ID, CHIP_ID_VALUE);
    if (!bits[2])
      wait_links_down(touched, 40000.0);
  endtask

  // links that a reset dropped come back; then the models check again
  task automatic relink(input logic [3:0] ports);
    bring_up(ports, 800000.0);
    wait_ns(10000.0);
    for (int p = 0; p < 4; p++) begin
      macs[p].event_window = 0;
      sb_rx[p].noise_window = 0;
      sb_tx[p].noise_window = 0;
      far_ends[p].check_tx = far_ends[p].rx_locked;
    end
  endtask

  task automatic wait_links_down(input logic [3:0] ports, input real timeout_ns);
    logic [31:0] value;
    real deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      read(REG_CHIP_STATUS, value);
      if ((value[3:0] & ports) == 4'b0000)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("links %04b still up %0.1f us after the event: CHIP_STATUS %08h", ports,
                       timeout_ns / 1000.0, value));
        break;
      end
    end
  endtask

  // LINK PULLED
  bit request_done;
  int link_pull_frames = 3;                 // maximum frames each way on ports 0 and 1

  task automatic run_link_pull();
    logic [31:0] value;
    real pulled;
    real deadline;
    real requested;
    bit was_high;
    int cut_before;
    int dropped_before[3];
    int sb_dropped_before[3];
    watchdog_ns = 3.0e6;
    void'($value$plusargs("link_pull_frames=%d", link_pull_frames));
    power_on(300.0);
    bring_up(4'b1111, 600000.0);
    line_rate(4'b0011, link_pull_frames);

    // Frames on port 2 are shorter, so their boundaries fall apart from those of port 0, whose
    // MAC holds back the requests below.
    for (int i = 0; i < 3; i++) begin
      void'(far_frame(2, 1300, -1));
      void'(mac_frame(2, 1300, -1));
    end

    // pull ports 0 and 1 while a frame goes to each MAC, with a request on
    // the wire of port 0 whose response comes after the pull
    wait_ns(30000.0);
    request_done = 0;
    fork
      begin
        read_check(REG_SCRATCH, 32'h0);
        request_done = 1;
      end
    join_none
    wait_ns(100.0);
    while (macs[0].tx_urgent.size() != 0)
      wait_ns(20.0);
    wait_ns(2000.0);
    while (!macs[1].crs_high)
      wait_ns(20.0);
    for (int p = 0; p < 2; p++) begin
      mark_event(p);
      mark_noise(p);
      far_ends[p].data_enable = 0;
    end
    was_high = macs[1].crs_high;
    pulled = $realtime;
    for (int p = 0; p < 2; p++) begin
      far_ends[p].signal_on = 0;
      far_ends[p].rx_connected = 0;
    end

    // crs_dv falls within two energy windows of the pull plus the CLEAR request
    deadline = pulled + 3.0 * 256.0 * 25.0 + 1000.0;
    while (macs[1].crs_high && $realtime < deadline)
      wait_ns(20.0);
    if (macs[1].crs_high)
      fail("port 1: crs_dv still high 20.2 us after the link was pulled");
    else if (was_high)
      note($sformatf("port 1: crs_dv fell %0.2f us after the pull", (macs[1].rx_last_fall - pulled) / 1000.0));
    while (!request_done)
      wait_ns(100.0);

    // Port 2 is disabled by the host with a frame open each way. The frame toward its MAC is
    // cut ahead of the response, and the transmit buffer is flushed with a frame open. The
    // 0.3 us from the end of the request allow for its last byte to reach clk_core, the
    // check of its FCS and the two rmii_clk cycles from the request to crs_dv.
    cut_before = sb_rx[2].cut;
    mark_event(2);
    foreach (sb_tx[2].expected[i])
      sb_tx[2].expected[i].first_bad_byte = 0;
    requested = $realtime;
    write(port_reg(2, PORT_CTRL), PORT_CTRL_RESET & ~32'h1);
    check_count++;
    if (macs[2].crs_high || macs[2].rx_last_fall < requested)
      fail("port 2: crs_dv did not fall between the disable request and its response");
    else if (macs[2].rx_last_fall - mac0_tx_end > 300.0)
      fail($sformatf("port 2: crs_dv fell %0.3f us after the disable request ended, more than 0.3 us",
                     (macs[2].rx_last_fall - mac0_tx_end) / 1000.0));
    expect_equal("port 2 frames cut by the disable", sb_rx[2].cut - cut_before, 1);
    wait_ns(10000.0);
    read(REG_CHIP_STATUS, value);
    expect_equal("CHIP_STATUS links after the pull and the disable", value[3:0], 4'b1000);
    read_port(2, PORT_STATUS, value);
    expect_equal("port 2 state and energy while disabled", value[2:0], 3'b100);

    // plug back in and enable port 2, which is disabled once more while it acquires;
    // the first frame after link-up passes both ways
    for (int p = 0; p < 2; p++) begin
      far_ends[p].signal_on = 1;
      far_ends[p].rx_connected = 1;
    end
    write(port_reg(2, PORT_CTRL), PORT_CTRL_RESET);
    read_port(2, PORT_STATUS, value);
    expect_equal("port 2 state after the enable", value[1:0], 2'd1);
    write(port_reg(2, PORT_CTRL), PORT_CTRL_RESET & ~32'h1);
    read_port(2, PORT_STATUS, value);
    expect_equal("port 2 state after a disable while acquiring", value[1:0], 2'd0);
    write(port_reg(2, PORT_CTRL), PORT_CTRL_RESET);
    bring_up(4'b0111, 800000.0);
    note($sformatf("port 2 far end %0s a frame at link-up", far_ends[2].tx_busy ? "is inside" : "is between"));

    // Link-up starts from a cleared state, so a frame that starts on the line after it must reach
    // the MAC whole, or be dropped whole and counted in RX_DROPPED.
    for (int p = 0; p < 3; p++) begin
      macs[p].event_window = 0;
      sb_rx[p].noise_window = 0;
      sb_tx[p].noise_window = 0;
      foreach (sb_rx[p].expected[i])
        if (sb_rx[p].expected[i].delimiter_cw < 0) begin
          sb_rx[p].expected[i].may_lose = 0;
          sb_rx[p].expected[i].may_cut = 0;
          sb_rx[p].expected[i].first_bad_byte = 1 << 30;
        end
      sb_rx[p].lost_allowed_drop = 1;
      sb_dropped_before[p] = sb_rx[p].dropped;
      void'(far_frame(p, 1522, -1));
      void'(mac_frame(p, 1522, -1));
    end
    for (int p = 0; p < 3; p++) begin
      read_port(p, RX_DROPPED, value);
      dropped_before[p] = int'(value);
    end
    drain(4'b1111, 600000.0);

    // counters behind a cut frame
    for (int p = 0; p < 3; p++) begin
      logic [31:0] status;
      logic [31:0] uncorrectable;
      logic [31:0] underruns;
      sb_rx[p].finish();
      read_port(p, RX_DROPPED, value);
      expect_equal($sformatf("port %0d frames dropped whole after link-up against RX_DROPPED", p),
                   sb_rx[p].dropped - sb_dropped_before[p], int'(value) - dropped_before[p]);
      read_port(p, PORT_STATUS, status);
      read_port(p, CW_UNCORRECTABLE, uncorrectable);
      read_port(p, RMII_UNDERRUN, underruns);
      note($sformatf("port %0d after link-up: PORT_STATUS %08h, CW_UNCORRECTABLE %0d, RMII_UNDERRUN %0d",
                     p, status, uncorrectable, underruns));
    end
  endtask

  // RESETS AT THE OUTPUTS
  // The pad monitors of the port models judge every output edge in this run. Port 0 carries the
  // requests, so its MAC sends no frame until the last step.
  task automatic run_reset_outputs();
    Frame cut[4];
    Frame next[4];
    int frames_before[4];
    real deadline;
    logic [31:0] status;
    int dark[2] = '{0, 3};
    Frame held;
    int held_cw;
    int cut_before;
    real response_end;
    logic [31:0] underruns_before;
    logic [31:0] underruns_after;
    watchdog_ns = 1.5e6;
    power_on(300.0);
    bring_up(4'b1111, 600000.0);

    // RMII reset about 175 bytes into a 600-byte frame toward the MACs of ports 1 to 3
    for (int p = 1; p < 4; p++) begin
      cut[p] = far_frame(p, 600, -1);
      frames_before[p] = macs[p].rx_frames;
    end
    deadline = $realtime + 100000.0;
    while (!(macs[1].crs_high && macs[2].crs_high && macs[3].crs_high) && $realtime < deadline)
      wait_ns(20.0);
    wait_ns(2000.0);
    for (int p = 1; p < 4; p++) begin
      check_count++;
      if (!macs[p].crs_high)
        fail($sformatf("port %0d: no frame toward the MAC when the RMII reset is written", p));
      cut[p].must_cut = 1;
    end
    reset_under_frames(32'h0000_0004, 4'b1110);

    // the next frame toward each MAC is the 200-byte frame, whole
    wait_ns(60000.0);
    for (int p = 1; p < 4; p++)
      next[p] = far_frame(p, 200, -1);
    drain(4'b1110, 100000.0);
    for (int p = 1; p < 4; p++) begin
      expect_equal($sformatf("port %0d frames toward the MAC from the cut frame on", p),
                   macs[p].rx_frames - frames_before[p], 2);
      check_count++;
      if (!next[p].delivered)
        fail($sformatf("port %0d: the 200-byte frame after the RMII reset did not arrive", p));
    end

    // RMII reset through port 0 while cfg holds a line frame
    // The request starts as far end 0 begins a codeword, and the frame is placed at the start of the
    // codeword after it. Its first bytes then reach rx_buffer about 1.5 us after the write is executed,
    // while cfg holds line frames for the response, and its first 40 bytes are stored before the pulse.
    read_port(0, RMII_UNDERRUN, underruns_before);
    frames_before[0] = macs[0].rx_frames;
    cut_before = macs[0].rx_cut;
    do
      @(u_far0.cw_index);
    while (u_far0.cw_index == CW_PER_SUPERFRAME - 1);
    held_cw = u_far0.cw_index + 1;
    held = far_frame(0, 200, -1);
    held.start_cw = held_cw;
    write(REG_SOFT_RESET, 32'h0000_0004);
    response_end = macs[0].rx_last_fall;
    expect_equal("port 0 codeword that carries the start of the held frame", held.delimiter_cw, held_cw);

    // The read waits 3 us so that its request starts after the RMII side has left the reset, because
    // tx_rmii ignores a request that begins inside it. Far end 0 stays silent until the read is
    // answered, since a response held behind a line frame that never ends would go out with the next.
    wait_ns(3000.0);
    read_check(REG_CHIP_ID, CHIP_ID_VALUE);
    next[0] = far_frame(0, 200, -1);
    drain(4'b0001, 100000.0);
    check_count++;
    if (!held.delivered)
      fail("port 0: the frame held through the RMII reset did not arrive");
    check_count++;
    if (!next[0].delivered)
      fail("port 0: the frame after the held frame did not arrive");
    expect_equal("port 0 frames toward the MAC from the held frame on", macs[0].rx_frames - frames_before[0], 2);
    expect_equal("port 0 frames cut toward the MAC", macs[0].rx_cut - cut_before, 0);
    read_port(0, RMII_UNDERRUN, underruns_after);
    expect_equal("port 0 RMII_UNDERRUN across the RMII reset", underruns_after - underruns_before, 0);
    note($sformatf("port 0: held frame on the line %0.3f us before the response to the RMII reset ended",
                   (response_end - held.delimiter_time) / 1000.0));

    // port reset of port 1 with a 1500-byte frame open each way
    void'(far_frame(1, 1500, -1));
    void'(mac_frame(1, 1500, -1));
    deadline = $realtime + 100000.0;
    while (!(macs[1].crs_high && u_far1.rx_in_frame) && $realtime < deadline)
      wait_ns(20.0);
    check_count++;
    if (!(macs[1].crs_high && u_far1.rx_in_frame))
      fail("port 1: frames not open both ways when the port reset is written");
    mark_event(1);
    far_ends[1].data_enable = 0;
    reset_under_frames(32'h0000_0020, 4'b0010);
    wait_links_down(4'b0010, 40000.0);

    // Far ends of ports 0 and 3 go dark under three 1500-byte frames from each MAC. Port 3 has
    // the other front-end clock, so its link-down clear meets the pads at another phase.
    for (int i = 0; i < 3; i++) begin
      void'(mac_frame(0, 1500, -1));
      void'(mac_frame(3, 1500, -1));
    end
    wait_ns(40000.0);
    check_count++;
    if (!(u_far0.rx_in_frame && u_far3.rx_in_frame))
      fail("ports 0 and 3: no frame on the line when the far ends go dark");
    foreach (dark[i]) begin
      mark_event(dark[i]);
      mark_noise(dark[i]);
      far_ends[dark[i]].noise_rms = 0.0;
      far_ends[dark[i]].signal_on = 0;
    end
    wait_ns(40000.0);
    read(REG_CHIP_STATUS, status);
    expect_equal("links of ports 0 and 3 after their far ends went dark", {status[3], status[0]}, 2'b00);
  endtask

  // A soft reset written while frames go toward the MACs of the given ports
  task automatic reset_under_frames(input logic [31:0] bits, input logic [3:0] ports);
    real requested;
    real response_end;
    requested = $realtime;
    write(REG_SOFT_RESET, bits);
    response_end = macs[0].rx_last_fall;
    wait_ns(2000.0);
    for (int p = 0; p < 4; p++)
      if (ports[p]) begin
        check_count++;
        if (macs[p].rx_last_fall < requested)
          fail($sformatf("port %0d: crs_dv did not fall with the soft reset %08h", p, bits));
        else
          note($sformatf("port %0d: crs_dv fell %0.3f us after the response to the soft reset %08h", p,
                         (macs[p].rx_last_fall - response_end) / 1000.0, bits));
      end
  endtask

  // GAP AFTER AN RMII RESET
  // Ports 1 to 3 each carry a maximum frame toward the MAC with the next frame right behind it on
  // the line, which runs faster than RMII. The RMII reset is timed to cut the long frames a few
  // bytes before their end, when the next frames are stored well past their start level, so
  // rx_rmii may start them as soon as the pulse ends. The gap is then judged against the pulse.
  real reset_gap_margin = 4000.0;           // cut before the end of the long frames, in ns

  task automatic run_rmii_reset_gap();
    Frame long_frame[4];
    Frame next[4];
    real rise[4];
    real fall[4];
    real next_rise[4];
    int cut_before[4];
    int frames_before[4];
    real requested;
    real lead;
    real target;
    real deadline;
    real byte_ns;
    real line_byte_ns;
    real pulse_cycles;
    int sent;
    int level;
    int gap;
    int required;
    watchdog_ns = 1.0e6;
    byte_ns = 4.0 * rmii_period;
    line_byte_ns = 8.0 / 0.1092;
    pulse_cycles = 64.0 * core_period / rmii_period;
    power_on(300.0);
    bring_up(4'b1111, 600000.0);

    // time a request from the MAC to the end of its response
    requested = $realtime;
    read_check(REG_CHIP_ID, CHIP_ID_VALUE);
    lead = macs[0].rx_last_fall - requested;

    // long frames with the next ones queued behind, and two frames from each MAC
    for (int p = 1; p < 4; p++) begin
      far_ends[p].pace_frames = 0;
      cut_before[p] = sb_rx[p].cut;
      frames_before[p] = macs[p].rx_frames;
      long_frame[p] = far_frame(p, 1522, -1);
      next[p] = far_frame(p, 300, -1);
      void'(mac_frame(p, 1000, -1));
      void'(mac_frame(p, 1000, -1));
    end
    deadline = $realtime + 100000.0;
    while (!(macs[1].crs_high && macs[2].crs_high && macs[3].crs_high) && $realtime < deadline)
      wait_ns(20.0);
    check_count++;
    if (!(macs[1].crs_high && macs[2].crs_high && macs[3].crs_high)) begin
      fail("ports 1 to 3: the long frames did not start toward the MACs");
      return;
    end

    // write the reset so that the pulse reaches RMII shortly before the earliest end
    target = 1.0e12;
    for (int p = 1; p < 4; p++) begin
      rise[p] = macs[p].rx_last_rise;
      if (rise[p] + real'(8 + 1522) * byte_ns < target)
        target = rise[p] + real'(8 + 1522) * byte_ns;
    end
    target -= reset_gap_margin + lead;
    if (target > $realtime)
      wait_ns(target - $realtime);
    for (int p = 0; p < 4; p++)
      mark_event(p);
    for (int p = 1; p < 4; p++) begin
      long_frame[p].must_cut = 1;
      next[p].may_lose = 0;
      next[p].may_cut = 0;
    end
    requested = $realtime;
    write(REG_SOFT_RESET, 32'h0000_0004);

    // the next frames after the cut
    deadline = $realtime + 20000.0;
    for (int p = 1; p < 4; p++) begin
      while (macs[p].rx_last_rise == rise[p] && $realtime < deadline)
        wait_ns(20.0);
      fall[p] = macs[p].rx_last_fall;
      next_rise[p] = macs[p].rx_last_rise;
    end

    // each gap against 32 cycles, and against 48 while the buffer holds 512 bytes or fewer
    for (int p = 1; p < 4; p++) begin
      check_count++;
      if (fall[p] < requested || next_rise[p] == rise[p]) begin
        fail($sformatf("port %0d: the long frame was not cut by the RMII reset, or no frame followed it", p));
        continue;
      end
      sent = int'((fall[p] - rise[p]) / byte_ns) - 8;
      gap = int'((next_rise[p] - fall[p]) / rmii_period);
      level = (1522 - sent) + int'((next_rise[p] - next[p].delimiter_time) / line_byte_ns) + 43;
      required = (level <= 512) ? 48 : 32;
      note($sformatf("port %0d: cut after %0d of 1522 bytes, next frame %0.2f us on the line before the pulse, gap %0d rmii_clk cycles (%0.1f after the pulse), at most %0d bytes stored",
                     p, sent, (fall[p] - next[p].delimiter_time) / 1000.0, gap, gap - pulse_cycles, level));
      check_count++;
      if (sent >= 1522)
        fail($sformatf("port %0d: the long frame reached its end before the RMII reset", p));
      check_count++;
      if (gap < required)
        fail($sformatf("port %0d: gap toward the MAC of %0d rmii_clk cycles after an RMII reset, at least %0d required",
                       p, gap, required));
      check_count++;
      if (real'(gap) > pulse_cycles + real'(required) + 8.0)
        fail($sformatf("port %0d: the next frame came %0d rmii_clk cycles after the cut, so it was not ready as the pulse ended",
                       p, gap));
    end

    // the next frames whole, and every port passes traffic again
    drain(4'b1111, 300000.0);
    for (int p = 1; p < 4; p++) begin
      expect_equal($sformatf("port %0d frames cut by the RMII reset", p), sb_rx[p].cut - cut_before[p], 1);
      expect_equal($sformatf("port %0d frames toward the MAC from the long frame on", p),
                   macs[p].rx_frames - frames_before[p], 2);
      check_count++;
      if (!next[p].delivered)
        fail($sformatf("port %0d: the frame behind the cut one did not arrive", p));
    end
    for (int p = 0; p < 4; p++) begin
      macs[p].event_window = 0;
      far_ends[p].check_tx = 1;
      far_ends[p].pace_frames = 1;
    end
    for (int p = 1; p < 4; p++) begin
      void'(far_frame(p, 200, -1));
      void'(mac_frame(p, 200, -1));
    end
    drain(4'b1111, 100000.0);
  endtask

  // SYNC OFFSETS: maximum frames placed around the sync codeword
  // Phase A has the far end slow and RMII fast, the worst case toward the
  // MAC; phase B has our front end fast and RMII slow, the worst case toward
  // the line. Both directions run in both phases.
  task automatic run_sync_offsets();
    int rx_cw[8];
    int rx_offset[8];
    int tx_cw[8];
    watchdog_ns = 4.0e6;
    rx_cw = '{49, 49, 49, 48, 49, 1, 49, 1};
    rx_offset = '{2, 20, 40, 44, 8, 2, 30, 44};
    tx_cw = '{44, 45, 46, 47, 48, 49, 0, 1};

    rmii_period = 20.0 / 1.0001;
    for (int p = 0; p < 4; p++)
      far_ends[p].ppm = -100.0;
    power_on(300.0);
    bring_up(4'b1111, 600000.0);
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) begin
        rmii_period = 20.0 * 1.0001;
        fe_e_period = 25.0 / 1.0001;
        fe_n_period = 25.0 / 1.0001;
        for (int p = 0; p < 4; p++)
          far_ends[p].ppm = 0.0;
      end
      for (int p = 0; p < 4; p++) begin
        Frame f;
        far_ends[p].pace_frames = 0;
        f = make_frame(p, 1, seq_rx[p], 1522, -1, 16'h0800);
        seq_rx[p]++;
        f.start_cw = rx_cw[4 * phase + p];
        f.start_offset = rx_offset[4 * phase + p];
        far_ends[p].send(f);
      end
      fork
        mac_at_codeword(0, tx_cw[4 * phase]);
        mac_at_codeword(1, tx_cw[4 * phase + 1]);
        mac_at_codeword(2, tx_cw[4 * phase + 2]);
        mac_at_codeword(3, tx_cw[4 * phase + 3]);
      join
      drain(4'b1111, 400000.0);
    end
    for (int p = 0; p < 4; p++)
      expect_status(p, 16'h0000, 1);
  endtask

  task automatic mac_at_codeword(input int p, input int cw);
    int target;
    target = cw % CW_PER_SUPERFRAME;
    wait_ns(1000.0);
    while (get_rx_cw(p) != target)
      wait_ns(500.0);
    void'(mac_frame(p, 1522, -1));
    wait_ns(10000.0);
  endtask

  function automatic int get_rx_cw(int p);
    case (p)
      0: return u_far0.rx_cw_index;
      1: return u_far1.rx_cw_index;
      2: return u_far2.rx_cw_index;
      default: return u_far3.rx_cw_index;
    endcase
  endfunction

  // LINE ERRORS, ZERO PAYLOAD, IDLE AND CLOCK OFFSET
  task automatic run_line_errors();
    logic [31:0] value;
    logic [31:0] corrected_before[4];
    logic [31:0] uncorrectable_before[4];
    logic [CW_BITS-1:0] pattern;
    int a;
    int b;
    int k;
    Frame f;
    watchdog_ns = 4.0e6;
    far_ends[0].ppm = 200.0;
    far_ends[1].ppm = 200.0;
    far_ends[2].ppm = -200.0;
    far_ends[3].ppm = -200.0;
    power_on(300.0);
    bring_up(4'b1111, 600000.0);

    // constant idle, then frames of zeros
    wait_ns(60000.0);
    for (int p = 0; p < 4; p++) begin
      read_port(p, CW_CORRECTED, corrected_before[p]);
      read_port(p, CW_UNCORRECTABLE, uncorrectable_before[p]);
      expect_equal($sformatf("port %0d CW_CORRECTED after idle", p), corrected_before[p], 0);
      expect_equal($sformatf("port %0d CW_UNCORRECTABLE after idle", p), uncorrectable_before[p], 0);
    end
    for (int p = 0; p < 4; p++) begin
      void'(far_frame(p, 1518, 0));
      void'(mac_frame(p, 1518, 0));
    end

    // 0, 1, 2 and 3 bit errors in codewords inside frames
    for (int p = 0; p < 4; p++) begin
      far_ends[p].inject(0, 0, 0, 0, 1);
      far_ends[p].inject(1, $urandom % 378, 0, 0, 1);
      a = $urandom % 378;
      b = (a + 1 + $urandom % 376) % 378;
      far_ends[p].inject(2, a, b, 0, 1);
      f = far_frame(p, 1522, -1);
      f = far_frame(p, 1522, -1);
    end
    for (int p = 0; p < 4; p++) begin
      for (int tries = 0; tries < 1000; tries++) begin
        int e0;
        int e1;
        int e2;
        e0 = 16 + $urandom % 344;
        e1 = 16 + $urandom % 344;
        e2 = 16 + $urandom % 344;
        pattern = '0;
        pattern[e0] = 1'b1;
        pattern[e1] = 1'b1;
        pattern[e2] = 1'b1;
        if (e0 != e1 && e1 != e2 && e0 != e2 && !bch_correctable(bch_syndrome(pattern))) begin
          far_ends[p].inject(3, e0, e1, e2, 1);
          break;
        end
      end
    end
    drain(4'b1111, 600000.0);
    for (int p = 0; p < 4; p++) begin
      if (far_ends[p].injections.size() != 0)
        fail($sformatf("port %0d: %0d error injections not applied", p, far_ends[p].injections.size()));
      read_port(p, CW_CORRECTED, value);
      expect_equal($sformatf("port %0d CW_CORRECTED increase", p), value[15:0] - corrected_before[p][15:0],
                   16'(far_ends[p].injected_corrected));
      read_port(p, CW_UNCORRECTABLE, value);
      expect_equal($sformatf("port %0d CW_UNCORRECTABLE increase", p),
                   value[15:0] - uncorrectable_before[p][15:0], 16'(far_ends[p].injected_uncorrectable));
      expect_status(p, 16'h0000, 1);
    end
  endtask

  // TIMESTAMPS
  real ts_offset[4];
  bit  ts_offset_set[4];

  task automatic run_timestamps();
    logic [31:0] rx_delay[4];
    logic [31:0] tx_delay[4];
    logic [31:0] value;
    watchdog_ns = 3.0e6;
    far_ends[0].ppm = 60.0;
    far_ends[1].ppm = -60.0;
    far_ends[2].ppm = 30.0;
    far_ends[3].ppm = -30.0;
    power_on(300.0);
    bring_up(4'b1111, 600000.0);
    for (int p = 0; p < 4; p++) begin
      read_port(p, RX_PATH_DELAY, rx_delay[p]);
      read_port(p, TX_PATH_DELAY, tx_delay[p]);
    end

    // an event frame each way among a general message and a plain frame
    for (int p = 0; p < 4; p++) begin
      far_ends[p].send(make_ptp(p, 1, seq_rx[p], 8, 16'h1100 + p));
      seq_rx[p]++;
      far_ends[p].send(make_ptp(p, 1, seq_rx[p], p, 16'h1200 + p));
      seq_rx[p]++;
      void'(far_frame(p, 200, -1));
      macs[p].send(make_ptp(p, 2, seq_tx[p], 3 - p, 16'h2000 + p));
      seq_tx[p]++;
      macs[p].send(make_ptp(p, 2, seq_tx[p], 11, 16'h2100 + p));
      seq_tx[p]++;
    end
    drain(4'b1111, 150000.0);
    for (int p = 0; p < 4; p++) begin
      check_timestamps(p, 0, rx_delay[p]);
      check_timestamps(p, 1, tx_delay[p]);
    end

    // on port 1, five entries each way: the oldest four are kept
    far_ends[1].sent_ptp.delete();
    far_ends[1].received_ptp.delete();
    for (int i = 0; i < 5; i++) begin
      far_ends[1].send(make_ptp(1, 1, seq_rx[1], i % 4, 16'h3000 + i));
      seq_rx[1]++;
      macs[1].send(make_ptp(1, 2, seq_tx[1], (i + 1) % 4, 16'h4000 + i));
      seq_tx[1]++;
    end
    drain(4'b1111, 150000.0);
    read_port(1, PORT_STATUS, value);
    if (!value[ST_TS_RX_OVERFLOW] || !value[ST_TS_TX_OVERFLOW])
      fail($sformatf("port 1: timestamp overflow bits not set, PORT_STATUS %08h", value));
    void'(far_ends[1].sent_ptp.pop_back());
    void'(far_ends[1].received_ptp.pop_back());
    check_timestamps(1, 0, rx_delay[1]);
    check_timestamps(1, 1, tx_delay[1]);
    write(port_reg(1, PORT_STATUS), 32'h0000_6000);
    read_port(1, PORT_STATUS, value);
    if (value[ST_TS_RX_OVERFLOW] || value[ST_TS_TX_OVERFLOW])
      fail($sformatf("port 1: timestamp overflow bits not cleared, PORT_STATUS %08h", value));
  endtask

  // TIMESTAMPS AT FOUR FAR-END PHASES
  // The pulse file has its peak 4 symbols after the symbol start, and each phase is the middle of a
  // pulse step. The far end's peaks then lie 0.0547, 0.1172, 0.8516 and 0.9453 sample after our
  // samples on ports 0 to 3, and a receive timestamp refers to the peak of its delimiter.
  localparam string PHASE_PULSE = "tests/cases/raised_cosine_pulse.hex";
  localparam real   PHASE_PULSE_PEAK = 4.0;

  task automatic run_timestamp_phases();
    real phase[4];
    string pulse_name;
    logic [31:0] rx_delay[4];
    logic [31:0] tx_delay[4];
    logic [31:0] value;
    real noise_before[4];
    real phase_before[4];
    // This part opens run test=timestamps, and the watchdog covers both parts.
    watchdog_ns = 4.5e6;
    ts_report = 1;
    phase = '{60.5 / 64.0, 56.5 / 64.0, 9.5 / 64.0, 3.5 / 64.0};
    if (!$value$plusargs("phase_pulse=%s", pulse_name) || pulse_name != PHASE_PULSE) begin
      fail($sformatf("timestamps needs +phase_pulse=%s", PHASE_PULSE));
      return;
    end
    for (int p = 0; p < 4; p++) begin
      noise_before[p] = far_ends[p].noise_rms;
      phase_before[p] = far_ends[p].phase;
      far_ends[p].noise_rms = 0.0;
      far_ends[p].ppm = 0.0;
      far_ends[p].phase = phase[p];
      far_ends[p].phase_pulse_on = 1;
    end
    power_on(300.0);
    bring_up(4'b1111, 600000.0);
    for (int p = 0; p < 4; p++) begin
      read_port(p, RX_PATH_DELAY, rx_delay[p]);
      read_port(p, TX_PATH_DELAY, tx_delay[p]);
    end

    // an event frame from each MAC, then three from each far end among other frames
    for (int p = 0; p < 4; p++) begin
      macs[p].send(make_ptp(p, 2, seq_tx[p], 0, 16'h5000 + p));
      seq_tx[p]++;
    end
    for (int i = 0; i < 3; i++)
      for (int p = 0; p < 4; p++) begin
        void'(far_frame(p, 64 + $urandom % 64, -1));
        far_ends[p].send(make_ptp(p, 1, seq_rx[p], i, 16'h6000 + 16 * p + i, 100));
        seq_rx[p]++;
      end
    for (int p = 0; p < 4; p++)
      void'(far_frame(p, 64 + $urandom % 64, -1));
    drain(4'b1111, 200000.0);

    // the transmit entry sets the origin of the port's time scale
    for (int p = 0; p < 4; p++) begin
      check_timestamps(p, 1, tx_delay[p]);
      check_timestamps(p, 0, rx_delay[p], 0, PHASE_PULSE_PEAK);
    end
    for (int p = 0; p < 4; p++) begin
      read_port(p, CW_CORRECTED, value);
      expect_equal($sformatf("port %0d CW_CORRECTED on a clean line", p), value, 0);
      read_port(p, CW_UNCORRECTABLE, value);
      expect_equal($sformatf("port %0d CW_UNCORRECTABLE on a clean line", p), value, 0);
      expect_status(p, 16'h0000, 1);
    end

    // back to the channel for the offset part
    ts_report = 0;
    for (int p = 0; p < 4; p++) begin
      far_ends[p].noise_rms = noise_before[p];
      far_ends[p].phase = phase_before[p];
      far_ends[p].phase_pulse_on = 0;
      far_ends[p].sent_ptp.delete();
      far_ends[p].received_ptp.delete();
      ts_first_set[p] = '{0, 0};
    end
  endtask

  // Each entry matches the next event frame; the timestamp, with the path
  // delay taken off, lands within 0.4 ns of the true delimiter time up to a
  // whole number of sample periods that is the same for every entry of a port.
  // With relative set, the offset is instead taken whole from the first entry
  // of each direction, so only the spacing of the stamps is checked and the
  // path delay drops out.
  // A line_delay, in samples, moves the receive truth from the start of the
  // delimiter symbol to the peak of its pulse.
  real ts_first[4][2];
  bit  ts_first_set[4][2];
  bit  ts_report = 0;             // note every residual

  task automatic check_timestamps(input int p, input int direction, input logic [31:0] delay, input bit relative = 0,
                                  input real line_delay = 0.0);
    logic [31:0] index;
    logic [31:0] info;
    Frame expected[$];
    Frame f;
    real period;
    real first_rise;
    real stamp;
    real truth;
    real residual;
    int message_type;
    int sequence_id;
    period = (p < 2) ? fe_e_period : fe_n_period;
    first_rise = (p < 2) ? fe_e_first_rise : fe_n_first_rise;
    expected = (direction == 0) ? far_ends[p].sent_ptp : far_ends[p].received_ptp;
    for (int i = 0; i < expected.size(); i++) begin
      message_type = expected[i].data[14] & 15;
      if (message_type > 3) begin
        expected.delete(i);
        i--;
      end
    end
    foreach (expected[i]) begin
      read_port(p, direction == 0 ? TS_RX_INDEX : TS_TX_INDEX, index);
      read_port(p, direction == 0 ? TS_RX_INFO : TS_TX_INFO, info);
      f = expected[i];
      message_type = f.data[14] & 15;
      sequence_id = {f.data[44], f.data[45]};
      if (!info[31]) begin
        fail($sformatf("port %0d %0s timestamp for sequenceId %04h missing", p, direction == 0 ? "receive" : "transmit",
                       sequence_id));
        continue;
      end
      expect_equal($sformatf("port %0d %0s timestamp messageType", p, direction == 0 ? "receive" : "transmit"),
                   info[27:24], message_type);
      expect_equal($sformatf("port %0d %0s timestamp sequenceId", p, direction == 0 ? "receive" : "transmit"),
                   info[15:0], sequence_id);
      if (direction == 1)
        expect_equal($sformatf("port %0d transmit timestamp mu", p), info[21:16], 0);
      if (direction == 0)
        stamp = real'(index) + real'(info[21:16]) / 64.0 - real'(delay) / 64.0;
      else
        stamp = real'(index) + real'(delay) / 64.0;
      truth = (f.delimiter_time - first_rise) / period + line_delay;
      residual = stamp - truth;
      if (relative && !ts_first_set[p][direction]) begin
        ts_first[p][direction] = residual;
        ts_first_set[p][direction] = 1;
        note($sformatf("port %0d %0s timestamp offset %0.4f samples", p, direction == 0 ? "receive" : "transmit",
                       residual));
      end
      if (relative)
        residual -= ts_first[p][direction];
      else if (!ts_offset_set[p]) begin
        ts_offset[p] = real'($rtoi(residual + (residual >= 0.0 ? 0.5 : -0.5)));
        ts_offset_set[p] = 1;
        note($sformatf("port %0d timestamp origin %0.0f samples, first residual %0.4f", p, ts_offset[p], residual));
      end
      if (!relative)
        residual -= ts_offset[p];
      check_count++;
      if (ts_report)
        note($sformatf("port %0d %0s timestamp of sequenceId %04h: mu %0d, residual %0.3f ns", p,
                       direction == 0 ? "receive" : "transmit", sequence_id, info[21:16], residual * period));
      if (residual * period > 0.4 || residual * period < -0.4)
        fail($sformatf("port %0d %0s timestamp of sequenceId %04h off by %0.3f ns (index %0d, mu %0d, delay %0d)",
                       p, direction == 0 ? "receive" : "transmit", sequence_id, residual * period, index,
                       info[21:16], delay));
    end
    read_port(p, direction == 0 ? TS_RX_INFO : TS_TX_INFO, info);
    expect_equal($sformatf("port %0d %0s timestamp FIFO empty at the end", p, direction == 0 ? "receive" : "transmit"),
                 info, 0);
    if (direction == 0)
      far_ends[p].sent_ptp.delete();
    else
      far_ends[p].received_ptp.delete();
  endtask

  // MEMORY BIST THROUGH THE TAP
  task automatic run_mbist();
    logic [63:0] data;
    logic [3:0] captured;
    real deadline;
    watchdog_ns = 1.0e6;
    test_mode = 1'b1;
    pad_timing_checks = 0;
    for (int p = 0; p < 4; p++) begin
      far_ends[p].signal_on = 0;
      macs[p].enabled = 0;
    end
    tck_running = 1;
    power_on(300.0);

    u_jtag.reset();
    u_jtag.shift_dr(32, 64'h0, data);
    expect_equal("IDCODE after Test-Logic-Reset", data[31:0], 32'h1000_1001);
    u_jtag.shift_ir(4'b0001, captured);
    expect_equal("instruction register capture bits 1:0", captured[1:0], 2'b01);
    u_jtag.shift_dr(32, 64'h0, data);
    expect_equal("IDCODE", data[31:0], 32'h1000_1001);
    u_jtag.shift_ir(4'b1111, captured);
    u_jtag.shift_dr(8, 64'hA5, data);
    expect_equal("BYPASS delays by one bit", data[7:0], 8'h4A);

    // pauses inside a scan, and scans with no shift
    u_jtag.shift_ir(4'b0001, captured);
    u_jtag.shift_paused(1'b0, 32, 13, 64'h0, data);
    expect_equal("IDCODE read across Pause-DR", data[31:0], 32'h1000_1001);
    u_jtag.shift_paused(1'b1, 4, 2, 64'hF, data);
    expect_equal("instruction capture bits 1:0 across Pause-IR", data[1:0], 2'b01);
    u_jtag.shift_dr(8, 64'h96, data);
    expect_equal("BYPASS loaded across Pause-IR", data[7:0], 8'h2C);
    u_jtag.scan_empty(1'b1);
    u_jtag.shift_dr(32, 64'h0, data);
    expect_equal("instruction updated from its capture", data[31:0], captured == 4'b0001 ? 32'h1000_1001 : 32'h0);

    u_jtag.shift_ir(4'b0001, captured);
    u_jtag.scan_empty(1'b0);
    u_jtag.shift_dr(32, 64'h0, data);
    expect_equal("IDCODE after a scan with no shift", data[31:0], 32'h1000_1001);

    // a test stopped part way reports neither done nor a fail
    u_jtag.shift_ir(4'b1000, captured);
    u_jtag.shift_dr(1, 64'h1, data);
    wait_ns(15000.0);
    u_jtag.shift_dr(1, 64'h0, data);
    u_jtag.shift_ir(4'b1001, captured);
    wait_ns(1000.0);
    u_jtag.shift_dr(9, 64'h0, data);
    expect_equal("MBIST_STATUS after a stop part way", data[8:0], 0);

    u_jtag.shift_ir(4'b1000, captured);
    u_jtag.shift_dr(1, 64'h1, data);
    u_jtag.shift_ir(4'b1001, captured);
    deadline = $realtime + 200000.0;
    do begin
      wait_ns(10000.0);
      u_jtag.shift_dr(9, 64'h0, data);
    end while (!data[0] && $realtime < deadline);
    expect_equal("MBIST_STATUS done", data[0], 1);
    expect_equal("MBIST_STATUS fail bits", data[8:1], 0);
    u_jtag.shift_ir(4'b1000, captured);
    u_jtag.shift_dr(1, 64'h0, data);
  endtask

endmodule
