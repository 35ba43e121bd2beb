module fe_loop
  import teq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic               store,
  input  logic               pull_end,
  input  logic               rewind,
  input  logic [3:0]         kp_shift,
  input  logic [3:0]         ki_shift,
  input  logic               train,
  input  logic               own,
  input  logic               in_valid,
  input  logic [1:0]         in_h,
  input  logic [7:0]         in_n,
  input  logic [1:0]         in_signs,
  input  logic signed [12:0] in_re,
  input  logic signed [12:0] in_im,
  input  logic [1:0]         end_h,
  output logic signed [15:0] end_omega,
  output sram_req_t          spec0_req,
  output sram_req_t          spec1_req
);

  localparam logic signed [5:0] QPSK = 6'sd11;

  // per hydrophone loop state
  logic [19:0]        theta_q [4];
  logic signed [15:0] omega_q [4];
  logic signed [16:0] error_q [4];
  logic [19:0]        theta_start_q [4];
  logic signed [15:0] omega_start_q [4];
  logic [19:0]        theta_mid_q [4];

  // rotation stage
  logic               valid5_q;
  logic [1:0]         h5_q;
  logic [7:0]         n5_q;
  logic signed [5:0]  d_re5_q;
  logic signed [5:0]  d_im5_q;
  logic signed [12:0] re5_q;
  logic signed [12:0] im5_q;
  logic signed [13:0] sum5_q;
  logic signed [10:0] cos5_q;
  logic signed [10:0] cos_minus_sin5_q;
  logic signed [10:0] cos_plus_sin5_q;

  // product stage
  logic               valid6_q;
  logic [1:0]         h6_q;
  logic [7:0]         n6_q;
  logic signed [5:0]  d_re6_q;
  logic signed [5:0]  d_im6_q;
  logic signed [24:0] common6_q;
  logic signed [24:0] im_part6_q;
  logic signed [24:0] re_part6_q;

  // error stage
  logic               valid7_q;
  logic [1:0]         h7_q;
  logic signed [5:0]  d_re7_q;
  logic signed [5:0]  d_im7_q;
  logic signed [11:0] y_re7_q;
  logic signed [11:0] y_im7_q;

  logic [19:0]        theta;
  logic signed [15:0] omega;
  logic signed [16:0] error;
  logic [8:0]         phase;
  logic [9:0]         sine_j;
  logic [9:0]         sine_k;
  logic signed [10:0] cosine;
  logic signed [10:0] sine;
  logic signed [20:0] error_scaled;
  logic signed [20:0] kp_shifted;
  logic               kp_round;
  logic signed [16:0] ki_shifted;
  logic               ki_round;
  logic signed [17:0] omega_sum;
  logic signed [15:0] omega_next;
  logic [19:0]        theta_next;
  logic [8:0]         chu_index;
  logic [4:0]         chu_low;
  logic [4:0]         chu_high;
  logic signed [5:0]  d_re;
  logic signed [5:0]  d_im;
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;
  logic signed [11:0] y_re;
  logic signed [11:0] y_im;
  logic signed [5:0]  e_re;
  logic signed [5:0]  e_im;
  logic signed [18:0] error_next;
  sram_req_t          write_req;

  // nco table lookup
  assign theta = theta_q[in_h];
  assign omega = omega_q[in_h];
  assign error = error_q[in_h];
  assign phase = theta[19:11];

  fe_sine u_sine_j (
    .index (phase[6:0]),
    .value (sine_j)
  );

  fe_sine u_sine_k (
    .index (7'd127 - phase[6:0]),
    .value (sine_k)
  );

  always_comb begin
    case (phase[8:7])
      2'd0: begin
        cosine = 11'(sine_k);
        sine = 11'(sine_j);
      end
      2'd1: begin
        cosine = -11'(sine_j);
        sine = 11'(sine_k);
      end
      2'd2: begin
        cosine = -11'(sine_k);
        sine = -11'(sine_j);
      end
      default: begin
        cosine = 11'(sine_j);
        sine = -11'(sine_k);
      end
    endcase
  end

  // loop update with the error of the previous output; the half for rounding
  // enters the sums as a carry bit, which keeps a second adder off this path
  assign error_scaled = 21'(error) <<< 3;
  assign kp_shifted = (kp_shift == 4'd15) ? 21'sd0 : (error_scaled >>> kp_shift);
  assign kp_round = (kp_shift != 4'd15) && (kp_shift != 4'd0) && error_scaled[5'(kp_shift) - 5'd1];
  assign ki_shifted = (ki_shift == 4'd15) ? 17'sd0 : (error >>> ki_shift);
  assign ki_round = (ki_shift != 4'd15) && (ki_shift != 4'd0) && error[5'(ki_shift) - 5'd1];
  assign omega_sum = 18'(omega) + 18'(ki_shifted) + 18'(ki_round);
  assign omega_next = (omega_sum > 18'sd32767) ? 16'sd32767 : ((omega_sum < -18'sd32768) ? -16'sd32768 : omega_sum[15:0]);
  assign theta_next = theta + 20'(omega) + kp_shifted[19:0] + 20'(kp_round);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 4; h++) begin
        theta_q[h] <= 20'd0;
        omega_q[h] <= 16'sd0;
        error_q[h] <= 17'sd0;
        theta_start_q[h] <= 20'd0;
        omega_start_q[h] <= 16'sd0;
        theta_mid_q[h] <= 20'd0;
      end
    end else if (load) begin
      for (int h = 0; h < 4; h++) begin
        // a training block's second run starts from the pulled-in phase set back by twice the advance over
        // outputs 128 to 255, which is the advance of the locked loop over the block
        theta_q[h] <= rewind ? {theta_mid_q[h][18:0], 1'b0} - theta_start_q[h] : theta_start_q[h];
        omega_q[h] <= omega_start_q[h];
        error_q[h] <= 17'sd0;
      end
    end else if (pull_end || (store && !train)) begin
      for (int h = 0; h < 4; h++) begin
        theta_start_q[h] <= theta_q[h];
        omega_start_q[h] <= omega_q[h];
      end
    end else begin
      if (in_valid) begin
        theta_q[in_h] <= theta_next;
        omega_q[in_h] <= omega_next;
        if (in_n == 8'd128) begin
          theta_mid_q[in_h] <= theta;
        end
      end
      if (valid7_q) begin
        error_q[h7_q] <= error_next[16:0];
      end
    end
  end

  // the pulled-in state of a training block also starts the next block
  assign end_omega = train ? omega_start_q[end_h] : omega_q[end_h];

  // decision: training symbol from n squared, or the decoder's signs
  assign chu_index = 9'(in_n * in_n);

  fe_chu u_chu_low (
    .index ({1'b0, chu_index[6:0]}),
    .value (chu_low)
  );

  fe_chu u_chu_high (
    .index (8'd128 - {1'b0, chu_index[6:0]}),
    .value (chu_high)
  );

  always_comb begin
    if (train) begin
      case (chu_index[8:7])
        2'd0: begin
          d_re = 6'(chu_high);
          d_im = 6'(chu_low);
        end
        2'd1: begin
          d_re = -6'(chu_low);
          d_im = 6'(chu_high);
        end
        2'd2: begin
          d_re = -6'(chu_high);
          d_im = -6'(chu_low);
        end
        default: begin
          d_re = 6'(chu_low);
          d_im = -6'(chu_high);
        end
      endcase
    end else begin
      d_re = in_signs[0] ? -QPSK : QPSK;
      d_im = in_signs[1] ? -QPSK : QPSK;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5_q <= 1'b0;
      valid6_q <= 1'b0;
      valid7_q <= 1'b0;
    end else begin
      valid5_q <= in_valid;
      valid6_q <= valid5_q;
      valid7_q <= valid6_q;
    end
  end

  always_ff @(posedge clk) begin
    h5_q <= in_h;
    n5_q <= in_n;
    d_re5_q <= d_re;
    d_im5_q <= d_im;
    re5_q <= in_re;
    im5_q <= in_im;
    sum5_q <= 14'(in_re) + 14'(in_im);
    cos5_q <= cosine;
    cos_minus_sin5_q <= cosine - sine;
    cos_plus_sin5_q <= cosine + sine;
  end

  // rotation by exp(-j theta) with three products
  always_ff @(posedge clk) begin
    h6_q <= h5_q;
    n6_q <= n5_q;
    d_re6_q <= d_re5_q;
    d_im6_q <= d_im5_q;
    common6_q <= 25'(sum5_q) * 25'(cos5_q) + 25'sd1024;
    im_part6_q <= 25'(im5_q) * 25'(cos_minus_sin5_q);
    re_part6_q <= 25'(re5_q) * 25'(cos_plus_sin5_q);
  end

  assign sum_re = common6_q - im_part6_q;
  assign sum_im = common6_q - re_part6_q;
  assign y_re = sum_re[22:11];
  assign y_im = sum_im[22:11];

  always_ff @(posedge clk) begin
    h7_q <= h6_q;
    d_re7_q <= d_re6_q;
    d_im7_q <= d_im6_q;
    y_re7_q <= y_re;
    y_im7_q <= y_im;
  end

  // output write, pair layout
  always_comb begin
    write_req = SRAM_IDLE;
    write_req.men = 1'b1;
    write_req.wen = 1'b1;
    write_req.addr = {1'b0, h6_q[1], n6_q[7:1]};
    write_req.din = {16'd0, y_im, y_re, y_im, y_re};
    write_req.bm = h6_q[0] ? {{40{1'b1}}, 24'd0} : {40'd0, {24{1'b1}}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec0_req <= SRAM_IDLE;
      spec1_req <= SRAM_IDLE;
    end else begin
      spec0_req <= (valid6_q && !(^n6_q)) ? write_req : SRAM_IDLE;
      spec1_req <= (valid6_q && (^n6_q)) ? write_req : SRAM_IDLE;
    end
  end

  // phase error against the decision
  assign e_re = own ? (y_re7_q[11] ? -QPSK : QPSK) : d_re7_q;
  assign e_im = own ? (y_im7_q[11] ? -QPSK : QPSK) : d_im7_q;
  assign error_next = 19'(y_im7_q * e_re) - 19'(y_re7_q * e_im);

endmodule
