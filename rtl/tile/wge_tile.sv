module wge_tile
  import wge_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        err_wr_en,
  input  logic        err_wr_bank,
  input  logic [7:0]  err_wr_addr,
  input  logic [31:0] err_wr_data,
  input  logic        act_wr_en,
  input  logic        act_wr_bank,
  input  logic [7:0]  act_wr_addr,
  input  logic [63:0] act_wr_data,

  input  logic        bank_commit,
  input  logic        bank_commit_index,
  input  logic        bank_commit_two,
  input  logic [5:0]  bank_commit_length,
  input  logic        bank_commit_first,
  input  logic        bank_commit_last,
  input  logic        bank_commit_parity,
  output logic        bank_release,
  output logic        bank_release_index,

  input  logic        drain_stall,
  output logic        drain_valid,
  output logic [31:0] drain_value,
  output logic [2:0]  drain_row,
  output logic [3:0]  drain_col,
  output logic        drain_first,
  output logic        drain_last,
  output logic        drain_parity
);

  // input registers
  logic        error_write_enable;
  logic        error_write_bank;
  logic [7:0]  error_write_addr;
  logic [31:0] error_write_data;
  logic        activation_write_enable;
  logic        activation_write_bank;
  logic [7:0]  activation_write_addr;
  logic [63:0] activation_write_data;
  logic        commit;
  logic        commit_index;
  logic        commit_two;
  logic [5:0]  commit_length;
  logic        commit_first;
  logic        commit_last;
  logic        commit_parity;
  logic        stall;
  logic        reset_n;

  // The port registers clear from the pin, so that the ports go quiet in the
  // first cycle of reset and take a transfer in the first cycle after it.
  // Everything behind them uses the registered copy.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_write_enable <= 1'b0;
      activation_write_enable <= 1'b0;
      commit <= 1'b0;
      stall <= 1'b0;
    end else begin
      error_write_enable <= err_wr_en;
      activation_write_enable <= act_wr_en;
      commit <= bank_commit;
      stall <= drain_stall;
    end
  end

  always_ff @(posedge clk) begin
    error_write_bank <= err_wr_bank;
    error_write_addr <= err_wr_addr;
    error_write_data <= err_wr_data;
    activation_write_bank <= act_wr_bank;
    activation_write_addr <= act_wr_addr;
    activation_write_data <= act_wr_data;
    commit_index <= bank_commit_index;
    commit_two <= bank_commit_two;
    commit_length <= bank_commit_length;
    commit_first <= bank_commit_first;
    commit_last <= bank_commit_last;
    commit_parity <= bank_commit_parity;
  end

  // bank read sequencer
  logic       read_valid;
  logic       read_bank;
  logic [7:0] read_error_addr;
  logic [7:0] read_activation_addr;
  logic       read_first_step;
  logic       read_last_step;
  logic       read_row_block;
  logic       read_column_block;
  logic       read_range_first;
  logic       read_range_last;
  logic       read_parity;
  logic       release_valid;
  logic       release_index;
  logic       drain_ready;
  logic       drain_free;
  logic       confirm;
  logic       squash;
  logic       handoff;

  wge_tile_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (reset_n),
    .commit               (commit),
    .commit_index         (commit_index),
    .commit_two           (commit_two),
    .commit_length        (commit_length),
    .commit_first         (commit_first),
    .commit_last          (commit_last),
    .commit_parity        (commit_parity),
    .drain_ready          (drain_ready),
    .confirm              (confirm),
    .squash               (squash),
    .handoff              (handoff),
    .read_valid           (read_valid),
    .read_bank            (read_bank),
    .read_error_addr      (read_error_addr),
    .read_activation_addr (read_activation_addr),
    .read_first_step      (read_first_step),
    .read_last_step       (read_last_step),
    .read_row_block       (read_row_block),
    .read_column_block    (read_column_block),
    .read_range_first     (read_range_first),
    .read_range_last      (read_range_last),
    .read_parity          (read_parity),
    .release_valid        (release_valid),
    .release_index        (release_index)
  );

  // operand banks
  logic [1:0]        error_ce;
  logic [1:0]        error_we;
  logic [1:0][7:0]   error_addr;
  logic [1:0][31:0]  error_rdata;
  logic [1:0]        activation_ce;
  logic [1:0]        activation_we;
  logic [1:0][7:0]   activation_addr;
  logic [1:0][63:0]  activation_rdata;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign error_we[bank] = error_write_enable && error_write_bank == bank;
    assign error_ce[bank] = error_we[bank] || (read_valid && read_bank == bank);
    assign error_addr[bank] = error_we[bank] ? error_write_addr : read_error_addr;

    assign activation_we[bank] = activation_write_enable && activation_write_bank == bank;
    assign activation_ce[bank] = activation_we[bank] || (read_valid && read_bank == bank);
    assign activation_addr[bank] = activation_we[bank] ? activation_write_addr : read_activation_addr;

    wge_sram_256x32 u_error_sram (
      .clk   (clk),
      .ce    (error_ce[bank]),
      .we    (error_we[bank]),
      .addr  (error_addr[bank]),
      .wdata (error_write_data),
      .rdata (error_rdata[bank])
    );

    wge_sram_256x64 u_activation_sram (
      .clk   (clk),
      .ce    (activation_ce[bank]),
      .we    (activation_we[bank]),
      .addr  (activation_addr[bank]),
      .wdata (activation_write_data),
      .rdata (activation_rdata[bank])
    );
  end

