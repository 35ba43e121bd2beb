module spi_counter #(
  parameter logic SATURATE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        event_pulse,
  output logic [15:0] count
);

  logic count_enable;
  logic count_clk;

  assign count_enable = clear || (event_pulse && !(SATURATE && (count == 16'hFFFF))) || !rst_n;

  clk_gate u_cg_count (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (clear) begin
      count <= {15'b0, event_pulse};
    end else begin
      count <= count + 16'd1;
    end
  end

endmodule
