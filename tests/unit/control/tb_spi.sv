`timescale 1ns / 1ps

module tb_spi;

  localparam real CLK_PERIOD = 8.680;
  localparam real SCLK_HALF = 50.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_csn = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        spi_miso_en;
  logic        run;
  logic        clear_counters;
  logic [3:0]  iterations;
  logic [7:0]  train_period;
  logic [15:0] noise_var;
  logic [15:0] pll_gains;
  logic [15:0] doppler_gain;
  logic [3:0]  sync_tolerance;
  logic        busy = 1'b0;
  logic [3:0]  last_iterations = 4'd0;
  logic        channel_valid = 1'b0;
  logic        ev_block_done = 1'b0;
  logic        ev_overrun = 1'b0;
  logic        ev_sync_error = 1'b0;
  logic        ev_adc_timeout = 1'b0;
  logic        ev_window_error = 1'b0;

  int errors = 0;
  realtime last_rise = 0;
  realtime miso_delay_min = 1.0e9;
  realtime miso_delay_max = 0;
  logic    frame_active = 1'b0;
  logic    measure = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  spi_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .spi_sclk        (spi_sclk),
    .spi_csn         (spi_csn),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_miso_en     (spi_miso_en),
    .run             (run),
    .clear_counters  (clear_counters),
    .iterations      (iterations),
    .train_period    (train_period),
    .noise_var       (noise_var),
    .pll_gains       (pll_gains),
    .doppler_gain    (doppler_gain),
    .sync_tolerance  (sync_tolerance),
    .busy            (busy),
    .last_iterations (last_iterations),
    .channel_valid   (channel_valid),
    .ev_block_done   (ev_block_done),
    .ev_overrun      (ev_overrun),
    .ev_sync_error   (ev_sync_error),
    .ev_adc_timeout  (ev_adc_timeout),
    .ev_window_error (ev_window_error)
  );

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  // miso changes only a bounded time after a rising sclk
  always @(posedge spi_sclk) last_rise = $realtime;

  always @(spi_miso) begin
    if (measure && frame_active && ($realtime > last_rise) && (last_rise > 0)) begin
      if ($realtime - last_rise < miso_delay_min) miso_delay_min = $realtime - last_rise;
      if ($realtime - last_rise > miso_delay_max) miso_delay_max = $realtime - last_rise;
    end
  end

  // host side of one frame; bits = number of rising edges sent
  task automatic frame(input bit read, input logic [6:0] addr, input logic [15:0] wdata,
                       output logic [15:0] rdata, input int bits = 24, input bit strict = 1'b1);
    logic [23:0] word;
    word = {read, addr, wdata};
    rdata = 16'hxxxx;
    #($urandom_range(0, 8680) / 1000.0);
    spi_csn = 1'b0;
    frame_active = 1'b1;
    measure = strict;
    last_rise = 0;
    #60;
    for (int n = 1; n <= bits; n++) begin
      spi_mosi = (n <= 24) ? word[24 - n] : 1'b0;
      #SCLK_HALF;
      spi_sclk = 1'b1;
      if ((n >= 9) && (n <= 24)) rdata[24 - n] = spi_miso;
      if (strict && (n <= 8)) check(spi_miso === 1'b0, "miso low during the header");
      if (strict) check(spi_miso_en === 1'b1, "miso enabled during the frame");
      #SCLK_HALF;
      spi_sclk = 1'b0;
    end
    #60;
    spi_csn = 1'b1;
    #60;
    frame_active = 1'b0;
    measure = 1'b0;
    #200;
    check(spi_miso_en === 1'b0, "miso released after the frame");
  endtask

  task automatic write_reg(input logic [6:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    frame(1'b0, addr, data, unused);
  endtask

  task automatic read_reg(input logic [6:0] addr, output logic [15:0] data);
    frame(1'b1, addr, 16'h0000, data);
  endtask

  task automatic expect_reg(input logic [6:0] addr, input logic [15:0] value, input string what);
    logic [15:0] data;
    read_reg(addr, data);
    check(data === value, $sformatf("%s: addr 0x%02h read 0x%04h, expected 0x%04h", what, addr, data, value));
  endtask

  function automatic logic [15:0] reset_value(input logic [6:0] addr);
    case (addr)
      7'h00: return 16'h7E51;
      7'h02: return 16'h0005;
      7'h04: return 16'h0100;
      7'h05: return 16'h0052;
      7'h07: return 16'h0004;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] field_mask(input logic [6:0] addr);
    case (addr)
      7'h01: return 16'h0001;
      7'h02: return 16'h000F;
      7'h03: return 16'h00FF;
      7'h04, 7'h05, 7'h06: return 16'hFFFF;
      7'h07: return 16'h000F;
      default: return 16'h0000;
    endcase
  endfunction

  task automatic core_reset(input realtime length);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    #length;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // Counter reference model, fed only from ports. clear_counters follows the edge that applies CLEAR, so
  // the model keeps the event of the cycle before it as well.
  int model_overruns = 0;
  logic overrun_before = 1'b0;
  always @(posedge clk) begin
    overrun_before <= ev_overrun;
    if (clear_counters) begin
      model_overruns <= int'(overrun_before) + int'(ev_overrun);
    end else if (ev_overrun && (model_overruns < 65535)) begin
      model_overruns <= model_overruns + 1;
    end
  end

  int clear_cycles = 0;
  always @(posedge clk) if (clear_counters) clear_cycles++;

  initial begin
    logic [15:0] data;
    logic [15:0] value;
    logic [15:0] shadow [0:7];

    // reset and four-state check of every output
    #5;
    rst_n = 1'b0;
    #1100;
    check((^{spi_miso, spi_miso_en, run, clear_counters, iterations, train_period,
             noise_var, pll_gains, doppler_gain, sync_tolerance}) !== 1'bx, "outputs known in reset");
    check(spi_miso_en === 1'b0, "miso disabled in reset");
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    #200;

    // reset values at every address
    for (int a = 0; a < 128; a++) begin
      expect_reg(a[6:0], reset_value(a[6:0]), "reset value");
    end
    check(iterations == 4'd5 && sync_tolerance == 4'd4 && noise_var == 16'h0100, "reset outputs");

    // write and read back every writable field
    for (int a = 0; a < 8; a++) shadow[a] = reset_value(a[6:0]);
    for (int k = 0; k < 40; k++) begin
      int a;
      a = $urandom_range(1, 7);
      value = $urandom;
      if (a == 1) value[1] = 1'b0;
      write_reg(a[6:0], value);
      shadow[a] = value & field_mask(a[6:0]);
      if ((a == 2) && (shadow[a] == 16'd0)) shadow[a] = 16'd0;
      expect_reg(a[6:0], shadow[a], "readback");
    end
    check(run == shadow[1][0], "run output");
    check(train_period == shadow[3][7:0], "train_period output");
    check(noise_var == shadow[4] && pll_gains == shadow[5] && doppler_gain == shadow[6], "word outputs");
    check(sync_tolerance == shadow[7][3:0], "sync_tolerance output");

    // a write frame returns the value before the write
    write_reg(7'h04, 16'h1234);
    frame(1'b0, 7'h04, 16'hBEEF, data);
    check(data == 16'h1234, "write frame returns the old value");
    expect_reg(7'h04, 16'hBEEF, "write after old-value return");

    // iterations 0 reads 0 and is given as 1
    write_reg(7'h02, 16'h0000);
    expect_reg(7'h02, 16'h0000, "iterations zero");
    check(iterations == 4'd1, "iterations zero given as 1");
    write_reg(7'h02, 16'hFFF7);
    expect_reg(7'h02, 16'h0007, "iterations seven");
    check(iterations == 4'd7, "iterations output seven");

    // read-only and unlisted addresses ignore writes
    write_reg(7'h00, 16'h0000);
    expect_reg(7'h00, 16'h7E51, "chip id is read only");
    write_reg(7'h11, 16'h5555);
    expect_reg(7'h11, 16'h0000, "blocks is read only");
    write_reg(7'h7F, 16'hFFFF);
    expect_reg(7'h7F, 16'h0000, "unlisted address");

    // status and last iterations follow their inputs
    busy = 1'b1;
    channel_valid = 1'b0;
    last_iterations = 4'd9;
    expect_reg(7'h10, 16'h0001, "status busy");
    busy = 1'b0;
    channel_valid = 1'b1;
    expect_reg(7'h10, 16'h0002, "status channel valid");
    expect_reg(7'h14, 16'h0009, "last iterations");

    // events count, and a clear keeps an event in its own cycle
    for (int n = 0; n < 37; n++) begin
      @(posedge clk);
      #1;
      ev_block_done = 1'b1;
      ev_sync_error = (n % 2) == 0;
      ev_adc_timeout = (n % 3) == 0;
      ev_window_error = (n % 4) == 0;
      @(posedge clk);
      #1;
      {ev_block_done, ev_sync_error, ev_adc_timeout, ev_window_error} = '0;
    end
    expect_reg(7'h11, 16'd37, "blocks count");
    expect_reg(7'h13, 16'd19, "sync errors count");
    expect_reg(7'h15, 16'd13, "adc timeouts count");
    expect_reg(7'h16, 16'd10, "window errors count");
    write_reg(7'h01, 16'h0001);
    clear_cycles = 0;
    @(posedge clk);
    #1;
    ev_overrun = 1'b1;
    write_reg(7'h01, 16'h0003);
    repeat (5) @(posedge clk);
    #1;
    ev_overrun = 1'b0;
    check(clear_cycles == 1, "clear pulse is one cycle");
    check(run == 1'b1, "run kept through clear");
    expect_reg(7'h01, 16'h0001, "clear reads 0");
    expect_reg(7'h11, 16'd0, "blocks cleared");
    expect_reg(7'h13, 16'd0, "sync errors cleared");
    read_reg(7'h12, data);
    check(data == model_overruns[15:0], $sformatf("overruns after clear %0d, model %0d", data, model_overruns));
    check(data > 40 && data < 60, $sformatf("overruns counted only after the clear (%0d)", data));

    // saturation and wrap
    write_reg(7'h01, 16'h0002);
    @(posedge clk);
    #1;
    ev_overrun = 1'b1;
    ev_block_done = 1'b1;
    repeat (65537) @(posedge clk);
    #1;
    ev_overrun = 1'b0;
    ev_block_done = 1'b0;
    expect_reg(7'h12, 16'hFFFF, "overruns saturate");
    expect_reg(7'h11, 16'h0001, "blocks wrap");

    // a short frame writes nothing, a long one writes once
    write_reg(7'h03, 16'h0011);
    frame(1'b0, 7'h03, 16'h0022, data, 20);
    expect_reg(7'h03, 16'h0011, "short frame writes nothing");
    frame(1'b0, 7'h03, 16'h0033, data, 27);
    expect_reg(7'h03, 16'h0033, "long frame writes once");

    // reset in mid-frame; the frame still running at release is ignored
    write_reg(7'h06, 16'hA5A5);
    fork
      begin
        frame(1'b0, 7'h06, 16'h1111, data, 60, 1'b0);
      end
      begin
        #300;
        core_reset(1100);
        repeat (40) begin
          #100;
          check(spi_miso_en === 1'b0, "miso disabled for a frame across reset");
        end
      end
    join
    check(doppler_gain == 16'h0000, "reset value after reset in a frame");
    expect_reg(7'h06, 16'h0000, "frame across reset ignored");

    // an access in the first cycle after reset is taken whole or not at all
    for (int k = 0; k < 6; k++) begin
      fork
        begin
          core_reset(1100);
        end
        begin
          @(posedge rst_n);
          #(k * 2.0);
          frame(1'b0, 7'h05, 16'h0F0F, data, 24, 1'b0);
        end
      join
      read_reg(7'h05, data);
      check(data == 16'h0F0F || data == 16'h0052, "first frame after reset whole or ignored");
    end
    core_reset(1100);
    #100;
    write_reg(7'h05, 16'h3C3C);
    expect_reg(7'h05, 16'h3C3C, "frame 100 ns after reset");

    check(miso_delay_min >= 2 * CLK_PERIOD - 0.01, $sformatf("miso change %0.2f ns after sclk", miso_delay_min));
    check(miso_delay_max <= 4 * CLK_PERIOD + 0.01, $sformatf("miso change %0.2f ns after sclk", miso_delay_max));
    $display("FIGURE miso_delay_min_ns %0.2f", miso_delay_min);
    $display("FIGURE miso_delay_max_ns %0.2f", miso_delay_max);

    if (errors == 0) begin
      $display("PASS tb_spi");
    end else begin
      $display("FAIL tb_spi errors=%0d", errors);
    end
    $finish;
  end

endmodule
