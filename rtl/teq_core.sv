module teq_core
  import teq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_clk,
  input  logic        adc_sync,
  input  logic [11:0] adc_data,
  output logic        out_clk,
  output logic [3:0]  out_data,
  output logic        out_valid,
  output logic        out_start,
  input  logic        spi_sclk,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        trst_n,
  input  logic        scan_en
);

  // clocks and resets
  logic       test_mode;
  logic       core_rst_n;
  logic       adc_rst_n;
  logic       divided_clk;
  logic       clk_div4;
  logic       stage_update;
  logic       port_update;
  logic [5:0] unit_clk_en;
  logic       fe_clk;
  logic       fft_clk;
  logic       mmse_clk;
  logic       map_clk;
  logic       demap_clk;
  logic       bcjr_clk;

  rst_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  rst_sync u_rst_adc (
    .clk       (adc_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (adc_rst_n)
  );

  clk_div u_clk_div (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clk_div4     (divided_clk),
    .stage_update (stage_update),
    .port_update  (port_update)
  );

  // out_clk follows clk in test mode
  clk_mux u_div4_mux (
    .clk0    (divided_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (clk_div4)
  );

  assign out_clk = clk_div4;

  clk_gate u_cg_fe (
    .clk         (clk),
    .enable      (unit_clk_en[0]),
    .test_enable (scan_en),
    .gated_clk   (fe_clk)
  );

  clk_gate u_cg_fft (
    .clk         (clk),
    .enable      (unit_clk_en[1]),
    .test_enable (scan_en),
    .gated_clk   (fft_clk)
  );

  clk_gate u_cg_mmse (
    .clk         (clk),
    .enable      (unit_clk_en[2]),
    .test_enable (scan_en),
    .gated_clk   (mmse_clk)
  );

  clk_gate u_cg_map (
    .clk         (clk),
    .enable      (unit_clk_en[3]),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  clk_gate u_cg_demap (
    .clk         (clk),
    .enable      (unit_clk_en[4]),
    .test_enable (scan_en),
    .gated_clk   (demap_clk)
  );

  clk_gate u_cg_bcjr (
    .clk         (clk),
    .enable      (unit_clk_en[5]),
    .test_enable (scan_en),
    .gated_clk   (bcjr_clk)
  );

  // register file and status
  logic        run;
  logic        clear_counters;
  logic [3:0]  iterations;
  logic [7:0]  train_period;
  logic [15:0] noise_var;
  logic [15:0] pll_gains;
  logic [15:0] doppler_gain;
  logic [3:0]  sync_tolerance;
  logic        seq_busy;
  logic [3:0]  last_iterations;
  logic        channel_valid;
  logic        ev_block_done;
  logic        ev_overrun;
  logic        ev_sync_error;
  logic        ev_adc_timeout;
  logic        ev_window_error;

  // sequencer
  step_t       step;
  fft_mode_t   fft_mode;
  logic        train;
  logic        pull_in;
  logic        first_iter;
  logic        last_iter;
  logic        block_end;
  logic        block_ready;
  logic        block_take;
  logic        seq_idle;
  logic        map_start;
  logic        fft_start;
  logic        fe_start;
  logic        mmse_start;
  logic        demap_start;
  logic        bcjr_start;
  logic        map_done;
  logic        fft_done;
  logic        fe_done;
  logic        mmse_done;
  logic        demap_done;
  logic        bcjr_done;
  logic        send;
  logic        out_busy;

  // memory bist
  logic        mbist_run;
  logic        mbist_invert;
  logic        mbist_done;
  logic [10:0] mbist_fail;
  logic        func_hold;
  logic        bist_en;
  sram_req_t   bist_samp_a0;
  sram_req_t   bist_samp_a1;
  sram_req_t   bist_samp_b0;
  sram_req_t   bist_samp_b1;
  sram_req_t   bist_spec0;
  sram_req_t   bist_spec1;
  sram_req_t   bist_chest0;
  sram_req_t   bist_chest1;
  sram_req_t   bist_work0;
  sram_req_t   bist_work1;
  sram_req_t   bist_llr_a;
  sram_req_t   bist_llr_b;

  // macro ports
  sram_req_t   samp_a0_req;
  sram_req_t   samp_a1_req;
  sram_req_t   samp_b0_req;
  sram_req_t   samp_b1_req;
  sram_req_t   spec0_req;
  sram_req_t   spec1_req;
  sram_req_t   chest0_req;
  sram_req_t   chest1_req;
  sram_req_t   work0_req;
  sram_req_t   work1_req;
  sram_req_t   llr_a_req;
  sram_req_t   llr_b_req;
  logic [63:0] samp_a0_rdata;
  logic [63:0] samp_a1_rdata;
  logic [63:0] samp_b0_rdata;
  logic [63:0] samp_b1_rdata;
  logic [63:0] spec0_rdata;
  logic [63:0] spec1_rdata;
  logic [63:0] chest0_rdata;
  logic [63:0] chest1_rdata;
  logic [63:0] work0_rdata;
  logic [63:0] work1_rdata;
  logic [15:0] llr_a_rdata;
  logic [15:0] llr_b_rdata;

  // unit requests
  sram_req_t   map_work0_req;
  sram_req_t   map_work1_req;
  sram_req_t   map_llr_a_req;
  sram_req_t   map_llr_b_req;
  sram_req_t   fft_spec0_req;
  sram_req_t   fft_spec1_req;
  sram_req_t   fft_work0_req;
  sram_req_t   fft_work1_req;
  sram_req_t   fe_spec0_req;
  sram_req_t   fe_spec1_req;
  sram_req_t   fe_llr_a_req;
  sram_req_t   fe_llr_b_req;
  sram_req_t   mmse_spec0_req;
  sram_req_t   mmse_spec1_req;
  sram_req_t   mmse_chest0_req;
  sram_req_t   mmse_chest1_req;
  sram_req_t   mmse_work0_req;
  sram_req_t   mmse_work1_req;
  sram_req_t   demap_work0_req;
  sram_req_t   demap_work1_req;
  sram_req_t   demap_llr_a_req;
  sram_req_t   demap_llr_b_req;
  sram_req_t   bcjr_work0_req;
  sram_req_t   bcjr_work1_req;
  sram_req_t   bcjr_llr_a_req;
  sram_req_t   bcjr_llr_b_req;
  logic [15:0] exp_hyd;
  logic [3:0]  exp_single;
  logic        dec_we;
  logic [7:0]  dec_addr;
  logic        dec_bit;

  // adc frames
  logic        frame_valid;
  logic        frame_sync;
  logic [95:0] frame_data;

  // scan ports, stitched to the chains after placement
  logic [5:0]  scan_out;
  logic [3:0]  out_data_func;
  logic        out_valid_func;
  logic        out_start_func;

  // sample ring and front end
  logic [3:0]  samp_wr_next;
  logic [1:0]  samp_rd_en;
  logic [9:0]  samp_rd_addr0;
  logic [9:0]  samp_rd_addr1;
  logic [47:0] samp_rd_data0;
  logic [47:0] samp_rd_data1;
  logic [9:0]  blk_start;
  logic        blk_linked;
  logic [9:0]  blk_last;
  logic [4:0]  blk_history;
  logic [9:0]  fe_reach;

  adc_top u_adc (
    .adc_clk     (adc_clk),
    .adc_rst_n   (adc_rst_n),
    .adc_sync    (adc_sync),
    .adc_data    (adc_data),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .frame_valid (frame_valid),
    .frame_sync  (frame_sync),
    .frame_data  (frame_data)
  );

  samp_top u_samp (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .frame_valid    (frame_valid),
    .frame_sync     (frame_sync),
    .frame_data     (frame_data),
    .run            (run),
    .sync_tolerance (sync_tolerance),
    .samp_a0_req    (samp_a0_req),
    .samp_a1_req    (samp_a1_req),
    .samp_b0_req    (samp_b0_req),
    .samp_b1_req    (samp_b1_req),
    .samp_a0_rdata  (samp_a0_rdata),
    .samp_a1_rdata  (samp_a1_rdata),
    .samp_b0_rdata  (samp_b0_rdata),
    .samp_b1_rdata  (samp_b1_rdata),
    .block_ready    (block_ready),
    .block_end      (block_end),
    .block_take     (block_take),
    .sync_error     (ev_sync_error),
    .adc_timeout    (ev_adc_timeout),
    .samp_wr_next   (samp_wr_next),
    .samp_rd_en     (samp_rd_en),
    .samp_rd_addr0  (samp_rd_addr0),
    .samp_rd_addr1  (samp_rd_addr1),
    .samp_rd_data0  (samp_rd_data0),
    .samp_rd_data1  (samp_rd_data1),
    .blk_start      (blk_start),
    .blk_linked     (blk_linked),
    .blk_last       (blk_last),
    .blk_history    (blk_history),
    .fe_reach       (fe_reach)
  );

  fe_top u_fe (
    .clk           (fe_clk),
    .rst_n         (core_rst_n),
    .start         (fe_start),
    .done          (fe_done),
    .train         (train),
    .pull_in       (pull_in),
    .first_iter    (first_iter),
    .last_iter     (last_iter),
    .spec0_req     (fe_spec0_req),
    .spec1_req     (fe_spec1_req),
    .llr_a_req     (fe_llr_a_req),
    .llr_b_req     (fe_llr_b_req),
    .llr_a_rdata   (llr_a_rdata),
    .llr_b_rdata   (llr_b_rdata),
    .pll_gains     (pll_gains),
    .doppler_gain  (doppler_gain),
    .window_error  (ev_window_error),
    .samp_wr_next  (samp_wr_next),
    .samp_rd_en    (samp_rd_en),
    .samp_rd_addr0 (samp_rd_addr0),
    .samp_rd_addr1 (samp_rd_addr1),
    .samp_rd_data0 (samp_rd_data0),
    .samp_rd_data1 (samp_rd_data1),
    .blk_start     (blk_start),
    .blk_linked    (blk_linked),
    .blk_last      (blk_last),
    .blk_history   (blk_history),
    .fe_reach      (fe_reach)
  );

  // combiner, mapper and demapper
  logic [12:0] variance;
  logic [7:0]  gain_mantissa;
  logic [5:0]  gain_exponent;
  logic [19:0] soft_gain;
  logic        soft_used;

  map_top u_map (
    .clk         (map_clk),
    .rst_n       (core_rst_n),
    .start       (map_start),
    .done        (map_done),
    .llr_a_req   (map_llr_a_req),
    .llr_b_req   (map_llr_b_req),
    .work0_req   (map_work0_req),
    .work1_req   (map_work1_req),
    .llr_a_rdata (llr_a_rdata),
    .llr_b_rdata (llr_b_rdata),
    .work0_rdata (work0_rdata),
    .work1_rdata (work1_rdata),
    .variance    (variance)
  );

  mmse_top u_mmse (
    .clk           (mmse_clk),
    .rst_n         (core_rst_n),
    .start         (mmse_start),
    .done          (mmse_done),
    .train         (train),
    .first_iter    (first_iter),
    .spec0_req     (mmse_spec0_req),
    .spec1_req     (mmse_spec1_req),
    .chest0_req    (mmse_chest0_req),
    .chest1_req    (mmse_chest1_req),
    .work0_req     (mmse_work0_req),
    .work1_req     (mmse_work1_req),
    .spec0_rdata   (spec0_rdata),
    .spec1_rdata   (spec1_rdata),
    .chest0_rdata  (chest0_rdata),
    .chest1_rdata  (chest1_rdata),
    .work0_rdata   (work0_rdata),
    .work1_rdata   (work1_rdata),
    .exp_hyd       (exp_hyd),
    .exp_single    (exp_single),
    .noise_var     (noise_var),
    .variance      (variance),
    .gain_mantissa (gain_mantissa),
    .gain_exponent (gain_exponent),
    .soft_gain     (soft_gain),
    .soft_used     (soft_used)
  );

  demap_top u_demap (
    .clk           (demap_clk),
    .rst_n         (core_rst_n),
    .start         (demap_start),
    .done          (demap_done),
    .work0_req     (demap_work0_req),
    .work1_req     (demap_work1_req),
    .work0_rdata   (work0_rdata),
    .work1_rdata   (work1_rdata),
    .llr_a_req     (demap_llr_a_req),
    .llr_b_req     (demap_llr_b_req),
    .llr_a_rdata   (llr_a_rdata),
    .llr_b_rdata   (llr_b_rdata),
    .exp_single    (exp_single),
    .gain_mantissa (gain_mantissa),
    .gain_exponent (gain_exponent),
    .soft_gain     (soft_gain),
    .soft_used     (soft_used)
  );

  fft_top u_fft (
    .clk         (fft_clk),
    .rst_n       (core_rst_n),
    .start       (fft_start),
    .mode        (fft_mode),
    .done        (fft_done),
    .spec0_req   (fft_spec0_req),
    .spec1_req   (fft_spec1_req),
    .work0_req   (fft_work0_req),
    .work1_req   (fft_work1_req),
    .spec0_rdata (spec0_rdata),
    .spec1_rdata (spec1_rdata),
    .work0_rdata (work0_rdata),
    .work1_rdata (work1_rdata),
    .exp_hyd     (exp_hyd),
    .exp_single  (exp_single)
  );

  bcjr_top u_bcjr (
    .clk         (bcjr_clk),
    .rst_n       (core_rst_n),
    .start       (bcjr_start),
    .done        (bcjr_done),
    .last_iter   (last_iter),
    .llr_a_req   (bcjr_llr_a_req),
    .llr_b_req   (bcjr_llr_b_req),
    .work0_req   (bcjr_work0_req),
    .work1_req   (bcjr_work1_req),
    .llr_a_rdata (llr_a_rdata),
    .llr_b_rdata (llr_b_rdata),
    .work0_rdata (work0_rdata),
    .work1_rdata (work1_rdata),
    .dec_we      (dec_we),
    .dec_addr    (dec_addr),
    .dec_bit     (dec_bit)
  );

  seq_top u_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .run             (run),
    .iterations      (iterations),
    .train_period    (train_period),
    .block_end       (block_end),
    .block_ready     (block_ready),
    .block_take      (block_take),
    .bist_busy       (func_hold),
    .seq_idle        (seq_idle),
    .step            (step),
    .unit_clk_en     (unit_clk_en),
    .map_start       (map_start),
    .fft_start       (fft_start),
    .fe_start        (fe_start),
    .mmse_start      (mmse_start),
    .demap_start     (demap_start),
    .bcjr_start      (bcjr_start),
    .map_done        (map_done),
    .fft_done        (fft_done),
    .fe_done         (fe_done),
    .mmse_done       (mmse_done),
    .demap_done      (demap_done),
    .bcjr_done       (bcjr_done),
    .fft_mode        (fft_mode),
    .train           (train),
    .pull_in         (pull_in),
    .first_iter      (first_iter),
    .last_iter       (last_iter),
    .send            (send),
    .out_busy        (out_busy),
    .busy            (seq_busy),
    .channel_valid   (channel_valid),
    .last_iterations (last_iterations),
    .ev_block_done   (ev_block_done),
    .ev_overrun      (ev_overrun)
  );

  seq_mux u_seq_mux (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .step            (step),
    .map_work0_req   (map_work0_req),
    .map_work1_req   (map_work1_req),
    .map_llr_a_req   (map_llr_a_req),
    .map_llr_b_req   (map_llr_b_req),
    .fft_spec0_req   (fft_spec0_req),
    .fft_spec1_req   (fft_spec1_req),
    .fft_work0_req   (fft_work0_req),
    .fft_work1_req   (fft_work1_req),
    .fe_spec0_req    (fe_spec0_req),
    .fe_spec1_req    (fe_spec1_req),
    .fe_llr_a_req    (fe_llr_a_req),
    .fe_llr_b_req    (fe_llr_b_req),
    .mmse_spec0_req  (mmse_spec0_req),
    .mmse_spec1_req  (mmse_spec1_req),
    .mmse_chest0_req (mmse_chest0_req),
    .mmse_chest1_req (mmse_chest1_req),
    .mmse_work0_req  (mmse_work0_req),
    .mmse_work1_req  (mmse_work1_req),
    .demap_work0_req (demap_work0_req),
    .demap_work1_req (demap_work1_req),
    .demap_llr_a_req (demap_llr_a_req),
    .demap_llr_b_req (demap_llr_b_req),
    .bcjr_work0_req  (bcjr_work0_req),
    .bcjr_work1_req  (bcjr_work1_req),
    .bcjr_llr_a_req  (bcjr_llr_a_req),
    .bcjr_llr_b_req  (bcjr_llr_b_req),
    .spec0_req       (spec0_req),
    .spec1_req       (spec1_req),
    .chest0_req      (chest0_req),
    .chest1_req      (chest1_req),
    .work0_req       (work0_req),
    .work1_req       (work1_req),
    .llr_a_req       (llr_a_req),
    .llr_b_req       (llr_b_req)
  );

  // memories
  mem_sp #(.DEPTH(512)) u_samp_a0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .req       (samp_a0_req),
    .func_hold (func_hold),
    .bist_en   (bist_en),
    .bist_req  (bist_samp_a0),
    .rdata     (samp_a0_rdata)
  );

  mem_sp #(.DEPTH(512)) u_samp_a1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .req       (samp_a1_req),
    .func_hold (func_hold),
    .bist_en   (bist_en),
    .bist_req  (bist_samp_a1),
    .rdata     (samp_a1_rdata)
  );

  mem_sp #(.DEPTH(512)) u_samp_b0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .req       (samp_b0_req),
    .func_hold (func_hold),
    .bist_en   (bist_en),
    .bist_req  (bist_samp_b0),
    .rdata     (samp_b0_rdata)
  );

  mem_sp #(.DEPTH(512)) u_samp_b1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .req       (samp_b1_req),
    .func_hold (func_hold),
    .bist_en   (bist_en),
    .bist_req  (bist_samp_b1),
    .rdata     (samp_b1_rdata)
  );

  mem_sp #(.DEPTH(256)) u_spec0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .req       (spec0_req),
    .func_hold (func_hold),
    .bist_en   (bist_en),
    .bist_req  (bist_spec0),
    .rdata     (spec0_rdata)
  );

  mem_sp #(.DEPTH(256)) u_spec1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .req       (spec1_req),
    .func_hold (func_hold),
    .bist_en   (bist_en),
    .bist_req  (bist_spec1),
    .rdata     (spec1_rdata)
  );

  mem_sp #(.DEPTH(256)) u_chest0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .req       (chest0_req),
    .func_hold (func_hold),
    .bist_en   (bist_en),
    .bist_req  (bist_chest0),
    .rdata     (chest0_rdata)
  );

  mem_sp #(.DEPTH(256)) u_chest1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .req       (chest1_req),
    .func_hold (func_hold),
    .bist_en   (bist_en),
    .bist_req  (bist_chest1),
    .rdata     (chest1_rdata)
  );

  mem_sp #(.DEPTH(256)) u_work0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .req       (work0_req),
    .func_hold (func_hold),
    .bist_en   (bist_en),
    .bist_req  (bist_work0),
    .rdata     (work0_rdata)
  );

  mem_sp #(.DEPTH(256)) u_work1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .req       (work1_req),
    .func_hold (func_hold),
    .bist_en   (bist_en),
    .bist_req  (bist_work1),
    .rdata     (work1_rdata)
  );

  mem_dp u_llr (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .req_a      (llr_a_req),
    .req_b      (llr_b_req),
    .func_hold  (func_hold),
    .bist_en    (bist_en),
    .bist_req_a (bist_llr_a),
    .bist_req_b (bist_llr_b),
    .rdata_a    (llr_a_rdata),
    .rdata_b    (llr_b_rdata)
  );

  mbist_top u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run           (mbist_run),
    .invert        (mbist_invert),
    .seq_idle      (seq_idle),
    .block_ready   (block_ready),
    .func_hold     (func_hold),
    .bist_en       (bist_en),
    .bist_samp_a0  (bist_samp_a0),
    .bist_samp_a1  (bist_samp_a1),
    .bist_samp_b0  (bist_samp_b0),
    .bist_samp_b1  (bist_samp_b1),
    .bist_spec0    (bist_spec0),
    .bist_spec1    (bist_spec1),
    .bist_chest0   (bist_chest0),
    .bist_chest1   (bist_chest1),
    .bist_work0    (bist_work0),
    .bist_work1    (bist_work1),
    .bist_llr_a    (bist_llr_a),
    .bist_llr_b    (bist_llr_b),
    .samp_a0_rdata (samp_a0_rdata),
    .samp_a1_rdata (samp_a1_rdata),
    .samp_b0_rdata (samp_b0_rdata),
    .samp_b1_rdata (samp_b1_rdata),
    .spec0_rdata   (spec0_rdata),
    .spec1_rdata   (spec1_rdata),
    .chest0_rdata  (chest0_rdata),
    .chest1_rdata  (chest1_rdata),
    .work0_rdata   (work0_rdata),
    .work1_rdata   (work1_rdata),
    .llr_a_rdata   (llr_a_rdata),
    .llr_b_rdata   (llr_b_rdata),
    .done          (mbist_done),
    .fail          (mbist_fail)
  );

  tap_top u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .rst_n        (rst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .test_mode    (test_mode),
    .mbist_run    (mbist_run),
    .mbist_invert (mbist_invert),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  spi_top u_spi (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .spi_sclk        (spi_sclk),
    .spi_csn         (spi_csn),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_miso_en     (spi_miso_en),
    .run             (run),
    .clear_counters  (clear_counters),
    .iterations      (iterations),
    .train_period    (train_period),
    .noise_var       (noise_var),
    .pll_gains       (pll_gains),
    .doppler_gain    (doppler_gain),
    .sync_tolerance  (sync_tolerance),
    .busy            (seq_busy),
    .last_iterations (last_iterations),
    .channel_valid   (channel_valid),
    .ev_block_done   (ev_block_done),
    .ev_overrun      (ev_overrun),
    .ev_sync_error   (ev_sync_error),
    .ev_adc_timeout  (ev_adc_timeout),
    .ev_window_error (ev_window_error)
  );

  out_top u_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dec_we       (dec_we),
    .dec_addr     (dec_addr),
    .dec_bit      (dec_bit),
    .send         (send),
    .busy         (out_busy),
    .stage_update (stage_update),
    .port_update  (port_update),
    .out_data     (out_data_func),
    .out_valid    (out_valid_func),
    .out_start    (out_start_func)
  );

  // scan outputs share the output pads in test mode
  (* keep *) sg13g2_buf_2 u_scan_out0 (
    .A (1'b0),
    .X (scan_out[0])
  );

  (* keep *) sg13g2_buf_2 u_scan_out1 (
    .A (1'b0),
    .X (scan_out[1])
  );

  (* keep *) sg13g2_buf_2 u_scan_out2 (
    .A (1'b0),
    .X (scan_out[2])
  );

  (* keep *) sg13g2_buf_2 u_scan_out3 (
    .A (1'b0),
    .X (scan_out[3])
  );

  (* keep *) sg13g2_buf_2 u_scan_out4 (
    .A (1'b0),
    .X (scan_out[4])
  );

  (* keep *) sg13g2_buf_2 u_scan_out5 (
    .A (1'b0),
    .X (scan_out[5])
  );

  sg13g2_mux2_2 u_scan_mux0 (
    .A0 (out_data_func[0]),
    .A1 (scan_out[0]),
    .S  (test_mode),
    .X  (out_data[0])
  );

  sg13g2_mux2_2 u_scan_mux1 (
    .A0 (out_data_func[1]),
    .A1 (scan_out[1]),
    .S  (test_mode),
    .X  (out_data[1])
  );

  sg13g2_mux2_2 u_scan_mux2 (
    .A0 (out_data_func[2]),
    .A1 (scan_out[2]),
    .S  (test_mode),
    .X  (out_data[2])
  );

  sg13g2_mux2_2 u_scan_mux3 (
    .A0 (out_data_func[3]),
    .A1 (scan_out[3]),
    .S  (test_mode),
    .X  (out_data[3])
  );

  sg13g2_mux2_2 u_scan_mux4 (
    .A0 (out_valid_func),
    .A1 (scan_out[4]),
    .S  (test_mode),
    .X  (out_valid)
  );

  sg13g2_mux2_2 u_scan_mux5 (
    .A0 (out_start_func),
    .A1 (scan_out[5]),
    .S  (test_mode),
    .X  (out_start)
  );

endmodule
