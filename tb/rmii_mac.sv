module rmii_mac #(
    parameter int PORT = 0
) (
    input  logic       ref_clk,
    output logic [1:0] txd,
    output logic       tx_en,
    input  logic [1:0] rxd,
    input  logic       crs_dv
);
  import punelo_tb_pkg::*;

  Mac  c;
  real tx_delay = 5.0;             // inputs arrive 2 ns to 10 ns after the rising edge
  real rx_sample = 12.0;           // outputs are valid 8 ns after the rising edge

  // RECEIVE STATE
  typedef enum {RX_IDLE, RX_PREAMBLE, RX_DATA} rx_state_t;
  rx_state_t rx_state;
  int   rx_dibits;
  int   rx_preamble_dibits;
  logic [7:0] rx_byte;
  byte unsigned rx_data[$];
  int   rx_gap;
  bit   rx_seen_frame;
  real  last_rise;

  initial begin
    c = get_mac(PORT);
    txd = 2'b00;
    tx_en = 1'b0;
    rx_state = RX_IDLE;
    rx_gap = 1000;
    last_rise = 0.0;
  end

  // TRANSMIT
  task automatic drive(logic [1:0] d, logic en);
    @(posedge ref_clk);
    #(tx_delay);
    txd = d;
    tx_en = en;
  endtask

  task automatic transmit(Frame f);
    int dibits;
    dibits = 4 * f.data.size();
    if (f.tx_dibits > 0)
      dibits = f.tx_dibits;
    c.tx_busy = 1;
    if (f.on_line)
      sb_tx[PORT].push(f);
    c.cut_tx = 0;
    for (int i = 0; i < 32 + dibits; i++) begin
      if (c.cut_tx)
        break;
      if (i == 8 && f.preamble_glitch)
        drive(2'b10, 1'b1);
      else if (i < 31)
        drive(2'b01, 1'b1);
      else if (i == 31)
        drive(2'b11, 1'b1);
      else
        drive(f.data[(i - 32) / 4][2 * ((i - 32) % 4) +: 2], 1'b1);
    end
    if (c.cut_tx) begin
      c.cut_tx = 0;
      #(0.1);
      txd = 2'b00;
      tx_en = 1'b0;
    end else begin
      for (int i = 0; i < 4 * c.gap_bytes; i++)
        drive(2'b00, 1'b0);
    end
    c.tx_sent++;
    c.tx_busy = 0;
  endtask

  initial begin
    #1;
    forever begin
      Frame f;
      if (c.tx_urgent.size() > 0) begin
        f = c.tx_urgent.pop_front();
        transmit(f);
      end else if (c.tx_queue.size() > 0) begin
        f = c.tx_queue.pop_front();
        transmit(f);
      end else begin
        drive(2'b00, 1'b0);
      end
    end
  end

  // RECEIVE
  always @(posedge ref_clk) begin
    judge_rx_changes();
    last_rise = $realtime;
    #(rx_sample);
    if (c.enabled && c.armed)
      receive_dibit(rxd, crs_dv);
  end

  // PAD EDGES
  // crs_dv and rxd change only in the time step of a rising edge of ref_clk, or at the fall of
  // rst_n. Each change is judged at the next rising edge, when every event of its own time step
  // has run.
  typedef struct {
    real        time_ns;
    logic [2:0] old_value;               // {crs_dv, rxd}
    logic [2:0] new_value;
  } rx_change_t;

  rx_change_t rx_changes[$];
  logic [2:0] rx_pins_last;

  always @(rxd or crs_dv) begin
    rx_change_t change;
    change.time_ns = $realtime;
    change.old_value = rx_pins_last;
    change.new_value = {crs_dv, rxd};
    if (c.enabled && c.armed && pad_timing_checks && reset_fall >= 0.0)
      rx_changes.push_back(change);
    rx_pins_last = {crs_dv, rxd};
  end

  function automatic void judge_rx_changes();
    foreach (rx_changes[i]) begin
      real t = rx_changes[i].time_ns;
      if (t != $realtime && t != last_rise && t != reset_fall)
        fail($sformatf("port %0d: rmii%0d_crs_dv %0b -> %0b, rmii%0d_rxd %0d -> %0d at %0.3f us, %0.3f ns after rmii_ref_clk rose",
                       PORT, PORT, rx_changes[i].old_value[2], rx_changes[i].new_value[2], PORT, rx_changes[i].old_value[1:0],
                       rx_changes[i].new_value[1:0], t / 1000.0, t - last_rise));
    end
    rx_changes.delete();
  endfunction

  function automatic void receive_dibit(logic [1:0] d, logic dv);
    case (rx_state)
      RX_IDLE: begin
        if (dv) begin
          if (rx_seen_frame && rx_gap < 32)
            fail($sformatf("port %0d: gap toward the MAC of %0d bit times", PORT, 2 * rx_gap));
          rx_state = RX_PREAMBLE;
          c.crs_high = 1;
          c.rx_last_rise = $realtime;
          if (d != 2'b01)
            fail($sformatf("port %0d: preamble starts with dibit %0b", PORT, d));
          rx_preamble_dibits = 1;
        end else begin
          rx_gap++;
        end
      end
      RX_PREAMBLE: begin
        if (!dv) begin
          if (!c.event_window)
            fail($sformatf("port %0d: crs_dv fell inside the preamble", PORT));
          c.rx_cut++;
          end_of_frame(1);
        end else if (d == 2'b11) begin
          if (rx_preamble_dibits != 31)
            fail($sformatf("port %0d: SFD after %0d preamble dibits, expected 31", PORT, rx_preamble_dibits));
          rx_state = RX_DATA;
          rx_dibits = 0;
          rx_data.delete();
        end else if (d != 2'b01) begin
          fail($sformatf("port %0d: preamble dibit %0b", PORT, d));
        end else begin
          rx_preamble_dibits++;
        end
      end
      RX_DATA: begin
        if (!dv) begin
          end_of_frame(0);
        end else begin
          rx_byte[2 * (rx_dibits % 4) +: 2] = d;
          rx_dibits++;
          if (rx_dibits % 4 == 0)
            rx_data.push_back(rx_byte);
        end
      end
    endcase
  endfunction

  function automatic void end_of_frame(bit in_preamble);
    bit odd;
    odd = (rx_dibits % 4) != 0;
    rx_state = RX_IDLE;
    // the low sample that ends the frame is the first of the gap
    rx_gap = 1;
    rx_seen_frame = 1;
    c.crs_high = 0;
    c.rx_last_fall = $realtime;
    if (in_preamble)
      return;
    if (PORT == 0 && rx_data.size() >= 14 && rx_data[6] == 8'h02 && rx_data[7] == 8'h00
        && rx_data[8] == 8'h00 && rx_data[9] == 8'h00 && rx_data[10] == 8'h00 && rx_data[11] == 8'h01
        && rx_data[12] == 8'h88 && rx_data[13] == 8'hB5) begin
      c.rx_responses++;
      if (odd || !fcs_good(rx_data))
        fail($sformatf("port 0: configuration response cut or with a bad FCS (%0d bytes)", rx_data.size()));
      c.responses.push_back(rx_data);
      return;
    end
    c.rx_frames++;
    if (odd || !fcs_good(rx_data))
      c.rx_cut++;
    sb_rx[PORT].check(rx_data, odd, 0);
  endfunction

endmodule
