module seq_mux
  import teq_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  step_t     step,

  input  sram_req_t map_work0_req,
  input  sram_req_t map_work1_req,
  input  sram_req_t map_llr_a_req,
  input  sram_req_t map_llr_b_req,
  input  sram_req_t fft_spec0_req,
  input  sram_req_t fft_spec1_req,
  input  sram_req_t fft_work0_req,
  input  sram_req_t fft_work1_req,
  input  sram_req_t fe_spec0_req,
  input  sram_req_t fe_spec1_req,
  input  sram_req_t fe_llr_a_req,
  input  sram_req_t fe_llr_b_req,
  input  sram_req_t mmse_spec0_req,
  input  sram_req_t mmse_spec1_req,
  input  sram_req_t mmse_chest0_req,
  input  sram_req_t mmse_chest1_req,
  input  sram_req_t mmse_work0_req,
  input  sram_req_t mmse_work1_req,
  input  sram_req_t demap_work0_req,
  input  sram_req_t demap_work1_req,
  input  sram_req_t demap_llr_a_req,
  input  sram_req_t demap_llr_b_req,
  input  sram_req_t bcjr_work0_req,
  input  sram_req_t bcjr_work1_req,
  input  sram_req_t bcjr_llr_a_req,
  input  sram_req_t bcjr_llr_b_req,

  output sram_req_t spec0_req,
  output sram_req_t spec1_req,
  output sram_req_t chest0_req,
  output sram_req_t chest1_req,
  output sram_req_t work0_req,
  output sram_req_t work1_req,
  output sram_req_t llr_a_req,
  output sram_req_t llr_b_req
);

  // The owner selects are one-hot registers loaded from the step, so they
  // follow it a cycle late. Both owners are idle in that cycle, because a unit
  // starts only after the prep cycles of its step, and the sequencer leaves a
  // step only after the gap that follows the unit's done.
  logic spec_fft_q;
  logic spec_fe_q;
  logic spec_mmse_q;
  logic chest_mmse_q;
  logic work_map_q;
  logic work_fft_q;
  logic work_mmse_q;
  logic work_demap_q;
  logic work_bcjr_q;
  logic llr_map_q;
  logic llr_fe_q;
  logic llr_demap_q;
  logic llr_bcjr_q;
  logic fft_step;

  assign fft_step = step == STEP_SOFT_FFT || step == STEP_HYD_FFT || step == STEP_IFFT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_fft_q <= 1'b0;
      spec_fe_q <= 1'b0;
      spec_mmse_q <= 1'b0;
      chest_mmse_q <= 1'b0;
      work_map_q <= 1'b0;
      work_fft_q <= 1'b0;
      work_mmse_q <= 1'b0;
      work_demap_q <= 1'b0;
      work_bcjr_q <= 1'b0;
      llr_map_q <= 1'b0;
      llr_fe_q <= 1'b0;
      llr_demap_q <= 1'b0;
      llr_bcjr_q <= 1'b0;
    end else begin
      spec_fft_q <= fft_step;
      spec_fe_q <= step == STEP_FRONT_END;
      spec_mmse_q <= step == STEP_COMBINE;
      chest_mmse_q <= step == STEP_COMBINE;
      work_map_q <= step == STEP_MAP;
      work_fft_q <= fft_step;
      work_mmse_q <= step == STEP_COMBINE;
      work_demap_q <= step == STEP_DEMAP;
      work_bcjr_q <= step == STEP_DECODE;
      llr_map_q <= step == STEP_MAP;
      llr_fe_q <= step == STEP_FRONT_END;
      llr_demap_q <= step == STEP_DEMAP;
      llr_bcjr_q <= step == STEP_DECODE;
    end
  end

  function automatic sram_req_t pass(input logic select, input sram_req_t req);
    return select ? req : SRAM_IDLE;
  endfunction

  // shared ports
  assign spec0_req = pass(spec_fft_q, fft_spec0_req) | pass(spec_fe_q, fe_spec0_req) | pass(spec_mmse_q, mmse_spec0_req);
  assign spec1_req = pass(spec_fft_q, fft_spec1_req) | pass(spec_fe_q, fe_spec1_req) | pass(spec_mmse_q, mmse_spec1_req);
  assign chest0_req = pass(chest_mmse_q, mmse_chest0_req);
  assign chest1_req = pass(chest_mmse_q, mmse_chest1_req);
  assign work0_req = pass(work_map_q, map_work0_req) | pass(work_fft_q, fft_work0_req) | pass(work_mmse_q, mmse_work0_req)
                   | pass(work_demap_q, demap_work0_req) | pass(work_bcjr_q, bcjr_work0_req);
  assign work1_req = pass(work_map_q, map_work1_req) | pass(work_fft_q, fft_work1_req) | pass(work_mmse_q, mmse_work1_req)
                   | pass(work_demap_q, demap_work1_req) | pass(work_bcjr_q, bcjr_work1_req);
  assign llr_a_req = pass(llr_map_q, map_llr_a_req) | pass(llr_fe_q, fe_llr_a_req) | pass(llr_demap_q, demap_llr_a_req)
                   | pass(llr_bcjr_q, bcjr_llr_a_req);
  assign llr_b_req = pass(llr_map_q, map_llr_b_req) | pass(llr_fe_q, fe_llr_b_req) | pass(llr_demap_q, demap_llr_b_req)
                   | pass(llr_bcjr_q, bcjr_llr_b_req);

endmodule
