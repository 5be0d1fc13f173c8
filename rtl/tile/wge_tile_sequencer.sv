module wge_tile_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       commit,
  input  logic       commit_index,
  input  logic       commit_two,
  input  logic [5:0] commit_length,
  input  logic       commit_first,
  input  logic       commit_last,
  input  logic       commit_parity,

  input  logic       drain_ready,
  input  logic       confirm,
  input  logic       squash,
  input  logic       handoff,

  output logic       read_valid,
  output logic       read_bank,
  output logic [7:0] read_error_addr,
  output logic [7:0] read_activation_addr,
  output logic       read_first_step,
  output logic       read_last_step,
  output logic       read_row_block,
  output logic       read_column_block,
  output logic       read_range_first,
  output logic       read_range_last,
  output logic       read_parity,

  output logic       release_valid,
  output logic       release_index
);

  logic [1:0] bank_valid;
  logic [1:0] bank_two;
  logic [1:0] bank_first;
  logic [1:0] bank_last;
  logic [1:0] bank_parity;
  logic [5:0] bank_length [2];

  logic       active;
  logic       range_index;
  logic [1:0] chunk;
  logic [5:0] step;
  logic       chunk_issued;
  logic       chunk_confirmed;
  logic [1:0] outstanding;

  logic       on_last_range;
  logic [5:0] last_step;
  logic       step_is_last;
  logic       start_allowed;
  logic       issue;
  logic       issue_start;
  logic       chunk_complete;
  logic       bank_complete;

  // chunk position
  assign on_last_range = range_index == bank_two[active];
  assign last_step = on_last_range ? bank_length[active] : 6'd63;
  assign step_is_last = step == last_step;

  // A chunk starts only when its first product can take the accumulators
  // without a squash, unless the drain stalls in the meantime. The previous
  // chunk is already confirmed here because the position never passes an
  // unconfirmed chunk.
  assign start_allowed = outstanding == 2'd0 || (outstanding == 2'd1 && drain_ready);

  assign issue = bank_valid[active] && !chunk_issued && !squash && (step != 6'd0 || start_allowed);
  assign issue_start = issue && step == 6'd0;
  assign chunk_complete = (chunk_issued || (issue && step_is_last)) && (chunk_confirmed || confirm);
  assign bank_complete = chunk_complete && chunk == 2'd3 && on_last_range;

  // bank flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (commit && commit_index == 1'(bank)) begin
          bank_valid[bank] <= 1'b1;
        end else if (bank_complete && active == 1'(bank)) begin
          bank_valid[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      bank_two[commit_index] <= commit_two;
      bank_first[commit_index] <= commit_first;
      bank_last[commit_index] <= commit_last;
      bank_parity[commit_index] <= commit_parity;
      bank_length[commit_index] <= commit_length;
    end
  end

  // position and confirmation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      range_index <= 1'b0;
      chunk <= 2'd0;
      step <= 6'd0;
      chunk_issued <= 1'b0;
      chunk_confirmed <= 1'b0;
    end else if (squash) begin
      step <= 6'd0;
      chunk_issued <= 1'b0;
    end else if (chunk_complete) begin
      step <= 6'd0;
      chunk_issued <= 1'b0;
      chunk_confirmed <= 1'b0;
      chunk <= chunk + 2'd1;
      if (chunk == 2'd3) begin
        range_index <= !on_last_range;
      end
      if (bank_complete) begin
        active <= !active;
      end
    end else begin
      if (confirm) begin
        chunk_confirmed <= 1'b1;
      end
      if (issue && step_is_last) begin
        chunk_issued <= 1'b1;
      end else if (issue) begin
        step <= step + 6'd1;
      end
    end
  end

  // chunks issued and not yet in the shadow registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
    end else begin
      outstanding <= outstanding + 2'(issue_start) - 2'(squash) - 2'(handoff);
    end
  end

  // read port, stage A
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= active;
    read_error_addr <= {range_index, chunk[1], step};
    read_activation_addr <= {range_index, chunk[0], step};
    read_first_step <= step == 6'd0;
    read_last_step <= step_is_last;
    read_row_block <= chunk[1];
    read_column_block <= chunk[0];
    read_range_first <= bank_first[active] && !range_index;
    read_range_last <= bank_last[active] && on_last_range;
    read_parity <= bank_parity[active];
  end

  // bank release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= bank_complete;
    end
  end

  always_ff @(posedge clk) begin
    release_index <= active;
  end

endmodule
