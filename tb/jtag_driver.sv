module jtag_driver (
    input  logic tck,
    output logic tms,
    output logic tdi,
    input  logic tdo
);

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // TMS and TDI change 10 ns after a rising edge and are taken at the next
  // one, where TDO (launched on the falling edge) is read.
  task automatic step(logic tms_value, logic tdi_value, output logic tdo_value);
    #(10.0);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Each sequence starts at a rising edge; Run-Test/Idle holds with TMS low meanwhile.
  task automatic reset();
    logic unused;
    @(posedge tck);
    for (int i = 0; i < 6; i++)
      step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle through a shift state and back to Run-Test/Idle
  task automatic shift(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
    shift_paused(instruction, length, 0, data_in, data_out);
  endtask

  // A pause_after above zero stops in Pause after that many bits and returns through Exit2.
  task automatic shift_paused(bit instruction, int length, int pause_after, logic [63:0] data_in,
                              output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    @(posedge tck);
    step(1'b1, 1'b0, bit_out);
    if (instruction)
      step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_after - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == pause_after - 1 && i != length - 1) begin
        step(1'b0, 1'b0, bit_out);
        step(1'b0, 1'b0, bit_out);
        step(1'b0, 1'b0, bit_out);
        step(1'b1, 1'b0, bit_out);
        step(1'b0, 1'b0, bit_out);
      end
    end
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
  endtask

  // Capture straight to Exit1 and Update, so the register is updated with what it captured
  task automatic scan_empty(bit instruction);
    logic unused;
    @(posedge tck);
    step(1'b1, 1'b0, unused);
    if (instruction)
      step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    shift(1'b1, 4, 64'(code), out);
    captured = out[3:0];
  endtask

  task automatic shift_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    shift(1'b0, length, data_in, data_out);
  endtask

endmodule
