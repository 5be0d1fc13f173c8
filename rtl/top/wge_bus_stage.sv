module wge_bus_stage #(
  parameter int CONTROL_WIDTH = 1,
  parameter int DATA_WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [CONTROL_WIDTH-1:0] in_control,
  input  logic [DATA_WIDTH-1:0]    in_data,
  output logic [CONTROL_WIDTH-1:0] out_control,
  output logic [DATA_WIDTH-1:0]    out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_control <= '0;
    end else begin
      out_control <= in_control;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
