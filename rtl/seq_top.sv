module seq_top
  import teq_pkg::*;
#(
  parameter int ITERATION_BUDGET = 10000,
  parameter int OUTPUT_BUDGET = 300
) (
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic        run,
  input  logic [3:0]  iterations,
  input  logic [7:0]  train_period,

  // sample ring
  input  logic        block_end,
  input  logic        block_ready,
  output logic        block_take,

  // memory bist
  input  logic        bist_busy,
  output logic        seq_idle,

  // units
  output step_t       step,
  output logic [5:0]  unit_clk_en,
  output logic        map_start,
  output logic        fft_start,
  output logic        fe_start,
  output logic        mmse_start,
  output logic        demap_start,
  output logic        bcjr_start,
  input  logic        map_done,
  input  logic        fft_done,
  input  logic        fe_done,
  input  logic        mmse_done,
  input  logic        demap_done,
  input  logic        bcjr_done,
  output fft_mode_t   fft_mode,
  output logic        train,
  output logic        pull_in,
  output logic        first_iter,
  output logic        last_iter,

  // output interface
  output logic        send,
  input  logic        out_busy,

  // status
  output logic        busy,
  output logic        channel_valid,
  output logic [3:0]  last_iterations,
  output logic        ev_block_done,
  output logic        ev_overrun
);

  // unit clock enable bits
  localparam int UNIT_FE = 0;
  localparam int UNIT_FFT = 1;
  localparam int UNIT_MMSE = 2;
  localparam int UNIT_MAP = 3;
  localparam int UNIT_DEMAP = 4;
  localparam int UNIT_BCJR = 5;


  localparam int PREP_CYCLES = 2;
  localparam int GAP_CYCLES = 4;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PREP,
    PHASE_START,
    PHASE_WAIT,
    PHASE_GAP,
    PHASE_SEND,
    PHASE_DRAIN
  } phase_t;

  phase_t      phase_q;
  step_t       step_q;
  logic [2:0]  count_q;
  logic [15:0] age_q;
  logic [3:0]  target_q;
  logic [3:0]  done_iterations_q;
  logic [7:0]  data_since_train_q;
  logic        run_q;
  logic        train_first_q;
  logic        train_now;
  logic        train_q;
  logic        pull_in_q;
  logic        first_iter_q;
  logic        last_iter_q;
  logic        unit_done;
  logic        more_iterations;
  logic [3:0]  requested;
  logic [3:0]  allowed;
  logic [3:0]  target_next;
  step_t       step_next;

  // done of the unit that owns the current step
  always_comb begin
    case (step_q)
      STEP_MAP: unit_done = map_done;
      STEP_SOFT_FFT: unit_done = fft_done;
      STEP_FRONT_END: unit_done = fe_done;
      STEP_HYD_FFT: unit_done = fft_done;
      STEP_COMBINE: unit_done = mmse_done;
      STEP_IFFT: unit_done = fft_done;
      STEP_DEMAP: unit_done = demap_done;
      STEP_DECODE: unit_done = bcjr_done;
      default: unit_done = 1'b0;
    endcase
  end

  assign more_iterations = (done_iterations_q + 4'd1) < target_q;

  // deadline rule: iterations that fit after the block's age, at the longest iteration each
  always_comb begin
    allowed = 4'd1;
    for (int i = 2; i <= 15; i++) begin
      if (32'(age_q) + 32'(i) * 32'(ITERATION_BUDGET) + 32'(OUTPUT_BUDGET) <= 32'(BLOCK_CYCLES)) begin
        allowed = 4'(i);
      end
    end
  end

  // step after the current one
  always_comb begin
    step_next = STEP_IDLE;
    case (step_q)
      STEP_MAP: step_next = STEP_SOFT_FFT;
      STEP_SOFT_FFT: step_next = STEP_FRONT_END;
      STEP_FRONT_END: step_next = pull_in_q ? STEP_FRONT_END : STEP_HYD_FFT;
      STEP_HYD_FFT: step_next = STEP_COMBINE;
      STEP_COMBINE: step_next = train_q ? STEP_IDLE : STEP_IFFT;
      STEP_IFFT: step_next = STEP_DEMAP;
      STEP_DEMAP: step_next = STEP_DECODE;
      STEP_DECODE: step_next = more_iterations ? STEP_MAP : STEP_OUTPUT;
      default: step_next = STEP_IDLE;
    endcase
  end

  assign requested = (iterations == 4'd0) ? 4'd1 : iterations;
  assign target_next = (requested > allowed) ? allowed : requested;

  // cycles since the last sample of the newest block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_q <= 16'hffff;
    end else if (block_end) begin
      age_q <= 16'd0;
    end else if (age_q != 16'hffff) begin
      age_q <= age_q + 16'd1;
    end
  end

  // training schedule, judged with the period of the take's own cycle
  assign train_now = train_first_q || (train_period != 8'd0 && data_since_train_q >= train_period);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      train_first_q <= 1'b1;
      data_since_train_q <= 8'd0;
    end else begin
      run_q <= run;
      if (run && !run_q) begin
        train_first_q <= 1'b1;
        data_since_train_q <= 8'd0;
      end else if (block_take) begin
        train_first_q <= 1'b0;
        if (train_q) begin
          data_since_train_q <= 8'd0;
        end else if (data_since_train_q != 8'd255) begin
          data_since_train_q <= data_since_train_q + 8'd1;
        end
      end
    end
  end

  // step sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= PHASE_IDLE;
      step_q <= STEP_IDLE;
      count_q <= 3'd0;
      target_q <= 4'd1;
      done_iterations_q <= 4'd0;
      train_q <= 1'b0;
      pull_in_q <= 1'b0;
      first_iter_q <= 1'b0;
      last_iter_q <= 1'b0;
      block_take <= 1'b0;
      send <= 1'b0;
      ev_block_done <= 1'b0;
      ev_overrun <= 1'b0;
      channel_valid <= 1'b0;
      last_iterations <= 4'd0;
    end else begin
      block_take <= 1'b0;
      send <= 1'b0;
      ev_block_done <= 1'b0;
      ev_overrun <= 1'b0;
      case (phase_q)
        PHASE_IDLE: begin
          step_q <= STEP_IDLE;
          if (run && block_ready && !bist_busy) begin
            block_take <= 1'b1;
            ev_overrun <= !train_now && (requested > allowed);
            target_q <= train_now ? 4'd1 : target_next;
            done_iterations_q <= 4'd0;
            train_q <= train_now;
            pull_in_q <= train_now;
            first_iter_q <= 1'b1;
            last_iter_q <= !train_now && (target_next == 4'd1);
            step_q <= STEP_FRONT_END;
            count_q <= 3'd0;
            phase_q <= PHASE_PREP;
          end
        end
        PHASE_PREP: begin
          count_q <= count_q + 3'd1;
          if (count_q == 3'(PREP_CYCLES - 1)) begin
            phase_q <= PHASE_START;
          end
        end
        PHASE_START: begin
          phase_q <= PHASE_WAIT;
        end
        PHASE_WAIT: begin
          count_q <= 3'd0;
          if (unit_done) begin
            phase_q <= PHASE_GAP;
          end
        end
        PHASE_GAP: begin
          count_q <= count_q + 3'd1;
          if (count_q == 3'(GAP_CYCLES - 1)) begin
            count_q <= 3'd0;
            if (step_q == STEP_DECODE) begin
              done_iterations_q <= done_iterations_q + 4'd1;
            end
            if (step_q == STEP_COMBINE && train_q) begin
              channel_valid <= 1'b1;
            end
            if (step_q == STEP_FRONT_END && pull_in_q) begin
              pull_in_q <= 1'b0;
              last_iter_q <= 1'b1;
            end
            if (step_next == STEP_IDLE) begin
              phase_q <= PHASE_IDLE;
            end else if (step_next == STEP_OUTPUT) begin
              phase_q <= PHASE_SEND;
            end else begin
              if (step_next == STEP_MAP) begin
                first_iter_q <= 1'b0;
                last_iter_q <= (done_iterations_q + 4'd2) >= target_q;
              end
              phase_q <= PHASE_PREP;
            end
            step_q <= step_next;
          end
        end
        PHASE_SEND: begin
          send <= 1'b1;
          last_iterations <= done_iterations_q;
          phase_q <= PHASE_DRAIN;
        end
        PHASE_DRAIN: begin
          if (!out_busy && !send) begin
            ev_block_done <= 1'b1;
            phase_q <= PHASE_IDLE;
          end
        end
        default: begin
          phase_q <= PHASE_IDLE;
          step_q <= STEP_IDLE;
        end
      endcase
    end
  end

  // unit starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_start <= 1'b0;
      fft_start <= 1'b0;
      fe_start <= 1'b0;
      mmse_start <= 1'b0;
      demap_start <= 1'b0;
      bcjr_start <= 1'b0;
    end else begin
      map_start <= phase_q == PHASE_START && step_q == STEP_MAP;
      fft_start <= phase_q == PHASE_START && (step_q == STEP_SOFT_FFT || step_q == STEP_HYD_FFT || step_q == STEP_IFFT);
      fe_start <= phase_q == PHASE_START && step_q == STEP_FRONT_END;
      mmse_start <= phase_q == PHASE_START && step_q == STEP_COMBINE;
      demap_start <= phase_q == PHASE_START && step_q == STEP_DEMAP;
      bcjr_start <= phase_q == PHASE_START && step_q == STEP_DECODE;
    end
  end

  // unit clock enables, from the first prep cycle to the end of the gap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_clk_en <= 6'd0;
    end else begin
      unit_clk_en <= 6'd0;
      if (phase_q == PHASE_PREP || phase_q == PHASE_START || phase_q == PHASE_WAIT || phase_q == PHASE_GAP) begin
        unit_clk_en[UNIT_MAP] <= step_q == STEP_MAP;
        unit_clk_en[UNIT_FFT] <= step_q == STEP_SOFT_FFT || step_q == STEP_HYD_FFT || step_q == STEP_IFFT;
        unit_clk_en[UNIT_FE] <= step_q == STEP_FRONT_END;
        unit_clk_en[UNIT_MMSE] <= step_q == STEP_COMBINE;
        unit_clk_en[UNIT_DEMAP] <= step_q == STEP_DEMAP;
        unit_clk_en[UNIT_BCJR] <= step_q == STEP_DECODE;
      end
    end
  end

  // context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_mode <= FFT_HYDROPHONES;
      train <= 1'b0;
      pull_in <= 1'b0;
      first_iter <= 1'b0;
      last_iter <= 1'b0;
      step <= STEP_IDLE;
      busy <= 1'b0;
      seq_idle <= 1'b0;
    end else begin
      case (step_q)
        STEP_SOFT_FFT: fft_mode <= FFT_SOFT;
        STEP_IFFT: fft_mode <= FFT_INVERSE;
        default: fft_mode <= FFT_HYDROPHONES;
      endcase
      train <= train_q;
      pull_in <= pull_in_q;
      first_iter <= first_iter_q;
      last_iter <= last_iter_q;
      step <= step_q;
      busy <= phase_q != PHASE_IDLE;
      seq_idle <= phase_q == PHASE_IDLE && !block_ready;
    end
  end

endmodule
