// tester side of the tap at 10 MHz; tms and tdi change 10 ns after the falling edge of tck and tdo is
// sampled just before the rising edge

task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
  #10ns;
  tms = tms_value;
  tdi = tdi_value;
  #40ns;
  tdo_value = tdo;
  tck = 1'b1;
  #50ns;
  tck = 1'b0;
endtask

task automatic tap_reset();
  logic unused;
  for (int n = 0; n < 5; n++) tap_cycle(1'b1, 1'b0, unused);
  tap_cycle(1'b0, 1'b0, unused);
endtask

// from run-test/idle through one scan and back
task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                        output logic [31:0] data_out);
  logic bit_out;
  data_out = '0;
  tap_cycle(1'b1, 1'b0, bit_out);
  if (instruction) tap_cycle(1'b1, 1'b0, bit_out);
  tap_cycle(1'b0, 1'b0, bit_out);
  tap_cycle(1'b0, 1'b0, bit_out);
  for (int n = 0; n < length; n++) begin
    tap_cycle(n == length - 1, data_in[n], bit_out);
    data_out[n] = bit_out;
  end
  tap_cycle(1'b1, 1'b0, bit_out);
  tap_cycle(1'b0, 1'b0, bit_out);
endtask
