module wge_tile_array_control (
  input  logic clk,
  input  logic rst_n,

  input  logic read_valid,
  input  logic read_bank,
  input  logic read_first_step,
  input  logic read_last_step,
  input  logic read_row_block,
  input  logic read_column_block,
  input  logic read_range_first,
  input  logic read_range_last,
  input  logic read_parity,

  input  logic drain_free,

  output logic sram_bank,
  output logic accumulate,
  output logic accumulate_first,
  output logic confirm,
  output logic squash,
  output logic handoff,
  output logic chunk_row_block,
  output logic chunk_column_block,
  output logic chunk_first,
  output logic chunk_last,
  output logic chunk_parity
);

  typedef struct packed {
    logic first_step;
    logic last_step;
    logic row_block;
    logic column_block;
    logic range_first;
    logic range_last;
    logic parity;
  } step_tag_t;

  step_tag_t read_tag;
  step_tag_t sram_tag;
  step_tag_t data_tag;
  step_tag_t operand_tag;
  step_tag_t product_tag;

  logic sram_valid;
  logic data_valid;
  logic operand_valid;
  logic product_valid;

  logic accumulator_full;
  logic accumulator_done;
  logic product_first;
  logic check;
  logic go;

  assign read_tag.first_step = read_first_step;
  assign read_tag.last_step = read_last_step;
  assign read_tag.row_block = read_row_block;
  assign read_tag.column_block = read_column_block;
  assign read_tag.range_first = read_range_first;
  assign read_tag.range_last = read_range_last;
  assign read_tag.parity = read_parity;

  // step valid chain, stages S (sram), R (data), O (operand), P (product)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      data_valid <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      sram_valid <= read_valid && !squash;
      data_valid <= sram_valid && !squash;
      operand_valid <= data_valid && !squash;
      product_valid <= operand_valid && !squash;
    end
  end

  always_ff @(posedge clk) begin
    sram_bank <= read_bank;
    sram_tag <= read_tag;
    data_tag <= sram_tag;
    operand_tag <= data_tag;
    product_tag <= operand_tag;
  end

  // The first step of a chunk is checked while it is multiplied, two cycles
  // before it writes the accumulators. By then the previous chunk must be
  // certain to reach the shadow registers, whatever drain_stall does in the
  // next cycle. Otherwise the new chunk is squashed in every stage and the
  // sequencer issues it again.
  assign product_first = product_valid && product_tag.first_step;
  assign check = operand_valid && operand_tag.first_step;
  assign go = (!accumulator_full && !product_first) || (drain_free && !(accumulator_full && product_first));
  assign confirm = check && go;
  assign squash = check && !go;

  // accumulator occupancy
  assign handoff = accumulator_done && drain_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator_full <= 1'b0;
      accumulator_done <= 1'b0;
    end else begin
      if (product_first) begin
        accumulator_full <= 1'b1;
      end else if (handoff) begin
        accumulator_full <= 1'b0;
      end

      if (product_valid && product_tag.last_step) begin
        accumulator_done <= 1'b1;
      end else if (product_first || handoff) begin
        accumulator_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_first) begin
      chunk_row_block <= product_tag.row_block;
      chunk_column_block <= product_tag.column_block;
      chunk_first <= product_tag.range_first;
      chunk_last <= product_tag.range_last;
      chunk_parity <= product_tag.parity;
    end
  end

  assign accumulate = product_valid;
  assign accumulate_first = product_tag.first_step;

`ifndef SYNTHESIS
  // Registers power up in any state, so the check starts once a reset has
  // reached the control.
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n && product_first && accumulator_full && !handoff) begin
      $error("first product of a chunk overwrites accumulators not yet in the shadow registers");
    end
  end
`endif

endmodule
