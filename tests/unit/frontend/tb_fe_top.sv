module tb_fe_top;
  import teq_pkg::*;

  localparam int MAX_FRAMES = 8192;
  localparam int MAX_RUNS = 64;
  localparam int MAX_LLR = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.340 clk = !clk;

  logic [111:0] frames [MAX_FRAMES];
  logic [15:0]  runs [MAX_RUNS];
  logic [15:0]  llr_words [MAX_LLR];
  logic [31:0]  params [5];
  string        folder;
  string        log_name;
  int           log_file;
  longint       cycle = 0;

  // ports between the units
  logic        frame_valid = 1'b0;
  logic        frame_sync = 1'b0;
  logic [95:0] frame_data = '0;
  logic        block_ready;
  logic        block_end;
  logic        block_take = 1'b0;
  logic        sync_error;
  logic        adc_timeout;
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
  sram_req_t   samp_req [4];
  logic [63:0] samp_rdata [4];
  logic        start = 1'b0;
  logic        done;
  logic        train = 1'b0;
  logic        pull_in = 1'b0;
  logic        first_iter = 1'b0;
  logic        last_iter = 1'b0;
  sram_req_t   spec0_req;
  sram_req_t   spec1_req;
  sram_req_t   llr_a_req;
  sram_req_t   llr_b_req;
  sram_req_t   bench_llr_req = SRAM_IDLE;
  logic        bench_llr = 1'b0;
  logic [15:0] llr_a_rdata;
  logic [15:0] llr_b_rdata;
  logic [63:0] spec0_rdata;
  logic [63:0] spec1_rdata;
  logic        window_error;
  logic [15:0] pll_gains;
  logic [15:0] doppler_gain;
  logic [3:0]  sync_tolerance;

  samp_top u_samp (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .frame_valid    (frame_valid),
    .frame_sync     (frame_sync),
    .frame_data     (frame_data),
    .run            (1'b1),
    .sync_tolerance (sync_tolerance),
    .samp_a0_req    (samp_req[0]),
    .samp_a1_req    (samp_req[1]),
    .samp_b0_req    (samp_req[2]),
    .samp_b1_req    (samp_req[3]),
    .samp_a0_rdata  (samp_rdata[0]),
    .samp_a1_rdata  (samp_rdata[1]),
    .samp_b0_rdata  (samp_rdata[2]),
    .samp_b1_rdata  (samp_rdata[3]),
    .block_ready    (block_ready),
    .block_end      (block_end),
    .block_take     (block_take),
    .sync_error     (sync_error),
    .adc_timeout    (adc_timeout),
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
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .done          (done),
    .train         (train),
    .pull_in       (pull_in),
    .first_iter    (first_iter),
    .last_iter     (last_iter),
    .spec0_req     (spec0_req),
    .spec1_req     (spec1_req),
    .llr_a_req     (llr_a_req),
    .llr_b_req     (llr_b_req),
    .llr_a_rdata   (llr_a_rdata),
    .llr_b_rdata   (llr_b_rdata),
    .pll_gains     (pll_gains),
    .doppler_gain  (doppler_gain),
    .window_error  (window_error),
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

  for (genvar m = 0; m < 4; m++) begin : g_samp
    mem_sp #(.DEPTH(512)) u_mem (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .req       (samp_req[m]),
      .func_hold (1'b0),
      .bist_en   (1'b0),
      .bist_req  (SRAM_IDLE),
      .rdata     (samp_rdata[m])
    );
  end

  mem_sp #(.DEPTH(256)) u_spec0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .req       (spec0_req),
    .func_hold (1'b0),
    .bist_en   (1'b0),
    .bist_req  (SRAM_IDLE),
    .rdata     (spec0_rdata)
  );

  mem_sp #(.DEPTH(256)) u_spec1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .req       (spec1_req),
    .func_hold (1'b0),
    .bist_en   (1'b0),
    .bist_req  (SRAM_IDLE),
    .rdata     (spec1_rdata)
  );

  mem_dp u_llr (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .req_a      (bench_llr ? bench_llr_req : llr_a_req),
    .req_b      (llr_b_req),
    .func_hold  (1'b0),
    .bist_en    (1'b0),
    .bist_req_a (SRAM_IDLE),
    .bist_req_b (SRAM_IDLE),
    .rdata_a    (llr_a_rdata),
    .rdata_b    (llr_b_rdata)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // frames, as adc_top delivers them
  int frames_sent = 0;

  initial begin : drive_frames
    int total;
    wait (rst_n);
    total = int'(params[3]);
    for (int f = 0; f < total; f++) begin
      repeat (int'(frames[f][111:100])) @(negedge clk);
      frame_valid <= 1'b1;
      frame_sync <= frames[f][96];
      frame_data <= frames[f][95:0];
      frames_sent = f + 1;
      $fdisplay(log_file, "F %0d %0d", cycle, frames[f][96]);
      @(negedge clk);
      frame_valid <= 1'b0;
    end
  end

  // sample ring events
  always @(posedge clk) begin
    if (rst_n) begin
      if (block_end || sync_error || adc_timeout || window_error) begin
        $fdisplay(log_file, "E %0d %0d %0d %0d %0d", cycle, block_end, sync_error, adc_timeout, window_error);
      end
    end
  end

  logic [9:0] reach_seen = '0;

  always @(posedge clk) begin
    if (fe_reach != reach_seen) begin
      reach_seen <= fe_reach;
      $fdisplay(log_file, "R %0d %0d", cycle, fe_reach);
    end
  end

  // optional trace window
  longint trace_from = -1;
  longint trace_to = -1;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  always @(posedge clk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("%0d fv %0d ready %0d take %0d start %0d done %0d state %0d sent %0d", cycle, frame_valid, block_ready, block_take, start, done, u_fe.state_q, frames_sent);
    end
  end

  int run_index = 0;

  // run starts
  always @(posedge clk) begin
    if (start) begin
      $fdisplay(log_file, "S %0d %0d", run_index, cycle);
    end
  end

  // output writes
  always @(posedge clk) begin
    if (spec0_req.men && spec0_req.wen) begin
      $fdisplay(log_file, "W %0d 0 %0d %0d %06x", run_index, spec0_req.addr, spec0_req.bm[24], spec0_req.bm[24] ? spec0_req.din[47:24] : spec0_req.din[23:0]);
    end
    if (spec1_req.men && spec1_req.wen) begin
      $fdisplay(log_file, "W %0d 1 %0d %0d %06x", run_index, spec1_req.addr, spec1_req.bm[24], spec1_req.bm[24] ? spec1_req.din[47:24] : spec1_req.din[23:0]);
    end
    if (spec0_req.men && spec1_req.men) begin
      $fdisplay(log_file, "X two writes in one cycle %0d", cycle);
    end
  end

  // sequencer stand-in
  int llr_chunk = 0;

  task automatic load_llr();
    bench_llr = 1'b1;
    for (int a = 0; a < 512; a++) begin
      bench_llr_req <= '{men: 1'b1, wen: 1'b1, addr: 9'(a), din: {48'd0, llr_words[llr_chunk * 512 + a]}, bm: {48'd0, 16'hFFFF}};
      @(negedge clk);
    end
    bench_llr_req <= SRAM_IDLE;
    @(negedge clk);
    @(negedge clk);
    bench_llr = 1'b0;
    llr_chunk++;
  endtask

  initial begin : sequencer
    int run_total;
    longint begin_cycle;
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/frontend_unit/doppler";
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      log_name = "fe.log";
    end
    $readmemh({folder, "/frames.mem"}, frames);
    $readmemh({folder, "/runs.mem"}, runs);
    $readmemh({folder, "/llr.mem"}, llr_words);
    $readmemh({folder, "/params.mem"}, params);
    pll_gains = params[0][15:0];
    doppler_gain = params[1][15:0];
    sync_tolerance = params[2][3:0];
    run_total = int'(params[4]);
    log_file = $fopen(log_name, "w");
    bench_llr = 1'b1;
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    bench_llr = 1'b0;
    while (run_index < run_total) begin
      while (!block_ready) @(negedge clk);
      block_take <= 1'b1;
      $fdisplay(log_file, "T %0d %0d", cycle, frames_sent);
      @(negedge clk);
      block_take <= 1'b0;
      $fdisplay(log_file, "B %0d %0d %0d %0d", blk_start, blk_linked, blk_last, blk_history);
      forever begin
        pull_in <= runs[run_index][12];
        train <= runs[run_index][8];
        first_iter <= runs[run_index][4];
        last_iter <= runs[run_index][0];
        if (runs[run_index][8] == 1'b0 && runs[run_index][4] == 1'b0) begin
          load_llr();
        end
        @(negedge clk);
        start <= 1'b1;
        begin_cycle = cycle;
        @(negedge clk);
        start <= 1'b0;
        while (!done) @(negedge clk);
        $fdisplay(log_file, "D %0d %0d %0d", run_index, cycle - begin_cycle, llr_chunk);
        run_index++;
        repeat (4) @(negedge clk);
        $fdisplay(log_file, "Q %0d %0d", run_index - 1, fe_reach);
        if (runs[run_index - 1][0] == 1'b1) begin
          break;
        end
      end
    end
    repeat (20) @(negedge clk);
    $fdisplay(log_file, "END %0d", cycle);
    $fclose(log_file);
    $finish;
  end

  initial begin : watchdog
    #5ms;
    $display("watchdog expired");
    $fdisplay(log_file, "TIMEOUT");
    $fclose(log_file);
    $finish;
  end

endmodule
