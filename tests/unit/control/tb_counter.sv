`timescale 1ns / 1ps

module tb_counter;

  localparam real CLK_PERIOD = 8.680;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [1:0]  clear = 2'b00;
  logic [1:0]  event_pulse = 2'b00;
  logic [15:0] count [2];

  int errors = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // index 0 wraps like BLOCKS, index 1 saturates like the other four counters
  spi_counter #(.SATURATE(1'b0)) u_wrap (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .clear       (clear[0]),
    .event_pulse (event_pulse[0]),
    .count       (count[0])
  );

  spi_counter #(.SATURATE(1'b1)) u_saturate (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .clear       (clear[1]),
    .event_pulse (event_pulse[1]),
    .count       (count[1])
  );

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  function automatic string name(input int which);
    return which == 0 ? "wrapping counter" : "saturating counter";
  endfunction

  // one core cycle with the given inputs, which the closing edge takes
  task automatic cycle(input logic [1:0] clear_value, input logic [1:0] event_value);
    clear = clear_value;
    event_pulse = event_value;
    @(posedge clk);
    #1;
    clear = 2'b00;
    event_pulse = 2'b00;
  endtask

  task automatic events(input int number);
    repeat (number) begin
      cycle(2'b00, 2'b11);
    end
  endtask

  task automatic expect_count(input logic [15:0] wrap_value, input logic [15:0] saturate_value, input string what);
    check(count[0] === wrap_value, $sformatf("%s: %s at 0x%04h, expected 0x%04h", what, name(0), count[0], wrap_value));
    check(count[1] === saturate_value, $sformatf("%s: %s at 0x%04h, expected 0x%04h", what, name(1), count[1],
                                                 saturate_value));
  endtask

  initial begin
    #5;
    rst_n = 1'b0;
    #100;
    expect_count(16'h0000, 16'h0000, "in reset");
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;

    // events and a clear alone
    events(5);
    expect_count(16'd5, 16'd5, "five events");
    repeat (4) cycle(2'b00, 2'b00);
    expect_count(16'd5, 16'd5, "idle cycles");
    cycle(2'b11, 2'b00);
    expect_count(16'd0, 16'd0, "clear alone");

    // clear and event in one cycle
    events(7);
    cycle(2'b11, 2'b11);
    expect_count(16'd1, 16'd1, "clear and event in one cycle");
    events(2);
    expect_count(16'd3, 16'd3, "events after the clear");

    // clear one cycle before the event, then one cycle after it
    events(4);
    cycle(2'b11, 2'b00);
    cycle(2'b00, 2'b11);
    expect_count(16'd1, 16'd1, "clear one cycle before the event");
    events(3);
    cycle(2'b00, 2'b11);
    cycle(2'b11, 2'b00);
    expect_count(16'd0, 16'd0, "clear one cycle after the event");

    // each counter on its own
    events(2);
    cycle(2'b01, 2'b11);
    expect_count(16'd1, 16'd3, "clear and event in one cycle, wrapping counter alone");
    cycle(2'b10, 2'b11);
    expect_count(16'd2, 16'd1, "clear and event in one cycle, saturating counter alone");

    // clear and event in one cycle at 0xFFFF
    cycle(2'b11, 2'b00);
    events(65535);
    expect_count(16'hFFFF, 16'hFFFF, "65,535 events");
    cycle(2'b11, 2'b11);
    expect_count(16'd1, 16'd1, "clear and event in one cycle at 0xFFFF");

    // wrap and saturation, then a clear in the saturated state
    events(65534);
    expect_count(16'hFFFF, 16'hFFFF, "65,535 events after the clear");
    events(1);
    expect_count(16'h0000, 16'hFFFF, "one more event");
    events(3);
    expect_count(16'd3, 16'hFFFF, "three more events");
    cycle(2'b10, 2'b10);
    expect_count(16'd3, 16'd1, "clear and event in one cycle, saturated counter alone");
    cycle(2'b10, 2'b00);
    cycle(2'b00, 2'b10);
    expect_count(16'd3, 16'd1, "clear one cycle before the event, saturating counter alone");

    if (errors == 0) begin
      $display("PASS tb_counter");
    end else begin
      $display("FAIL tb_counter errors=%0d", errors);
    end
    $finish;
  end

endmodule
