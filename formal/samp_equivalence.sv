module samp_equivalence
  import teq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_valid,
  input  logic        frame_sync,
  input  logic [95:0] frame_data,
  input  logic        run,
  input  logic [3:0]  sync_tolerance,
  input  logic [63:0] samp_a0_rdata,
  input  logic [63:0] samp_a1_rdata,
  input  logic [63:0] samp_b0_rdata,
  input  logic [63:0] samp_b1_rdata,
  input  logic        block_take,
  input  logic [1:0]  samp_rd_en,
  input  logic [9:0]  samp_rd_addr0,
  input  logic [9:0]  samp_rd_addr1,
  input  logic [9:0]  fe_reach
);

  // release 1.1
  sram_req_t   ungated_a0_req;
  sram_req_t   ungated_a1_req;
  sram_req_t   ungated_b0_req;
  sram_req_t   ungated_b1_req;
  logic        ungated_block_ready;
  logic        ungated_block_end;
  logic        ungated_sync_error;
  logic        ungated_adc_timeout;
  logic [3:0]  ungated_wr_next;
  logic [47:0] ungated_rd_data0;
  logic [47:0] ungated_rd_data1;
  logic [9:0]  ungated_blk_start;
  logic        ungated_blk_linked;
  logic [9:0]  ungated_blk_last;
  logic [4:0]  ungated_blk_history;

  // release 2.0
  sram_req_t   gated_a0_req;
  sram_req_t   gated_a1_req;
  sram_req_t   gated_b0_req;
  sram_req_t   gated_b1_req;
  logic        gated_block_ready;
  logic        gated_block_end;
  logic        gated_sync_error;
  logic        gated_adc_timeout;
  logic [3:0]  gated_wr_next;
  logic [47:0] gated_rd_data0;
  logic [47:0] gated_rd_data1;
  logic [9:0]  gated_blk_start;
  logic        gated_blk_linked;
  logic [9:0]  gated_blk_last;
  logic [4:0]  gated_blk_history;

  samp_top_1_1 u_ungated (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_valid    (frame_valid),
    .frame_sync     (frame_sync),
    .frame_data     (frame_data),
    .run            (run),
    .sync_tolerance (sync_tolerance),
    .samp_a0_req    (ungated_a0_req),
    .samp_a1_req    (ungated_a1_req),
    .samp_b0_req    (ungated_b0_req),
    .samp_b1_req    (ungated_b1_req),
    .samp_a0_rdata  (samp_a0_rdata),
    .samp_a1_rdata  (samp_a1_rdata),
    .samp_b0_rdata  (samp_b0_rdata),
    .samp_b1_rdata  (samp_b1_rdata),
    .block_ready    (ungated_block_ready),
    .block_end      (ungated_block_end),
    .block_take     (block_take),
    .sync_error     (ungated_sync_error),
    .adc_timeout    (ungated_adc_timeout),
    .samp_wr_next   (ungated_wr_next),
    .samp_rd_en     (samp_rd_en),
    .samp_rd_addr0  (samp_rd_addr0),
    .samp_rd_addr1  (samp_rd_addr1),
    .samp_rd_data0  (ungated_rd_data0),
    .samp_rd_data1  (ungated_rd_data1),
    .blk_start      (ungated_blk_start),
    .blk_linked     (ungated_blk_linked),
    .blk_last       (ungated_blk_last),
    .blk_history    (ungated_blk_history),
    .fe_reach       (fe_reach)
  );

  samp_top u_gated (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .frame_valid    (frame_valid),
    .frame_sync     (frame_sync),
    .frame_data     (frame_data),
    .run            (run),
    .sync_tolerance (sync_tolerance),
    .samp_a0_req    (gated_a0_req),
    .samp_a1_req    (gated_a1_req),
    .samp_b0_req    (gated_b0_req),
    .samp_b1_req    (gated_b1_req),
    .samp_a0_rdata  (samp_a0_rdata),
    .samp_a1_rdata  (samp_a1_rdata),
    .samp_b0_rdata  (samp_b0_rdata),
    .samp_b1_rdata  (samp_b1_rdata),
    .block_ready    (gated_block_ready),
    .block_end      (gated_block_end),
    .block_take     (block_take),
    .sync_error     (gated_sync_error),
    .adc_timeout    (gated_adc_timeout),
    .samp_wr_next   (gated_wr_next),
    .samp_rd_en     (samp_rd_en),
    .samp_rd_addr0  (samp_rd_addr0),
    .samp_rd_addr1  (samp_rd_addr1),
    .samp_rd_data0  (gated_rd_data0),
    .samp_rd_data1  (gated_rd_data1),
    .blk_start      (gated_blk_start),
    .blk_linked     (gated_blk_linked),
    .blk_last       (gated_blk_last),
    .blk_history    (gated_blk_history),
    .fe_reach       (fe_reach)
  );

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // rst_n is low up to the first rising edge of clk and free from that edge on. The
  // registers without a reset start at any value, chosen apart in each copy, except
  // the read data outputs, which start equal.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (ungated_rd_data0 == gated_rd_data0);
      assume (ungated_rd_data1 == gated_rd_data1);
    end
  end

  // outputs equal at every step
  always_comb begin
    a0_req: assert (ungated_a0_req == gated_a0_req);
    a1_req: assert (ungated_a1_req == gated_a1_req);
    b0_req: assert (ungated_b0_req == gated_b0_req);
    b1_req: assert (ungated_b1_req == gated_b1_req);
    block_ready: assert (ungated_block_ready == gated_block_ready);
    block_end: assert (ungated_block_end == gated_block_end);
    sync_error: assert (ungated_sync_error == gated_sync_error);
    adc_timeout: assert (ungated_adc_timeout == gated_adc_timeout);
    wr_next: assert (ungated_wr_next == gated_wr_next);
    rd_data0: assert (ungated_rd_data0 == gated_rd_data0);
    rd_data1: assert (ungated_rd_data1 == gated_rd_data1);
    blk_start: assert (ungated_blk_start == gated_blk_start);
    blk_linked: assert (ungated_blk_linked == gated_blk_linked);
    blk_last: assert (ungated_blk_last == gated_blk_last);
    blk_history: assert (ungated_blk_history == gated_blk_history);
  end

endmodule
