module wge_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_pll_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic [11:0] pll_div,
  output logic        pll_en,
  output logic        pll_rst,
  output logic        clock_stop,
  output logic        engine_reset,
  input  logic        lock_ring,
  input  logic        clock_on_ring,
  input  logic        core_ready_ring,

  input  logic        job_started,
  input  logic        job_done,
  input  logic        frame_error,
  input  logic        engine_busy
);

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        response_valid;
  logic [1:0]  response_status;
  logic [31:0] response_data;

  logic        core_request;
  logic        core_request_write;
  logic [1:0]  core_request_address;
  logic [31:0] core_request_data;
  logic        core_acknowledge;
  logic        core_acknowledge_ring;
  logic [31:0] core_read_data;

  wge_ring_transport u_transport (
    .clk             (ring_clk),
    .rst_n           (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_valid  (response_valid),
    .response_status (response_status),
    .response_data   (response_data)
  );

  wge_ring_registers u_ring_registers (
    .clk                  (ring_clk),
    .rst_n                (ring_rst_n),
    .pll_rst_n            (ring_pll_rst_n),
    .test_mode            (test_mode),
    .request_valid        (request_valid),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .response_valid       (response_valid),
    .response_status      (response_status),
    .response_data        (response_data),
    .pll_div              (pll_div),
    .pll_en               (pll_en),
    .pll_rst              (pll_rst),
    .clock_stop           (clock_stop),
    .engine_reset         (engine_reset),
    .lock_ring            (lock_ring),
    .clock_on_ring        (clock_on_ring),
    .core_ready_ring      (core_ready_ring),
    .core_request         (core_request),
    .core_request_write   (core_request_write),
    .core_request_address (core_request_address),
    .core_request_data    (core_request_data),
    .core_acknowledge     (core_acknowledge_ring),
    .core_read_data       (core_read_data)
  );

  wge_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (core_acknowledge),
    .q   (core_acknowledge_ring)
  );

  wge_core_registers u_core_registers (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .request         (core_request),
    .request_write   (core_request_write),
    .request_address (core_request_address),
    .request_data    (core_request_data),
    .acknowledge     (core_acknowledge),
    .read_data       (core_read_data),
    .job_started     (job_started),
    .job_done        (job_done),
    .frame_error     (frame_error),
    .engine_busy     (engine_busy)
  );

endmodule
