// Radix-2 butterfly of the FFT engine, one per cycle in either direction.
// The first stage forms the sums and the multiplicand (a - b forward, 2b
// inverse), and the second the two exact product sums of the complex multiply.
// The third adds each product sum to its scaled base, then rounds once, half
// to even, and saturates to Q1.15. Results appear iru_pkg::BUTTERFLY_LATENCY
// cycles after their operands.
module iru_butterfly (
  input  logic               clk,
  input  logic               inverse,
  input  logic [31:0]        a,
  input  logic [31:0]        b,
  input  logic signed [16:0] twiddle_cos,
  input  logic signed [16:0] twiddle_sin,
  output logic [31:0]        x,
  output logic [31:0]        y
);

  // Operand components
  logic signed [16:0] a_re;
  logic signed [16:0] a_im;
  logic signed [16:0] b_re;
  logic signed [16:0] b_im;

  assign a_re = 17'(signed'(a[31:16]));
  assign a_im = 17'(signed'(a[15:0]));
  assign b_re = 17'(signed'(b[31:16]));
  assign b_im = 17'(signed'(b[15:0]));

  // Stage 1: sums, multiplicand and twiddle
  //
  // Both directions share one complex multiply. The inverse takes 2b and the
  // conjugate twiddle, so its product and its base (2a) carry one extra bit
  // and every output is rounded at bit 16.
  logic               inverse_q;
  logic signed [16:0] x_base_re_q;
  logic signed [16:0] x_base_im_q;
  logic signed [15:0] y_base_re_q;
  logic signed [15:0] y_base_im_q;
  logic signed [16:0] factor_re_q;
  logic signed [16:0] factor_im_q;
  logic signed [16:0] cosine_q;
  logic signed [16:0] sine_q;

  always_ff @(posedge clk) begin
    inverse_q <= inverse;
    x_base_re_q <= inverse ? a_re <<< 1 : a_re + b_re;
    x_base_im_q <= inverse ? a_im <<< 1 : a_im + b_im;
    y_base_re_q <= inverse ? a[31:16] : 16'sd0;
    y_base_im_q <= inverse ? a[15:0] : 16'sd0;
    factor_re_q <= inverse ? b_re <<< 1 : a_re - b_re;
    factor_im_q <= inverse ? b_im <<< 1 : a_im - b_im;
    cosine_q <= twiddle_cos;
    sine_q <= inverse ? -twiddle_sin : twiddle_sin;
  end

  // Stage 2: product sums
  //
  // The multiplier tree ends in a register here, because the tree, its
  // carry-propagate add and the base add with rounding do not fit one cycle
  // at the slow corner.
  logic               inverse_q2;
  logic signed [16:0] x_base_re_q2;
  logic signed [16:0] x_base_im_q2;
  logic signed [15:0] y_base_re_q2;
  logic signed [15:0] y_base_im_q2;
  logic signed [33:0] product_re_q;
  logic signed [33:0] product_im_q;

  always_ff @(posedge clk) begin
    inverse_q2 <= inverse_q;
    x_base_re_q2 <= x_base_re_q;
    x_base_im_q2 <= x_base_im_q;
    y_base_re_q2 <= y_base_re_q;
    y_base_im_q2 <= y_base_im_q;
    product_re_q <= factor_re_q * cosine_q + factor_im_q * sine_q;
    product_im_q <= factor_im_q * cosine_q - factor_re_q * sine_q;
  end

  // Stage 3: exact sums
  logic signed [33:0] sum_x_re;
  logic signed [33:0] sum_x_im;
  logic signed [33:0] sum_y_re;
  logic signed [33:0] sum_y_im;

  // The constant 2^15 turns the floor at bit 16 into rounding half up.
  assign sum_x_re = (34'(x_base_re_q2) <<< 15) + (inverse_q2 ? product_re_q : 34'sd0) + 34'sd32768;
  assign sum_x_im = (34'(x_base_im_q2) <<< 15) + (inverse_q2 ? product_im_q : 34'sd0) + 34'sd32768;
  assign sum_y_re = (34'(y_base_re_q2) <<< 16) + (inverse_q2 ? -product_re_q : product_re_q) + 34'sd32768;
  assign sum_y_im = (34'(y_base_im_q2) <<< 16) + (inverse_q2 ? -product_im_q : product_im_q) + 34'sd32768;

  // Ties and saturation
  //
  // A tie leaves zeros below bit 16 after the half is added. Rounding half up
  // then gives the odd neighbour of the even result, so clearing bit 0 makes
  // it half to even.
  function automatic logic [15:0] round_saturate(input logic signed [33:0] sum);
    logic signed [17:0] quotient;
    logic               overflow;
    quotient = sum[33:16];
    quotient[0] = quotient[0] & (sum[15:0] != 16'd0);
    overflow = quotient[17:15] != {3{quotient[17]}};
    return overflow ? {quotient[17], {15{~quotient[17]}}} : quotient[15:0];
  endfunction

  always_ff @(posedge clk) begin
    x <= {round_saturate(sum_x_re), round_saturate(sum_x_im)};
    y <= {round_saturate(sum_y_re), round_saturate(sum_y_im)};
  end

endmodule
