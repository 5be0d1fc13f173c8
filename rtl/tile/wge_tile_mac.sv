module wge_tile_mac (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [7:0]  error,
  input  logic [7:0]  activation,
  input  logic        accumulate,
  input  logic        first,
  output logic [31:0] accumulator
);

  logic signed [15:0] product;
  logic [31:0]        extended;
  logic [31:0]        sum;
  logic               accumulator_clk;

  always_ff @(posedge clk) begin
    product <= $signed(error) * $signed(activation);
  end

  wge_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  assign extended = {{16{product[15]}}, product};
  assign sum = accumulator + extended;

  // the first product of a chunk is written, not added
  always_ff @(posedge accumulator_clk) begin
    accumulator <= first ? extended : sum;
  end

endmodule
