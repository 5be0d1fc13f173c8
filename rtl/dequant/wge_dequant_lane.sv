module wge_dequant_lane
  import wge_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lane_valid,
  input  logic [31:0] lane_value,
  input  logic [3:0]  lane_out_ch,
  input  logic [3:0]  lane_in_ch,
  input  logic        lane_first,
  input  logic        lane_last,
  input  logic        lane_parity,

  output logic        scale_parity,
  output logic [3:0]  scale_out_ch,
  output logic [3:0]  scale_in_ch,
  input  logic [31:0] output_scale,
  input  logic [31:0] input_scale,
  output logic        job_end,
  output logic        job_end_parity,

  output logic        gradient_ren,
  output logic [6:0]  gradient_raddr,
  input  logic [63:0] gradient_rdata,
  output logic        gradient_wen,
  output logic [6:0]  gradient_waddr,
  output logic [63:0] gradient_wdata,
  output logic [63:0] gradient_wmask,

  output logic        final_valid,
  output logic [31:0] final_value,
  output logic [3:0]  final_out_ch
);

  // pipeline stages, counted in edges after the input register
  localparam int SELECT_STAGE = 1;
  localparam int PRODUCT_STAGE = SELECT_STAGE + FP_MUL_LATENCY;
  localparam int CONVERT_STAGE = PRODUCT_STAGE - INT_TO_FP_LATENCY;
  localparam int VALUE_STAGE = PRODUCT_STAGE + FP_MUL_LATENCY;
  localparam int READ_STAGE = VALUE_STAGE - 2;
  localparam int SUM_STAGE = VALUE_STAGE + FP_ADD_LATENCY;

  // partial tags along the pipeline, index 0 is the input register
  logic [SUM_STAGE:0]      stage_valid;
  logic [SUM_STAGE:0]      stage_first;
  logic [SUM_STAGE:0]      stage_last;
  logic [SUM_STAGE:0][3:0] stage_out_ch;
  logic [SUM_STAGE:0][3:0] stage_in_ch;
  logic [SELECT_STAGE:0]   stage_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[SUM_STAGE-1:0], lane_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[SUM_STAGE-1:0], lane_first};
    stage_last <= {stage_last[SUM_STAGE-1:0], lane_last};
    stage_out_ch <= {stage_out_ch[SUM_STAGE-1:0], lane_out_ch};
    stage_in_ch <= {stage_in_ch[SUM_STAGE-1:0], lane_in_ch};
    stage_parity <= {stage_parity[SELECT_STAGE-1:0], lane_parity};
  end

  // scale lookup, registered in the scale registers
  assign scale_parity = stage_parity[0];
  assign scale_out_ch = stage_out_ch[0];
  assign scale_in_ch = stage_in_ch[0];

  // the job's last partial in this lane has taken its scales
  assign job_end = stage_valid[SELECT_STAGE] && stage_last[SELECT_STAGE]
                   && stage_out_ch[SELECT_STAGE] == 4'd15
                   && stage_in_ch[SELECT_STAGE] == 4'(BLOCK_IN - 1);
  assign job_end_parity = stage_parity[SELECT_STAGE];

  // partial to FP32, delayed to meet the scale product
  logic [CONVERT_STAGE:0][31:0] stage_value;

  always_ff @(posedge clk) begin
    stage_value[0] <= lane_value;
    for (int stage = 1; stage <= CONVERT_STAGE; stage++) begin
      stage_value[stage] <= stage_value[stage - 1];
    end
  end

  logic [31:0] partial_float;

  wge_int_to_fp32 u_convert (
    .clk    (clk),
    .value  (stage_value[CONVERT_STAGE]),
    .result (partial_float)
  );

  // scale product and scaled partial
  logic [31:0] scale_product;
  logic [31:0] scaled_value;

  wge_fp32_mul u_scale_product (
    .clk    (clk),
    .a      (output_scale),
    .b      (input_scale),
    .result (scale_product)
  );

  wge_fp32_mul u_scale_partial (
    .clk    (clk),
    .a      (partial_float),
    .b      (scale_product),
    .result (scaled_value)
  );

  // gradient read, issued so that the word is registered together with the scaled value
  logic read_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= stage_valid[READ_STAGE-1] && !stage_first[READ_STAGE-1];
    end
  end

  assign gradient_ren = read_enable;
  assign gradient_raddr = {stage_out_ch[READ_STAGE][2:0], stage_in_ch[READ_STAGE]};

  // select this tile's half of the word, or -0 in the first K-range, which adds exactly
  logic [31:0] gradient_q;

  always_ff @(posedge clk) begin
    if (stage_first[VALUE_STAGE-1]) begin
      gradient_q <= 32'h8000_0000;
    end else if (stage_out_ch[VALUE_STAGE-1][3]) begin
      gradient_q <= gradient_rdata[63:32];
    end else begin
      gradient_q <= gradient_rdata[31:0];
    end
  end

  logic [31:0] sum;

  wge_fp32_add u_accumulate (
    .clk    (clk),
    .a      (gradient_q),
    .b      (scaled_value),
    .result (sum)
  );

  // masked write-back, except in the last K-range
  logic       write_enable;
  logic [1:0] write_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= stage_valid[SUM_STAGE-1] && !stage_last[SUM_STAGE-1];
    end
  end

  always_ff @(posedge clk) begin
    write_half <= {stage_out_ch[SUM_STAGE-1][3], !stage_out_ch[SUM_STAGE-1][3]};
  end

  assign gradient_wen = write_enable;
  assign gradient_waddr = {stage_out_ch[SUM_STAGE][2:0], stage_in_ch[SUM_STAGE]};
  assign gradient_wdata = {sum, sum};
  assign gradient_wmask = {{32{write_half[1]}}, {32{write_half[0]}}};

  // final values of the last K-range go to the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= stage_valid[SUM_STAGE] && stage_last[SUM_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    final_value <= sum;
    final_out_ch <= stage_out_ch[SUM_STAGE];
  end

  // A value read before its previous update is written back would be stale. The
  // update of a partial is written SUM_STAGE - READ_STAGE edges after its read,
  // so the same value must not return within that many cycles plus one.
  always @(posedge clk) begin
    if (rst_n && read_enable) begin
      for (int stage = READ_STAGE + 1; stage <= SUM_STAGE; stage++) begin
        assert (!(stage_valid[stage] && !stage_last[stage]
                  && stage_out_ch[stage] == stage_out_ch[READ_STAGE]
                  && stage_in_ch[stage] == stage_in_ch[READ_STAGE]))
          else $error("gradient value out %0d in %0d returned within the %0d-cycle read-add-write loop",
                      stage_out_ch[READ_STAGE], stage_in_ch[READ_STAGE], SUM_STAGE - READ_STAGE + 1);
      end
    end
  end

endmodule
