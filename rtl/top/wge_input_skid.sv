module wge_input_skid #(
  parameter int WIDTH = 259
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             ready_q;
  logic             main_valid_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] main_q;
  logic [WIDTH-1:0] skid_q;
  logic             push;
  logic             main_load;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  // ready leaves from a flop, and the resets only mask it
  assign in_ready = ready_q && hold_n && rst_n;
  assign push = in_valid && in_ready;
  assign main_load = !main_valid_q || out_pop;
  assign skid_valid_next = main_load ? 1'b0 : (skid_valid_q || push);

  assign out_valid = main_valid_q;
  assign out_data = main_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid_q <= skid_valid_q || push;
      end
      skid_valid_q <= skid_valid_next;
      ready_q <= !skid_valid_next;
    end
  end

  // beat register, refilled from the skid entry first
  wge_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= skid_valid_q ? skid_q : in_data;
  end

  // skid entry, written only while the beat register is stuck
  wge_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid_q && !main_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= in_data;
  end

endmodule
