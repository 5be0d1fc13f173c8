module wge_dequant_scales
  import wge_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         scale_wr_en,
  input  logic         scale_wr_set,
  input  logic [2:0]   scale_wr_beat,
  input  logic [255:0] scale_wr_data,
  output logic [1:0]   scale_busy,

  input  logic         lane0_parity,
  input  logic [3:0]   lane0_out_ch,
  input  logic [3:0]   lane0_in_ch,
  output logic [31:0]  lane0_output_scale,
  output logic [31:0]  lane0_input_scale,
  input  logic         lane0_job_end,
  input  logic         lane0_job_end_parity,

  input  logic         lane1_parity,
  input  logic [3:0]   lane1_out_ch,
  input  logic [3:0]   lane1_in_ch,
  output logic [31:0]  lane1_output_scale,
  output logic [31:0]  lane1_input_scale,
  input  logic         lane1_job_end,
  input  logic         lane1_job_end_parity
);

  localparam int SET_SCALES = 8 * SCALE_BEATS;

  // write port register
  logic         write_q;
  logic         write_set_q;
  logic [2:0]   write_beat_q;
  logic [255:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= scale_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    write_set_q <= scale_wr_set;
    write_beat_q <= scale_wr_beat;
    write_data_q <= scale_wr_data;
  end

  // two sets of scales, one gated register of eight scales per beat
  logic [2*SET_SCALES-1:0][31:0] scale_value;

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar beat = 0; beat < SCALE_BEATS; beat++) begin : g_beat
      logic         beat_clk;
      logic [255:0] beat_value;

      wge_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write_q && write_set_q == 1'(set) && write_beat_q == 3'(beat)),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_value <= write_data_q;
      end

      assign scale_value[set*SET_SCALES + 8*beat +: 8] = beat_value;
    end
  end

  // scale selection by parity and channel, output channels 0..15 in lane 0 and 16..31 in lane 1
  logic [31:0][31:0] lane0_output_choice;
  logic [31:0][31:0] lane1_output_choice;
  logic [31:0][31:0] input_choice;

  assign lane0_output_choice = {scale_value[SET_SCALES+15:SET_SCALES], scale_value[15:0]};
  assign lane1_output_choice = {scale_value[SET_SCALES+31:SET_SCALES+16], scale_value[31:16]};
  assign input_choice = {scale_value[SET_SCALES+47:SET_SCALES+32], scale_value[47:32]};

  always_ff @(posedge clk) begin
    lane0_output_scale <= lane0_output_choice[{lane0_parity, lane0_out_ch}];
    lane0_input_scale <= input_choice[{lane0_parity, lane0_in_ch}];
    lane1_output_scale <= lane1_output_choice[{lane1_parity, lane1_out_ch}];
    lane1_input_scale <= input_choice[{lane1_parity, lane1_in_ch}];
  end

  // A set is busy from its first write until both lanes have taken the scales of
  // the job's last partial. The distributor holds the next writes to it until then.
  logic [1:0] lane0_done;
  logic [1:0] lane1_done;
  logic [1:0] set_written;
  logic [1:0] lane0_finished;
  logic [1:0] lane1_finished;

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      set_written[set] = write_q && write_set_q == 1'(set);
      lane0_finished[set] = lane0_done[set] || (lane0_job_end && lane0_job_end_parity == 1'(set));
      lane1_finished[set] = lane1_done[set] || (lane1_job_end && lane1_job_end_parity == 1'(set));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_busy <= 2'b00;
      lane0_done <= 2'b00;
      lane1_done <= 2'b00;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (lane0_finished[set] && lane1_finished[set]) begin
          scale_busy[set] <= set_written[set];
          lane0_done[set] <= 1'b0;
          lane1_done[set] <= 1'b0;
        end else begin
          scale_busy[set] <= scale_busy[set] || set_written[set];
          lane0_done[set] <= lane0_finished[set];
          lane1_done[set] <= lane1_finished[set];
        end
      end
    end
  end

endmodule
