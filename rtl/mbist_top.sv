module mbist_top (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run,
  input  logic               invert,
  input  logic               seq_idle,
  input  logic               block_ready,
  output logic               func_hold,
  output logic               bist_en,
  output teq_pkg::sram_req_t bist_samp_a0,
  output teq_pkg::sram_req_t bist_samp_a1,
  output teq_pkg::sram_req_t bist_samp_b0,
  output teq_pkg::sram_req_t bist_samp_b1,
  output teq_pkg::sram_req_t bist_spec0,
  output teq_pkg::sram_req_t bist_spec1,
  output teq_pkg::sram_req_t bist_chest0,
  output teq_pkg::sram_req_t bist_chest1,
  output teq_pkg::sram_req_t bist_work0,
  output teq_pkg::sram_req_t bist_work1,
  output teq_pkg::sram_req_t bist_llr_a,
  output teq_pkg::sram_req_t bist_llr_b,
  input  logic [63:0]        samp_a0_rdata,
  input  logic [63:0]        samp_a1_rdata,
  input  logic [63:0]        samp_b0_rdata,
  input  logic [63:0]        samp_b1_rdata,
  input  logic [63:0]        spec0_rdata,
  input  logic [63:0]        spec1_rdata,
  input  logic [63:0]        chest0_rdata,
  input  logic [63:0]        chest1_rdata,
  input  logic [63:0]        work0_rdata,
  input  logic [63:0]        work1_rdata,
  input  logic [15:0]        llr_a_rdata,
  input  logic [15:0]        llr_b_rdata,
  output logic               done,
  output logic [10:0]        fail
);

  import teq_pkg::*;

  typedef enum logic [2:0] {
    MBIST_IDLE = 3'd0,
    MBIST_HOLD = 3'd1,
    MBIST_ENABLE = 3'd2,
    MBIST_MARCH = 3'd3,
    MBIST_DRAIN = 3'd4,
    MBIST_RELEASE = 3'd5
  } mbist_state_t;

  // read tag: groups that read in this slot and the expected bit
  typedef struct packed {
    logic read_first;
    logic read_low;
    logic read_second;
    logic expect_one;
  } read_tag_t;

  mbist_state_t state_q;
  logic [1:0]   wait_q;
  logic         run_sync;
  logic         invert_sync;
  logic         run_prev_q;
  logic [1:0]   settle_q;
  logic         start;
  logic         pass_q;
  logic [2:0]   element_q;
  logic [8:0]   addr_q;
  logic         phase_q;
  logic         op_read;
  logic         op_write;
  logic         op_value;
  logic         descending;
  logic         last_addr;
  logic [2:0]   element_next;
  logic         men_first_q;
  logic         men_low_q;
  logic         men_second_q;
  logic         wen_q;
  logic         data_q;
  logic [8:0]   req_addr_q;
  read_tag_t    tag_request;
  read_tag_t    tag_delay1_q;
  read_tag_t    tag_compare_q;
  logic         expect_one;
  logic [10:0]  mismatch_q;
  sram_req_t    req_first;
  sram_req_t    req_low;
  sram_req_t    req_second;

  function automatic logic word_mismatch(input logic [63:0] data, input logic ones);
    return ones ? !(&data) : (|data);
  endfunction

  // run and invert bits from tck
  clk_sync #(.RESET_VALUE(1'b0)) u_sync_run (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run),
    .q     (run_sync)
  );

  clk_sync #(.RESET_VALUE(1'b0)) u_sync_invert (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (invert),
    .q     (invert_sync)
  );

  // the edge detector holds its previous level high until the synchronizer
  // carries real samples, so a run bit that is high when reset ends is no edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 2'd0;
      run_prev_q <= 1'b1;
    end else begin
      if (settle_q != 2'd2) begin
        settle_q <= settle_q + 2'd1;
      end
      run_prev_q <= (settle_q == 2'd2) ? run_sync : 1'b1;
    end
  end

  // a ready block is taken in this cycle if the sequencer is idle, and the take wins
  assign start = run_sync && !run_prev_q && seq_idle && !block_ready && (state_q == MBIST_IDLE);

  // march c- operation of the current slot
  assign op_read = (element_q != 3'd0) && !phase_q;
  assign op_write = (element_q == 3'd0) || (phase_q && (element_q != 3'd5));
  assign op_value = op_write ? element_q[0] : !element_q[0];
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign last_addr = descending ? (addr_q == 9'd0) : (addr_q == 9'd511);
  assign element_next = element_q + 3'd1;

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= MBIST_IDLE;
      wait_q <= 2'd0;
      func_hold <= 1'b0;
      bist_en <= 1'b0;
      done <= 1'b0;
      pass_q <= 1'b0;
      element_q <= 3'd0;
      addr_q <= 9'd0;
      phase_q <= 1'b0;
    end else begin
      case (state_q)
        MBIST_IDLE: begin
          if (start) begin
            state_q <= MBIST_HOLD;
            func_hold <= 1'b1;
            done <= 1'b0;
            wait_q <= 2'd0;
            pass_q <= 1'b0;
            element_q <= 3'd0;
            addr_q <= 9'd0;
            phase_q <= 1'b0;
          end
        end

        MBIST_HOLD: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd2) begin
            state_q <= MBIST_ENABLE;
            bist_en <= 1'b1;
          end
        end

        MBIST_ENABLE: begin
          state_q <= MBIST_MARCH;
        end

        MBIST_MARCH: begin
          if ((element_q != 3'd0) && !phase_q) begin
            phase_q <= 1'b1;
          end else begin
            phase_q <= 1'b0;
            if (!last_addr) begin
              addr_q <= descending ? (addr_q - 9'd1) : (addr_q + 9'd1);
            end else if (element_q != 3'd5) begin
              element_q <= element_next;
              addr_q <= ((element_next == 3'd3) || (element_next == 3'd4)) ? 9'd511 : 9'd0;
            end else if (!pass_q) begin
              pass_q <= 1'b1;
              element_q <= 3'd0;
              addr_q <= 9'd0;
            end
          end
          if (last_addr && phase_q && (element_q == 3'd5) && pass_q) begin
            state_q <= MBIST_DRAIN;
            wait_q <= 2'd0;
          end
        end

        MBIST_DRAIN: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd2) begin
            state_q <= MBIST_RELEASE;
            bist_en <= 1'b0;
            wait_q <= 2'd0;
          end
        end

        MBIST_RELEASE: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd2) begin
            state_q <= MBIST_IDLE;
            func_hold <= 1'b0;
            done <= 1'b1;
          end
        end

        // an illegal state leaves through the drain, so the enables still
        // change with idle cycles around them
        default: begin
          state_q <= MBIST_DRAIN;
          wait_q <= 2'd0;
        end
      endcase
    end
  end

  // request registers: the first pass enables every 512-word port and the
  // 256-word macros below address 256, the second pass u_llr port b alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_first_q <= 1'b0;
      men_low_q <= 1'b0;
      men_second_q <= 1'b0;
      wen_q <= 1'b0;
      data_q <= 1'b0;
      req_addr_q <= 9'd0;
    end else if (state_q == MBIST_MARCH) begin
      men_first_q <= (op_read || op_write) && !pass_q;
      men_low_q <= (op_read || op_write) && !pass_q && !addr_q[8];
      men_second_q <= (op_read || op_write) && pass_q;
      wen_q <= op_write;
      data_q <= op_value;
      req_addr_q <= addr_q;
    end else begin
      men_first_q <= 1'b0;
      men_low_q <= 1'b0;
      men_second_q <= 1'b0;
      wen_q <= 1'b0;
      data_q <= 1'b0;
      req_addr_q <= 9'd0;
    end
  end

  assign req_first.men = men_first_q;
  assign req_first.wen = wen_q;
  assign req_first.addr = req_addr_q;
  assign req_first.din = {64{data_q}};
  // Every BIST write covers the whole word and reads ignore the mask, so the mask pins are tied high
  // instead of following wen_q, which had to reach all eleven macros within one cycle.
  assign req_first.bm = '1;

  assign req_low.men = men_low_q;
  assign req_low.wen = wen_q;
  assign req_low.addr = req_addr_q;
  assign req_low.din = {64{data_q}};
  assign req_low.bm = '1;

  assign req_second.men = men_second_q;
  assign req_second.wen = wen_q;
  assign req_second.addr = req_addr_q;
  assign req_second.din = {64{data_q}};
  assign req_second.bm = '1;

  assign bist_samp_a0 = req_first;
  assign bist_samp_a1 = req_first;
  assign bist_samp_b0 = req_first;
  assign bist_samp_b1 = req_first;
  assign bist_spec0 = req_low;
  assign bist_spec1 = req_low;
  assign bist_chest0 = req_low;
  assign bist_chest1 = req_low;
  assign bist_work0 = req_low;
  assign bist_work1 = req_low;
  assign bist_llr_a = req_first;
  assign bist_llr_b = req_second;

  // read tags follow the request to the wrapper read register
  assign tag_request.read_first = men_first_q && !wen_q;
  assign tag_request.read_low = men_low_q && !wen_q;
  assign tag_request.read_second = men_second_q && !wen_q;
  assign tag_request.expect_one = data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_delay1_q <= '0;
      tag_compare_q <= '0;
    end else begin
      tag_delay1_q <= tag_request;
      tag_compare_q <= tag_delay1_q;
    end
  end

  // compare, then collect
  assign expect_one = tag_compare_q.expect_one ^ invert_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= 11'd0;
    end else begin
      mismatch_q[0] <= tag_compare_q.read_first && word_mismatch(samp_a0_rdata, expect_one);
      mismatch_q[1] <= tag_compare_q.read_first && word_mismatch(samp_a1_rdata, expect_one);
      mismatch_q[2] <= tag_compare_q.read_first && word_mismatch(samp_b0_rdata, expect_one);
      mismatch_q[3] <= tag_compare_q.read_first && word_mismatch(samp_b1_rdata, expect_one);
      mismatch_q[4] <= tag_compare_q.read_low && word_mismatch(spec0_rdata, expect_one);
      mismatch_q[5] <= tag_compare_q.read_low && word_mismatch(spec1_rdata, expect_one);
      mismatch_q[6] <= tag_compare_q.read_low && word_mismatch(chest0_rdata, expect_one);
      mismatch_q[7] <= tag_compare_q.read_low && word_mismatch(chest1_rdata, expect_one);
      mismatch_q[8] <= tag_compare_q.read_low && word_mismatch(work0_rdata, expect_one);
      mismatch_q[9] <= tag_compare_q.read_low && word_mismatch(work1_rdata, expect_one);
      mismatch_q[10] <= (tag_compare_q.read_first && word_mismatch({4{llr_a_rdata}}, expect_one))
                     || (tag_compare_q.read_second && word_mismatch({4{llr_b_rdata}}, expect_one));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 11'd0;
    end else if (start) begin
      fail <= 11'd0;
    end else begin
      fail <= fail | mismatch_q;
    end
  end

endmodule
