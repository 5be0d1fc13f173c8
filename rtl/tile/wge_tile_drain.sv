module wge_tile_drain
  import wge_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     port_rst_n,
  input  logic                                     scan_en,

  input  logic                                     stall,
  input  logic                                     handoff,
  input  logic                                     handoff_row_block,
  input  logic                                     handoff_column_block,
  input  logic                                     handoff_first,
  input  logic                                     handoff_last,
  input  logic                                     handoff_parity,
  input  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][31:0] accumulator,

  output logic                                     free,
  output logic                                     ready,

  output logic                                     drain_valid,
  output logic [31:0]                              drain_value,
  output logic [2:0]                               drain_row,
  output logic [3:0]                               drain_col,
  output logic                                     drain_first,
  output logic                                     drain_last,
  output logic                                     drain_parity
);

  localparam logic [2:0] LAST_COLUMN = 3'(TILE_COLUMNS - 1);

  logic [32*TILE_COLUMNS-1:0] shadow [TILE_ROWS];

  logic       shadow_row_block;
  logic       shadow_column_block;
  logic       shadow_first;
  logic       shadow_last;
  logic       shadow_parity;

  logic       busy;
  logic       gap;
  logic [1:0] row;
  logic [2:0] column;

  logic       capture;
  logic       last_partial;
  logic       near_end;

  // shadow registers, one clock gate a row
  for (genvar shadow_row = 0; shadow_row < TILE_ROWS; shadow_row++) begin : g_shadow
    logic                       shadow_clk;
    logic [32*TILE_COLUMNS-1:0] value;

    wge_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (handoff),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      value <= accumulator[shadow_row];
    end

    assign shadow[shadow_row] = value;
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      shadow_row_block <= handoff_row_block;
      shadow_column_block <= handoff_column_block;
      shadow_first <= handoff_first;
      shadow_last <= handoff_last;
      shadow_parity <= handoff_parity;
    end
  end

  // drain position
  assign capture = busy && !gap && !stall;
  assign last_partial = row == 2'(TILE_ROWS - 1) && column == LAST_COLUMN;
  assign free = !busy || (capture && last_partial);

  // The shadows are free within four cycles if drain_stall stays low: two
  // partials are left, or three with the next one taken this cycle. A
  // stalled drain holds back new chunks, so they are not squashed over and
  // over.
  assign near_end = row == 2'(TILE_ROWS - 1) && (column >= LAST_COLUMN - 3'd1 || (column == LAST_COLUMN - 3'd2 && capture));
  assign ready = !busy || (near_end && !stall);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      gap <= 1'b0;
      row <= 2'd0;
      column <= 3'd0;
    end else begin
      gap <= capture;
      if (handoff) begin
        busy <= 1'b1;
        row <= 2'd0;
        column <= 3'd0;
      end else if (capture) begin
        if (last_partial) begin
          busy <= 1'b0;
        end
        if (column == LAST_COLUMN) begin
          column <= 3'd0;
          row <= row + 2'd1;
        end else begin
          column <= column + 3'd1;
        end
      end
    end
  end

  // drain port
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    drain_value <= shadow[row][32*column +: 32];
    drain_row <= {shadow_row_block, row};
    drain_col <= shadow_column_block ? 4'(TILE_COLUMNS) + 4'(column) : 4'(column);
    drain_first <= shadow_first;
    drain_last <= shadow_last;
    drain_parity <= shadow_parity;
  end

endmodule
