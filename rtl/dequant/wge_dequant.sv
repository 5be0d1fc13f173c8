module wge_dequant (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out,

  input  logic         scale_wr_en,
  input  logic         scale_wr_set,
  input  logic [2:0]   scale_wr_beat,
  input  logic [255:0] scale_wr_data,
  output logic [1:0]   scale_busy,

  input  logic         lane0_valid,
  input  logic [31:0]  lane0_value,
  input  logic [3:0]   lane0_out_ch,
  input  logic [3:0]   lane0_in_ch,
  input  logic         lane0_first,
  input  logic         lane0_last,
  input  logic         lane0_parity,

  input  logic         lane1_valid,
  input  logic [31:0]  lane1_value,
  input  logic [3:0]   lane1_out_ch,
  input  logic [3:0]   lane1_in_ch,
  input  logic         lane1_first,
  input  logic         lane1_last,
  input  logic         lane1_parity,

  output logic         lane0_final_valid,
  output logic [31:0]  lane0_final_value,
  output logic [3:0]   lane0_final_out_ch,

  output logic         lane1_final_valid,
  output logic [31:0]  lane1_final_value,
  output logic [3:0]   lane1_final_out_ch
);

  // chains are stitched by the flow
  assign scan_out = 3'b000;

  // The reset is registered at the port like every other input, so its fanout
  // tree gets a full cycle. Every unit leaves reset one cycle after the pin.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // scale registers
  logic        lane0_scale_parity;
  logic [3:0]  lane0_scale_out_ch;
  logic [3:0]  lane0_scale_in_ch;
  logic [31:0] lane0_output_scale;
  logic [31:0] lane0_input_scale;
  logic        lane0_job_end;
  logic        lane0_job_end_parity;
  logic        lane1_scale_parity;
  logic [3:0]  lane1_scale_out_ch;
  logic [3:0]  lane1_scale_in_ch;
  logic [31:0] lane1_output_scale;
  logic [31:0] lane1_input_scale;
  logic        lane1_job_end;
  logic        lane1_job_end_parity;

  wge_dequant_scales u_scales (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .scan_en              (scan_en),
    .scale_wr_en          (scale_wr_en),
    .scale_wr_set         (scale_wr_set),
    .scale_wr_beat        (scale_wr_beat),
    .scale_wr_data        (scale_wr_data),
    .scale_busy           (scale_busy),
    .lane0_parity         (lane0_scale_parity),
    .lane0_out_ch         (lane0_scale_out_ch),
    .lane0_in_ch          (lane0_scale_in_ch),
    .lane0_output_scale   (lane0_output_scale),
    .lane0_input_scale    (lane0_input_scale),
    .lane0_job_end        (lane0_job_end),
    .lane0_job_end_parity (lane0_job_end_parity),
    .lane1_parity         (lane1_scale_parity),
    .lane1_out_ch         (lane1_scale_out_ch),
    .lane1_in_ch          (lane1_scale_in_ch),
    .lane1_output_scale   (lane1_output_scale),
    .lane1_input_scale    (lane1_input_scale),
    .lane1_job_end        (lane1_job_end),
    .lane1_job_end_parity (lane1_job_end_parity)
  );

  // lane 0, output channels 0..15
  logic        gradient0_ren;
  logic [6:0]  gradient0_raddr;
  logic [63:0] gradient0_rdata;
  logic        gradient0_wen;
  logic [6:0]  gradient0_waddr;
  logic [63:0] gradient0_wdata;
  logic [63:0] gradient0_wmask;

  wge_dequant_lane u_lane0 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .lane_valid     (lane0_valid),
    .lane_value     (lane0_value),
    .lane_out_ch    (lane0_out_ch),
    .lane_in_ch     (lane0_in_ch),
    .lane_first     (lane0_first),
    .lane_last      (lane0_last),
    .lane_parity    (lane0_parity),
    .scale_parity   (lane0_scale_parity),
    .scale_out_ch   (lane0_scale_out_ch),
    .scale_in_ch    (lane0_scale_in_ch),
    .output_scale   (lane0_output_scale),
    .input_scale    (lane0_input_scale),
    .job_end        (lane0_job_end),
    .job_end_parity (lane0_job_end_parity),
    .gradient_ren   (gradient0_ren),
    .gradient_raddr (gradient0_raddr),
    .gradient_rdata (gradient0_rdata),
    .gradient_wen   (gradient0_wen),
    .gradient_waddr (gradient0_waddr),
    .gradient_wdata (gradient0_wdata),
    .gradient_wmask (gradient0_wmask),
    .final_valid    (lane0_final_valid),
    .final_value    (lane0_final_value),
    .final_out_ch   (lane0_final_out_ch)
  );

  wge_regfile_128x64 u_gradient0 (
    .clk   (clk),
    .ren   (gradient0_ren),
    .raddr (gradient0_raddr),
    .rdata (gradient0_rdata),
    .wen   (gradient0_wen),
    .waddr (gradient0_waddr),
    .wdata (gradient0_wdata),
    .wmask (gradient0_wmask)
  );

  // lane 1, output channels 16..31
  logic        gradient1_ren;
  logic [6:0]  gradient1_raddr;
  logic [63:0] gradient1_rdata;
  logic        gradient1_wen;
  logic [6:0]  gradient1_waddr;
  logic [63:0] gradient1_wdata;
  logic [63:0] gradient1_wmask;

  wge_dequant_lane u_lane1 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .lane_valid     (lane1_valid),
    .lane_value     (lane1_value),
    .lane_out_ch    (lane1_out_ch),
    .lane_in_ch     (lane1_in_ch),
    .lane_first     (lane1_first),
    .lane_last      (lane1_last),
    .lane_parity    (lane1_parity),
    .scale_parity   (lane1_scale_parity),
    .scale_out_ch   (lane1_scale_out_ch),
    .scale_in_ch    (lane1_scale_in_ch),
    .output_scale   (lane1_output_scale),
    .input_scale    (lane1_input_scale),
    .job_end        (lane1_job_end),
    .job_end_parity (lane1_job_end_parity),
    .gradient_ren   (gradient1_ren),
    .gradient_raddr (gradient1_raddr),
    .gradient_rdata (gradient1_rdata),
    .gradient_wen   (gradient1_wen),
    .gradient_waddr (gradient1_waddr),
    .gradient_wdata (gradient1_wdata),
    .gradient_wmask (gradient1_wmask),
    .final_valid    (lane1_final_valid),
    .final_value    (lane1_final_value),
    .final_out_ch   (lane1_final_out_ch)
  );

  wge_regfile_128x64 u_gradient1 (
    .clk   (clk),
    .ren   (gradient1_ren),
    .raddr (gradient1_raddr),
    .rdata (gradient1_rdata),
    .wen   (gradient1_wen),
    .waddr (gradient1_waddr),
    .wdata (gradient1_wdata),
    .wmask (gradient1_wmask)
  );

endmodule
