`timescale 1ns / 1ps

module tb_mbist;

  import teq_pkg::*;

  localparam real CLK_PERIOD = 8.680;
  localparam int RUN_CYCLES = 11274;

  logic        clk = 1'b0;
  logic        pad_rst_n = 1'b1;
  logic        core_rst_n = 1'b1;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        test_mode;
  logic        mbist_run;
  logic        mbist_invert;
  logic        seq_idle;
  logic        seq_idle_level = 1'b1;
  logic        block_ready;
  logic        func_hold;
  logic        bist_en;
  logic        done;
  logic [10:0] fail;
  logic        traffic = 1'b0;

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
  sram_req_t   func_samp_a0;
  sram_req_t   func_samp_a1;
  sram_req_t   func_samp_b0;
  sram_req_t   func_samp_b1;
  sram_req_t   func_spec0;
  sram_req_t   func_spec1;
  sram_req_t   func_chest0;
  sram_req_t   func_chest1;
  sram_req_t   func_work0;
  sram_req_t   func_work1;
  sram_req_t   func_llr_a;
  sram_req_t   func_llr_b;
  logic [63:0] rdata [0:9];
  logic [15:0] llr_a_rdata;
  logic [15:0] llr_b_rdata;

  int errors = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  tap_top u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .rst_n        (pad_rst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .test_mode    (test_mode),
    .mbist_run    (mbist_run),
    .mbist_invert (mbist_invert),
    .mbist_done   (done),
    .mbist_fail   (fail)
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
    .samp_a0_rdata (rdata[0]),
    .samp_a1_rdata (rdata[1]),
    .samp_b0_rdata (rdata[2]),
    .samp_b1_rdata (rdata[3]),
    .spec0_rdata   (rdata[4]),
    .spec1_rdata   (rdata[5]),
    .chest0_rdata  (rdata[6]),
    .chest1_rdata  (rdata[7]),
    .work0_rdata   (rdata[8]),
    .work1_rdata   (rdata[9]),
    .llr_a_rdata   (llr_a_rdata),
    .llr_b_rdata   (llr_b_rdata),
    .done          (done),
    .fail          (fail)
  );

  mem_sp #(.DEPTH(512)) u_samp_a0 (.clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .req(func_samp_a0), .func_hold(func_hold), .bist_en(bist_en), .bist_req(bist_samp_a0), .rdata(rdata[0]));
  mem_sp #(.DEPTH(512)) u_samp_a1 (.clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .req(func_samp_a1), .func_hold(func_hold), .bist_en(bist_en), .bist_req(bist_samp_a1), .rdata(rdata[1]));
  mem_sp #(.DEPTH(512)) u_samp_b0 (.clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .req(func_samp_b0), .func_hold(func_hold), .bist_en(bist_en), .bist_req(bist_samp_b0), .rdata(rdata[2]));
  mem_sp #(.DEPTH(512)) u_samp_b1 (.clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .req(func_samp_b1), .func_hold(func_hold), .bist_en(bist_en), .bist_req(bist_samp_b1), .rdata(rdata[3]));
  mem_sp #(.DEPTH(256)) u_spec0 (.clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .req(func_spec0), .func_hold(func_hold), .bist_en(bist_en), .bist_req(bist_spec0), .rdata(rdata[4]));
  mem_sp #(.DEPTH(256)) u_spec1 (.clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .req(func_spec1), .func_hold(func_hold), .bist_en(bist_en), .bist_req(bist_spec1), .rdata(rdata[5]));
  mem_sp #(.DEPTH(256)) u_chest0 (.clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .req(func_chest0), .func_hold(func_hold), .bist_en(bist_en), .bist_req(bist_chest0), .rdata(rdata[6]));
  mem_sp #(.DEPTH(256)) u_chest1 (.clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .req(func_chest1), .func_hold(func_hold), .bist_en(bist_en), .bist_req(bist_chest1), .rdata(rdata[7]));
  mem_sp #(.DEPTH(256)) u_work0 (.clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .req(func_work0), .func_hold(func_hold), .bist_en(bist_en), .bist_req(bist_work0), .rdata(rdata[8]));
  mem_sp #(.DEPTH(256)) u_work1 (.clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .req(func_work1), .func_hold(func_hold), .bist_en(bist_en), .bist_req(bist_work1), .rdata(rdata[9]));

  mem_dp u_llr (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (1'b0),
    .req_a      (func_llr_a),
    .req_b      (func_llr_b),
    .func_hold  (func_hold),
    .bist_en    (bist_en),
    .bist_req_a (bist_llr_a),
    .bist_req_b (bist_llr_b),
    .rdata_a    (llr_a_rdata),
    .rdata_b    (llr_b_rdata)
  );

  `include "jtag_host.svh"

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  // random functional traffic, which func_hold must keep from the macros
  function automatic sram_req_t random_request(input bit enable);
    sram_req_t request;
    request.men = enable && ($urandom_range(0, 3) != 0);
    request.wen = $urandom_range(0, 1);
    request.addr = $urandom;
    request.din = {$urandom, $urandom};
    request.bm = '1;
    return request;
  endfunction

  always @(posedge clk) begin
    func_samp_a0 <= random_request(traffic);
    func_samp_a1 <= random_request(traffic);
    func_samp_b0 <= random_request(traffic);
    func_samp_b1 <= random_request(traffic);
    func_spec0 <= random_request(traffic);
    func_spec1 <= random_request(traffic);
    func_chest0 <= random_request(traffic);
    func_chest1 <= random_request(traffic);
    func_work0 <= random_request(traffic);
    func_work1 <= random_request(traffic);
    func_llr_a <= random_request(traffic);
    func_llr_b <= random_request(traffic);
  end

  // enables at the macro pins, as the macro samples them at each edge
  logic [11:0] func_pins;
  logic [11:0] bist_pins;
  assign func_pins = {u_llr.men_b_q, u_llr.men_a_q, u_work1.men_q, u_work0.men_q, u_chest1.men_q,
                      u_chest0.men_q, u_spec1.men_q, u_spec0.men_q, u_samp_b1.men_q, u_samp_b0.men_q,
                      u_samp_a1.men_q, u_samp_a0.men_q};
  assign bist_pins = {bist_llr_b.men, bist_llr_a.men, bist_work1.men, bist_work0.men, bist_chest1.men, bist_chest0.men, bist_spec1.men, bist_spec0.men, bist_samp_b1.men, bist_samp_b0.men, bist_samp_a1.men, bist_samp_a0.men};

  logic        en_history [0:3];
  logic [11:0] any_history [0:3];
  bit          monitor = 1'b0;

  always @(posedge clk) begin
    for (int h = 3; h > 0; h--) begin
      en_history[h] = en_history[h - 1];
      any_history[h] = any_history[h - 1];
    end
    en_history[0] = bist_en;
    any_history[0] = func_pins | bist_pins;
    if (monitor && (core_rst_n === 1'b1) && (en_history[2] !== en_history[1])) begin
      for (int h = 0; h < 4; h++) begin
        check(any_history[h] == 12'd0, "idle cycles around a change of bist_en");
      end
    end
    if (monitor && (bist_en === 1'b1)) begin
      check(func_pins == 12'd0, "no functional enable while bist_en is high");
    end
    if (monitor) begin
      check(!(bist_pins[10] && bist_pins[11]), "one llr port at a time");
    end
  end

  // run bit as the core sees it, to place block_ready and seq_idle on the edge cycle
  localparam int AT_NONE = 0;
  localparam int AT_BEFORE = 1;
  localparam int AT_EDGE = 2;
  localparam int AT_AFTER = 3;
  localparam int AT_ALL = 4;

  logic [3:0] run_seen = '0;
  logic       cycle_before;
  logic       cycle_edge;
  logic       cycle_after;
  int         ready_at = AT_NONE;
  int         busy_at = AT_NONE;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_seen <= '0;
    end else begin
      run_seen <= {run_seen[2:0], mbist_run};
    end
  end

  assign cycle_before = run_seen[0] && !run_seen[1];
  assign cycle_edge = run_seen[1] && !run_seen[2];
  assign cycle_after = run_seen[2] && !run_seen[3];

  function automatic logic placed(input int at, input logic [2:0] cycles);
    return (at == AT_ALL) || (at == AT_BEFORE && cycles[0]) || (at == AT_EDGE && cycles[1]) ||
           (at == AT_AFTER && cycles[2]);
  endfunction

  assign block_ready = placed(ready_at, {cycle_after, cycle_edge, cycle_before});
  assign seq_idle = seq_idle_level && !placed(busy_at, {cycle_after, cycle_edge, cycle_before});

  // run timeline in core clock edges
  int edge_count = 0;
  int starts = 0;
  int t_hold_rise;
  int t_en_rise;
  int t_first_req;
  int t_last_req;
  int t_en_fall;
  int t_hold_fall;
  int t_done_rise;
  int t_edge;
  int ready_cycles = 0;
  int busy_cycles = 0;
  logic last_hold = 1'b0;
  logic last_en = 1'b0;
  logic last_done = 1'b0;
  logic last_any = 1'b0;

  always @(posedge clk) begin
    #1;
    edge_count++;
    if (func_hold && !last_hold) begin
      starts++;
      t_hold_rise = edge_count;
      t_first_req = -1;
    end
    if (!func_hold && last_hold) t_hold_fall = edge_count;
    if (bist_en && !last_en) t_en_rise = edge_count;
    if (!bist_en && last_en) t_en_fall = edge_count;
    if (done && !last_done) t_done_rise = edge_count;
    if (cycle_edge) t_edge = edge_count;
    if (block_ready) ready_cycles++;
    if (!seq_idle) busy_cycles++;
    if ((bist_pins != 12'd0) && !last_any && (t_first_req < 0)) t_first_req = edge_count;
    if (bist_pins != 12'd0) t_last_req = edge_count;
    last_hold = func_hold;
    last_en = bist_en;
    last_done = done;
    last_any = (bist_pins != 12'd0);
  end

  task automatic set_run(input logic invert, input logic run);
    logic [3:0]  captured;
    logic [31:0] data_out;
    shift_ir(4'h9, captured);
    shift_dr(2, {30'd0, invert, run}, data_out);
  endtask

  task automatic read_status(output logic [11:0] status);
    logic [3:0]  captured;
    logic [31:0] data_out;
    shift_ir(4'hA, captured);
    shift_dr(12, 32'd0, data_out);
    status = data_out[11:0];
  endtask

  task automatic wait_done();
    int limit;
    limit = 0;
    @(posedge clk);
    while ((func_hold === 1'b1) && (limit < 20000)) begin
      @(posedge clk);
      limit++;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic run_bist(input logic invert, input logic [10:0] expected, input string what);
    logic [11:0] status;
    int starts_before;
    starts_before = starts;
    set_run(1'b0, 1'b0);
    set_run(invert, 1'b1);
    repeat (10) @(posedge clk);
    check(starts == starts_before + 1, $sformatf("%s: one start", what));
    wait_done();
    check(done === 1'b1, $sformatf("%s: done", what));
    check(fail === expected, $sformatf("%s: fail 0x%03h, expected 0x%03h", what, fail, expected));
    check(t_en_rise - t_hold_rise == 3, $sformatf("%s: bist_en rises at S+%0d", what, t_en_rise - t_hold_rise));
    check(t_first_req - t_hold_rise == 5, $sformatf("%s: first request at S+%0d", what, t_first_req - t_hold_rise));
    check(t_last_req - t_hold_rise == RUN_CYCLES - 7, $sformatf("%s: last request at S+%0d", what, t_last_req - t_hold_rise));
    check(t_en_fall - t_hold_rise == RUN_CYCLES - 3, $sformatf("%s: bist_en falls at S+%0d", what, t_en_fall - t_hold_rise));
    check(t_hold_fall - t_hold_rise == RUN_CYCLES, $sformatf("%s: func_hold falls at S+%0d", what, t_hold_fall - t_hold_rise));
    check(t_done_rise == t_hold_fall, $sformatf("%s: done with func_hold", what));
    read_status(status);
    check(status === {expected, 1'b1}, $sformatf("%s: status 0x%03h", what, status));
  endtask

  task automatic expect_no_start(input string what);
    int starts_before;
    starts_before = starts;
    repeat (3000) @(posedge clk);
    check(starts == starts_before, $sformatf("%s: no start", what));
    check(func_hold === 1'b0 && bist_en === 1'b0, $sformatf("%s: idle", what));
  endtask

  // one run bit edge, with block_ready high or the sequencer busy in a single cycle next to it
  task automatic placed_edge(input int ready, input int busy, input bit expect_start, input string what);
    int starts_before;
    int ready_before;
    int busy_before;
    set_run(1'b0, 1'b0);
    repeat (8) @(posedge clk);
    starts_before = starts;
    ready_before = ready_cycles;
    busy_before = busy_cycles;
    ready_at = ready;
    busy_at = busy;
    set_run(1'b0, 1'b1);
    repeat (10) @(posedge clk);
    ready_at = AT_NONE;
    busy_at = AT_NONE;
    check(ready_cycles - ready_before == (ready != AT_NONE), $sformatf("%s: block_ready cycles", what));
    check(busy_cycles - busy_before == (busy != AT_NONE), $sformatf("%s: busy cycles", what));
    if (expect_start) begin
      check(starts == starts_before + 1, $sformatf("%s: one start", what));
      check(t_hold_rise - t_edge == 1, $sformatf("%s: func_hold rises %0d cycles after the edge cycle", what,
                                                 t_hold_rise - t_edge));
      wait_done();
      check(t_hold_fall - t_hold_rise == RUN_CYCLES, $sformatf("%s: run length", what));
      check(done === 1'b1 && fail === 11'd0, $sformatf("%s: pass", what));
    end else begin
      expect_no_start(what);
      check(starts == starts_before, $sformatf("%s: no start from the edge", what));
      if (func_hold === 1'b1) wait_done();
    end
  endtask

  task automatic pad_reset();
    #3;
    pad_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #1100;
    pad_rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  initial begin
    logic [11:0] status;
    bit          zeros;
    int          starts_lost;

    func_samp_a0 = SRAM_IDLE;
    func_samp_a1 = SRAM_IDLE;
    func_samp_b0 = SRAM_IDLE;
    func_samp_b1 = SRAM_IDLE;
    func_spec0 = SRAM_IDLE;
    func_spec1 = SRAM_IDLE;
    func_chest0 = SRAM_IDLE;
    func_chest1 = SRAM_IDLE;
    func_work0 = SRAM_IDLE;
    func_work1 = SRAM_IDLE;
    func_llr_a = SRAM_IDLE;
    func_llr_b = SRAM_IDLE;
    #5;
    pad_reset();
    trst_n = 1'b0;
    #100;
    trst_n = 1'b1;
    #50;
    tms_reset();
    monitor = 1'b1;
    check(done === 1'b0 && fail === 11'd0 && func_hold === 1'b0 && bist_en === 1'b0, "idle after reset");

    // a pass on fault-free macros, then their contents
    run_bist(1'b0, 11'h000, "pass");
    zeros = 1'b1;
    for (int a = 0; a < 512; a++) begin
      if (u_samp_a0.g_512.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== 64'd0) zeros = 1'b0;
      if (u_samp_b1.g_512.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== 64'd0) zeros = 1'b0;
      if (u_llr.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 16'd0) zeros = 1'b0;
    end
    for (int a = 0; a < 256; a++) begin
      if (u_spec0.g_256.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== 64'd0) zeros = 1'b0;
      if (u_work1.g_256.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== 64'd0) zeros = 1'b0;
    end
    check(zeros, "macros hold zeros after a pass");

    // with functional traffic held off by func_hold
    traffic = 1'b1;
    run_bist(1'b0, 11'h000, "pass with traffic");

    // invert reports fail on every macro
    run_bist(1'b1, 11'h7FF, "invert");

    // stuck bits at the macro outputs
    force u_chest1.dout[40] = 1'b1;
    run_bist(1'b0, 11'h080, "chest1 stuck at 1");
    release u_chest1.dout[40];
    force u_samp_b1.dout[63] = 1'b0;
    run_bist(1'b0, 11'h008, "samp_b1 stuck at 0");
    release u_samp_b1.dout[63];
    force u_llr.dout_b[3] = 1'b0;
    run_bist(1'b0, 11'h400, "llr port b stuck at 0");
    release u_llr.dout_b[3];
    force u_llr.dout_a[15] = 1'b1;
    run_bist(1'b0, 11'h400, "llr port a stuck at 1");
    release u_llr.dout_a[15];

    // after a run with the run bit still high: tms reset, trst_n, rst_n
    tms_reset();
    check(mbist_run === 1'b0, "tms reset clears the run bit");
    expect_no_start("tms reset");
    run_bist(1'b0, 11'h000, "pass before trst_n");
    #10;
    trst_n = 1'b0;
    #100;
    trst_n = 1'b1;
    #50;
    expect_no_start("trst_n alone");
    tms_reset();
    run_bist(1'b0, 11'h000, "pass before rst_n");
    pad_reset();
    expect_no_start("rst_n alone");
    check(done === 1'b0 && fail === 11'd0, "status cleared by rst_n");

    // core reset alone with the run bit held high
    run_bist(1'b0, 11'h000, "pass before core reset");
    @(posedge clk);
    #1;
    core_rst_n = 1'b0;
    #1100;
    @(posedge clk);
    #1;
    core_rst_n = 1'b1;
    expect_no_start("core reset alone");

    // a rising edge while the sequencer is busy is lost
    set_run(1'b0, 1'b0);
    seq_idle_level = 1'b0;
    set_run(1'b0, 1'b1);
    expect_no_start("sequencer busy");
    seq_idle_level = 1'b1;
    expect_no_start("sequencer idle again");

    // a take wins over a run bit edge in the same core cycle, and only in that cycle
    placed_edge(AT_EDGE, AT_NONE, 1'b0, "block ready in the edge cycle");
    placed_edge(AT_NONE, AT_NONE, 1'b1, "no block ready");
    placed_edge(AT_BEFORE, AT_NONE, 1'b1, "block ready in the cycle before the edge");
    placed_edge(AT_AFTER, AT_NONE, 1'b1, "block ready in the cycle after the edge");
    placed_edge(AT_NONE, AT_EDGE, 1'b0, "sequencer busy in the edge cycle");
    placed_edge(AT_NONE, AT_BEFORE, 1'b1, "sequencer busy in the cycle before the edge");
    placed_edge(AT_NONE, AT_AFTER, 1'b1, "sequencer busy in the cycle after the edge");

    // an edge lost to a ready block does not come back when the block is taken
    set_run(1'b0, 1'b0);
    @(posedge clk);
    #1;
    ready_at = AT_ALL;
    starts_lost = starts;
    set_run(1'b0, 1'b1);
    repeat (20) @(posedge clk);
    #1;
    ready_at = AT_NONE;
    expect_no_start("block ready over the edge");
    check(starts == starts_lost, "block ready over the edge: no start from the edge");
    if (func_hold === 1'b1) wait_done();

    // a block ready during a run does not stop it
    set_run(1'b0, 1'b0);
    set_run(1'b0, 1'b1);
    repeat (2000) @(posedge clk);
    #1;
    ready_at = AT_ALL;
    repeat (2000) @(posedge clk);
    #1;
    ready_at = AT_NONE;
    wait_done();
    check(t_hold_fall - t_hold_rise == RUN_CYCLES, "run length with a block ready during the run");
    check(fail === 11'd0 && done === 1'b1, "result with a block ready during the run");

    // edges while running change nothing
    set_run(1'b0, 1'b0);
    set_run(1'b0, 1'b1);
    repeat (2000) @(posedge clk);
    set_run(1'b0, 1'b0);
    set_run(1'b0, 1'b1);
    wait_done();
    check(t_hold_fall - t_hold_rise == RUN_CYCLES, "run length with edges during the run");
    check(fail === 11'd0 && done === 1'b1, "result with edges during the run");
    expect_no_start("after edges during the run");

    // rst_n in mid-run stops the run and starts none
    set_run(1'b0, 1'b0);
    set_run(1'b0, 1'b1);
    repeat (3000) @(posedge clk);
    monitor = 1'b0;
    #3;
    pad_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #1;
    check(func_hold === 1'b0 && bist_en === 1'b0 && done === 1'b0 && fail === 11'd0, "rst_n stops the run");
    #1100;
    pad_rst_n = 1'b1;
    @(posedge clk);
    #1;
    core_rst_n = 1'b1;
    monitor = 1'b1;
    expect_no_start("rst_n in mid-run");
    check(mbist_run === 1'b0, "run bit cleared by rst_n");

    $display("FIGURE mbist_run_cycles %0d", RUN_CYCLES);
    if (errors == 0) begin
      $display("PASS tb_mbist");
    end else begin
      $display("FAIL tb_mbist errors=%0d", errors);
    end
    $finish;
  end

endmodule
