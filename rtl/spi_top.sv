module spi_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        spi_sclk,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  output logic        run,
  output logic        clear_counters,
  output logic [3:0]  iterations,
  output logic [7:0]  train_period,
  output logic [15:0] noise_var,
  output logic [15:0] pll_gains,
  output logic [15:0] doppler_gain,
  output logic [3:0]  sync_tolerance,
  input  logic        busy,
  input  logic [3:0]  last_iterations,
  input  logic        channel_valid,
  input  logic        ev_block_done,
  input  logic        ev_overrun,
  input  logic        ev_sync_error,
  input  logic        ev_adc_timeout,
  input  logic        ev_window_error
);

  import teq_pkg::*;

  // register addresses
  localparam logic [6:0] ADDR_CHIP_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_ITERATIONS = 7'h02;
  localparam logic [6:0] ADDR_TRAIN_PERIOD = 7'h03;
  localparam logic [6:0] ADDR_NOISE_VAR = 7'h04;
  localparam logic [6:0] ADDR_PLL_GAINS = 7'h05;
  localparam logic [6:0] ADDR_DOPPLER_GAIN = 7'h06;
  localparam logic [6:0] ADDR_SYNC_TOLERANCE = 7'h07;
  localparam logic [6:0] ADDR_STATUS = 7'h10;
  localparam logic [6:0] ADDR_BLOCKS = 7'h11;
  localparam logic [6:0] ADDR_OVERRUNS = 7'h12;
  localparam logic [6:0] ADDR_SYNC_ERRORS = 7'h13;
  localparam logic [6:0] ADDR_LAST_ITER = 7'h14;
  localparam logic [6:0] ADDR_ADC_TIMEOUTS = 7'h15;
  localparam logic [6:0] ADDR_WINDOW_ERRORS = 7'h16;

  logic        sclk_sync;
  logic        csn_sync;
  logic        mosi_sync;
  logic        sclk_prev_q;
  logic        csn_prev_q;
  logic        active_q;
  logic [4:0]  bit_count_q;
  logic [14:0] shift_q;
  logic        read_frame_q;
  logic [6:0]  addr_q;
  logic [15:0] out_q;
  logic        sclk_rise;
  logic        frame_start;
  logic        header_done;
  logic        frame_done;
  logic        write_strobe;
  logic [6:0]  header_addr;
  logic [15:0] write_data;
  logic [15:0] read_value;
  logic        iterations_zero_q;
  logic [15:0] blocks_q;
  logic [15:0] overruns_q;
  logic [15:0] sync_errors_q;
  logic [15:0] adc_timeouts_q;
  logic [15:0] window_errors_q;
  logic        clear;
  logic        shift_clk;
  logic        miso_enable;
  logic        miso_clk;
  logic        noise_var_clk;
  logic        pll_gains_clk;
  logic        doppler_gain_clk;

  // pad synchronizers; csn resets to the selected level so that a frame
  // already running when reset ends never shows a falling edge
  clk_sync #(.RESET_VALUE(1'b0)) u_sync_sclk (
    .clk         (clk),
    .rst_n       (rst_n),
    .d           (spi_sclk),
    .q           (sclk_sync)
  );

  clk_sync #(.RESET_VALUE(1'b0)) u_sync_csn (
    .clk         (clk),
    .rst_n       (rst_n),
    .d           (spi_csn),
    .q           (csn_sync)
  );

  clk_sync #(.RESET_VALUE(1'b0)) u_sync_mosi (
    .clk         (clk),
    .rst_n       (rst_n),
    .d           (spi_mosi),
    .q           (mosi_sync)
  );

  // edge detection
  assign sclk_rise = sclk_sync && !sclk_prev_q && active_q;
  assign frame_start = csn_prev_q && !csn_sync;
  assign header_done = sclk_rise && (bit_count_q == 5'd7);
  assign frame_done = sclk_rise && (bit_count_q == 5'd23);
  assign header_addr = {shift_q[5:0], mosi_sync};
  assign write_data = {shift_q[14:0], mosi_sync};
  assign write_strobe = frame_done && !read_frame_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_prev_q <= 1'b0;
      csn_prev_q <= 1'b0;
      active_q <= 1'b0;
      bit_count_q <= 5'd0;
      read_frame_q <= 1'b0;
      addr_q <= 7'd0;
    end else begin
      sclk_prev_q <= sclk_sync;
      csn_prev_q <= csn_sync;

      if (csn_sync) begin
        active_q <= 1'b0;
      end else if (frame_start) begin
        active_q <= 1'b1;
      end

      if (frame_start) begin
        bit_count_q <= 5'd0;
      end else if (sclk_rise && (bit_count_q != 5'd24)) begin
        bit_count_q <= bit_count_q + 5'd1;
      end

      if (header_done) begin
        read_frame_q <= shift_q[6];
        addr_q <= header_addr;
      end
    end
  end

  clk_gate u_cg_shift (
    .clk         (clk),
    .enable      (sclk_rise),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_q <= write_data[14:0];
  end

  // miso shift register, loaded with the register value after the header. Its
  // gate, and those of the configuration registers and counters, also opens in
  // reset, so that the reset acts at a clock edge as it did before gating: a
  // reset that is low from the start of a simulation has no falling edge.
  assign miso_enable = frame_start || header_done || sclk_rise || !rst_n;

  clk_gate u_cg_out (
    .clk         (clk),
    .enable      (miso_enable),
    .test_enable (scan_en),
    .gated_clk   (miso_clk)
  );

  always_ff @(posedge miso_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_q <= 16'd0;
    end else if (frame_start) begin
      out_q <= 16'd0;
    end else if (header_done) begin
      out_q <= read_value;
    end else begin
      out_q <= {out_q[14:0], 1'b0};
    end
  end

  assign spi_miso = out_q[15];
  assign spi_miso_en = active_q;

  // read multiplexer
  always_comb begin
    read_value = 16'd0;
    case (header_addr)
      ADDR_CHIP_ID: read_value = CHIP_ID;
      ADDR_CONTROL: read_value = {15'd0, run};
      ADDR_ITERATIONS: read_value = {12'd0, iterations_zero_q ? 4'd0 : iterations};
      ADDR_TRAIN_PERIOD: read_value = {8'd0, train_period};
      ADDR_NOISE_VAR: read_value = noise_var;
      ADDR_PLL_GAINS: read_value = pll_gains;
      ADDR_DOPPLER_GAIN: read_value = doppler_gain;
      ADDR_SYNC_TOLERANCE: read_value = {12'd0, sync_tolerance};
      ADDR_STATUS: read_value = {14'd0, channel_valid, busy};
      ADDR_BLOCKS: read_value = blocks_q;
      ADDR_OVERRUNS: read_value = overruns_q;
      ADDR_SYNC_ERRORS: read_value = sync_errors_q;
      ADDR_LAST_ITER: read_value = {12'd0, last_iterations};
      ADDR_ADC_TIMEOUTS: read_value = adc_timeouts_q;
      ADDR_WINDOW_ERRORS: read_value = window_errors_q;
      default: read_value = 16'd0;
    endcase
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      clear_counters <= 1'b0;
      iterations <= ITERATIONS_RESET;
      iterations_zero_q <= 1'b0;
      train_period <= 8'd0;
      sync_tolerance <= SYNC_TOLERANCE_RESET;
    end else begin
      clear_counters <= clear;
      if (write_strobe) begin
        case (addr_q)
          ADDR_CONTROL: begin
            run <= write_data[0];
          end
          ADDR_ITERATIONS: begin
            iterations <= (write_data[3:0] == 4'd0) ? 4'd1 : write_data[3:0];
            iterations_zero_q <= (write_data[3:0] == 4'd0);
          end
          ADDR_TRAIN_PERIOD: begin
            train_period <= write_data[7:0];
          end
          ADDR_SYNC_TOLERANCE: begin
            sync_tolerance <= write_data[3:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // wide configuration registers, clocked only when written
  clk_gate u_cg_noise_var (
    .clk         (clk),
    .enable      ((write_strobe && (addr_q == ADDR_NOISE_VAR)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (noise_var_clk)
  );

  clk_gate u_cg_pll_gains (
    .clk         (clk),
    .enable      ((write_strobe && (addr_q == ADDR_PLL_GAINS)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pll_gains_clk)
  );

  clk_gate u_cg_doppler_gain (
    .clk         (clk),
    .enable      ((write_strobe && (addr_q == ADDR_DOPPLER_GAIN)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (doppler_gain_clk)
  );

  always_ff @(posedge noise_var_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_var <= NOISE_VAR_RESET;
    end else begin
      noise_var <= write_data;
    end
  end

  always_ff @(posedge pll_gains_clk or negedge rst_n) begin
    if (!rst_n) begin
      pll_gains <= PLL_GAINS_RESET;
    end else begin
      pll_gains <= write_data;
    end
  end

  always_ff @(posedge doppler_gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler_gain <= DOPPLER_GAIN_RESET;
    end else begin
      doppler_gain <= write_data;
    end
  end

  // event counters, which count an event in the clearing cycle
  assign clear = write_strobe && (addr_q == ADDR_CONTROL) && write_data[1];

  spi_counter #(.SATURATE(1'b0)) u_count_blocks (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .event_pulse (ev_block_done),
    .count       (blocks_q)
  );

  spi_counter #(.SATURATE(1'b1)) u_count_overruns (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .event_pulse (ev_overrun),
    .count       (overruns_q)
  );

  spi_counter #(.SATURATE(1'b1)) u_count_sync_errors (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .event_pulse (ev_sync_error),
    .count       (sync_errors_q)
  );

  spi_counter #(.SATURATE(1'b1)) u_count_adc_timeouts (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .event_pulse (ev_adc_timeout),
    .count       (adc_timeouts_q)
  );

  spi_counter #(.SATURATE(1'b1)) u_count_window_errors (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .event_pulse (ev_window_error),
    .count       (window_errors_q)
  );

endmodule
