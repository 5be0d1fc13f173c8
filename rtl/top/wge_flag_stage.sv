module wge_flag_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_flags,
  output logic [WIDTH-1:0] out_flags
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_flags <= '0;
    end else begin
      out_flags <= in_flags;
    end
  end

endmodule
