module wge_top
  import wge_pkg::*;
(
  input  logic [255:0] op_tdata,
  input  logic         op_tvalid,
  output logic         op_tready,
  input  logic         op_tlast,
  input  logic [1:0]   op_tuser,

  output logic [127:0] grad_tdata,
  output logic         grad_tvalid,
  input  logic         grad_tready,
  output logic         grad_tlast,
  output logic [1:0]   grad_tuser,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         ref_clk,
  output logic         clk_out,
  input  logic         test_clk,
  input  logic         rst_n,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic        core_clk;
  logic        core_rst_n;
  logic        core_hold_n;
  logic        pll_clk;
  logic        pll_lock;
  logic [11:0] pll_div;
  logic        pll_en;
  logic        pll_rst;
  logic        clock_stop;
  logic        engine_reset;
  logic        ring_clk_tree;
  logic        ring_rst_n_sync;
  logic        ring_pll_rst_n_sync;
  logic        lock_ring;
  logic        clock_on_ring;
  logic        core_ready_ring;
  logic [15:0] chain_in;
  logic [15:0] chain_out;

  npu_pll u_pll (
    .REF_CLK (ref_clk),
    .DIV     (pll_div),
    .EN      (pll_en),
    .RST     (pll_rst),
    .LOCK    (pll_lock),
    .CLK_OUT (pll_clk)
  );

  wge_clocking u_clocking (
    .ref_clk             (ref_clk),
    .test_clk            (test_clk),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .test_mode           (test_mode),
    .pll_clk             (pll_clk),
    .pll_lock            (pll_lock),
    .pll_rst             (pll_rst),
    .clock_stop          (clock_stop),
    .engine_reset        (engine_reset),
    .core_clk            (core_clk),
    .clk_out             (clk_out),
    .core_rst_n          (core_rst_n),
    .core_hold_n         (core_hold_n),
    .ring_clk_tree       (ring_clk_tree),
    .ring_rst_n_sync     (ring_rst_n_sync),
    .ring_pll_rst_n_sync (ring_pll_rst_n_sync),
    .lock_ring           (lock_ring),
    .clock_on_ring       (clock_on_ring),
    .core_ready_ring     (core_ready_ring)
  );

  // register ring
  logic job_started;
  logic job_done;
  logic frame_error;
  logic engine_busy;

  wge_ring_node u_ring_node (
    .ring_clk        (ring_clk_tree),
    .ring_rst_n      (ring_rst_n_sync),
    .ring_pll_rst_n  (ring_pll_rst_n_sync),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .pll_div         (pll_div),
    .pll_en          (pll_en),
    .pll_rst         (pll_rst),
    .clock_stop      (clock_stop),
    .engine_reset    (engine_reset),
    .lock_ring       (lock_ring),
    .clock_on_ring   (clock_on_ring),
    .core_ready_ring (core_ready_ring),
    .job_started     (job_started),
    .job_done        (job_done),
    .frame_error     (frame_error),
    .engine_busy     (engine_busy)
  );

  // operand distributor, west strip
  logic [3:0]       dist_err_en;
  logic [3:0]       dist_err_bank;
  logic [3:0][7:0]  dist_err_addr;
  logic [3:0][31:0] dist_err_data;
  logic             dist_act_en;
  logic             dist_act_bank;
  logic [7:0]       dist_act_addr;
  logic [63:0]      dist_act_data;
  logic             dist_commit;
  logic             dist_commit_index;
  logic             dist_commit_two;
  logic [5:0]       dist_commit_length;
  logic             dist_commit_first;
  logic             dist_commit_last;
  logic             dist_commit_parity;
  logic             dist_scale_valid;
  logic             dist_scale_set;
  logic [2:0]       dist_scale_beat;
  logic [1:0]       dist_scale_index;
  logic [63:0]      dist_scale_data;
  logic             dist_job_started;
  logic             dist_frame_error;
  logic [1:0]       dist_scale_busy;
  logic [3:0]       dist_release;
  logic [3:0]       dist_release_index;

  wge_distributor u_distributor (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .hold_n             (core_hold_n),
    .scan_en            (scan_en),
    .op_tdata           (op_tdata),
    .op_tvalid          (op_tvalid),
    .op_tready          (op_tready),
    .op_tlast           (op_tlast),
    .op_tuser           (op_tuser),
    .scale_busy         (dist_scale_busy),
    .release_valid      (dist_release),
    .release_index      (dist_release_index),
    .err_wr_en          (dist_err_en),
    .err_wr_bank        (dist_err_bank),
    .err_wr_addr        (dist_err_addr),
    .err_wr_data        (dist_err_data),
    .act_wr_en          (dist_act_en),
    .act_wr_bank        (dist_act_bank),
    .act_wr_addr        (dist_act_addr),
    .act_wr_data        (dist_act_data),
    .bank_commit        (dist_commit),
    .bank_commit_index  (dist_commit_index),
    .bank_commit_two    (dist_commit_two),
    .bank_commit_length (dist_commit_length),
    .bank_commit_first  (dist_commit_first),
    .bank_commit_last   (dist_commit_last),
    .bank_commit_parity (dist_commit_parity),
    .scale_part_valid   (dist_scale_valid),
    .scale_part_set     (dist_scale_set),
    .scale_part_beat    (dist_scale_beat),
    .scale_part_index   (dist_scale_index),
    .scale_part_data    (dist_scale_data),
    .job_started        (dist_job_started),
    .frame_error        (dist_frame_error)
  );

  // every operand bus has a middle stage and an end register at the tile pins
  // the middle stage is the spine register for the east column and only delays
  // the west column, so all four tiles see each write and commit in the same cycle
  localparam int ERROR_WIDTH = 41;
  localparam int BROADCAST_WIDTH = 84;

  logic [3:0]                  tile_err_en;
  logic [3:0][ERROR_WIDTH-1:0] tile_err;

  for (genvar t = 0; t < 4; t++) begin : gen_error_bus
    logic                   middle_en;
    logic [ERROR_WIDTH-1:0] middle;

    wge_bus_stage #(
      .CONTROL_WIDTH (1),
      .DATA_WIDTH    (ERROR_WIDTH)
    ) u_middle (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .in_control  (dist_err_en[t]),
      .in_data     ({dist_err_bank[t], dist_err_addr[t], dist_err_data[t]}),
      .out_control (middle_en),
      .out_data    (middle)
    );

    wge_bus_stage #(
      .CONTROL_WIDTH (1),
      .DATA_WIDTH    (ERROR_WIDTH)
    ) u_end (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .in_control  (middle_en),
      .in_data     (middle),
      .out_control (tile_err_en[t]),
      .out_data    (tile_err[t])
    );
  end

  // activation writes, bank commit and drain stall, one end register per column
  logic [1:0]                      column_act_en;
  logic [1:0]                      column_commit;
  logic [1:0][BROADCAST_WIDTH-1:0] column_broadcast;
  logic [1:0]                      column_stall;
  logic                            stats_drain_stall;

  for (genvar c = 0; c < 2; c++) begin : gen_broadcast
    logic [1:0]                 middle_control;
    logic [BROADCAST_WIDTH-1:0] middle;
    logic                       middle_stall;

    wge_bus_stage #(
      .CONTROL_WIDTH (2),
      .DATA_WIDTH    (BROADCAST_WIDTH)
    ) u_middle (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .in_control  ({dist_commit, dist_act_en}),
      .in_data     ({dist_commit_index, dist_commit_two, dist_commit_length, dist_commit_first,
                     dist_commit_last, dist_commit_parity, dist_act_bank, dist_act_addr, dist_act_data}),
      .out_control (middle_control),
      .out_data    (middle)
    );

    wge_bus_stage #(
      .CONTROL_WIDTH (2),
      .DATA_WIDTH    (BROADCAST_WIDTH)
    ) u_end (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .in_control  (middle_control),
      .in_data     (middle),
      .out_control ({column_commit[c], column_act_en[c]}),
      .out_data    (column_broadcast[c])
    );

    // the stall starts in the east column, so its spine stage serves the west
    wge_flag_stage #(
      .WIDTH (1)
    ) u_middle_stall (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .in_flags  (stats_drain_stall),
      .out_flags (middle_stall)
    );

    wge_flag_stage #(
      .WIDTH (1)
    ) u_end_stall (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .in_flags  (middle_stall),
      .out_flags (column_stall[c])
    );
  end

  // tiles: 0 and 1 in the west column, 2 and 3 in the east column
  logic [3:0]       tile_release;
  logic [3:0]       tile_release_index;
  logic [3:0]       tile_drain_valid;
  logic [3:0][31:0] tile_drain_value;
  logic [3:0][2:0]  tile_drain_row;
  logic [3:0][3:0]  tile_drain_col;
  logic [3:0]       tile_drain_first;
  logic [3:0]       tile_drain_last;
  logic [3:0]       tile_drain_parity;

  wge_tile u_tile0 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (chain_in[1:0]),
    .scan_out           (chain_out[1:0]),
    .err_wr_en          (tile_err_en[0]),
    .err_wr_bank        (tile_err[0][40]),
    .err_wr_addr        (tile_err[0][39:32]),
    .err_wr_data        (tile_err[0][31:0]),
    .act_wr_en          (column_act_en[0]),
    .act_wr_bank        (column_broadcast[0][72]),
    .act_wr_addr        (column_broadcast[0][71:64]),
    .act_wr_data        (column_broadcast[0][63:0]),
    .bank_commit        (column_commit[0]),
    .bank_commit_index  (column_broadcast[0][83]),
    .bank_commit_two    (column_broadcast[0][82]),
    .bank_commit_length (column_broadcast[0][81:76]),
    .bank_commit_first  (column_broadcast[0][75]),
    .bank_commit_last   (column_broadcast[0][74]),
    .bank_commit_parity (column_broadcast[0][73]),
    .bank_release       (tile_release[0]),
    .bank_release_index (tile_release_index[0]),
    .drain_stall        (column_stall[0]),
    .drain_valid        (tile_drain_valid[0]),
    .drain_value        (tile_drain_value[0]),
    .drain_row          (tile_drain_row[0]),
    .drain_col          (tile_drain_col[0]),
    .drain_first        (tile_drain_first[0]),
    .drain_last         (tile_drain_last[0]),
    .drain_parity       (tile_drain_parity[0])
  );

  wge_tile u_tile1 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (chain_in[3:2]),
    .scan_out           (chain_out[3:2]),
    .err_wr_en          (tile_err_en[1]),
    .err_wr_bank        (tile_err[1][40]),
    .err_wr_addr        (tile_err[1][39:32]),
    .err_wr_data        (tile_err[1][31:0]),
    .act_wr_en          (column_act_en[0]),
    .act_wr_bank        (column_broadcast[0][72]),
    .act_wr_addr        (column_broadcast[0][71:64]),
    .act_wr_data        (column_broadcast[0][63:0]),
    .bank_commit        (column_commit[0]),
    .bank_commit_index  (column_broadcast[0][83]),
    .bank_commit_two    (column_broadcast[0][82]),
    .bank_commit_length (column_broadcast[0][81:76]),
    .bank_commit_first  (column_broadcast[0][75]),
    .bank_commit_last   (column_broadcast[0][74]),
    .bank_commit_parity (column_broadcast[0][73]),
    .bank_release       (tile_release[1]),
    .bank_release_index (tile_release_index[1]),
    .drain_stall        (column_stall[0]),
    .drain_valid        (tile_drain_valid[1]),
    .drain_value        (tile_drain_value[1]),
    .drain_row          (tile_drain_row[1]),
    .drain_col          (tile_drain_col[1]),
    .drain_first        (tile_drain_first[1]),
    .drain_last         (tile_drain_last[1]),
    .drain_parity       (tile_drain_parity[1])
  );

  wge_tile u_tile2 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (chain_in[5:4]),
    .scan_out           (chain_out[5:4]),
    .err_wr_en          (tile_err_en[2]),
    .err_wr_bank        (tile_err[2][40]),
    .err_wr_addr        (tile_err[2][39:32]),
    .err_wr_data        (tile_err[2][31:0]),
    .act_wr_en          (column_act_en[1]),
    .act_wr_bank        (column_broadcast[1][72]),
    .act_wr_addr        (column_broadcast[1][71:64]),
    .act_wr_data        (column_broadcast[1][63:0]),
    .bank_commit        (column_commit[1]),
    .bank_commit_index  (column_broadcast[1][83]),
    .bank_commit_two    (column_broadcast[1][82]),
    .bank_commit_length (column_broadcast[1][81:76]),
    .bank_commit_first  (column_broadcast[1][75]),
    .bank_commit_last   (column_broadcast[1][74]),
    .bank_commit_parity (column_broadcast[1][73]),
    .bank_release       (tile_release[2]),
    .bank_release_index (tile_release_index[2]),
    .drain_stall        (column_stall[1]),
    .drain_valid        (tile_drain_valid[2]),
    .drain_value        (tile_drain_value[2]),
    .drain_row          (tile_drain_row[2]),
    .drain_col          (tile_drain_col[2]),
    .drain_first        (tile_drain_first[2]),
    .drain_last         (tile_drain_last[2]),
    .drain_parity       (tile_drain_parity[2])
  );

  wge_tile u_tile3 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (chain_in[7:6]),
    .scan_out           (chain_out[7:6]),
    .err_wr_en          (tile_err_en[3]),
    .err_wr_bank        (tile_err[3][40]),
    .err_wr_addr        (tile_err[3][39:32]),
    .err_wr_data        (tile_err[3][31:0]),
    .act_wr_en          (column_act_en[1]),
    .act_wr_bank        (column_broadcast[1][72]),
    .act_wr_addr        (column_broadcast[1][71:64]),
    .act_wr_data        (column_broadcast[1][63:0]),
    .bank_commit        (column_commit[1]),
    .bank_commit_index  (column_broadcast[1][83]),
    .bank_commit_two    (column_broadcast[1][82]),
    .bank_commit_length (column_broadcast[1][81:76]),
    .bank_commit_first  (column_broadcast[1][75]),
    .bank_commit_last   (column_broadcast[1][74]),
    .bank_commit_parity (column_broadcast[1][73]),
    .bank_release       (tile_release[3]),
    .bank_release_index (tile_release_index[3]),
    .drain_stall        (column_stall[1]),
    .drain_valid        (tile_drain_valid[3]),
    .drain_value        (tile_drain_value[3]),
    .drain_row          (tile_drain_row[3]),
    .drain_col          (tile_drain_col[3]),
    .drain_first        (tile_drain_first[3]),
    .drain_last         (tile_drain_last[3]),
    .drain_parity       (tile_drain_parity[3])
  );

  // bank releases, with a spine stage from the east column
  for (genvar t = 0; t < 4; t++) begin : gen_release
    logic [1:0] received;

    wge_flag_stage #(
      .WIDTH (2)
    ) u_end (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .in_flags  ({tile_release_index[t], tile_release[t]}),
      .out_flags (received)
    );

    if (t >= 2) begin : gen_spine
      wge_flag_stage #(
        .WIDTH (2)
      ) u_spine (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .in_flags  (received),
        .out_flags ({dist_release_index[t], dist_release[t]})
      );
    end else begin : gen_near
      assign {dist_release_index[t], dist_release[t]} = received;
    end
  end

  // drains, with a spine stage from the west column
  localparam int DRAIN_WIDTH = 42;

  logic [3:0]       arb_drain_valid;
  logic [3:0][31:0] arb_drain_value;
  logic [3:0][2:0]  arb_drain_row;
  logic [3:0][3:0]  arb_drain_col;
  logic [3:0]       arb_drain_first;
  logic [3:0]       arb_drain_last;
  logic [3:0]       arb_drain_parity;

  for (genvar t = 0; t < 4; t++) begin : gen_drain_bus
    logic                   end_valid;
    logic [DRAIN_WIDTH-1:0] end_partial;
    logic                   east_valid;
    logic [DRAIN_WIDTH-1:0] east_partial;

    wge_bus_stage #(
      .CONTROL_WIDTH (1),
      .DATA_WIDTH    (DRAIN_WIDTH)
    ) u_end (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .in_control  (tile_drain_valid[t]),
      .in_data     ({tile_drain_value[t], tile_drain_row[t], tile_drain_col[t],
                     tile_drain_first[t], tile_drain_last[t], tile_drain_parity[t]}),
      .out_control (end_valid),
      .out_data    (end_partial)
    );

    if (t < 2) begin : gen_spine
      wge_bus_stage #(
        .CONTROL_WIDTH (1),
        .DATA_WIDTH    (DRAIN_WIDTH)
      ) u_spine (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .in_control  (end_valid),
        .in_data     (end_partial),
        .out_control (east_valid),
        .out_data    (east_partial)
      );
    end else begin : gen_near
      assign east_valid = end_valid;
      assign east_partial = end_partial;
    end

    assign arb_drain_valid[t] = east_valid;
    assign {arb_drain_value[t], arb_drain_row[t], arb_drain_col[t],
            arb_drain_first[t], arb_drain_last[t], arb_drain_parity[t]} = east_partial;
  end

  // drain arbiter beside the dequantizer
  logic [1:0]       lane_valid;
  logic [1:0][31:0] lane_value;
  logic [1:0][3:0]  lane_out_ch;
  logic [1:0][3:0]  lane_in_ch;
  logic [1:0]       lane_first;
  logic [1:0]       lane_last;
  logic [1:0]       lane_parity;

  wge_drain_arbiter u_drain_arbiter (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .drain_valid  (arb_drain_valid),
    .drain_value  (arb_drain_value),
    .drain_row    (arb_drain_row),
    .drain_col    (arb_drain_col),
    .drain_first  (arb_drain_first),
    .drain_last   (arb_drain_last),
    .drain_parity (arb_drain_parity),
    .lane_valid   (lane_valid),
    .lane_value   (lane_value),
    .lane_out_ch  (lane_out_ch),
    .lane_in_ch   (lane_in_ch),
    .lane_first   (lane_first),
    .lane_last    (lane_last),
    .lane_parity  (lane_parity)
  );

  // scale beats cross the spine a quarter at a time
  logic        spine_scale_valid;
  logic [69:0] spine_scale;
  logic        scale_wr_en;
  logic        scale_wr_set;
  logic [2:0]  scale_wr_beat;
  logic [255:0] scale_wr_data;
  logic [1:0]  scale_busy;
  logic [1:0]  end_scale_busy;

  wge_bus_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (70)
  ) u_spine_scale (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .in_control  (dist_scale_valid),
    .in_data     ({dist_scale_set, dist_scale_beat, dist_scale_index, dist_scale_data}),
    .out_control (spine_scale_valid),
    .out_data    (spine_scale)
  );

  wge_scale_register u_scale_register (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .part_valid    (spine_scale_valid),
    .part_set      (spine_scale[69]),
    .part_beat     (spine_scale[68:66]),
    .part_index    (spine_scale[65:64]),
    .part_data     (spine_scale[63:0]),
    .scale_wr_en   (scale_wr_en),
    .scale_wr_set  (scale_wr_set),
    .scale_wr_beat (scale_wr_beat),
    .scale_wr_data (scale_wr_data)
  );

  wge_flag_stage #(
    .WIDTH (2)
  ) u_end_scale_busy (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_flags  (scale_busy),
    .out_flags (end_scale_busy)
  );

  wge_flag_stage #(
    .WIDTH (2)
  ) u_spine_scale_busy (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_flags  (end_scale_busy),
    .out_flags (dist_scale_busy)
  );

  // dequantize-accumulate
  logic [1:0]       final_valid;
  logic [1:0][31:0] final_value;
  logic [1:0][3:0]  final_out_ch;

  wge_dequant u_dequant (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (chain_in[10:8]),
    .scan_out           (chain_out[10:8]),
    .scale_wr_en        (scale_wr_en),
    .scale_wr_set       (scale_wr_set),
    .scale_wr_beat      (scale_wr_beat),
    .scale_wr_data      (scale_wr_data),
    .scale_busy         (scale_busy),
    .lane0_valid        (lane_valid[0]),
    .lane0_value        (lane_value[0]),
    .lane0_out_ch       (lane_out_ch[0]),
    .lane0_in_ch        (lane_in_ch[0]),
    .lane0_first        (lane_first[0]),
    .lane0_last         (lane_last[0]),
    .lane0_parity       (lane_parity[0]),
    .lane1_valid        (lane_valid[1]),
    .lane1_value        (lane_value[1]),
    .lane1_out_ch       (lane_out_ch[1]),
    .lane1_in_ch        (lane_in_ch[1]),
    .lane1_first        (lane_first[1]),
    .lane1_last         (lane_last[1]),
    .lane1_parity       (lane_parity[1]),
    .lane0_final_valid  (final_valid[0]),
    .lane0_final_value  (final_value[0]),
    .lane0_final_out_ch (final_out_ch[0]),
    .lane1_final_valid  (final_valid[1]),
    .lane1_final_value  (final_value[1]),
    .lane1_final_out_ch (final_out_ch[1])
  );

  // job status crosses the spine from the west strip
  logic stats_job_started;

  wge_flag_stage #(
    .WIDTH (2)
  ) u_spine_status (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_flags  ({dist_frame_error, dist_job_started}),
    .out_flags ({frame_error, stats_job_started})
  );

  assign job_started = stats_job_started;

  // max-abs statistics and gradient stream, east column
  wge_stats u_stats (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .hold_n       (core_hold_n),
    .scan_en      (scan_en),
    .final_valid  (final_valid),
    .final_value  (final_value),
    .final_out_ch (final_out_ch),
    .drain_stall  (stats_drain_stall),
    .job_started  (stats_job_started),
    .job_done     (job_done),
    .engine_busy  (engine_busy),
    .grad_tdata   (grad_tdata),
    .grad_tvalid  (grad_tvalid),
    .grad_tready  (grad_tready),
    .grad_tlast   (grad_tlast),
    .grad_tuser   (grad_tuser)
  );

  // scan ports
  // The flow stitches the top's own five chains between these two ends.
  assign chain_out[15:11] = chain_in[15:11];

  wge_scan_ports u_scan_ports (
    .clk       (core_clk),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .chain_in  (chain_in),
    .chain_out (chain_out),
    .scan_out  (scan_out)
  );

endmodule
