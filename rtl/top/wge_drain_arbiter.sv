module wge_drain_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       drain_valid,
  input  logic [3:0][31:0] drain_value,
  input  logic [3:0][2:0]  drain_row,
  input  logic [3:0][3:0]  drain_col,
  input  logic [3:0]       drain_first,
  input  logic [3:0]       drain_last,
  input  logic [3:0]       drain_parity,

  output logic [1:0]       lane_valid,
  output logic [1:0][31:0] lane_value,
  output logic [1:0][3:0]  lane_out_ch,
  output logic [1:0][3:0]  lane_in_ch,
  output logic [1:0]       lane_first,
  output logic [1:0]       lane_last,
  output logic [1:0]       lane_parity
);

  localparam int PARTIAL_WIDTH = 42;

  // skid buffer on each tile drain
  logic [3:0]                    head_valid;
  logic [3:0][PARTIAL_WIDTH-1:0] head;
  logic [3:0]                    pop;

  for (genvar t = 0; t < 4; t++) begin : gen_skid
    wge_fifo #(
      .WIDTH (PARTIAL_WIDTH),
      .DEPTH (2)
    ) u_skid (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (drain_valid[t]),
      .push_data  ({drain_value[t], drain_row[t], drain_col[t], drain_first[t], drain_last[t], drain_parity[t]}),
      .pop        (pop[t]),
      .head_valid (head_valid[t]),
      .head_data  (head[t]),
      .level      ()
    );
  end

  // lane j alternates strictly between tiles 2j and 2j+1, starting with 2j
  logic [1:0] turn_q;

  for (genvar j = 0; j < 2; j++) begin : gen_lane
    logic                     take;
    logic [PARTIAL_WIDTH-1:0] selected;

    assign take = head_valid[2*j + turn_q[j]];
    assign selected = head[2*j + turn_q[j]];
    assign pop[2*j] = take && !turn_q[j];
    assign pop[2*j + 1] = take && turn_q[j];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turn_q[j] <= 1'b0;
        lane_valid[j] <= 1'b0;
      end else begin
        turn_q[j] <= turn_q[j] ^ take;
        lane_valid[j] <= take;
      end
    end

    // lane-local output channel: tile 2j+1 takes channels 8..15
    always_ff @(posedge clk) begin
      lane_value[j] <= selected[41:10];
      lane_out_ch[j] <= {turn_q[j], selected[9:7]};
      lane_in_ch[j] <= selected[6:3];
      lane_first[j] <= selected[2];
      lane_last[j] <= selected[1];
      lane_parity[j] <= selected[0];
    end
  end

endmodule
