module wge_fp32_mul (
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

  // radix-4 booth rows of the significand product
  // Sign extension uses the usual constant-one prefix, and the +1 of a negative
  // row sits in the free low bits of the next row. Row 12 is never negative.
  logic [23:0]      a_significand;
  logic [26:0]      b_digits;
  wire [12:0][47:0] partial;

  assign a_significand = {1'b1, a[22:0]};
  assign b_digits = {2'b00, 1'b1, b[22:0], 1'b0};

  for (genvar row = 0; row < 13; row++) begin : g_row
    logic        one;
    logic        two;
    logic        negative;
    logic [24:0] magnitude;

    assign one = b_digits[2*row+1] ^ b_digits[2*row];
    assign two = (b_digits[2*row+2] && !b_digits[2*row+1] && !b_digits[2*row])
                 || (!b_digits[2*row+2] && b_digits[2*row+1] && b_digits[2*row]);
    assign negative = b_digits[2*row+2];
    assign magnitude = one ? {1'b0, a_significand} : two ? {a_significand, 1'b0} : 25'd0;

    if (row == 0) begin : g_first
      assign partial[row] = {20'd0, !negative, negative, negative, magnitude ^ {25{negative}}};
    end else begin : g_next
      assign partial[row] = ({21'd0, 1'b1, !negative, magnitude ^ {25{negative}}} << (2 * row))
                            | (48'(b_digits[2*row]) << (2 * row - 2));
    end
  end

  // carry-save tree, 13 rows to 2 in five levels
  function automatic logic [47:0] sum3(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    sum3 = x ^ y ^ z;
  endfunction

  function automatic logic [47:0] carry3(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    carry3 = {(x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]), 1'b0};
  endfunction

  wire [8:0][47:0] level1;
  wire [5:0][47:0] level2;
  wire [3:0][47:0] level3;
  wire [2:0][47:0] level4;
  wire [1:0][47:0] level5;

  for (genvar group = 0; group < 4; group++) begin : g_level1
    assign level1[2*group] = sum3(partial[3*group], partial[3*group+1], partial[3*group+2]);
    assign level1[2*group+1] = carry3(partial[3*group], partial[3*group+1], partial[3*group+2]);
  end
  assign level1[8] = partial[12];

  for (genvar group = 0; group < 3; group++) begin : g_level2
    assign level2[2*group] = sum3(level1[3*group], level1[3*group+1], level1[3*group+2]);
    assign level2[2*group+1] = carry3(level1[3*group], level1[3*group+1], level1[3*group+2]);
  end

  for (genvar group = 0; group < 2; group++) begin : g_level3
    assign level3[2*group] = sum3(level2[3*group], level2[3*group+1], level2[3*group+2]);
    assign level3[2*group+1] = carry3(level2[3*group], level2[3*group+1], level2[3*group+2]);
  end

  assign level4[0] = sum3(level3[0], level3[1], level3[2]);
  assign level4[1] = carry3(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];
  assign level5[0] = sum3(level4[0], level4[1], level4[2]);
  assign level5[1] = carry3(level4[0], level4[1], level4[2]);

  // stage 1: product in carry-save form, exponent sum, special cases
  logic [47:0] product_sum_1;
  logic [47:0] product_carry_1;
  logic [9:0]  exponent_1;
  logic        sign_1;
  logic        nan_1;
  logic        inf_1;
  logic        zero_1;

  always_ff @(posedge clk) begin
    product_sum_1 <= level5[0];
    product_carry_1 <= level5[1];
    exponent_1 <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    sign_1 <= a[31] ^ b[31];
    nan_1 <= a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
    inf_1 <= (a_inf || b_inf) && !(a_nan || b_nan || a_zero || b_zero);
    zero_1 <= (a_zero || b_zero) && !(a_nan || b_nan || a_inf || b_inf);
  end

  // stage 2: carry-propagate add, normalize by one place
  // The sticky bits come from a zero test on the carry-save pair, so they do not
  // wait for the carry chain: the low k bits of x + y are all zero exactly when
  // x[i] ^ y[i] equals x[i-1] | y[i-1] for every i below k.
  logic [47:0] product;
  logic [47:0] low_nonzero;

  assign product = product_sum_1 + product_carry_1;
  assign low_nonzero = product_sum_1 ^ product_carry_1 ^ {product_sum_1[46:0] | product_carry_1[46:0], 1'b0};

  logic [23:0] significand_2;
  logic        guard_2;
  logic        sticky_2;
  logic [9:0]  exponent_2;
  logic        sign_2;
  logic        nan_2;
  logic        inf_2;
  logic        zero_2;

  always_ff @(posedge clk) begin
    if (product[47]) begin
      significand_2 <= product[47:24];
      guard_2 <= product[23];
      sticky_2 <= low_nonzero[22:0] != 23'd0;
      exponent_2 <= exponent_1 + 10'd1;
    end else begin
      significand_2 <= product[46:23];
      guard_2 <= product[22];
      sticky_2 <= low_nonzero[21:0] != 22'd0;
      exponent_2 <= exponent_1;
    end
    sign_2 <= sign_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    zero_2 <= zero_1;
  end

  // stage 3: round to nearest even, range check, pack
  // Both exponent candidates are range checked in parallel with the rounding
  // increment, and the carry out of the significand only selects.
  logic        round_up;
  logic        carry;
  logic [22:0] fraction;
  logic [9:0]  exponent_next;
  logic        underflow;
  logic        overflow;

  assign round_up = guard_2 && (sticky_2 || significand_2[0]);
  assign carry = round_up && significand_2[22:0] == 23'h7f_ffff;
  assign fraction = significand_2[22:0] + {22'd0, round_up};
  assign exponent_next = exponent_2 + 10'd1;
  assign underflow = carry ? below_range(exponent_next) : below_range(exponent_2);
  assign overflow = carry ? above_range(exponent_next) : above_range(exponent_2);

  always_ff @(posedge clk) begin
    if (nan_2) begin
      result <= 32'h7fc0_0000;
    end else if (inf_2) begin
      result <= {sign_2, 8'hff, 23'd0};
    end else if (zero_2 || underflow) begin
      result <= {sign_2, 31'd0};
    end else if (overflow) begin
      result <= {sign_2, 8'hff, 23'd0};
    end else begin
      result <= {sign_2, carry ? exponent_next[7:0] : exponent_2[7:0], fraction};
    end
  end

endmodule
