module wge_lock_qualifier (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic pll_rst,
  input  logic pll_lock,
  input  logic clock_stop,
  input  logic core_released,
  output logic qualified,
  output logic core_ready
);

  logic clear_n;
  logic lock_synced;
  logic stop_synced;
  logic [5:0] lock_count;
  logic qualified_q;
  logic lock_valid;
  logic core_ready_q;

  // Every flop here is cleared asynchronously, because the clock that it runs on is the one that
  // stops or is unlocked in these cases. Release is safe: lock_synced holds the rest at 0 for two edges.
  assign clear_n = rst_n & ~pll_rst & pll_lock;

  wge_reset_sync u_lock_sync (
    .clk        (clk),
    .rst_n      (clear_n),
    .test_mode  (test_mode),
    .sync_rst_n (lock_synced)
  );

  wge_sync u_stop_sync (
    .clk (clk),
    .d   (clock_stop),
    .q   (stop_synced)
  );

  // lock count
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      lock_count <= '0;
    end else if (!lock_synced || stop_synced) begin
      lock_count <= '0;
    end else if (lock_count != 6'd63) begin
      lock_count <= lock_count + 6'd1;
    end
  end

  // A register stop clears the qualifier on a clock edge, so the gate closes between two whole pulses.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      qualified_q <= 1'b0;
    end else if (!lock_synced || stop_synced) begin
      qualified_q <= 1'b0;
    end else if (lock_count == 6'd63) begin
      qualified_q <= 1'b1;
    end
  end

  // The PLL's part of the clear also acts on the output by its level. LOCK
  // holds it low from power-up, which two-state simulation never shows the
  // flop as an edge. rst_n stays out, so that the reset pin reaches the ring
  // synchronizer only through the registers.
  assign lock_valid = ~pll_rst & pll_lock;
  assign qualified = qualified_q & lock_valid;

  // Core readiness leaves a single register for the ring's synchronizer, so that a change of the
  // qualifier and of the released core reset in one cycle cannot glitch across the crossing. It shares
  // the qualifier's clear and runs on the ungated clock, so it falls one edge after either term does.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= qualified_q & core_released;
    end
  end

  assign core_ready = core_ready_q;

endmodule
