module fe_top
  import teq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,
  input  logic        train,
  input  logic        pull_in,
  input  logic        first_iter,
  input  logic        last_iter,
  output sram_req_t   spec0_req,
  output sram_req_t   spec1_req,
  output sram_req_t   llr_a_req,
  output sram_req_t   llr_b_req,
  input  logic [15:0] llr_a_rdata,
  input  logic [15:0] llr_b_rdata,
  input  logic [15:0] pll_gains,
  input  logic [15:0] doppler_gain,
  output logic        window_error,
  input  logic [3:0]  samp_wr_next,
  output logic [1:0]  samp_rd_en,
  output logic [9:0]  samp_rd_addr0,
  output logic [9:0]  samp_rd_addr1,
  input  logic [47:0] samp_rd_data0,
  input  logic [47:0] samp_rd_data1,
  input  logic [9:0]  blk_start,
  input  logic        blk_linked,
  input  logic [9:0]  blk_last,
  input  logic [4:0]  blk_history,
  output logic [9:0]  fe_reach
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_RUN,
    STATE_DRAIN,
    STATE_RATE,
    STATE_FINISH
  } run_state_t;

  localparam logic signed [31:0] POSITION_LOW = -32'sd33554432;
  localparam logic signed [31:0] POSITION_HIGH = 32'sd33554431;

  run_state_t state_q;
  logic [2:0] drain_q;
  logic       rate_start_q;
  logic       pull_end_q;

  // context and register values sampled at start
  logic               train_q;
  logic               pull_in_q;
  logic               first_iter_q;
  logic [3:0]         kp_shift_q;
  logic [3:0]         ki_shift_q;
  logic signed [15:0] doppler_q;

  // start state and working positions
  logic [9:0]         start_int_q [4];
  logic [20:0]        start_frac_q [4];
  logic signed [14:0] rho_q [4];
  logic signed [31:0] position_q [4];
  logic signed [11:0] reach_max_q;
  logic signed [11:0] reach_offset_q;
  logic               reach_valid_q;
  logic               reach_last_q;

  // issue state
  logic [1:0]        slot_q;
  logic [7:0]        symbol_q;
  logic [1:0]        signs_q;

  // pipeline tags, stages 1 to 5
  logic [5:1]        valid_q;
  logic [1:0]        h_q [5:1];
  logic [7:0]        n_q [5:1];
  logic [1:0]        signs_tag_q [5:1];

  logic               load;
  logic               running;
  logic               llr_mode;
  logic               own_mode;
  logic signed [31:0] first_position [4];
  logic signed [10:0] first_fetch [4];
  logic [3:0]         clamped;
  logic [3:0]         taps_ready;
  logic [23:0]        taps [4];
  logic               issue;
  logic               last_issue;
  logic signed [31:0] position;
  logic signed [31:0] position_next;
  logic [1:0]         pop;
  logic [1:0]         pop_q [4];
  logic [1:0]         removed [4];
  logic [3:0]         arrive;
  logic [23:0]        arrive_data [4];
  logic               decision_available;
  logic [1:0]         decision_head;
  logic [1:0]         signs;
  logic signed [12:0] sample_re;
  logic signed [12:0] sample_im;
  logic [1:0]         rate_h;
  logic signed [15:0] rate_omega;
  logic               rate_valid;
  logic [1:0]         rate_valid_h;
  logic signed [14:0] rate_rho;
  logic signed [31:0] reach_sum;
  logic signed [11:0] reach_offset;

  assign load = state_q == STATE_LOAD;
  assign running = state_q == STATE_RUN;
  assign llr_mode = !train_q && !first_iter_q;
  assign own_mode = !train_q && first_iter_q;

  // start position of each hydrophone, saturated to -16 .. 16
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      logic signed [9:0] distance;
      distance = signed'(start_int_q[h] - blk_start);
      clamped[h] = blk_linked && ((distance < -10'sd16) || (distance > 10'sd15));
      if (!blk_linked) begin
        first_position[h] = 32'sd0;
      end else if (distance < -10'sd16) begin
        first_position[h] = POSITION_LOW;
      end else if (distance > 10'sd15) begin
        first_position[h] = POSITION_HIGH;
      end else begin
        first_position[h] = {{1{distance[9]}}, distance, start_frac_q[h]};
      end
      first_fetch[h] = first_position[h][31:21] - 11'sd1;
    end
  end

  // run control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      drain_q <= 3'd0;
      rate_start_q <= 1'b0;
      pull_end_q <= 1'b0;
      done <= 1'b0;
      window_error <= 1'b0;
      train_q <= 1'b0;
      pull_in_q <= 1'b0;
      first_iter_q <= 1'b0;
      kp_shift_q <= 4'd0;
      ki_shift_q <= 4'd0;
      doppler_q <= 16'sd0;
    end else begin
      done <= 1'b0;
      window_error <= 1'b0;
      rate_start_q <= 1'b0;
      pull_end_q <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            train_q <= train;
            pull_in_q <= pull_in;
            first_iter_q <= first_iter;
            kp_shift_q <= pll_gains[3:0];
            ki_shift_q <= pll_gains[7:4];
            doppler_q <= doppler_gain;
            state_q <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          window_error <= (|clamped) && (train_q || first_iter_q) && !pull_in_q;
          state_q <= STATE_RUN;
        end
        STATE_RUN: begin
          if (last_issue) begin
            drain_q <= 3'd0;
            state_q <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          drain_q <= drain_q + 3'd1;
          if (drain_q == 3'd7) begin
            if (last_iter) begin
              rate_start_q <= 1'b1;
              state_q <= STATE_RATE;
            end else begin
              pull_end_q <= pull_in_q;
              done <= 1'b1;
              state_q <= STATE_IDLE;
            end
          end
        end
        STATE_RATE: begin
          if (reach_valid_q && reach_last_q) begin
            state_q <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          done <= 1'b1;
          state_q <= STATE_IDLE;
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // issue, one output per cycle in hydrophone order
  assign position = position_q[slot_q];
  assign position_next = position + {{16{rho_q[slot_q][14]}}, rho_q[slot_q], 1'b0} + 32'sd4194304;
  assign pop = pop_q[slot_q];
  assign issue = running && taps_ready[slot_q] && !(llr_mode && slot_q == 2'd0 && !decision_available);
  assign last_issue = issue && slot_q == 2'd3 && symbol_q == 8'd255;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      removed[h] = (issue && slot_q == h[1:0]) ? pop : 2'd0;
    end
  end

  // decoder signs of the symbol, taken when hydrophone 0 issues
  assign signs = (slot_q == 2'd0) ? decision_head : signs_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 2'd0;
      symbol_q <= 8'd0;
      signs_q <= 2'd0;
    end else if (load) begin
      slot_q <= 2'd0;
      symbol_q <= 8'd0;
    end else if (issue) begin
      slot_q <= slot_q + 2'd1;
      if (slot_q == 2'd3) begin
        symbol_q <= symbol_q + 8'd1;
      end
      if (slot_q == 2'd0) begin
        signs_q <= decision_head;
      end
    end
  end

  // positions and start state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 4; h++) begin
        start_int_q[h] <= 10'd0;
        start_frac_q[h] <= 21'd0;
        rho_q[h] <= 15'sd0;
        position_q[h] <= 32'sd0;
      end
      reach_max_q <= 12'sd0;
      reach_offset_q <= 12'sd0;
      reach_valid_q <= 1'b0;
      reach_last_q <= 1'b0;
      fe_reach <= 10'd0;
    end else begin
      if (load) begin
        for (int h = 0; h < 4; h++) begin
          position_q[h] <= first_position[h];
        end
      end else if (issue) begin
        position_q[slot_q] <= position_next;
      end
      if (rate_start_q) begin
        for (int h = 0; h < 4; h++) begin
          start_int_q[h] <= blk_start + position_q[h][30:21];
          start_frac_q[h] <= position_q[h][20:0];
        end
        reach_max_q <= -12'sd2048;
      end
      reach_valid_q <= rate_valid;
      reach_last_q <= rate_valid && rate_valid_h == 2'd3;
      if (rate_valid) begin
        rho_q[rate_valid_h] <= rate_rho;
        reach_offset_q <= reach_offset;
      end
      if (reach_valid_q && reach_offset_q > reach_max_q) begin
        reach_max_q <= reach_offset_q;
      end
      if (state_q == STATE_FINISH) begin
        fe_reach <= blk_start + reach_max_q[9:0];
      end
    end
  end

  // samples that each hydrophone's next issue leaves behind, from its registered
  // position, so that the issue does not wait for an adder. A hydrophone issues
  // at most every fourth cycle, and never in the two cycles after a load, so
  // the value is current whenever it is used.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      logic signed [31:0] ahead;
      ahead = position_q[h] + {{16{rho_q[h][14]}}, rho_q[h], 1'b0} + 32'sd4194304;
      pop_q[h] <= ahead[22:21] - position_q[h][22:21];
    end
  end

  // reach of the next block: floor(p(256) + 510 r') + 2
  assign reach_sum = position_q[rate_valid_h] + 32'(rate_rho) * 32'sd510;
  assign reach_offset = 12'(reach_sum[31:21]) + 12'sd512;

  // pipeline tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    h_q[1] <= slot_q;
    n_q[1] <= symbol_q;
    signs_tag_q[1] <= signs;
    for (int s = 2; s <= 5; s++) begin
      h_q[s] <= h_q[s-1];
      n_q[s] <= n_q[s-1];
      signs_tag_q[s] <= signs_tag_q[s-1];
    end
  end

  // tap queues and ring reads
  fe_taps u_taps (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (load),
    .arrive      (arrive),
    .arrive_data (arrive_data),
    .issue       (issue),
    .slot        (slot_q),
    .pop         (pop),
    .ready       (taps_ready),
    .taps        (taps)
  );

  fe_fetch #(
    .GROUP (1'b0)
  ) u_fetch0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (load),
    .active      (running),
    .first_a     (first_fetch[0]),
    .first_b     (first_fetch[1]),
    .removed_a   (removed[0]),
    .removed_b   (removed[1]),
    .wr_next     (samp_wr_next),
    .blk_start   (blk_start),
    .blk_last    (blk_last),
    .blk_history (blk_history),
    .rd_en       (samp_rd_en[0]),
    .rd_addr     (samp_rd_addr0),
    .rd_data     (samp_rd_data0),
    .arrive_a    (arrive[0]),
    .arrive_b    (arrive[1]),
    .data_a      (arrive_data[0]),
    .data_b      (arrive_data[1])
  );

  fe_fetch #(
    .GROUP (1'b1)
  ) u_fetch1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (load),
    .active      (running),
    .first_a     (first_fetch[2]),
    .first_b     (first_fetch[3]),
    .removed_a   (removed[2]),
    .removed_b   (removed[3]),
    .wr_next     (samp_wr_next),
    .blk_start   (blk_start),
    .blk_last    (blk_last),
    .blk_history (blk_history),
    .rd_en       (samp_rd_en[1]),
    .rd_addr     (samp_rd_addr1),
    .rd_data     (samp_rd_data1),
    .arrive_a    (arrive[2]),
    .arrive_b    (arrive[3]),
    .data_a      (arrive_data[2]),
    .data_b      (arrive_data[3])
  );

  fe_decide u_decide (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (load),
    .active      (running && llr_mode),
    .pop         (issue && slot_q == 2'd0 && llr_mode),
    .llr_a_req   (llr_a_req),
    .llr_b_req   (llr_b_req),
    .llr_a_rdata (llr_a_rdata),
    .llr_b_rdata (llr_b_rdata),
    .available   (decision_available),
    .head        (decision_head)
  );

  // interpolation, stages 1 to 5
  fe_farrow u_farrow_re (
    .clk    (clk),
    .mu     (position[20:14]),
    .tap_m1 (taps[0][11:0]),
    .tap_0  (taps[1][11:0]),
    .tap_1  (taps[2][11:0]),
    .tap_2  (taps[3][11:0]),
    .sample (sample_re)
  );

  fe_farrow u_farrow_im (
    .clk    (clk),
    .mu     (position[20:14]),
    .tap_m1 (taps[0][23:12]),
    .tap_0  (taps[1][23:12]),
    .tap_1  (taps[2][23:12]),
    .tap_2  (taps[3][23:12]),
    .sample (sample_im)
  );

  // phase loop, rotation and output writes, stages 6 and 7
  fe_loop u_loop (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (load),
    .store      (rate_start_q),
    .pull_end   (pull_end_q),
    .rewind     (train_q && !pull_in_q),
    .kp_shift   (kp_shift_q),
    .ki_shift   (ki_shift_q),
    .train      (train_q),
    .own        (own_mode),
    .in_valid   (valid_q[5]),
    .in_h       (h_q[5]),
    .in_n       (n_q[5]),
    .in_signs   (signs_tag_q[5]),
    .in_re      (sample_re),
    .in_im      (sample_im),
    .end_h      (rate_h),
    .end_omega  (rate_omega),
    .spec0_req  (spec0_req),
    .spec1_req  (spec1_req)
  );

  // rate from the end frequency
  fe_rate u_rate (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (rate_start_q),
    .gain    (doppler_q),
    .omega   (rate_omega),
    .h       (rate_h),
    .valid   (rate_valid),
    .valid_h (rate_valid_h),
    .rho     (rate_rho)
  );

endmodule
