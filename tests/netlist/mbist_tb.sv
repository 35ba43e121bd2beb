`timescale 1ns/1ps

module mbist_tb;

  logic        clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        scan_en = 1'b0;
  logic        adc_sync = 1'b0;
  logic [11:0] adc_data = '0;
  logic        spi_sclk = 1'b0;
  logic        spi_csn = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         out_clk;
  wire  [3:0]  out_data;
  wire         out_valid;
  wire         out_start;
  wire         spi_miso;
  wire         tdo;

  teq_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_clk   (adc_clk),
    .adc_sync  (adc_sync),
    .adc_data  (adc_data),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_start (out_start),
    .spi_sclk  (spi_sclk),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .scan_en   (scan_en)
  );

  // functional clocks: clk at 115.2 MHz, adc_clk at 7.68 MHz
  always #4.34ns clk = ~clk;
  always #65.104ns adc_clk = ~adc_clk;

  `include "tap_host.svh"

  // stuck-at faults at macro outputs, one chosen by +fault=UNIT
  `include "mbist_faults.svh"

  localparam logic [3:0] MBIST_RUN = 4'h9;
  localparam logic [3:0] MBIST_STATUS = 4'hA;

  logic [31:0] captured;
  logic [31:0] status;
  bit          invert;
  realtime     start;
  realtime     limit_us = 400.0;

  initial begin
    invert = $test$plusargs("invert");
    void'($value$plusargs("limit_us=%f", limit_us));

    // power-on resets, then functional mode
    #200ns;
    trst_n = 1'b1;
    #1000ns;
    rst_n = 1'b1;
    #1000ns;
    tap_reset();
    tap_scan(1'b1, 4, {28'd0, MBIST_STATUS}, captured);
    tap_scan(1'b0, 12, 32'd0, status);
    $display("mbist: before the run done=%0d fail=%011b", status[0], status[11:1]);

    // run bit, and the invert bit where asked
    tap_scan(1'b1, 4, {28'd0, MBIST_RUN}, captured);
    tap_scan(1'b0, 2, {30'd0, invert, 1'b1}, captured);
    start = $realtime;
    $display("mbist: run bit set at %0.3f us, invert %0d", start / 1000.0, invert);

    // poll the status until done, every 10 us and from 90 us on every 2 us
    tap_scan(1'b1, 4, {28'd0, MBIST_STATUS}, captured);
    status = '0;
    while (!status[0] && $realtime - start < limit_us * 1000.0) begin
      if ($realtime - start < 90us) begin
        #10us;
      end else begin
        #300ns;
      end
      tap_scan(1'b0, 12, 32'd0, status);
      $display("mbist: at %0.3f us done=%0d fail=%011b", ($realtime - start) / 1000.0, status[0], status[11:1]);
    end
    if (status[0]) begin
      $display("mbist: result done=1 fail=%011b", status[11:1]);
    end else begin
      $display("mbist: result done=0 after %0.0f us", limit_us);
    end
    $display("mbist_tb: done");
    $finish;
  end

endmodule
