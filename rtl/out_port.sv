module out_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       update,
  input  logic [3:0] data,
  input  logic       valid,
  input  logic       start,
  output logic [3:0] out_data,
  output logic       out_valid,
  output logic       out_start
);

  // the bus changes one core cycle after out_clk rises, which gives the receiver its hold margin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 4'd0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else if (update) begin
      out_data <= data;
      out_valid <= valid;
      out_start <= start;
    end
  end

endmodule
