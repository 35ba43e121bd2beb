module teq_tb_tap (
  input  logic trst_n,
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  import teq_tb_pkg::*;

  bit busy = 1'b0;
  bit abort = 1'b0;
  bit at_reset = 1'b1;
  bit lost = 1'b0;

  // trst_n leaves the controller in test-logic-reset
  always @(negedge trst_n) begin
    at_reset = 1'b1;
  end

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  // one tck cycle: inputs change on the falling edge, tdo is sampled at the rising edge
  task automatic step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD_NS / 2.0 * 1.0ns);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_PERIOD_NS / 2.0 * 1.0ns);
    tck = 1'b0;
  endtask

  // every scan starts from run-test/idle
  task automatic lock();
    logic ignored;
    while (busy) begin
      #(TCK_PERIOD_NS * 1.0ns);
    end
    busy = 1'b1;
    if (lost) begin
      repeat (5) begin
        step(1'b1, 1'b0, ignored);
      end
      step(1'b0, 1'b0, ignored);
    end else if (at_reset) begin
      step(1'b0, 1'b0, ignored);
    end
    lost = 1'b0;
    at_reset = 1'b0;
  endtask

  // five tms-high cycles reach test-logic-reset from any state, then run-test/idle
  task automatic tms_reset();
    logic ignored;
    lock();
    repeat (5) begin
      step(1'b1, 1'b0, ignored);
    end
    step(1'b0, 1'b0, ignored);
    at_reset = 1'b0;
    busy = 1'b0;
  endtask

  // shift from run-test/idle through capture, shift and update back to run-test/idle
  task automatic scan(input bit instruction, input logic [63:0] value, input int length,
                      output logic [63:0] captured);
    logic bit_out;
    captured = '0;
    step(1'b1, 1'b0, bit_out);
    if (instruction) begin
      step(1'b1, 1'b0, bit_out);
    end
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int position = 0; position < length; position++) begin
      step(position == length - 1, value[position], bit_out);
      if (unknown(bit_out)) begin
        fail($sformatf("tdo unknown in bit %0d of a scan of %0d bits, instruction %0d", position, length, instruction));
      end
      captured[position] = bit_out;
    end
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
  endtask

  task automatic shift_ir(input logic [TAP_IR_LENGTH-1:0] value, output logic [TAP_IR_LENGTH-1:0] captured);
    logic [63:0] all;
    lock();
    scan(1'b1, 64'(value), TAP_IR_LENGTH, all);
    captured = all[TAP_IR_LENGTH-1:0];
    busy = 1'b0;
  endtask

  task automatic shift_dr(input logic [63:0] value, input int length, output logic [63:0] captured);
    lock();
    scan(1'b0, value, length, captured);
    busy = 1'b0;
  endtask

  task automatic instruction(input logic [TAP_IR_LENGTH-1:0] value);
    logic [TAP_IR_LENGTH-1:0] ignored;
    shift_ir(value, ignored);
  endtask

  // A marker shifted in behind the register's own bits comes out after exactly its length, and the bits
  // ahead of it are the capture. The fill bits that follow the marker are what Update-DR writes.
  task automatic measure_dr(input logic [31:0] marker, input bit fill, output int length, output logic [63:0] captured);
    localparam int SHIFTS = 96;
    logic [SHIFTS-1:0] stream;
    logic bit_out;
    lock();
    stream = '0;
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int position = 0; position < SHIFTS; position++) begin
      step(position == SHIFTS - 1, position < 32 ? marker[position] : fill, bit_out);
      if (unknown(bit_out)) begin
        fail($sformatf("tdo unknown in bit %0d of a marker scan", position));
      end
      stream[position] = bit_out;
    end
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    busy = 1'b0;

    length = -1;
    for (int offset = 0; offset <= SHIFTS - 32; offset++) begin
      if (stream[offset +: 32] === marker) begin
        length = offset;
        break;
      end
    end
    captured = length > 0 ? 64'(stream) & ~(64'hFFFF_FFFF_FFFF_FFFF << length) : 64'h0;
  endtask

  // leaves test-logic-reset on the first rising edge and reads the data register that reset selected
  task automatic read_after_reset(output logic [31:0] value);
    logic [63:0] all;
    lock();
    scan(1'b0, 64'h0, 32, all);
    value = all[31:0];
    busy = 1'b0;
  endtask

  // flush the instruction register with zeros and count the shifts until a one comes out
  task automatic ir_length(output int length);
    logic bit_out;
    lock();
    length = 0;
    step(1'b1, 1'b0, bit_out);
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    repeat (32) begin
      step(1'b0, 1'b0, bit_out);
    end
    for (int position = 0; position < 32; position++) begin
      step(1'b0, 1'b1, bit_out);
      if (bit_out === 1'b1) begin
        length = position;
        break;
      end
    end
    repeat (TAP_IR_LENGTH) begin
      step(1'b0, 1'b1, bit_out);
    end
    step(1'b1, 1'b1, bit_out);
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    busy = 1'b0;
  endtask

  // random tms and tdi until abort is set, for a random start state
  task automatic wander(input int cycles);
    logic ignored;
    lock();
    for (int i = 0; i < cycles && !abort; i++) begin
      step(1'($urandom), 1'($urandom), ignored);
    end
    lost = 1'b1;
    busy = 1'b0;
  endtask

endmodule
