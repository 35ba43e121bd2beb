module fft_top
  import teq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  fft_mode_t   mode,
  output logic        done,
  output sram_req_t   spec0_req,
  output sram_req_t   spec1_req,
  output sram_req_t   work0_req,
  output sram_req_t   work1_req,
  input  logic [63:0] spec0_rdata,
  input  logic [63:0] spec1_rdata,
  input  logic [63:0] work0_rdata,
  input  logic [63:0] work1_rdata,
  output logic [15:0] exp_hyd,
  output logic [3:0]  exp_single
);

  // cycles from a read request to its write request
  localparam int LATENCY = (FFT_BUTTERFLIES == 2) ? 6 : 7;

  // control
  logic               single;
  logic               inverse;
  logic               issue;
  logic               pass;
  logic [2:0]         stage;
  logic [6:0]         count;
  logic [LATENCY-1:0] valid;
  logic               first_q;
  logic               write;
  logic               write_pass;
  logic [2:0]         write_stage;
  logic [6:0]         write_count;

  fft_control #(
    .LATENCY (LATENCY)
  ) u_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .mode        (mode),
    .done        (done),
    .single      (single),
    .inverse     (inverse),
    .issue       (issue),
    .pass        (pass),
    .stage       (stage),
    .count       (count),
    .valid       (valid),
    .first_q     (first_q),
    .write       (write),
    .write_pass  (write_pass),
    .write_stage (write_stage),
    .write_count (write_count)
  );

  // read addresses
  logic       read_spec;
  logic [7:0] read_address0;
  logic [7:0] read_address1;

  assign read_spec = single ? stage[0] : !stage[0];

  fft_address u_read_address (
    .single    (single),
    .pass      (pass),
    .stage     (stage),
    .count     (count),
    .reverse   (stage == 3'd0),
    .spec_pair (read_spec),
    .address0  (read_address0),
    .address1  (read_address1)
  );

  // write addresses, always in place
  logic       write_spec;
  logic [7:0] write_address0;
  logic [7:0] write_address1;

  assign write_spec = single ? !write_stage[0] : write_stage[0];

  fft_address u_write_address (
    .single    (single),
    .pass      (write_pass),
    .stage     (write_stage),
    .count     (write_count),
    .reverse   (1'b0),
    .spec_pair (write_spec),
    .address0  (write_address0),
    .address1  (write_address1)
  );

  // twiddles; the in-word stage takes the index of the bank 0 word
  logic        in_word;
  logic [6:0]  twiddle_index;
  logic [23:0] twiddle_a;
  logic [23:0] twiddle_b;

  assign in_word = single && (stage == 3'd7);
  assign twiddle_index = in_word ? {^count[5:0], count[5:0]} : 7'(count << (3'd7 - stage));

  fft_twiddle u_twiddle (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid     (issue),
    .index     (twiddle_index),
    .rotate    (in_word),
    .inverse   (inverse),
    .twiddle_a (twiddle_a),
    .twiddle_b (twiddle_b)
  );

  // bank of the top word, carried to the cycles of the read data
  logic [2:0] top_bank_q;
  logic       data_top_bank_q;

  always_ff @(posedge clk) begin
    top_bank_q <= {top_bank_q[1:0], !in_word && (^count)};
    if (valid[2]) begin
      data_top_bank_q <= top_bank_q[2];
    end
  end

  // data side flags, loaded from the write side counters, which reach a
  // stage with its first write; the data of the stage arrives later
  logic source_spec_next;
  logic pair_inputs_next;
  logic top_bank_next;
  logic pair_outputs_q;

  assign source_spec_next = single ? write_stage[0] : !write_stage[0];
  assign pair_inputs_next = single && (write_stage == 3'd0 || write_stage == 3'd7);
  assign top_bank_next = valid[2] ? top_bank_q[2] : data_top_bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_outputs_q <= 1'b0;
    end else begin
      pair_outputs_q <= single && (write_stage == 3'd7);
    end
  end

  // butterfly operands: straight stages take lane a and lane b of the top
  // and bottom words, paired stages both lanes of one word. The operand
  // multiplexers sit between the read registers and the multipliers, so
  // their selects are decoded a cycle early into one-hot registers over the
  // eight read lanes (lane l of spec0, spec1, work0, work1 at 2m + l).
  logic [7:0][23:0] lanes;
  logic [7:0]       a_top_next;
  logic [7:0]       a_bottom_next;
  logic [7:0]       b_top_next;
  logic [7:0]       b_bottom_next;

  assign lanes = {work1_rdata[47:0], work0_rdata[47:0], spec1_rdata[47:0], spec0_rdata[47:0]};

  function automatic logic [7:0] lane_select(input logic spec, input logic bank, input logic lane);
    return 8'd1 << {!spec, bank, lane};
  endfunction

  function automatic logic [23:0] lane_pick(input logic [7:0] select, input logic [7:0][23:0] words);
    logic [23:0] value;
    value = '0;
    for (int i = 0; i < 8; i++) begin
      value = value | (select[i] ? words[i] : 24'd0);
    end
    return value;
  endfunction

  assign a_top_next = lane_select(source_spec_next, top_bank_next, 1'b0);
  assign a_bottom_next = pair_inputs_next ? lane_select(source_spec_next, top_bank_next, 1'b1)
                                          : lane_select(source_spec_next, !top_bank_next, 1'b0);
  assign b_top_next = pair_inputs_next ? lane_select(source_spec_next, !top_bank_next, 1'b0)
                                       : lane_select(source_spec_next, top_bank_next, 1'b1);
  assign b_bottom_next = lane_select(source_spec_next, !top_bank_next, 1'b1);

  // butterflies
  logic [1:0]  shift_a;
  logic [1:0]  shift_b;
  logic [23:0] a_sum;
  logic [23:0] a_difference;
  logic [23:0] b_sum;
  logic [23:0] b_difference;

  if (FFT_BUTTERFLIES == 2) begin : g_two

    logic [7:0] a_top_q;
    logic [7:0] a_bottom_q;
    logic [7:0] b_top_q;
    logic [7:0] b_bottom_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_top_q <= '0;
        a_bottom_q <= '0;
        b_top_q <= '0;
        b_bottom_q <= '0;
      end else begin
        a_top_q <= a_top_next;
        a_bottom_q <= a_bottom_next;
        b_top_q <= b_top_next;
        b_bottom_q <= b_bottom_next;
      end
    end

    fft_butterfly u_butterfly_a (
      .clk            (clk),
      .top            (lane_pick(a_top_q, lanes)),
      .bottom         (lane_pick(a_bottom_q, lanes)),
      .twiddle        (twiddle_a),
      .shift          (shift_a),
      .sum_out        (a_sum),
      .difference_out (a_difference)
    );

    fft_butterfly u_butterfly_b (
      .clk            (clk),
      .top            (lane_pick(b_top_q, lanes)),
      .bottom         (lane_pick(b_bottom_q, lanes)),
      .twiddle        (twiddle_b),
      .shift          (shift_b),
      .sum_out        (b_sum),
      .difference_out (b_difference)
    );

  end else begin : g_one

    // lane a in the first cycle after the read data, lane b in the second;
    // lane_b_q is valid[4] again, kept apart for the twiddle multiplexer.
    // Lane a leaves the butterfly two cycles after its operands and is held
    // for one cycle, to be written together with lane b.
    logic        lane_b_q;
    logic [7:0]  top_q;
    logic [7:0]  bottom_q;
    logic [23:0] unit_sum;
    logic [23:0] unit_difference;
    logic [23:0] hold_sum_q;
    logic [23:0] hold_difference_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_b_q <= 1'b0;
        top_q <= '0;
        bottom_q <= '0;
      end else begin
        lane_b_q <= valid[3];
        top_q <= valid[3] ? b_top_next : a_top_next;
        bottom_q <= valid[3] ? b_bottom_next : a_bottom_next;
      end
    end

    fft_butterfly u_butterfly (
      .clk            (clk),
      .top            (lane_pick(top_q, lanes)),
      .bottom         (lane_pick(bottom_q, lanes)),
      .twiddle        (lane_b_q ? twiddle_b : twiddle_a),
      .shift          (lane_b_q ? shift_b : shift_a),
      .sum_out        (unit_sum),
      .difference_out (unit_difference)
    );

    always_ff @(posedge clk) begin
      if (valid[5]) begin
        hold_sum_q <= unit_sum;
        hold_difference_q <= unit_difference;
      end
    end

    assign a_sum = hold_sum_q;
    assign a_difference = hold_difference_q;
    assign b_sum = unit_sum;
    assign b_difference = unit_difference;

  end

  // write words; the in-word stage of a single transform writes the two
  // outputs of one butterfly as one word
  logic        write_swap;
  logic [47:0] write_data0;
  logic [47:0] write_data1;

  assign write_swap = ^write_count;

  always_comb begin
    if (pair_outputs_q) begin
      write_data0 = {a_difference, a_sum};
      write_data1 = {b_difference, b_sum};
    end else if (write_swap) begin
      write_data0 = {b_difference, a_difference};
      write_data1 = {b_sum, a_sum};
    end else begin
      write_data0 = {b_sum, a_sum};
      write_data1 = {b_difference, a_difference};
    end
  end

  // request registers
  logic        spec0_men_q;
  logic        spec1_men_q;
  logic        work0_men_q;
  logic        work1_men_q;
  logic        spec0_wen_q;
  logic        spec1_wen_q;
  logic        work0_wen_q;
  logic        work1_wen_q;
  logic [7:0]  spec0_addr_q;
  logic [7:0]  spec1_addr_q;
  logic [7:0]  work0_addr_q;
  logic [7:0]  work1_addr_q;
  logic [47:0] din0_q;
  logic [47:0] din1_q;
  logic        spec_read;
  logic        work_read;
  logic        spec_write;
  logic        work_write;

  assign spec_read = issue && read_spec;
  assign work_read = issue && !read_spec;
  assign spec_write = write && write_spec;
  assign work_write = write && !write_spec;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec0_men_q <= 1'b0;
      spec1_men_q <= 1'b0;
      work0_men_q <= 1'b0;
      work1_men_q <= 1'b0;
      spec0_wen_q <= 1'b0;
      spec1_wen_q <= 1'b0;
      work0_wen_q <= 1'b0;
      work1_wen_q <= 1'b0;
      spec0_addr_q <= '0;
      spec1_addr_q <= '0;
      work0_addr_q <= '0;
      work1_addr_q <= '0;
      din0_q <= '0;
      din1_q <= '0;
    end else begin
      spec0_men_q <= spec_read || spec_write;
      spec1_men_q <= spec_read || spec_write;
      work0_men_q <= work_read || work_write;
      work1_men_q <= work_read || work_write;
      spec0_wen_q <= spec_write;
      spec1_wen_q <= spec_write;
      work0_wen_q <= work_write;
      work1_wen_q <= work_write;
      spec0_addr_q <= spec_write ? write_address0 : (spec_read ? read_address0 : 8'd0);
      spec1_addr_q <= spec_write ? write_address1 : (spec_read ? read_address1 : 8'd0);
      work0_addr_q <= work_write ? write_address0 : (work_read ? read_address0 : 8'd0);
      work1_addr_q <= work_write ? write_address1 : (work_read ? read_address1 : 8'd0);
      din0_q <= write ? write_data0 : 48'd0;
      din1_q <= write ? write_data1 : 48'd0;
    end
  end

  assign spec0_req = '{men: spec0_men_q, wen: spec0_wen_q, addr: {1'b0, spec0_addr_q}, din: {16'd0, din0_q}, bm: {16'd0, {48{spec0_wen_q}}}};
  assign spec1_req = '{men: spec1_men_q, wen: spec1_wen_q, addr: {1'b0, spec1_addr_q}, din: {16'd0, din1_q}, bm: {16'd0, {48{spec1_wen_q}}}};
  assign work0_req = '{men: work0_men_q, wen: work0_wen_q, addr: {1'b0, work0_addr_q}, din: {16'd0, din0_q}, bm: {16'd0, {48{work0_wen_q}}}};
  assign work1_req = '{men: work1_men_q, wen: work1_wen_q, addr: {1'b0, work1_addr_q}, din: {16'd0, din1_q}, bm: {16'd0, {48{work1_wen_q}}}};

  // block scaling
  fft_scale u_scale (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (first_q),
    .first_stage (stage == 3'd0),
    .single      (single),
    .pass        (pass),
    .data0       (din0_q),
    .data1       (din1_q),
    .shift_a     (shift_a),
    .shift_b     (shift_b),
    .exp_hyd     (exp_hyd),
    .exp_single  (exp_single)
  );

endmodule
