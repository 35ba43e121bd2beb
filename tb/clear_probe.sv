module clear_probe (
  input logic clk,
  input logic clear,
  input logic event_pulse
);

  timeunit 1ns;
  timeprecision 1ps;

  // values from before the edge, so the printed edge is the one that ends the cycle
  always @(posedge clk) begin
    if (clear) begin
      $display("probe: %m clear at %0.3f ns", $realtime / 1.0ns);
    end
    if (event_pulse) begin
      $display("probe: %m event at %0.3f ns", $realtime / 1.0ns);
    end
  end

endmodule

bind spi_counter clear_probe u_clear_probe (
  .clk         (clk),
  .clear       (clear),
  .event_pulse (event_pulse)
);
