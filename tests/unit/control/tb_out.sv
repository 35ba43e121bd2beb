`timescale 1ns / 1ps

module tb_out;

  localparam real CLK_PERIOD = 8.680;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       out_rst_n = 1'b1;
  logic       clk_div4;
  logic       dec_we = 1'b0;
  logic [7:0] dec_addr = 8'd0;
  logic       dec_bit = 1'b0;
  logic       send = 1'b0;
  logic       busy;
  logic [3:0] out_data;
  logic       out_valid;
  logic       out_start;
  logic       divider_rst_n = 1'b1;
  logic       port_update;

  int errors = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  clk_div u_clk_div (
    .clk      (clk),
    .rst_n       (divider_rst_n),
    .clk_div4    (clk_div4),
    .port_update (port_update)
  );

  out_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .dec_we    (dec_we),
    .dec_addr  (dec_addr),
    .dec_bit   (dec_bit),
    .send      (send),
    .busy      (busy),
    .clk_div4  (clk_div4),
    .out_rst_n (out_rst_n),
    .port_update (port_update),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_start (out_start)
  );

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  // receiver: captures on the rising edge of the forwarded clock
  logic [3:0] received [$];
  int         blocks_started = 0;
  int         nibbles_in_block = 0;
  int         start_errors = 0;

  always @(posedge clk_div4) begin
    if (out_valid === 1'b1) begin
      if (out_start === 1'b1) begin
        blocks_started++;
        if ((nibbles_in_block != 0) && (nibbles_in_block != 63)) start_errors++;
        nibbles_in_block = 0;
      end
      received.push_back(out_data);
      nibbles_in_block++;
    end else begin
      if ((out_data !== 4'd0) || (out_start !== 1'b0)) start_errors++;
    end
  end

  logic [251:0] expected_bits [$];

  task automatic write_block(input logic [251:0] bits);
    for (int i = 0; i < 252; i++) begin
      @(posedge clk);
      #1;
      dec_we = 1'b1;
      dec_addr = i[7:0];
      dec_bit = bits[i];
    end
    for (int i = 252; i < 256; i++) begin
      @(posedge clk);
      #1;
      dec_addr = i[7:0];
      dec_bit = ~bits[0];
    end
    @(posedge clk);
    #1;
    dec_we = 1'b0;
  endtask

  // send pulse; returns the core cycles to the first nibble
  task automatic send_block(output int latency);
    @(posedge clk);
    #1;
    send = 1'b1;
    @(posedge clk);
    #1;
    send = 1'b0;
    check(busy === 1'b1, "busy after send");
    latency = 0;
    while (!(out_valid === 1'b1 && out_start === 1'b1)) begin
      @(posedge clk);
      latency++;
    end
  endtask

  task automatic compare_output(input string what);
    logic [251:0] bits;
    check(received.size() == 63 * expected_bits.size(),
          $sformatf("%s: %0d nibbles for %0d blocks", what, received.size(), expected_bits.size()));
    while (expected_bits.size() > 0 && received.size() >= 63) begin
      bits = expected_bits.pop_front();
      for (int m = 0; m < 63; m++) begin
        logic [3:0] nibble;
        nibble = received.pop_front();
        check(nibble == bits[4 * m +: 4], $sformatf("%s: nibble %0d", what, m));
      end
    end
    received.delete();
    expected_bits.delete();
  endtask

  task automatic domain_reset(input bit core, input bit output_domain, input realtime length);
    @(posedge clk);
    #1;
    if (core) rst_n = 1'b0;
    if (output_domain) out_rst_n = 1'b0;
    #length;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk_div4);
    #1;
    out_rst_n = 1'b1;
  endtask

  initial begin
    #20ms;
    $display("FAIL tb_out timeout");
    $finish;
  end

  initial begin
    logic [251:0] bits;
    int latency;
    int busy_cycles;

    #5;
    rst_n = 1'b0;
    out_rst_n = 1'b0;
    divider_rst_n = 1'b0;
    #1100;
    check((^{busy, out_data, out_valid, out_start}) !== 1'bx, "outputs known in reset");
    check(busy === 1'b1 && out_valid === 1'b0, "busy and idle in reset");
    @(posedge clk);
    #1;
    divider_rst_n = 1'b1;
    rst_n = 1'b1;

    // send in the first cycle after the core reset: the output domain is
    // still in reset, so busy is high and the pulse is ignored
    send = 1'b1;
    @(posedge clk);
    #1;
    send = 1'b0;
    check(busy === 1'b1, "busy while the output domain is in reset");
    @(posedge clk_div4);
    #1;
    out_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    check(busy === 1'b0, "busy falls after both resets");
    check(received.size() == 0, "send during reset ignored");

    // blocks in order, bit 4m on out_data[0]
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 8; w++) bits[32 * w +: 32] = $urandom;
      if (k == 0) bits = {63{4'b0001}};
      write_block(bits);
      expected_bits.push_back(bits);
      #($urandom_range(0, 8680) / 1000.0);
      send_block(latency);
      check(latency >= 2 && latency <= 5, $sformatf("first nibble %0d cycles after send", latency));
      busy_cycles = 0;
      while (busy === 1'b1) begin
        @(posedge clk);
        busy_cycles++;
      end
      check(busy_cycles >= 247 && busy_cycles <= 251, $sformatf("busy %0d cycles after the first nibble", busy_cycles));
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    compare_output("four blocks");
    check(blocks_started == 4, "out_start once per block");

    // send while busy is ignored; back-to-back blocks keep out_start
    for (int w = 0; w < 8; w++) bits[32 * w +: 32] = $urandom;
    write_block(bits);
    expected_bits.push_back(bits);
    send_block(latency);
    repeat (40) begin
      @(posedge clk);
      #1;
      send = 1'b1;
    end
    @(posedge clk);
    #1;
    send = 1'b0;
    while (busy === 1'b1) @(posedge clk);
    #1;
    send = 1'b1;
    @(posedge clk);
    #1;
    send = 1'b0;
    expected_bits.push_back(bits);
    repeat (300) @(posedge clk);
    compare_output("send while busy and back to back");
    check(start_errors == 0, "out_start and idle levels");

    // core reset alone in mid-block: the block already launched completes
    for (int w = 0; w < 8; w++) bits[32 * w +: 32] = $urandom;
    write_block(bits);
    send_block(latency);
    repeat (50) @(posedge clk);
    domain_reset(1'b1, 1'b0, 1100);
    check(busy === 1'b1, "busy after core reset while the block is sent");
    while (busy === 1'b1) @(posedge clk);
    repeat (8) @(posedge clk);
    expected_bits.push_back(bits);
    compare_output("core reset alone");

    // output reset alone in mid-block: cut off, busy high until release
    send_block(latency);
    repeat (50) @(posedge clk);
    #1;
    out_rst_n = 1'b0;
    #1;
    check(out_valid === 1'b0 && out_start === 1'b0 && out_data === 4'd0, "outputs cleared by output reset");
    repeat (4) @(posedge clk);
    check(busy === 1'b1, "busy while the output domain is in reset");
    #1100;
    @(posedge clk_div4);
    #1;
    out_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    check(busy === 1'b0, "busy falls after output reset");
    received.delete();
    nibbles_in_block = 0;

    // a send in the first cycle after both resets end is taken whole
    domain_reset(1'b1, 1'b1, 1100);
    while (busy === 1'b1) @(posedge clk);
    #1;
    send = 1'b1;
    @(posedge clk);
    #1;
    send = 1'b0;
    expected_bits.push_back(bits);
    repeat (300) @(posedge clk);
    compare_output("send right after reset");
    check(start_errors == 0, "out_start and idle levels");

    if (errors == 0) begin
      $display("PASS tb_out");
    end else begin
      $display("FAIL tb_out errors=%0d", errors);
    end
    $finish;
  end

endmodule
