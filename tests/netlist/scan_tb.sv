`timescale 1ns/1ps

module scan_tb;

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

  // shift clocks: clk and adc_clk in phase at 25 MHz
  always begin
    #20ns;
    clk = ~clk;
    adc_clk = ~adc_clk;
  end

  `include "tap_host.svh"

  localparam int MAX_SHIFTS = 1 << 16;
  logic [7:0] stimulus [MAX_SHIFTS];
  int         shifts;
  int         file;
  string      stimulus_file;
  string      observed_file;
  logic [31:0] captured;
  int         out_clk_edges;

  always @(posedge out_clk) out_clk_edges++;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file)
        || !$value$plusargs("shifts=%d", shifts) || shifts < 1 || shifts >= MAX_SHIFTS) begin
      $display("scan_tb: error: +stimulus=FILE +observed=FILE +shifts=N are needed");
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, shifts - 1);

    // power-on resets, then the tap into TEST_MODE with rst_n held high from here on
    #200ns;
    trst_n = 1'b1;
    #1000ns;
    rst_n = 1'b1;
    #200ns;
    tap_reset();
    tap_scan(1'b1, 4, 32'h8, captured);
    $display("tap: instruction capture 0x%0h", captured[3:0]);
    tap_scan(1'b0, 1, 32'h1, captured);
    tap_scan(1'b0, 1, 32'h1, captured);
    $display("tap: test_mode read back %0d", captured[0]);

    // scan_en rises more than 20 ns ahead of the next rising clock edge
    @(posedge clk);
    #5ns;
    scan_en = 1'b1;
    out_clk_edges = 0;

    // sample the chain ends and drive the next scan-in bits at each falling edge
    file = $fopen(observed_file, "w");
    for (int n = 0; n <= shifts; n++) begin
      @(negedge clk);
      $fwrite(file, "%02h\n", {2'b00, out_start, out_valid, out_data});
      if (n < shifts) adc_data[5:0] = stimulus[n][5:0];
    end
    $fclose(file);
    $display("shift: %0d shifts, %0d out_clk edges", shifts, out_clk_edges);
    scan_en = 1'b0;
    $display("scan_tb: done");
    $finish;
  end

endmodule
