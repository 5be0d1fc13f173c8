module wge_tile_operands
  import wge_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    sram_bank,
  input  logic [31:0]                             error_rdata0,
  input  logic [31:0]                             error_rdata1,
  input  logic [63:0]                             activation_rdata0,
  input  logic [63:0]                             activation_rdata1,
  output logic [1:0][TILE_ROWS-1:0][7:0]          error_operand,
  output logic [1:0][TILE_COLUMNS-1:0][7:0]       activation_operand
);

  logic [TILE_ROWS-1:0][7:0]    error_data;
  logic [TILE_COLUMNS-1:0][7:0] activation_data;

  // read data registers behind the bank select
  always_ff @(posedge clk) begin
    error_data <= sram_bank ? error_rdata1 : error_rdata0;
    activation_data <= sram_bank ? activation_rdata1[8*TILE_COLUMNS-1:0] : activation_rdata0[8*TILE_COLUMNS-1:0];
  end

  // Every operand register is duplicated to halve its fan-out: copy 0 of the
  // errors feeds the west half of the columns and copy 0 of the activations
  // rows 0 and 1. The keep attribute stops synthesis from merging the copies.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      error_operand[copy] <= error_data;
      activation_operand[copy] <= activation_data;
    end
  end

endmodule
