`timescale 1ns/1ps

module wge_four_state_tb;

  localparam real REF_PERIOD = 20.0;
  localparam real RING_PERIOD = 10.0;
  localparam int RESET_RING_CYCLES = 4;
  localparam int DIVIDER = 17;
  localparam int RUN_RING_CYCLES = 200;
  localparam int SIGNALS = 10;

  localparam logic [7:0] REG_PLL_CTRL = 8'h01;
  localparam logic [7:0] REG_PLL_STATUS = 8'h02;
  localparam logic [7:0] REG_SCRATCH = 8'h13;

  // every input is driven from time 0
  logic [255:0] op_tdata = '0;
  logic         op_tvalid = 1'b0;
  logic         op_tready;
  logic         op_tlast = 1'b0;
  logic [1:0]   op_tuser = '0;
  logic [127:0] grad_tdata;
  logic         grad_tvalid;
  logic         grad_tready = 1'b1;
  logic         grad_tlast;
  logic [1:0]   grad_tuser;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         ref_clk = 1'b0;
  logic         clk_out;
  logic         test_clk = 1'b0;
  logic         rst_n;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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

  // clocks, ring_clk with its own phase
  // ring_clk stops low while ring_clock_on is 0 and rises half a period after it returns to 1.
  logic ring_clock_on = 1'b1;

  always #(REF_PERIOD / 2.0) ref_clk = ~ref_clk;

  initial begin
    #3.3;
    forever begin
      wait (ring_clock_on);
      #(RING_PERIOD / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
    end
  end

  int clock_out_edges = 0;

  always @(posedge clk_out)
    clock_out_edges++;

  // unknown control outputs, per signal and stage
  localparam int STAGES = 3;

  string signal_names [SIGNALS] = '{"op_tready", "grad_tvalid", "grad_tlast", "grad_tuser", "ring_out_valid",
                                     "clk_out", "scan_out", "u_pll.RST", "u_pll.EN", "u_pll.DIV"};
  string stage_names [STAGES] = '{"PLL unlocked", "PLL starting", "core running"};
  int unknown_count [STAGES][SIGNALS];
  real first_unknown [STAGES][SIGNALS];
  real last_unknown [STAGES][SIGNALS];
  int stage = -1;
  bit stages_done = 1'b0;
  real stage_start [STAGES];
  int failures = 0;

  always @(stage)
    if (stage >= 0)
      stage_start[stage] = $realtime;

  task automatic check_signal(input int index, input logic [15:0] value);
    if (stage >= 0 && !stages_done && $isunknown(value)) begin
      if (unknown_count[stage][index] == 0)
        first_unknown[stage][index] = $realtime;
      last_unknown[stage][index] = $realtime;
      unknown_count[stage][index]++;
    end
  endtask

  task automatic check_controls();
    check_signal(0, op_tready);
    check_signal(1, grad_tvalid);
    check_signal(2, grad_tlast);
    check_signal(3, grad_tuser);
    check_signal(4, ring_out_valid);
    check_signal(5, clk_out);
    check_signal(6, scan_out);
    check_signal(7, dut.u_pll.RST);
    check_signal(8, dut.u_pll.EN);
    check_signal(9, dut.u_pll.DIV);
  endtask

  // on every change, and at every ring_clk edge to time how long an X lasts
  always @(stage or op_tready or grad_tvalid or grad_tlast or grad_tuser or ring_out_valid or clk_out or scan_out or
           dut.u_pll.RST or dut.u_pll.EN or dut.u_pll.DIV or ring_clk)
    check_controls();

  // PLL control flops as a power-on or a scan load can leave them
  localparam logic [11:0] LOADED_DIV = 12'h5a3;
  localparam int CLEAR_RING_EDGES = 8;

  task automatic load_pll_controls();
    dut.u_ring_node.u_ring_registers.rst_q = 1'b0;
    dut.u_ring_node.u_ring_registers.en_q = 1'b1;
    dut.u_ring_node.u_ring_registers.div_q = LOADED_DIV;
  endtask

  // The RST pin must be high from the call until EN and DIV are 0, so that they never move under a
  // low RST. Each change is judged 1 ps later, after the zero-delay logic has settled.
  task automatic expect_pll_held(input string name);
    real start;
    int ring_edges;
    bit cleared;
    start = $realtime;
    ring_edges = 0;
    cleared = 1'b0;
    while (!cleared && ring_edges < CLEAR_RING_EDGES) begin
      #0.001;
      if (dut.u_pll.EN === 1'b0 && dut.u_pll.DIV === 12'd0) begin
        cleared = 1'b1;
      end else if (dut.u_pll.RST !== 1'b1) begin
        $display("FAIL: %s: PLL pins RST %b EN %b DIV %h at %0.3f ns, %0.3f ns after the start, before EN and DIV were cleared",
                 name, dut.u_pll.RST, dut.u_pll.EN, dut.u_pll.DIV, $realtime, $realtime - start);
        failures++;
        return;
      end else begin
        @(dut.u_pll.RST or dut.u_pll.EN or dut.u_pll.DIV or posedge ring_clk);
        if (ring_clk)
          ring_edges++;
      end
    end
    if (!cleared) begin
      $display("FAIL: %s: EN %b and DIV %h not cleared within %0d ring_clk edges", name, dut.u_pll.EN, dut.u_pll.DIV,
               CLEAR_RING_EDGES);
      failures++;
    end else begin
      $display("%s: RST held high until EN and DIV were cleared at %0.3f ns", name, $realtime);
    end
  endtask

  // power-on state of the PLL controls, judged from the assertion of rst_n
  initial begin
    load_pll_controls();
    @(negedge rst_n);
    expect_pll_held("power-up");
  end

  // ring master: flits change 2 ns after a ring_clk edge, responses are taken mid-cycle
  logic [15:0] response [3];
  int response_flits = 0;
  bit response_ready = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1) begin
      response[response_flits] = ring_out_data;
      response_flits++;
      if (response_flits == 3) begin
        response_flits = 0;
        response_ready = 1'b1;
      end
    end else begin
      response_flits = 0;
    end
  end

  task automatic ring_tick();
    @(posedge ring_clk);
    #2.0;
  endtask

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data);
    response_ready = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, write, 6'd0, address};
    ring_tick();
    ring_in_data = data[15:0];
    ring_tick();
    ring_in_data = data[31:16];
    ring_tick();
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int wait_cycles = 0; wait_cycles < 100 && !response_ready; wait_cycles++)
      ring_tick();
    if (!response_ready) begin
      if (write)
        $display("FAIL: no response to a write of register %h", address);
      else
        $display("FAIL: no response to a read of register %h", address);
      failures++;
      report();
    end
    status = response[0][9:8];
    read_data = {response[2], response[1]};
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] read_data;
    ring_access(1'b1, address, data, status, read_data);
    if (status !== 2'd0) begin
      $display("FAIL: write of %h to %h: status %b", data, address, status);
      failures++;
    end
  endtask

  function automatic logic [31:0] pll_word(logic enable, logic reset);
    return {4'h0, 12'(DIVIDER), 14'h0, enable, reset};
  endfunction

  task automatic report();
    if (clock_out_edges == 0) begin
      $display("FAIL: clk_out never toggled");
      failures++;
    end
    $display("unknown control outputs, first and last time seen (ns)");
    $display("%-16s %-18s %-18s %-18s", "output", stage_names[0], stage_names[1], stage_names[2]);
    for (int index = 0; index < SIGNALS; index++) begin
      string cells [STAGES];
      for (int s = 0; s < STAGES; s++) begin
        if (s > stage) begin
          cells[s] = "not reached";
        end else if (unknown_count[s][index] == 0) begin
          cells[s] = "known";
        end else begin
          cells[s] = $sformatf("X %0.1f-%0.1f", first_unknown[s][index], last_unknown[s][index]);
          failures++;
        end
      end
      $display("%-16s %-18s %-18s %-18s", signal_names[index], cells[0], cells[1], cells[2]);
    end
    $display("stages from %0.1f, %0.1f and %0.1f ns, clk_out: %0d rising edges", stage_start[0], stage_start[1],
             stage_start[2], clock_out_edges);
    $display("%s: %0d failures", failures ? "FAIL" : "PASS", failures);
    $finish;
  endtask

  initial begin
    logic [1:0] status;
    logic [31:0] read_data;
    int polls;

    // The resets are asserted after a zero delay, so every asynchronously cleared flop sees their
    // falling edge at power-up.
    #0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_RING_CYCLES * RING_PERIOD);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    stage = 0;
    repeat (20) ring_tick();

    // PLL start over the ring
    stage = 1;
    ring_write(REG_PLL_CTRL, pll_word(1'b0, 1'b1));
    ring_write(REG_PLL_CTRL, pll_word(1'b1, 1'b1));
    ring_write(REG_PLL_CTRL, pll_word(1'b1, 1'b0));
    polls = 0;
    do begin
      ring_access(1'b0, REG_PLL_STATUS, 32'h0, status, read_data);
      polls++;
    end while (polls < 100 && read_data[1:0] !== 2'b11);
    if (read_data[1:0] !== 2'b11) begin
      $display("FAIL: PLL_STATUS %h after %0d polls, no lock or no core clock", read_data, polls);
      failures++;
    end

    // core ready once a core register answers
    polls = 0;
    do begin
      ring_access(1'b0, REG_SCRATCH, 32'h0, status, read_data);
      polls++;
    end while (polls < 20 && status !== 2'd0);
    if (status !== 2'd0) begin
      $display("FAIL: core registers still unavailable (status %b)", status);
      failures++;
    end

    stage = 2;
    ring_write(REG_SCRATCH, 32'h5A5A_0F0F);
    ring_access(1'b0, REG_SCRATCH, 32'h0, status, read_data);
    if (status !== 2'd0 || read_data !== 32'h5A5A_0F0F) begin
      $display("FAIL: SCRATCH read back %h with status %b", read_data, status);
      failures++;
    end
    repeat (RUN_RING_CYCLES) ring_tick();
    stages_done = 1'b1;

    // test mode left under both resets, after a scan load of the PLL controls and no test_clk pulse
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) ring_tick();
    test_mode = 1'b1;
    ring_clock_on = 1'b0;
    #(2.0 * RING_PERIOD);
    load_pll_controls();
    #(RING_PERIOD);
    if (dut.u_pll.RST !== 1'b1 || dut.u_pll.EN !== 1'b0) begin
      $display("FAIL: test clamp: PLL pins RST %b EN %b in test mode", dut.u_pll.RST, dut.u_pll.EN);
      failures++;
    end

    // ring_clk rises 3 ns after test_mode falls
    ring_clock_on = 1'b1;
    #(RING_PERIOD / 2.0 - 3.0);
    test_mode = 1'b0;
    expect_pll_held("test-mode exit");
    repeat (RESET_RING_CYCLES) ring_tick();

    report();
  end

endmodule
