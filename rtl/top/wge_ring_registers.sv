module wge_ring_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pll_rst_n,
  input  logic        test_mode,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        response_valid,
  output logic [1:0]  response_status,
  output logic [31:0] response_data,

  output logic [11:0] pll_div,
  output logic        pll_en,
  output logic        pll_rst,
  output logic        clock_stop,
  output logic        engine_reset,
  input  logic        lock_ring,
  input  logic        clock_on_ring,
  input  logic        core_ready_ring,

  output logic        core_request,
  output logic        core_request_write,
  output logic [1:0]  core_request_address,
  output logic [31:0] core_request_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data
);

  import wge_pkg::ENGINE_ID;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PLL_CTRL = 8'h01;
  localparam logic [7:0] ADDR_PLL_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ENGINE_CTRL = 8'h03;
  localparam logic [7:0] ADDR_RING_STATUS = 8'h04;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_UNAVAILABLE = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  // Sixteen ring cycles of clock_on_ring low cover three PLL periods at the slowest divider (DIV = 1,
  // 20 ns) plus the status synchronizer, so the qualifier can no longer set when the RST pin rises.
  localparam int STOP_CYCLES = 16;

  typedef enum logic [2:0] {
    IDLE,
    CORE_WAIT,
    CORE_ACCESS,
    PLL_STOP,
    PLL_RELEASE
  } state_t;

  state_t state;
  logic [3:0] stop_count;
  logic [1:0] held_status;

  logic [11:0] div_q;
  logic en_q;
  logic rst_q;
  logic stop_q;
  logic stop_done;
  logic end_stop;
  logic engine_reset_q;
  logic pll_refused_q;

  logic core_address;
  logic ring_address;
  logic [31:0] ring_read_data;
  logic pll_write;
  logic pll_changes;
  logic pll_refused;
  logic release_rst;
  logic begin_stop;

  // The pin follows the rst_n synchronizer at once, so a power-up or scan state of the flops
  // never reaches the PLL with RST low. The test clamp holds it in test mode.
  assign pll_rst = rst_q | ~pll_rst_n | test_mode;
  assign pll_en = en_q & ~test_mode;
  assign pll_div = div_q;
  assign clock_stop = stop_q;
  assign engine_reset = engine_reset_q;

  // address decode
  assign core_address = (request_address[7:2] == 6'b000100);
  assign ring_address = (request_address <= ADDR_RING_STATUS);

  always_comb begin
    case (request_address)
      ADDR_ID:          ring_read_data = ENGINE_ID;
      ADDR_PLL_CTRL:    ring_read_data = {4'd0, div_q, 14'd0, en_q, rst_q};
      ADDR_PLL_STATUS:  ring_read_data = {29'd0, pll_rst, clock_on_ring, lock_ring};
      ADDR_ENGINE_CTRL: ring_read_data = {31'd0, engine_reset_q};
      ADDR_RING_STATUS: ring_read_data = {23'd0, pll_refused_q, 7'd0, core_ready_ring};
      default:          ring_read_data = '0;
    endcase
  end

  // PLL control write
  assign pll_write = request_valid & (state == IDLE) & request_write & (request_address == ADDR_PLL_CTRL);
  assign pll_changes = (request_data[27:16] != div_q) | (request_data[1] != en_q);
  assign pll_refused = pll_changes & ~pll_rst;
  assign release_rst = pll_write & ~request_data[0] & rst_q;
  assign begin_stop = pll_write & request_data[0] & ~rst_q;

  // request sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      held_status <= STATUS_DONE;
      core_request <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (request_valid) begin
            if (core_address && !core_ready_ring) begin
              response_valid <= 1'b1;
              response_status <= STATUS_UNAVAILABLE;
              response_data <= '0;
            end else if (core_address) begin
              state <= CORE_WAIT;
            end else if (release_rst) begin
              state <= PLL_RELEASE;
              held_status <= pll_refused ? STATUS_REFUSED : STATUS_DONE;
            end else if (begin_stop) begin
              state <= PLL_STOP;
              held_status <= pll_refused ? STATUS_REFUSED : STATUS_DONE;
            end else begin
              response_valid <= 1'b1;
              response_data <= request_write ? 32'd0 : ring_read_data;
              if (!ring_address) begin
                response_status <= STATUS_NO_REGISTER;
              end else if (pll_write && pll_refused) begin
                response_status <= STATUS_REFUSED;
              end else begin
                response_status <= STATUS_DONE;
              end
            end
          end
        end

        // a new handshake waits for the previous acknowledge to return to 0
        CORE_WAIT: begin
          if (!core_ready_ring) begin
            state <= IDLE;
            response_valid <= 1'b1;
            response_status <= STATUS_UNAVAILABLE;
            response_data <= '0;
          end else if (!core_acknowledge) begin
            state <= CORE_ACCESS;
            core_request <= 1'b1;
          end
        end

        CORE_ACCESS: begin
          if (!core_ready_ring) begin
            state <= IDLE;
            core_request <= 1'b0;
            response_valid <= 1'b1;
            response_status <= STATUS_UNAVAILABLE;
            response_data <= '0;
          end else if (core_acknowledge) begin
            state <= IDLE;
            core_request <= 1'b0;
            response_valid <= 1'b1;
            response_status <= STATUS_DONE;
            response_data <= core_request_write ? 32'd0 : core_read_data;
          end
        end

        // The stop ends either here or by rst_n, whose synchronizer clears stop_q but not this state.
        PLL_STOP: begin
          if (stop_done || !stop_q) begin
            state <= IDLE;
            response_valid <= 1'b1;
            response_status <= held_status;
            response_data <= '0;
          end
        end

        PLL_RELEASE: begin
          state <= IDLE;
          response_valid <= 1'b1;
          response_status <= held_status;
          response_data <= '0;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // handshake address and data, loaded a ring cycle before the request rises
  always_ff @(posedge clk) begin
    if (state == IDLE && request_valid && core_address) begin
      core_request_write <= request_write;
      core_request_address <= request_address[1:0];
      core_request_data <= request_data;
    end
  end

  // PLL controls and the register stop, reset by rst_n only
  always_ff @(posedge clk) begin
    if (!pll_rst_n) begin
      div_q <= '0;
      en_q <= 1'b0;
    end else if (pll_write && pll_rst) begin
      div_q <= request_data[27:16];
      en_q <= request_data[1];
    end
  end

  // The pin falls a cycle after a write that also sets DIV or EN, so they never change together.
  always_ff @(posedge clk) begin
    if (!pll_rst_n) begin
      rst_q <= 1'b1;
    end else if (state == PLL_RELEASE) begin
      rst_q <= 1'b0;
    end else if (stop_done) begin
      rst_q <= 1'b1;
    end
  end

  // register stop: the gate closes before the RST pin rises
  // A write of RST = 0 before the pin has risen ends the stop, even in the cycle in which it would complete.
  assign end_stop = pll_write && !request_data[0];
  assign stop_done = stop_q && !clock_on_ring && stop_count == 4'(STOP_CYCLES - 1) && !end_stop;

  always_ff @(posedge clk) begin
    if (!pll_rst_n) begin
      stop_q <= 1'b0;
    end else if (begin_stop) begin
      stop_q <= 1'b1;
    end else if (stop_done || end_stop) begin
      stop_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!pll_rst_n || !stop_q || clock_on_ring) begin
      stop_count <= '0;
    end else begin
      stop_count <= stop_count + 4'd1;
    end
  end

  // engine control and ring status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_reset_q <= 1'b0;
    end else if (request_valid && state == IDLE && request_write && request_address == ADDR_ENGINE_CTRL) begin
      engine_reset_q <= request_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pll_refused_q <= 1'b0;
    end else if (pll_write && pll_refused) begin
      pll_refused_q <= 1'b1;
    end else if (request_valid && state == IDLE && request_write && request_address == ADDR_RING_STATUS &&
                 request_data[8]) begin
      pll_refused_q <= 1'b0;
    end
  end

endmodule
