// ============================================================================
// fft_butterfly.sv
// Radix-2 butterfly and conjugate product datapath
// ============================================================================

module fft_butterfly (
  input  logic               core_clk,
  input  logic               product_mode,
  input  logic [31:0]        upper,
  input  logic [31:0]        lower,
  input  logic [33:0]        difference,
  input  logic [31:0]        half,
  input  logic [6:0]         twiddle_early,
  output logic [31:0]        half_sum,
  output logic signed [33:0] product_re,
  output logic signed [33:0] product_im
);

  // --------------------------------------------------------------------------
  // Twiddle lookup
  // --------------------------------------------------------------------------

  // The index arrives one cycle ahead of the operands that it weights, and
  // the lookup is registered, so the table and the operand stage's
  // pre-additions sit in different cycles.
  logic        early_second_quadrant;
  logic [6:0]  cosine_index;
  logic [6:0]  sine_index;
  logic [14:0] early_cosine;
  logic [14:0] early_sine;

  assign early_second_quadrant = twiddle_early > 7'd64;
  assign cosine_index          = early_second_quadrant ? 7'(8'd128 - 8'(twiddle_early)) : twiddle_early;
  assign sine_index            = early_second_quadrant ? twiddle_early - 7'd64 : 7'd64 - twiddle_early;

  twiddle_table u_cosine (
    .index  (cosine_index),
    .cosine (early_cosine)
  );

  twiddle_table u_sine (
    .index  (sine_index),
    .cosine (early_sine)
  );

  logic        second_quadrant;
  logic [14:0] cosine_magnitude;
  logic [14:0] sine_magnitude;

  always_ff @(posedge core_clk) begin
    second_quadrant  <= early_second_quadrant;
    cosine_magnitude <= early_cosine;
    sine_magnitude   <= early_sine;
  end

  // --------------------------------------------------------------------------
  // Operand stage
  // --------------------------------------------------------------------------

  logic signed [15:0] upper_re;
  logic signed [15:0] upper_im;
  logic signed [15:0] lower_re;
  logic signed [15:0] lower_im;

  assign upper_re = upper[31:16];
  assign upper_im = upper[15:0];
  assign lower_re = lower[31:16];
  assign lower_im = lower[15:0];

  logic signed [15:0] twiddle_re;
  logic signed [16:0] twiddle_minus;
  logic signed [16:0] twiddle_negative_plus;

  assign twiddle_re            = second_quadrant ? -$signed({1'b0, cosine_magnitude})
                                                 : $signed({1'b0, cosine_magnitude});
  assign twiddle_minus         = $signed({2'b00, cosine_magnitude}) - $signed({2'b00, sine_magnitude});
  assign twiddle_negative_plus = -$signed({2'b00, cosine_magnitude}) - $signed({2'b00, sine_magnitude});

  // Radix-4 Booth digits of a multiplier operand, three bits per digit:
  // {negative, double, single}
  function automatic logic [26:0] booth_digits(input logic signed [16:0] value);
    logic [18:0] extended;
    logic [2:0]  digit;
    extended = 19'(value);
    for (int j = 0; j < 9; j++) begin
      if (j == 0) begin
        digit = {extended[1:0], 1'b0};
      end else begin
        digit = extended[2 * j + 1 -: 3];
      end
      booth_digits[3 * j +: 3] = {digit[2],
                                  digit == 3'b011 || digit == 3'b100,
                                  digit[1] ^ digit[0]};
    end
  endfunction

  logic signed [16:0] data_re_next;
  logic signed [16:0] data_im_next;
  logic signed [15:0] weight_re_next;
  logic [26:0]        data_re_digits;
  logic [26:0]        data_im_digits;
  logic [23:0]        weight_re_digits;
  logic signed [17:0] data_sum;
  logic signed [16:0] weight_sum;
  logic signed [16:0] weight_difference;
  logic               round;
  logic [31:0]        half_operand;

  // Outside product mode the operands are bank words, whose differences
  // (upper less lower) arrive ready on difference.
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;

  assign difference_re  = difference[33:17];
  assign difference_im  = difference[16:0];
  assign data_re_next   = product_mode ? 17'(upper_re) : difference_re;
  assign data_im_next   = product_mode ? 17'(upper_im) : difference_im;
  assign weight_re_next = product_mode ? lower_re : twiddle_re;

  // The multiplier takes the pre-added operands of its three products from
  // this stage, and the other operand of each product already Booth-encoded.
  // The conjugate of a spectrum word never overflows: FFT words stay below
  // 23,200 in magnitude and accumulator words saturate at +/-32,767.
  always_ff @(posedge core_clk) begin
    data_re_digits   <= booth_digits(data_re_next);
    data_im_digits   <= booth_digits(data_im_next);
    weight_re_digits <= 24'(booth_digits(17'(weight_re_next)));
    if (product_mode) begin
      data_sum          <= 18'(upper_re) + 18'(upper_im);
      weight_sum        <= 17'(lower_re) - 17'(lower_im);
      weight_difference <= -17'(lower_re) - 17'(lower_im);
      round             <= 1'b0;
    end else begin
      data_sum          <= 18'(difference_re) + 18'(difference_im);
      weight_sum        <= second_quadrant ? twiddle_negative_plus : twiddle_minus;
      weight_difference <= second_quadrant ? twiddle_minus : twiddle_negative_plus;
      round             <= 1'b1;
    end
    half_operand <= half;
  end

  // --------------------------------------------------------------------------
  // Multiplier and matching delay of the upper output
  // --------------------------------------------------------------------------

  complex_multiplier u_multiplier (
    .core_clk          (core_clk),
    .data_re_digits    (data_re_digits),
    .data_im_digits    (data_im_digits),
    .data_sum          (data_sum),
    .weight_re_digits  (weight_re_digits),
    .weight_sum        (weight_sum),
    .weight_difference (weight_difference),
    .round             (round),
    .product_re        (product_re),
    .product_im        (product_im)
  );

  logic [31:0] half_delayed;

  always_ff @(posedge core_clk) begin
    half_delayed <= half_operand;
    half_sum     <= half_delayed;
  end

endmodule
