module wge_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] level
);

  localparam int LEVEL_WIDTH = $clog2(DEPTH + 1);

  // one-hot pointers, so the read side is an and-or rather than a mux tree
  logic [DEPTH-1:0]       write_q;
  logic [DEPTH-1:0]       read_q;
  logic [LEVEL_WIDTH-1:0] level_q;
  logic [WIDTH-1:0]       entries [DEPTH];
  logic [DEPTH-1:0]       entry_clk;

  assign head_valid = level_q != '0;
  assign level = level_q;

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entries[i] & {WIDTH{read_q[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= DEPTH'(1);
      read_q <= DEPTH'(1);
      level_q <= '0;
    end else begin
      if (push) begin
        write_q <= {write_q[DEPTH-2:0], write_q[DEPTH-1]};
      end
      if (pop) begin
        read_q <= {read_q[DEPTH-2:0], read_q[DEPTH-1]};
      end
      level_q <= level_q + LEVEL_WIDTH'(push) - LEVEL_WIDTH'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic [WIDTH-1:0] entry_q;

    wge_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_q[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= push_data;
    end

    assign entries[i] = entry_q;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && push && !pop && level_q == LEVEL_WIDTH'(DEPTH)) begin
      $error("%m: push into a full fifo");
    end
    if (rst_n && pop && level_q == '0) begin
      $error("%m: pop from an empty fifo");
    end
  end
`endif

endmodule
