module wge_ring_transport (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        request_valid,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,

  input  logic        response_valid,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_data
);

  logic        in_valid;
  logic [15:0] in_data;
  logic [1:0]  position;
  logic        header_local;
  logic        packet_local;
  logic        flit_local;
  logic [5:0]  hop_count;
  logic        forward_valid;
  logic [15:0] forward_data;
  logic        forward_continues;

  logic [15:0] buffer [3];
  logic [1:0]  buffer_count;
  logic        buffer_push;
  logic        buffer_pop;

  logic        response_pending;
  logic [1:0]  response_index;
  logic [15:0] response_flits [3];
  logic        response_go;
  logic [15:0] response_header;
  logic [15:0] response_flit;
  logic [15:0] request_low;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // flit position within a packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 2'd0;
    end else if (in_valid) begin
      position <= (position == 2'd2) ? 2'd0 : position + 2'd1;
    end
  end

  // header decode
  assign hop_count = in_data[13:8];
  assign header_local = ~in_data[15] & (hop_count == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_local <= 1'b0;
    end else if (in_valid && position == 2'd0) begin
      packet_local <= header_local;
    end
  end

  assign flit_local = (position == 2'd0) ? header_local : packet_local;

  // forwarded flit, request hop count decremented
  assign forward_valid = in_valid & ~flit_local;
  assign forward_continues = forward_valid & (position != 2'd0);

  always_comb begin
    forward_data = in_data;
    if (position == 2'd0 && !in_data[15]) begin
      forward_data[13:8] = hop_count - 6'd1;
    end
  end

  // request for this node
  always_ff @(posedge clk) begin
    if (in_valid && flit_local && position == 2'd0) begin
      request_write <= in_data[14];
      request_address <= in_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && flit_local && position == 2'd1) begin
      request_low <= in_data;
    end
  end

  assign request_valid = in_valid & flit_local & (position == 2'd2);
  assign request_data = {in_data, request_low};

  // response packet
  assign response_header = {1'b1, request_write, 4'd0, response_status, request_address};

  always_ff @(posedge clk) begin
    if (response_valid) begin
      response_flits[0] <= response_header;
      response_flits[1] <= response_data[15:0];
      response_flits[2] <= response_data[31:16];
    end
  end

  // The response starts only between forwarded packets and with the buffer empty. Flits that arrive
  // while it is sent wait in the buffer, which never holds more than the one packet.
  assign response_go = (response_pending | response_valid) &
                       ((response_index != 2'd0) || (buffer_count == 2'd0 && !forward_continues));
  assign response_flit = response_pending ? response_flits[response_index] : response_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_pending <= 1'b0;
      response_index <= 2'd0;
    end else if (response_go) begin
      response_pending <= (response_index != 2'd2);
      response_index <= (response_index == 2'd2) ? 2'd0 : response_index + 2'd1;
    end else if (response_valid) begin
      response_pending <= 1'b1;
    end
  end

  // forwarding buffer
  assign buffer_pop = ~response_go & (buffer_count != 2'd0);
  assign buffer_push = forward_valid & (response_go | (buffer_count != 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
    end else begin
      buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      buffer[0] <= buffer[1];
      buffer[1] <= buffer[2];
    end
    if (buffer_push) begin
      buffer[buffer_count - {1'b0, buffer_pop}] <= forward_data;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= response_go | buffer_pop | forward_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (response_go) begin
      ring_out_data <= response_flit;
    end else if (buffer_pop) begin
      ring_out_data <= buffer[0];
    end else if (forward_valid) begin
      ring_out_data <= forward_data;
    end else begin
      ring_out_data <= '0;
    end
  end

endmodule
