module wge_core_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [1:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  input  logic        job_started,
  input  logic        job_done,
  input  logic        frame_error,
  input  logic        engine_busy
);

  localparam logic [1:0] ADDR_JOBS_STARTED = 2'd0;
  localparam logic [1:0] ADDR_JOBS_DONE = 2'd1;
  localparam logic [1:0] ADDR_CORE_STATUS = 2'd2;
  localparam logic [1:0] ADDR_SCRATCH = 2'd3;

  logic request_synced;
  logic access;
  logic [31:0] jobs_started;
  logic [31:0] jobs_done;
  logic frame_error_q;
  logic [31:0] scratch;
  logic [31:0] register_data;

  wge_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // four-phase handshake, one access per request
  assign access = request_synced & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // Read data is held from the acknowledge until the next access, and the ring samples it only
  // after its synchronized acknowledge, so the crossing needs no synchronizer of its own.
  always_comb begin
    case (request_address)
      ADDR_JOBS_STARTED: register_data = jobs_started;
      ADDR_JOBS_DONE:    register_data = jobs_done;
      ADDR_CORE_STATUS:  register_data = {30'd0, engine_busy, frame_error_q};
      default:           register_data = scratch;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (access) begin
      read_data <= register_data;
    end
  end

  // job counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jobs_started <= '0;
      jobs_done <= '0;
    end else begin
      jobs_started <= jobs_started + {31'd0, job_started};
      jobs_done <= jobs_done + {31'd0, job_done};
    end
  end

  // status and scratch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error_q <= 1'b0;
    end else if (frame_error) begin
      frame_error_q <= 1'b1;
    end else if (access && request_write && request_address == ADDR_CORE_STATUS && request_data[0]) begin
      frame_error_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (access && request_write && request_address == ADDR_SCRATCH) begin
      scratch <= request_data;
    end
  end

endmodule
