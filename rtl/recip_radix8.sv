module recip_radix8 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        finish,
  input  logic [15:0] divisor,
  output logic [15:0] next_quotient,
  output logic [15:0] quotient
);

  // Correctness of the SRT recurrence. With the divisor m read as d = m / 2^16 in [1/2, 1), the
  // remainder w starts at 1/8 and is kept in carry-save form in units of 2^-16. The invariant is
  // |w| <= d. Each step forms y = 2w, which lies in [-2d, 2d], and an estimate e from the top
  // four bits of both words with one fraction bit. Each word is truncated by less than 1/2, so
  // e <= y < e + 1. A digit of 1 is taken when e >= 0, and then 0 <= y <= 2d, so y - d lies in
  // [-d, d]. A digit of -1 is taken when e <= -1, and then -2d <= y < 0, so y + d lies in
  // [-d, d). A digit of 0 is taken when e = -1/2, and then -1/2 <= y < 1/2, which lies in
  // [-d, d] because d >= 1/2. The estimate lies in [-5/2, 3/2], so a 4-bit sum of the top bits
  // taken modulo 16 is exact. After 18 digits, 2^31 / m = 2^15 / d = Q + w / d with w in
  // [-d, d), so the floor is Q when w >= 0 and Q - 1 when w < 0. Only m = 2^15 gives 2^16,
  // which is clamped to 65535.

  localparam int WIDTH = 19;
  localparam int STEPS = 3;

  logic [WIDTH-1:0] remainder_sum;
  logic [WIDTH-1:0] remainder_carry;
  logic [16:0]      converted;
  logic [16:0]      converted_less;

  logic [WIDTH-1:0] next_sum;
  logic [WIDTH-1:0] next_carry;
  logic [16:0]      next_converted;
  logic [16:0]      next_converted_less;

  logic [WIDTH-1:0] remainder;
  logic [16:0]      result;

  // digit from the estimate of 2w, as a two-bit two's complement value
  function automatic logic [1:0] digit_of(input logic [3:0] s_top, input logic [3:0] c_top);
    logic [3:0] estimate;
    estimate = s_top + c_top;
    if (!estimate[3]) begin
      return 2'b01;
    end else if (estimate == 4'b1111) begin
      return 2'b00;
    end
    return 2'b11;
  endfunction

  // 2w - digit * d, with the +1 of the negated divisor in the free carry bit
  function automatic logic [2*WIDTH-1:0] step(input logic [WIDTH-2:0] s, input logic [WIDTH-2:0] c,
                                               input logic [1:0] digit, input logic [15:0] d);
    logic [WIDTH-1:0] y_sum;
    logic [WIDTH-1:0] y_carry;
    logic [WIDTH-1:0] row;
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    y_sum = {s, 1'b0};
    y_carry = {c, 1'b0};
    case (digit)
      2'b01: row = ~WIDTH'(d);
      2'b11: row = WIDTH'(d);
      default: row = '0;
    endcase
    sum = y_sum ^ y_carry ^ row;
    carry = {(y_sum[WIDTH-2:0] & y_carry[WIDTH-2:0]) | (y_sum[WIDTH-2:0] & row[WIDTH-2:0])
             | (y_carry[WIDTH-2:0] & row[WIDTH-2:0]), digit == 2'b01};
    return {sum, carry};
  endfunction

  // digit of the next step from the top bits alone: s and c are bits 16:12 of the words, row
  // is bits 17:13 of the divisor multiple
  function automatic logic [1:0] digit_after(input logic [4:0] s, input logic [4:0] c,
                                             input logic [4:0] row);
    logic [3:0] sum;
    logic [3:0] carry;
    sum = s[4:1] ^ c[4:1] ^ row[4:1];
    carry = (s[3:0] & c[3:0]) | (s[3:0] & row[3:0]) | (c[3:0] & row[3:0]);
    return digit_of(sum, carry);
  endfunction

  // three steps a cycle. The later digits are found for every value of the digit before them
  // and then picked, so the estimate adders run beside the digit selection.
  always_comb begin
    logic [WIDTH-1:0] sums [STEPS+1];
    logic [WIDTH-1:0] carries [STEPS+1];
    logic [1:0]       digits [STEPS];
    logic [1:0]       guess [STEPS][3];
    logic [4:0]       multiple [3];

    sums[0] = remainder_sum;
    carries[0] = remainder_carry;
    multiple[0] = {2'b11, ~divisor[15:13]};
    multiple[1] = '0;
    multiple[2] = {2'b00, divisor[15:13]};
    for (int k = 0; k < STEPS; k++) begin
      for (int g = 0; g < 3; g++) begin
        guess[k][g] = digit_after(sums[k][WIDTH-3:WIDTH-7], carries[k][WIDTH-3:WIDTH-7], multiple[g]);
      end
      if (k == 0) begin
        digits[k] = digit_of(remainder_sum[WIDTH-2:WIDTH-5], remainder_carry[WIDTH-2:WIDTH-5]);
      end else begin
        case (digits[k-1])
          2'b01: digits[k] = guess[k-1][0];
          2'b11: digits[k] = guess[k-1][2];
          default: digits[k] = guess[k-1][1];
        endcase
      end
      {sums[k+1], carries[k+1]} = step(sums[k][WIDTH-2:0], carries[k][WIDTH-2:0], digits[k], divisor);
    end
    next_sum = sums[STEPS];
    next_carry = carries[STEPS];

    // on-the-fly conversion, converted_less = converted - 1
    next_converted = converted;
    next_converted_less = converted_less;
    for (int k = 0; k < STEPS; k++) begin
      case (digits[k])
        2'b01: begin
          next_converted_less = {next_converted[15:0], 1'b0};
          next_converted = {next_converted[15:0], 1'b1};
        end
        2'b11: begin
          next_converted = {next_converted_less[15:0], 1'b1};
          next_converted_less = {next_converted_less[15:0], 1'b0};
        end
        default: begin
          next_converted = {next_converted[15:0], 1'b0};
          next_converted_less = {next_converted_less[15:0], 1'b1};
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder_sum <= WIDTH'(1) << 13;
      remainder_carry <= '0;
      converted <= '0;
      converted_less <= '1;
    end else begin
      remainder_sum <= next_sum;
      remainder_carry <= next_carry;
      converted <= next_converted;
      converted_less <= next_converted_less;
    end
  end

  // sign of the last remainder, then the clamp of 2^16
  assign remainder = remainder_sum + remainder_carry;
  assign result = remainder[WIDTH-1] ? converted_less : converted;
  assign next_quotient = result[16] ? 16'hffff : result[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient <= '0;
    end else if (finish) begin
      quotient <= next_quotient;
    end
  end

endmodule
