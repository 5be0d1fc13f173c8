module wge_tile_mac_array
  import wge_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     scan_en,
  input  logic [1:0][TILE_ROWS-1:0][7:0]            error_operand,
  input  logic [1:0][TILE_COLUMNS-1:0][7:0]         activation_operand,
  input  logic                                     accumulate,
  input  logic                                     accumulate_first,
  output logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][31:0] accumulator
);

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
    for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_column
      wge_tile_mac u_mac (
        .clk         (clk),
        .scan_en     (scan_en),
        .error       (error_operand[2*column/TILE_COLUMNS][row]),
        .activation  (activation_operand[row/2][column]),
        .accumulate  (accumulate),
        .first       (accumulate_first),
        .accumulator (accumulator[row][column])
      );
    end
  end

endmodule
