`timescale 1ns/1ps

module wge_scan_tb;

  localparam int CHAINS = 16;
  localparam real TEST_PERIOD = 10.0;
  localparam real REF_PERIOD = 20.0;
  localparam int ALTERNATING_BITS = 64;
  localparam int WINDOW_BITS = 256;
  localparam int SEARCH_MARGIN = 8;

  // ports
  logic [255:0]  op_tdata = '0;
  logic          op_tvalid = 1'b0;
  logic          op_tready;
  logic          op_tlast = 1'b0;
  logic [1:0]    op_tuser = '0;
  logic [127:0]  grad_tdata;
  logic          grad_tvalid;
  logic          grad_tready = 1'b0;
  logic          grad_tlast;
  logic [1:0]    grad_tuser;
  logic          ring_clk = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          ring_in_valid = 1'b0;
  logic [15:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [15:0]   ring_out_data;
  logic          ref_clk = 1'b0;
  logic          clk_out;
  logic          test_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          test_mode = 1'b1;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  wge_top dut (
    .op_tdata       (op_tdata),
    .op_tvalid      (op_tvalid),
    .op_tready      (op_tready),
    .op_tlast       (op_tlast),
    .op_tuser       (op_tuser),
    .grad_tdata     (grad_tdata),
    .grad_tvalid    (grad_tvalid),
    .grad_tready    (grad_tready),
    .grad_tlast     (grad_tlast),
    .grad_tuser     (grad_tuser),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ref_clk        (ref_clk),
    .clk_out        (clk_out),
    .test_clk       (test_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  always #(REF_PERIOD / 2.0) ref_clk = ~ref_clk;

  bit test_clock_on = 1'b0;

  always begin
    #(TEST_PERIOD / 2.0);
    if (test_clock_on)
      test_clk = ~test_clk;
  end

  // PLL pin clamp, sampled at both test_clk edges
  typedef enum int {RESET, SHIFT, CAPTURE} phase_t;

  phase_t phase = RESET;
  int clamp_errors = 0;
  int clamp_samples [3] = '{0, 0, 0};

  always @(test_clk) begin
    if (test_clock_on) begin
      clamp_samples[phase]++;
      if (dut.u_pll.RST !== 1'b1 || dut.u_pll.EN !== 1'b0) begin
        clamp_errors++;
        if (clamp_errors <= 5)
          $display("FAIL: %s at %0.1f ns: PLL RST = %b, EN = %b", phase.name(), $realtime, dut.u_pll.RST,
                   dut.u_pll.EN);
      end
    end
  end

  // core clock pulses seen at clk_out
  int clock_out_pulses = 0;

  always @(posedge clk_out)
    clock_out_pulses++;

  // stimulus and responses
  int chain_length [CHAINS];
  int max_length;
  int load_cycles;
  int unload_cycles;
  int seed;
  string chains_name;
  string dump_name;

  bit stream [CHAINS][];
  bit next_load [CHAINS][];
  bit observed [CHAINS][];
  bit unloaded [CHAINS][];
  int length [CHAINS];
  bit inverting [CHAINS];
  logic [15:0] after_fall;
  int early_changes = 0;
  int failures = 0;

  function automatic int unsigned next_state(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // The retiming flops sample scan_in and change scan_out at the falling edge, so each bit is driven
  // a quarter period before that edge and inverted a quarter period after it, and scan_out is
  // strobed a quarter period after each edge. Sampling on the rising edge would take the inverted
  // bit, and scan_out must not move at the rising edge.
  task automatic shift(input logic [15:0] inputs, output logic [15:0] outputs);
    @(posedge test_clk);
    #(TEST_PERIOD / 4.0);
    if (scan_out !== after_fall) begin
      early_changes++;
      if (early_changes <= 5)
        $display("FAIL: scan_out changed from %h to %h at the rising edge at %0.1f ns", after_fall, scan_out,
                 $realtime - TEST_PERIOD / 4.0);
    end
    scan_in = inputs;
    @(negedge test_clk);
    #(TEST_PERIOD / 4.0);
    outputs = scan_out;
    after_fall = scan_out;
    scan_in = ~inputs;
  endtask

  function automatic bit follows(int chain, int delay, bit invert);
    for (int k = delay; k < load_cycles; k++)
      if (observed[chain][k] != (stream[chain][k - delay] ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    logic [15:0] inputs;
    logic [15:0] outputs;
    int unsigned state [CHAINS];
    int pulses_before;
    int chains_file;
    int dump;

    // scan flops of each chain in the stitched netlist
    if (!$value$plusargs("chains=%s", chains_name)) begin
      $display("FAIL: +chains not given");
      $finish;
    end
    chains_file = $fopen(chains_name, "r");
    if (chains_file == 0) begin
      $display("FAIL: cannot read %s", chains_name);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      chain_length[chain] = -1;
    while (!$feof(chains_file)) begin
      int chain;
      int flops;
      int inverters;
      if ($fscanf(chains_file, "%d %d %d\n", chain, flops, inverters) == 3 && chain >= 0 && chain < CHAINS)
        chain_length[chain] = flops;
    end
    $fclose(chains_file);
    max_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] < 1) begin
        $display("FAIL: chain %0d: no length in %s", chain, chains_name);
        $finish;
      end
      if (chain_length[chain] > max_length)
        max_length = chain_length[chain];
    end

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("dump=%s", dump_name))
      dump_name = "";

    // A few delays beyond the longest chain are searched, so that a chain one flop off its
    // netlist length is measured rather than lost.
    load_cycles = max_length + SEARCH_MARGIN + WINDOW_BITS;
    unload_cycles = max_length + WINDOW_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[load_cycles];
      observed[chain] = new[load_cycles];
      next_load[chain] = new[unload_cycles];
      unloaded[chain] = new[unload_cycles];
      state[chain] = 32'h9E37_79B9 * (chain + 1) + seed;
      for (int k = 0; k < load_cycles; k++) begin
        state[chain] = next_state(state[chain]);
        stream[chain][k] = k < ALTERNATING_BITS ? bit'((k + chain) % 2) : state[chain][31];
      end
      for (int k = 0; k < unload_cycles; k++) begin
        state[chain] = next_state(state[chain]);
        next_load[chain][k] = state[chain][31];
      end
    end

    // Both resets are pulsed with test_clk running, so the asynchronously cleared flops off the
    // chains start from a known state before the load.
    test_clock_on = 1'b1;
    repeat (4) @(posedge test_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge test_clk);
    @(negedge test_clk);
    #(TEST_PERIOD / 4.0);
    after_fall = scan_out;

    // load
    phase = SHIFT;
    for (int k = 0; k < load_cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        inputs[chain] = stream[chain][k];
      shift(inputs, outputs);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][k] = outputs[chain];
    end

    // capture, whose falling edge takes the first bit of the next load
    scan_en = 1'b0;
    phase = CAPTURE;
    pulses_before = clock_out_pulses;
    for (int chain = 0; chain < CHAINS; chain++)
      inputs[chain] = next_load[chain][0];
    shift(inputs, outputs);
    for (int chain = 0; chain < CHAINS; chain++)
      unloaded[chain][0] = outputs[chain];
    scan_en = 1'b1;
    phase = SHIFT;
    if (clock_out_pulses - pulses_before != 1) begin
      $display("FAIL: capture: %0d clk_out pulses, expected 1", clock_out_pulses - pulses_before);
      failures++;
    end

    // unload and the next load
    for (int k = 1; k < unload_cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        inputs[chain] = next_load[chain][k];
      shift(inputs, outputs);
      for (int chain = 0; chain < CHAINS; chain++)
        unloaded[chain][k] = outputs[chain];
    end
    test_clock_on = 1'b0;
    if (early_changes != 0) begin
      $display("FAIL: scan_out changed at %0d rising edges of test_clk", early_changes);
      failures++;
    end

    // chain lengths and polarity from the load: a bit sampled at one falling edge is on scan_out
    // after the N-th falling edge after it, inverted when N is odd
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      for (int delay = 1; delay <= max_length + SEARCH_MARGIN && length[chain] == 0; delay++) begin
        bit invert;
        invert = observed[chain][delay] ^ stream[chain][0];
        if (follows(chain, delay, invert)) begin
          length[chain] = delay;
          inverting[chain] = invert;
        end
      end
      if (length[chain] == 0) begin
        $display("FAIL: chain %0d: scan_out[%0d] does not follow scan_in[%0d] within %0d cycles",
                 chain, chain, chain, max_length + SEARCH_MARGIN);
        failures++;
      end else if (length[chain] != chain_length[chain]) begin
        $display("FAIL: chain %0d: scan_out[%0d] follows scan_in[%0d] after %0d falling edges, the netlist has %0d scan flops",
                 chain, chain, chain, length[chain], chain_length[chain]);
        failures++;
      end else if (inverting[chain] != bit'(length[chain] % 2)) begin
        $display("FAIL: chain %0d: %0d scan flops, %s at scan_out", chain, length[chain],
                 inverting[chain] ? "inverted" : "not inverted");
        failures++;
      end
    end

    // A capture must change the chain against both a stopped clock (held) and a scan enable
    // stuck high (one more shift), and the next load must follow N shift pulses after it.
    $display("chain  length  inverting  bits changed by capture  same as one more shift  next load");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int changed;
      int same_as_shift;
      int next_errors;
      int delay;
      if (length[chain] == 0)
        continue;
      delay = length[chain];
      changed = 0;
      same_as_shift = 1;
      next_errors = 0;
      for (int k = 0; k < delay; k++) begin
        if (unloaded[chain][k] != (stream[chain][load_cycles - 1 - delay + k] ^ inverting[chain]))
          changed++;
        if (unloaded[chain][k] != (stream[chain][load_cycles - delay + k] ^ inverting[chain]))
          same_as_shift = 0;
      end
      for (int k = delay; k < unload_cycles; k++)
        if (unloaded[chain][k] != (next_load[chain][k - delay] ^ inverting[chain]))
          next_errors++;
      $display("%5d  %6d  %9s  %23d  %22s  %0d of %0d bits wrong", chain, delay, inverting[chain] ? "yes" : "no",
               changed, same_as_shift ? "yes" : "no", next_errors, unload_cycles - delay);
      if (changed == 0) begin
        $display("FAIL: chain %0d: unloaded data equal the loaded data, no capture", chain);
        failures++;
      end
      if (same_as_shift) begin
        $display("FAIL: chain %0d: unloaded data equal one more shift, scan_en did not act", chain);
        failures++;
      end
      if (next_errors != 0) begin
        $display("FAIL: chain %0d: the next load is not on scan_out %0d shift pulses after the capture", chain, delay);
        failures++;
      end
    end

    // captured data and the power-up contents, for the comparison between start states
    if (dump_name != "") begin
      dump = $fopen(dump_name, "w");
      for (int chain = 0; chain < CHAINS; chain++) begin
        $fwrite(dump, "%0d %0d ", chain, length[chain]);
        for (int k = 0; k < length[chain]; k++)
          $fwrite(dump, "%0d", unloaded[chain][k]);
        $fwrite(dump, " ");
        for (int k = 0; k < length[chain]; k++)
          $fwrite(dump, "%0d", observed[chain][k]);
        $fwrite(dump, "\n");
      end
      $fclose(dump);
    end

    if (clamp_errors != 0) begin
      $display("FAIL: PLL clamp broken at %0d test_clk edges", clamp_errors);
      failures++;
    end
    $display("PLL clamp: %0d test_clk edges in reset, %0d in shift, %0d in capture, %0d with RST != 1 or EN != 0",
             clamp_samples[RESET], clamp_samples[SHIFT], clamp_samples[CAPTURE], clamp_errors);
    $display("%s: %0d load cycles, %0d unload cycles, %0d failures", failures ? "FAIL" : "PASS",
             load_cycles, unload_cycles, failures);
    $finish;
  end

endmodule