`ifndef SYNTHESIS
  // Registers power up in any state, so the check starts once a reset has
  // reached the array.
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && reset_n && read_valid && (error_we[read_bank] || activation_we[read_bank])) begin
      $error("write to bank %0d while the array reads it", read_bank);
    end
  end
`endif

  // step pipeline control
  logic sram_bank;
  logic accumulate;
  logic accumulate_first;
  logic chunk_row_block;
  logic chunk_column_block;
  logic chunk_first;
  logic chunk_last;
  logic chunk_parity;

  wge_tile_array_control u_array_control (
    .clk                (clk),
    .rst_n              (reset_n),
    .read_valid         (read_valid),
    .read_bank          (read_bank),
    .read_first_step    (read_first_step),
    .read_last_step     (read_last_step),
    .read_row_block     (read_row_block),
    .read_column_block  (read_column_block),
    .read_range_first   (read_range_first),
    .read_range_last    (read_range_last),
    .read_parity        (read_parity),
    .drain_free         (drain_free),
    .sram_bank          (sram_bank),
    .accumulate         (accumulate),
    .accumulate_first   (accumulate_first),
    .confirm            (confirm),
    .squash             (squash),
    .handoff            (handoff),
    .chunk_row_block    (chunk_row_block),
    .chunk_column_block (chunk_column_block),
    .chunk_first        (chunk_first),
    .chunk_last         (chunk_last),
    .chunk_parity       (chunk_parity)
  );

  // operand registers and multiply-accumulate array
  logic [1:0][TILE_ROWS-1:0][7:0]                error_operand;
  logic [1:0][TILE_COLUMNS-1:0][7:0]             activation_operand;
  logic [TILE_ROWS-1:0][TILE_COLUMNS-1:0][31:0] accumulator;

  wge_tile_operands u_operands (
    .clk                (clk),
    .sram_bank          (sram_bank),
    .error_rdata0       (error_rdata[0]),
    .error_rdata1       (error_rdata[1]),
    .activation_rdata0  (activation_rdata[0]),
    .activation_rdata1  (activation_rdata[1]),
    .error_operand      (error_operand),
    .activation_operand (activation_operand)
  );

  wge_tile_mac_array u_mac_array (
    .clk                (clk),
    .scan_en            (scan_en),
    .error_operand      (error_operand),
    .activation_operand (activation_operand),
    .accumulate         (accumulate),
    .accumulate_first   (accumulate_first),
    .accumulator        (accumulator)
  );

  // shadow registers and drain port
  wge_tile_drain u_drain (
    .clk                  (clk),
    .rst_n                (reset_n),
    .port_rst_n           (rst_n),
    .scan_en              (scan_en),
    .stall                (stall),
    .handoff              (handoff),
    .handoff_row_block    (chunk_row_block),
    .handoff_column_block (chunk_column_block),
    .handoff_first        (chunk_first),
    .handoff_last         (chunk_last),
    .handoff_parity       (chunk_parity),
    .accumulator          (accumulator),
    .free                 (drain_free),
    .ready                (drain_ready),
    .drain_valid          (drain_valid),
    .drain_value          (drain_value),
    .drain_row            (drain_row),
    .drain_col            (drain_col),
    .drain_first          (drain_first),
    .drain_last           (drain_last),
    .drain_parity         (drain_parity)
  );

  // bank release port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_release <= 1'b0;
    end else begin
      bank_release <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      bank_release_index <= release_index;
    end
  end

  // scan chains are stitched in the flow
  assign scan_out = 2'b00;

endmodule
