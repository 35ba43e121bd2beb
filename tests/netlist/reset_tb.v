`timescale 1ns/1ps

module reset_tb;

  reg         clk = 1'b0;
  reg         adc_clk = 1'b0;
  reg         rst_n = 1'b0;
  wire [3:0]  out_data;
  wire        out_clk;
  wire        out_valid;
  wire        out_start;
  wire        spi_miso;
  wire        tdo;

  // rst_n alone: trst_n high, tck idle, every other input steady
  teq_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_clk   (adc_clk),
    .adc_sync  (1'b0),
    .adc_data  (12'd0),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_start (out_start),
    .spi_sclk  (1'b0),
    .spi_csn   (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .tck       (1'b0),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (tdo),
    .trst_n    (1'b1),
    .scan_en   (1'b0)
  );

  always #4.34 clk = ~clk;
  always #65.104 adc_clk = ~adc_clk;

  // probe vector and names, written for the netlist
  `include "reset_probes.vh"

  real    reset_ns = 1100.0;
  real    settle_ns = 1000.0;
  real    window_ns = 2000.0;
  real    release_time;
  real    last_unknown [0:PROBES-1];
  integer unknown_samples [0:PROBES-1];
  integer unknown_at_start;
  integer out_clk_edges = 0;
  integer n;

  always @(posedge out_clk) begin
    if (rst_n && $realtime >= release_time + settle_ns) out_clk_edges = out_clk_edges + 1;
  end

  initial begin
    if ($value$plusargs("reset_ns=%f", reset_ns)) ;
    if ($value$plusargs("settle_ns=%f", settle_ns)) ;
    if ($value$plusargs("window_ns=%f", window_ns)) ;
    for (n = 0; n < PROBES; n = n + 1) begin
      last_unknown[n] = 0.0;
      unknown_samples[n] = 0;
    end

    // nothing is initialised: before the first flop output settles (10 ps) the probes read unknown
    #0.001;
    unknown_at_start = 0;
    for (n = 0; n < PROBES; n = n + 1) begin
      if (^probe[n] === 1'bx) unknown_at_start = unknown_at_start + 1;
    end
    $display("start: %0d of %0d probes unknown", unknown_at_start, PROBES);

    #(reset_ns - 0.001);
    rst_n = 1'b1;
    release_time = $realtime;
    $display("reset: rst_n low for %0.1f ns, released at %0.1f ns", reset_ns, release_time);

    // every nanosecond from the release, counting unknown samples inside the check window
    while ($realtime < release_time + settle_ns + window_ns) begin
      #1;
      for (n = 0; n < PROBES; n = n + 1) begin
        if (^probe[n] === 1'bx) begin
          last_unknown[n] = $realtime;
          if ($realtime >= release_time + settle_ns) unknown_samples[n] = unknown_samples[n] + 1;
        end
      end
    end

    for (n = 0; n < PROBES; n = n + 1) begin
      $display("probe %0s unknown_in_window %0d last_unknown_after_release %0.1f value %b", probe_name(n),
               unknown_samples[n], last_unknown[n] > 0.0 ? last_unknown[n] - release_time : -1.0, probe[n]);
    end
    $display("out_clk: %0d rising edges in the window", out_clk_edges);
    $display("reset_tb: done, window %0.1f ns to %0.1f ns after release", settle_ns, settle_ns + window_ns);
    $finish;
  end

endmodule
