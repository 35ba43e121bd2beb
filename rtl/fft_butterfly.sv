module fft_butterfly (
  input  logic        clk,
  input  logic [23:0] top,
  input  logic [23:0] bottom,
  input  logic [23:0] twiddle,
  input  logic [1:0]  shift,
  output logic [23:0] sum_out,
  output logic [23:0] difference_out
);

  // operand registers, so that the lane multiplexers in front of the butterfly
  // and the multipliers behind it fall in separate cycles
  logic [23:0] top_q;
  logic [23:0] bottom_q;
  logic [23:0] twiddle_q;
  logic [1:0]  shift_operand_q;

  always_ff @(posedge clk) begin
    top_q <= top;
    bottom_q <= bottom;
    twiddle_q <= twiddle;
    shift_operand_q <= shift;
  end

  logic signed [11:0] bottom_re;
  logic signed [11:0] bottom_im;
  logic signed [11:0] twiddle_re;
  logic signed [11:0] twiddle_im;

  assign bottom_re = bottom_q[11:0];
  assign bottom_im = bottom_q[23:12];
  assign twiddle_re = twiddle_q[11:0];
  assign twiddle_im = twiddle_q[23:12];

  // products of bottom and twiddle
  logic signed [22:0] re_re_q;
  logic signed [22:0] im_im_q;
  logic signed [22:0] re_im_q;
  logic signed [22:0] im_re_q;
  logic signed [11:0] top_re_q;
  logic signed [11:0] top_im_q;
  logic [1:0]         shift_q;

  always_ff @(posedge clk) begin
    re_re_q <= bottom_re * twiddle_re;
    im_im_q <= bottom_im * twiddle_im;
    re_im_q <= bottom_re * twiddle_im;
    im_re_q <= bottom_im * twiddle_re;
    top_re_q <= top_q[11:0];
    top_im_q <= top_q[23:12];
    shift_q <= shift_operand_q;
  end

  // top scaled to the products, with the rounding half of the shift
  logic signed [24:0] half;
  logic signed [22:0] top_re_scaled;
  logic signed [22:0] top_im_scaled;

  always_comb begin
    case (shift_q)
      2'd0: half = 25'sd1024;
      2'd1: half = 25'sd2048;
      default: half = 25'sd4096;
    endcase
  end

  assign top_re_scaled = {top_re_q, 11'd0};
  assign top_im_scaled = {top_im_q, 11'd0};

  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;
  logic signed [24:0] difference_re;
  logic signed [24:0] difference_im;

  assign sum_re = top_re_scaled + re_re_q - im_im_q + half;
  assign sum_im = top_im_scaled + re_im_q + im_re_q + half;
  assign difference_re = top_re_scaled - re_re_q + im_im_q + half;
  assign difference_im = top_im_scaled - re_im_q - im_re_q + half;

  // ties round to even: the lowest kept bit stays only if a discarded bit
  // is still set after adding the half
  function automatic logic [11:0] scaled(input logic signed [24:0] value, input logic [1:0] shift_value);
    case (shift_value)
      2'd0: return {value[22:12], value[11] && (value[10:0] != 11'd0)};
      2'd1: return {value[23:13], value[12] && (value[11:0] != 12'd0)};
      default: return {value[24:14], value[13] && (value[12:0] != 13'd0)};
    endcase
  endfunction

  // the shift rule keeps every output within 12 bits
  assign sum_out = {scaled(sum_im, shift_q), scaled(sum_re, shift_q)};
  assign difference_out = {scaled(difference_im, shift_q), scaled(difference_re, shift_q)};

endmodule
