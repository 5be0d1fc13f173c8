module wge_scale_register (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         part_valid,
  input  logic         part_set,
  input  logic [2:0]   part_beat,
  input  logic [1:0]   part_index,
  input  logic [63:0]  part_data,
  output logic         scale_wr_en,
  output logic         scale_wr_set,
  output logic [2:0]   scale_wr_beat,
  output logic [255:0] scale_wr_data
);

  logic [3:0] part_clk;

  // one quarter of the beat a cycle, lowest first
  for (genvar q = 0; q < 4; q++) begin : gen_quarter
    logic [63:0] quarter_q;

    wge_clock_gate u_gate (
      .clk         (clk),
      .enable      (part_valid && part_index == 2'(q)),
      .test_enable (scan_en),
      .gated_clk   (part_clk[q])
    );

    always_ff @(posedge part_clk[q]) begin
      quarter_q <= part_data;
    end

    assign scale_wr_data[64*q +: 64] = quarter_q;
  end

  always_ff @(posedge part_clk[3]) begin
    scale_wr_set <= part_set;
    scale_wr_beat <= part_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_wr_en <= 1'b0;
    end else begin
      scale_wr_en <= part_valid && part_index == 2'd3;
    end
  end

endmodule
