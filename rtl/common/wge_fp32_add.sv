module wge_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // biased exponent range, the exponent is two's complement
  function automatic logic below_range(input logic [9:0] exponent);
    below_range = exponent[9] || exponent == 10'd0;
  endfunction

  function automatic logic above_range(input logic [9:0] exponent);
    above_range = !exponent[9] && (exponent[8] || exponent[7:0] == 8'hff);
  endfunction

  // operand classes, a zero exponent reads as zero
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_inf = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hff && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;

  // order by magnitude, so the difference of significands is never negative
  logic       a_larger;
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic [7:0] distance;

  assign a_larger = a[30:0] >= b[30:0];
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];
  assign distance = a_larger ? a_minus_b : b_minus_a;

  // stage 1: swap, exponent distance, special cases
  logic [23:0] large_significand_1;
  logic [23:0] small_significand_1;
  logic [7:0]  exponent_1;
  logic [4:0]  shift_1;
  logic        sign_1;
  logic        subtract_1;
  logic        zero_sign_1;
  logic        nan_1;
  logic        inf_1;
  logic        inf_sign_1;

  always_ff @(posedge clk) begin
    if (a_larger) begin
      large_significand_1 <= {!a_zero, a_zero ? 23'd0 : a[22:0]};
      small_significand_1 <= {!b_zero, b_zero ? 23'd0 : b[22:0]};
      exponent_1 <= a[30:23];
      sign_1 <= a[31];
    end else begin
      large_significand_1 <= {!b_zero, b_zero ? 23'd0 : b[22:0]};
      small_significand_1 <= {!a_zero, a_zero ? 23'd0 : a[22:0]};
      exponent_1 <= b[30:23];
      sign_1 <= b[31];
    end
    shift_1 <= distance[7:5] != 3'd0 ? 5'd31 : distance[4:0];
    subtract_1 <= a[31] ^ b[31];
    zero_sign_1 <= a[31] && b[31];
    nan_1 <= a_nan || b_nan || (a_inf && b_inf && a[31] != b[31]);
    inf_1 <= a_inf || b_inf;
    inf_sign_1 <= a_inf ? a[31] : b[31];
  end

  // stage 2: align with guard, round and sticky bits, then add or subtract
  // the first step shifts out a zero, so it needs no sticky term
  logic [26:0] align_1;
  logic [26:0] align_2;
  logic [26:0] align_4;
  logic [26:0] align_8;
  logic [26:0] align_16;
  logic        sticky_2;
  logic        sticky_4;
  logic        sticky_8;
  logic        sticky_16;

  assign align_1 = shift_1[0] ? {1'b0, small_significand_1, 2'b00} : {small_significand_1, 3'b000};
  assign align_2 = shift_1[1] ? {2'b00, align_1[26:2]} : align_1;
  assign sticky_2 = shift_1[1] && align_1[1:0] != 2'd0;
  assign align_4 = shift_1[2] ? {4'd0, align_2[26:4]} : align_2;
  assign sticky_4 = sticky_2 || (shift_1[2] && align_2[3:0] != 4'd0);
  assign align_8 = shift_1[3] ? {8'd0, align_4[26:8]} : align_4;
  assign sticky_8 = sticky_4 || (shift_1[3] && align_4[7:0] != 8'd0);
  assign align_16 = shift_1[4] ? {16'd0, align_8[26:16]} : align_8;
  assign sticky_16 = sticky_8 || (shift_1[4] && align_8[15:0] != 16'd0);

  logic [27:0] large_term;
  logic [27:0] small_term;

  assign large_term = {1'b0, large_significand_1, 3'b000};
  assign small_term = {1'b0, align_16[26:1], align_16[0] || sticky_16};

  logic [27:0] sum_2;
  logic [7:0]  exponent_2;
  logic        sign_2;
  logic        zero_sign_2;
  logic        nan_2;
  logic        inf_2;
  logic        inf_sign_2;

  always_ff @(posedge clk) begin
    sum_2 <= subtract_1 ? large_term - small_term : large_term + small_term;
    exponent_2 <= exponent_1;
    sign_2 <= sign_1;
    zero_sign_2 <= zero_sign_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    inf_sign_2 <= inf_sign_1;
  end

  // stage 3: leading-zero normalization
  logic [31:0] sum_extended;
  logic [4:0]  leading_zeros;
  logic        sum_zero;
  logic [31:0] normal;

  assign sum_extended = {sum_2, 4'd0};

  wge_leading_zeros #(
    .LEVELS (5)
  ) u_leading_zeros (
    .value (sum_extended),
    .count (leading_zeros),
    .zero  (sum_zero)
  );

  assign normal = sum_extended << leading_zeros;

  logic [23:0] significand_3;
  logic        guard_3;
  logic        sticky_3;
  logic [9:0]  exponent_3;
  logic        sign_3;
  logic        exact_zero_3;
  logic        zero_sign_3;
  logic        nan_3;
  logic        inf_3;
  logic        inf_sign_3;

  always_ff @(posedge clk) begin
    significand_3 <= normal[31:8];
    guard_3 <= normal[7];
    sticky_3 <= normal[6:4] != 3'd0;
    exponent_3 <= {2'b00, exponent_2} + 10'd1 - {5'd0, leading_zeros};
    sign_3 <= sign_2;
    exact_zero_3 <= sum_zero;
    zero_sign_3 <= zero_sign_2;
    nan_3 <= nan_2;
    inf_3 <= inf_2;
    inf_sign_3 <= inf_sign_2;
  end

  // stage 4: round to nearest even, range check, pack
  // Both exponent candidates are range checked in parallel with the rounding
  // increment, and the carry out of the significand only selects.
  logic        round_up;
  logic        carry;
  logic [22:0] fraction;
  logic [9:0]  exponent_next;
  logic        underflow;
  logic        overflow;

  assign round_up = guard_3 && (sticky_3 || significand_3[0]);
  assign carry = round_up && significand_3[22:0] == 23'h7f_ffff;
  assign fraction = significand_3[22:0] + {22'd0, round_up};
  assign exponent_next = exponent_3 + 10'd1;
  assign underflow = carry ? below_range(exponent_next) : below_range(exponent_3);
  assign overflow = carry ? above_range(exponent_next) : above_range(exponent_3);

  always_ff @(posedge clk) begin
    if (nan_3) begin
      result <= 32'h7fc0_0000;
    end else if (inf_3) begin
      result <= {inf_sign_3, 8'hff, 23'd0};
    end else if (exact_zero_3) begin
      result <= {zero_sign_3, 31'd0};
    end else if (underflow) begin
      result <= {sign_3, 31'd0};
    end else if (overflow) begin
      result <= {sign_3, 8'hff, 23'd0};
    end else begin
      result <= {sign_3, carry ? exponent_next[7:0] : exponent_3[7:0], fraction};
    end
  end

endmodule
