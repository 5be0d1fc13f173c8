module wge_clocking (
  input  logic ref_clk,
  input  logic test_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic pll_clk,
  input  logic pll_lock,
  input  logic pll_rst,
  input  logic clock_stop,
  input  logic engine_reset,
  output logic core_clk,
  output logic clk_out,
  output logic core_rst_n,
  output logic core_hold_n,
  output logic ring_clk_tree,
  output logic ring_rst_n_sync,
  output logic ring_pll_rst_n_sync,
  output logic lock_ring,
  output logic clock_on_ring,
  output logic core_ready_ring
);

  logic core_root_clk;
  logic qualified;
  logic clk_out_stage;
  logic reset_released;
  logic core_ready;

  // ref_clk only feeds the PLL, which is wired at the top
  logic unused_ref_clk;
  assign unused_ref_clk = ref_clk;

  // core clock
  wge_clock_mux u_core_clock_mux (
    .clk0   (pll_clk),
    .clk1   (test_clk),
    .select (test_mode),
    .clk    (core_root_clk)
  );

  wge_lock_qualifier u_lock_qualifier (
    .clk           (core_root_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .pll_rst       (pll_rst),
    .pll_lock      (pll_lock),
    .clock_stop    (clock_stop),
    .core_released (reset_released),
    .qualified     (qualified),
    .core_ready    (core_ready)
  );

  // SE is test_mode rather than scan_en, so scan capture still gets its pulse
  wge_clock_gate u_lock_gate (
    .clk         (core_root_clk),
    .enable      (qualified),
    .test_enable (test_mode),
    .gated_clk   (core_clk)
  );

  // clock to the neighbours
  BUFx4_ASAP7_75t_R u_clk_out_buf0 (
    .A (core_clk),
    .Y (clk_out_stage)
  );

  BUFx4_ASAP7_75t_R u_clk_out_buf1 (
    .A (clk_out_stage),
    .Y (clk_out)
  );

  // core reset
  wge_core_reset u_core_reset (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .engine_reset   (engine_reset),
    .core_hold_n    (core_hold_n),
    .core_rst_n     (core_rst_n),
    .reset_released (reset_released)
  );

  // ring clock and resets
  wge_clock_mux u_ring_clock_mux (
    .clk0   (ring_clk),
    .clk1   (test_clk),
    .select (test_mode),
    .clk    (ring_clk_tree)
  );

  wge_reset_sync u_ring_reset_sync (
    .clk        (ring_clk_tree),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_rst_n_sync)
  );

  wge_reset_sync u_ring_pll_reset_sync (
    .clk        (ring_clk_tree),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_pll_rst_n_sync)
  );

  // status into the ring domain
  wge_sync #(.WIDTH(2)) u_status_sync (
    .clk (ring_clk_tree),
    .d   ({pll_lock, qualified}),
    .q   ({lock_ring, clock_on_ring})
  );

  // core ready into the ring domain
  // The ring's request sequencer reads readiness in several registers at once, so it takes a plain
  // two-flop synchronizer. An asynchronous clear here reached those registers at any phase of
  // ring_clk. Readiness comes from one register of the lock qualifier, the released core reset ANDed
  // with the qualifier flop. A core access begun in the ring cycles before the fall is ended by the
  // sequencer's own check of core_ready_ring while it waits.

  wge_sync u_core_ready_sync (
    .clk (ring_clk_tree),
    .d   (core_ready),
    .q   (core_ready_ring)
  );

endmodule
