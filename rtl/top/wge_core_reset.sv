module wge_core_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic engine_reset,
  output logic core_hold_n,
  output logic core_rst_n,
  output logic reset_released
);

  logic engine_reset_synced;
  logic [3:0] stretch_count;
  logic core_rst_q;

  wge_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_hold_n)
  );

  wge_sync u_engine_reset_sync (
    .clk (clk),
    .d   (engine_reset),
    .q   (engine_reset_synced)
  );

  // The stretch is part of the reset synchronizer and is cleared with it. A register with a synchronous
  // reset would keep its old value here, because the core clock stops as soon as rst_n is asserted.
  always_ff @(posedge clk or negedge core_hold_n) begin
    if (!core_hold_n) begin
      stretch_count <= '0;
    end else if (stretch_count != 4'd15) begin
      stretch_count <= stretch_count + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge core_hold_n) begin
    if (!core_hold_n) begin
      core_rst_q <= 1'b0;
    end else begin
      core_rst_q <= (stretch_count == 4'd15) & ~engine_reset_synced;
    end
  end

  // scan capture sees the reset pin
  assign core_rst_n = test_mode ? rst_n : core_rst_q;

  assign reset_released = core_rst_q;

endmodule
