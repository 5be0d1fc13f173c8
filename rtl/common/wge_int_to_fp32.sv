module wge_int_to_fp32 (
  input  logic        clk,
  input  logic [31:0] value,
  output logic [31:0] result
);

  // stage 1: sign and magnitude, -2^31 maps to 2^31
  logic [31:0] magnitude_1;
  logic        sign_1;

  always_ff @(posedge clk) begin
    magnitude_1 <= value[31] ? 32'd0 - value : value;
    sign_1 <= value[31];
  end

  // stage 2: leading-zero normalization
  logic [4:0]  leading_zeros;
  logic        magnitude_zero;
  logic [31:0] normal;

  wge_leading_zeros #(
    .LEVELS (5)
  ) u_leading_zeros (
    .value (magnitude_1),
    .count (leading_zeros),
    .zero  (magnitude_zero)
  );

  assign normal = magnitude_1 << leading_zeros;

  logic [23:0] significand_2;
  logic        guard_2;
  logic        sticky_2;
  logic [7:0]  exponent_2;
  logic        sign_2;
  logic        zero_2;

  always_ff @(posedge clk) begin
    significand_2 <= normal[31:8];
    guard_2 <= normal[7];
    sticky_2 <= normal[6:0] != 7'd0;
    exponent_2 <= 8'd158 - {3'd0, leading_zeros};
    sign_2 <= sign_1;
    zero_2 <= magnitude_zero;
  end

  // stage 3: round to nearest even and pack, the largest result is 2^31
  logic        round_up;
  logic        carry;
  logic [22:0] fraction;

  assign round_up = guard_2 && (sticky_2 || significand_2[0]);
  assign carry = round_up && significand_2[22:0] == 23'h7f_ffff;
  assign fraction = significand_2[22:0] + {22'd0, round_up};

  always_ff @(posedge clk) begin
    if (zero_2) begin
      result <= 32'd0;
    end else begin
      result <= {sign_2, carry ? exponent_2 + 8'd1 : exponent_2, fraction};
    end
  end

endmodule
