module wge_grad_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [130:0] push_data,
  output logic         ready,

  output logic [127:0] grad_tdata,
  output logic         grad_tvalid,
  input  logic         grad_tready,
  output logic         grad_tlast,
  output logic [1:0]   grad_tuser,

  output logic         accepted_last
);

  logic         main_valid_q;
  logic         held_q;
  logic         skid_valid_q;
  logic         ready_q;
  logic [130:0] main_q;
  logic [130:0] skid_q;
  logic         transfer;
  logic         main_free;
  logic         skid_valid_next;
  logic         skid_clk;

  assign transfer = main_valid_q && hold_n && grad_tready;
  assign main_free = !main_valid_q || transfer;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid_q || push);

  assign ready = ready_q;
  assign grad_tvalid = main_valid_q && hold_n;
  assign grad_tdata = main_q[127:0];

  // main_q has no reset and sees no clock edge until the PLL locks, so hold_n
  // forces the beat code low, as it does grad_tvalid
  assign grad_tuser = main_q[129:128] & {2{hold_n}};
  assign grad_tlast = main_q[130] && hold_n;

  // the engine reset keeps an offered beat until it is taken, because the
  // neighbour runs on. hold_n clears it, since the neighbour is reset with us.
  always_ff @(posedge clk) begin
    if (!hold_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else if (!rst_n) begin
      main_valid_q <= main_valid_q && !transfer;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid_q <= skid_valid_q || push;
      end
      skid_valid_q <= skid_valid_next;
      ready_q <= !skid_valid_next;
    end
  end

  // A beat held across an engine reset belongs to a job that the reset ended, so its
  // transfer must not count as a finished job.
  always_ff @(posedge clk) begin
    if (!hold_n) begin
      held_q <= 1'b0;
    end else if (!rst_n) begin
      held_q <= main_valid_q && !transfer;
    end else if (transfer) begin
      held_q <= 1'b0;
    end
  end

  // output register; grad_tready only steers its load
  always_ff @(posedge clk) begin
    if (main_free) begin
      main_q <= skid_valid_q ? skid_q : push_data;
    end
  end

  wge_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push && !skid_valid_q),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_last <= 1'b0;
    end else begin
      accepted_last <= transfer && main_q[130] && !held_q;
    end
  end

endmodule
