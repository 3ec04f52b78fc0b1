// ============================================================================
// complex_multiplier.sv
// Two-stage three-product complex multiplier for the FFT engine
// ============================================================================

module complex_multiplier (
  input  logic               core_clk,
  input  logic [26:0]        data_re_digits,
  input  logic [26:0]        data_im_digits,
  input  logic signed [17:0] data_sum,
  input  logic [23:0]        weight_re_digits,
  input  logic signed [16:0] weight_sum,
  input  logic signed [16:0] weight_difference,
  input  logic               round,
  output logic signed [33:0] product_re,
  output logic signed [33:0] product_im
);

  // --------------------------------------------------------------------------
  // Radix-4 Booth rows
  // --------------------------------------------------------------------------

  // Sum of Booth rows first .. first + count - 1 of x * y, weighted from row
  // first, with y given as its digits {negative, double, single}. Each row is
  // kept unsigned by inverting its sign bit, and the constant 2^18 per row
  // that this adds is taken off again in the same sum. The rows, their
  // negative bits and the constant are reduced in carry-save rows ahead of
  // one adder: summed one after another they gave an adder per row in
  // series, the top's slowest path after the tree.
  function automatic logic [51:0] row_carry_save(input logic [25:0] a,
                                                 input logic [25:0] b,
                                                 input logic [25:0] c);
    logic [25:0] sum;
    logic [25:0] carry;
    sum   = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {sum, carry << 1};
  endfunction

  function automatic logic signed [25:0] booth_rows(input logic signed [17:0] x,
                                                    input logic [26:0]        digits,
                                                    input int                 first,
                                                    input int                 count);
    logic [6:0][25:0] operand;
    logic [25:0]      negative_bits;
    logic [25:0]      constant;
    logic [2:0]       digit;
    logic [18:0]      magnitude;
    logic [18:0]      row;
    logic [25:0]      sum [5];
    logic [25:0]      carry [5];
    operand       = '0;
    negative_bits = 26'd0;
    constant      = 26'd0;
    for (int j = 0; j < count; j++) begin
      digit = digits[3 * (first + j) +: 3];
      if (digit[0]) begin
        magnitude = 19'(x);
      end else if (digit[1]) begin
        magnitude = 19'(x) << 1;
      end else begin
        magnitude = 19'd0;
      end
      row           = magnitude ^ {19{digit[2]}};
      operand[j]    = 26'({~row[18], row[17:0]}) << (2 * j);
      negative_bits = negative_bits | (26'(digit[2]) << (2 * j));
      constant      = constant - (26'd1 << (18 + 2 * j));
    end
    operand[5] = negative_bits;
    operand[6] = constant;

    {sum[0], carry[0]} = row_carry_save(operand[0], operand[1], operand[2]);
    {sum[1], carry[1]} = row_carry_save(operand[3], operand[4], operand[5]);
    {sum[2], carry[2]} = row_carry_save(sum[0], carry[0], sum[1]);
    {sum[3], carry[3]} = row_carry_save(sum[2], carry[2], carry[1]);
    {sum[4], carry[4]} = row_carry_save(sum[3], carry[3], operand[6]);
    return sum[4] + carry[4];
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: half products
  // --------------------------------------------------------------------------

  // re = k1 - k3 and im = k1 + k2 with k1 = weight_re (data_re + data_im),
  // k2 = data_re (weight_im - weight_re), k3 = data_im (weight_re + weight_im).
  // Each product is split after Booth row 3, so a stage holds at most five
  // rows and the four-operand sums sit in the next stage.
  logic signed [25:0] k1_low;
  logic signed [25:0] k1_high;
  logic signed [25:0] k2_low;
  logic signed [25:0] k2_high;
  logic signed [25:0] k3_low;
  logic signed [25:0] k3_high;
  logic               round_stage;

  always_ff @(posedge core_clk) begin
    k1_low      <= booth_rows(data_sum, 27'(weight_re_digits), 0, 4);
    k1_high     <= booth_rows(data_sum, 27'(weight_re_digits), 4, 4);
    k2_low      <= booth_rows(18'(weight_difference), data_re_digits, 0, 4);
    k2_high     <= booth_rows(18'(weight_difference), data_re_digits, 4, 5);
    k3_low      <= booth_rows(18'(weight_sum), data_im_digits, 0, 4);
    k3_high     <= booth_rows(18'(weight_sum), data_im_digits, 4, 5);
    round_stage <= round;
  end

  // --------------------------------------------------------------------------
  // Stage 2: real and imaginary sums
  // --------------------------------------------------------------------------

  // Written as adders in a row, each sum mapped to four carry-propagate
  // adders in series, 38 gates deep on the placed top. Carry-save rows leave
  // one adder. A subtrahend enters inverted, and its +1 joins the constant.
  function automatic logic [67:0] carry_save(input logic [33:0] a,
                                             input logic [33:0] b,
                                             input logic [33:0] c);
    logic [33:0] sum;
    logic [33:0] carry;
    sum   = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {sum, carry << 1};
  endfunction

  logic [33:0] bias;
  logic [33:0] re_constant;

  assign bias        = round_stage ? 34'd16384 : 34'd0;
  assign re_constant = bias + 34'd2;

  logic [33:0] k1_upper;
  logic [33:0] k1_lower;
  logic [33:0] k2_upper;
  logic [33:0] k2_lower;
  logic [33:0] k3_upper_inverted;
  logic [33:0] k3_lower_inverted;

  assign k1_upper          = 34'(k1_high) << 8;
  assign k1_lower          = 34'(k1_low);
  assign k2_upper          = 34'(k2_high) << 8;
  assign k2_lower          = 34'(k2_low);
  assign k3_upper_inverted = ~(34'(k3_high) << 8);
  assign k3_lower_inverted = ~34'(k3_low);

  logic [33:0] re_sum_1;
  logic [33:0] re_sum_2;
  logic [33:0] re_sum_3;
  logic [33:0] re_carry_1;
  logic [33:0] re_carry_2;
  logic [33:0] re_carry_3;
  logic [33:0] im_sum_1;
  logic [33:0] im_sum_2;
  logic [33:0] im_sum_3;
  logic [33:0] im_carry_1;
  logic [33:0] im_carry_2;
  logic [33:0] im_carry_3;

  assign {re_sum_1, re_carry_1} = carry_save(k1_upper, k1_lower, k3_upper_inverted);
  assign {re_sum_2, re_carry_2} = carry_save(re_sum_1, re_carry_1, k3_lower_inverted);
  assign {re_sum_3, re_carry_3} = carry_save(re_sum_2, re_carry_2, re_constant);
  assign {im_sum_1, im_carry_1} = carry_save(k1_upper, k1_lower, k2_upper);
  assign {im_sum_2, im_carry_2} = carry_save(im_sum_1, im_carry_1, k2_lower);
  assign {im_sum_3, im_carry_3} = carry_save(im_sum_2, im_carry_2, bias);

  always_ff @(posedge core_clk) begin
    product_re <= re_sum_3 + re_carry_3;
    product_im <= im_sum_3 + im_carry_3;
  end

endmodule
