`timescale 1ns/1ps

module wge_tb;

  import wge_pkg::*;

  localparam int OP_DEPTH = 16384;
  localparam int GRAD_DEPTH = 4096;
  localparam int SEGMENTS = 16;
  localparam int JOB_GRAD_BEATS = 16 * TILE_COLUMNS + 8;
  localparam real NEVER = 1.0e15;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_PLL_CTRL = 8'h01;
  localparam logic [7:0] REG_PLL_STATUS = 8'h02;
  localparam logic [7:0] REG_ENGINE_CTRL = 8'h03;
  localparam logic [7:0] REG_RING_STATUS = 8'h04;
  localparam logic [7:0] REG_JOBS_STARTED = 8'h10;
  localparam logic [7:0] REG_JOBS_DONE = 8'h11;
  localparam logic [7:0] REG_CORE_STATUS = 8'h12;
  localparam logic [7:0] REG_SCRATCH = 8'h13;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_CORE_DOWN = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  // answers that must not wait on the core, in ring edges after the last request flit
  localparam int PROMPT_EDGES = 8;

  // LOCK takes two edges through the qualifier's synchronizer, the qualifier counts 64 PLL cycles,
  // and the lock gate passes the edge after it sets, so clk_out starts on this PLL edge after LOCK
  localparam int QUALIFY_EDGES = 67;

  // ports
  logic [255:0] op_tdata;
  logic         op_tvalid;
  logic         op_tready;
  logic         op_tlast;
  logic [1:0]   op_tuser;
  logic [127:0] grad_tdata;
  logic         grad_tvalid;
  logic         grad_tready;
  logic         grad_tlast;
  logic [1:0]   grad_tuser;
  logic         ring_clk;
  logic         ring_rst_n = 1'b1;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         ref_clk;
  logic         clk_out;
  logic         test_clk;
  logic         rst_n = 1'b1;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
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

  // run control
  string test_name;
  int seed;
  int error_count = 0;
  real ref_period;
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    ref_clk = 1'b0;
    ring_clk = 1'b0;
    test_clk = 1'b0;
  end

  initial begin
    // The reference stays at 50 MHz whatever +period_ns says, because a run for a
    // partition passes that partition's clock, which the PLL makes from this reference.
    ref_period = 20.0;
    forever #(ref_period / 2.0) ref_clk = ~ref_clk;
  end

  real reference_origin = -1.0;

  always @(posedge ref_clk) begin
    if (reference_origin < 0.0)
      reference_origin = $realtime;
  end

  // the given rising edge of ref_clk after a time, counting the first one after it as 1
  function automatic real reference_edge_after(real time_ns, int count);
    real first;
    first = reference_origin + ref_period * ($floor((time_ns - reference_origin) / ref_period) + 1.0);
    return first + ref_period * (count - 1);
  endfunction

  // ring_clk runs at 10 ns with its own phase, asynchronous to ref_clk and the PLL
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // clk_out edges
  real quiet_until = NEVER;
  real last_clock_edge = 0.0;
  real last_clock_rise = 0.0;
  real first_clock_rise = -1.0;
  int divider = 17;
  longint core_cycle = 0;

  always @(posedge clk_out) begin
    core_cycle++;
    last_clock_rise = $realtime;
    if (first_clock_rise < 0.0)
      first_clock_rise = $realtime;
  end

  always @(clk_out) begin
    real now;
    real half_period;
    now = $realtime;
    half_period = ref_period / (2.0 * divider);
    if (clk_out && now < quiet_until)
      fail($sformatf("clk_out rose before the PLL was qualified (%0.3f ns early)", quiet_until - now));
    if (rst_n && last_clock_edge > 0.0 && now - last_clock_edge < half_period - 0.005)
      fail($sformatf("clk_out %s pulse of %0.3f ns, under half the period", clk_out ? "low" : "high",
                     now - last_clock_edge));
    last_clock_edge = now;
  end

  // ring master
  typedef struct packed {
    logic [15:0] header;
    logic [31:0] data;
    longint      edge_index;
  } packet_t;

  longint ring_edge = 0;
  real ring_edge_times[64];
  longint request_first_edge = 0;
  longint request_last_edge = 0;
  longint response_edge = 0;
  int ring_reset_edges = 0;
  int receive_count = 0;
  logic [15:0] receive_header;
  logic [15:0] receive_low;
  longint receive_edge;
  packet_t received[$];
  int slowest_answer;

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_edge_times[ring_edge % 64] = $realtime;
    if (!ring_rst_n)
      ring_reset_edges++;
    else
      ring_reset_edges = 0;
  end

  // sampled mid-cycle, for the edge that follows
  // In test mode the ring node runs from test_clk and ring_out carries shifted state.
  always @(negedge ring_clk) begin
    if (test_mode) begin
      receive_count = 0;
    end else if (!ring_rst_n) begin
      receive_count = 0;
      if (ring_reset_edges >= 1 && ring_out_valid)
        fail("ring_out_valid high during ring_rst_n");
    end else if (ring_out_valid) begin
      if (receive_count == 0) begin
        receive_header = ring_out_data;
        receive_edge = ring_edge + 1;
        receive_count = 1;
      end else if (receive_count == 1) begin
        receive_low = ring_out_data;
        receive_count = 2;
      end else begin
        received.push_back('{receive_header, {ring_out_data, receive_low}, receive_edge});
        receive_count = 0;
      end
    end else if (receive_count != 0) begin
      fail("packet on ring_out cut short");
      receive_count = 0;
    end
    if (!test_mode && ring_rst_n && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
  end

  // scan outputs are quiet outside test mode
  always @(negedge ring_clk) begin
    if (test_mode === 1'b0 && scan_out !== 16'h0)
      fail($sformatf("scan_out %h outside test mode", scan_out));
  end

  // Every ring task starts and ends 2 ns after a ring_clk edge, so a flit driven now is
  // sampled by the node at the next edge.
  task automatic ring_tick();
    @(posedge ring_clk);
    #2.0;
  endtask

  task automatic ring_send(input logic [15:0] header, input logic [31:0] data, input bit idle_after);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    request_first_edge = ring_edge + 1;
    ring_tick();
    ring_in_data = data[15:0];
    ring_tick();
    ring_in_data = data[31:16];
    request_last_edge = ring_edge + 1;
    ring_tick();
    if (idle_after) begin
      ring_in_valid = 1'b0;
      ring_in_data = 16'h0000;
    end
  endtask

  task automatic ring_wait_packet(output packet_t packet, output bit timeout, input int limit);
    timeout = 1'b1;
    packet = '0;
    for (int count = 0; count < limit; count++) begin
      if (received.size() != 0) begin
        packet = received.pop_front();
        timeout = 1'b0;
        return;
      end
      ring_tick();
    end
  endtask

  // time of one of the last 64 ring edges
  function automatic real ring_edge_time(longint index);
    return ring_edge_times[index % 64];
  endfunction

  // for a ring task started from a core clock edge
  task automatic ring_align();
    real since_edge;
    #0.01;
    since_edge = $realtime - ring_edge_time(ring_edge);
    if (since_edge < 2.0)
      #(2.0 - since_edge);
  endtask

  function automatic logic [15:0] request_header(logic write, logic [7:0] address);
    return {1'b0, write, 6'd0, address};
  endfunction

  function automatic bit answers_promptly(logic [7:0] address);
    return address < 8'h10;
  endfunction

  // checks the frame of a response and returns its status and data
  function automatic void take_response(packet_t packet, logic write, logic [7:0] address, bit prompt,
                                        output logic [1:0] status, output logic [31:0] read_data);
    int latency;
    status = packet.header[9:8];
    read_data = packet.data;
    latency = int'(packet.edge_index - request_last_edge);
    if (!packet.header[15] || packet.header[14] != write || packet.header[7:0] != address)
      fail($sformatf("response header %h to a %s of %h", packet.header, write ? "write" : "read", address));
    if (prompt && (status == STATUS_CORE_DOWN || answers_promptly(address))) begin
      if (latency > slowest_answer)
        slowest_answer = latency;
      if (latency > PROMPT_EDGES)
        fail($sformatf("status %0d answer to %h took %0d ring cycles", status, address, latency));
    end
  endfunction

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data, input bit prompt = 1'b1);
    packet_t packet;
    bit timeout;
    received.delete();
    ring_send(request_header(write, address), data, 1'b1);
    ring_wait_packet(packet, timeout, 400);
    if (timeout) begin
      fail($sformatf("no response to a %s of register %h", write ? "write" : "read", address));
      status = 2'bxx;
      read_data = 'x;
      return;
    end
    response_edge = packet.edge_index;
    take_response(packet, write, address, prompt, status, read_data);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [1:0] status;
    logic [31:0] read_data;
    ring_access(1'b0, address, 32'h0, status, read_data);
    if (status !== STATUS_DONE)
      fail($sformatf("read of %h: status %0d", address, status));
    else if ((read_data & mask) !== (expected & mask))
      fail($sformatf("read of %h: %h, expected %h under mask %h", address, read_data, expected, mask));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data,
                              input logic [1:0] expected_status = STATUS_DONE, input bit prompt = 1'b1);
    logic [1:0] status;
    logic [31:0] read_data;
    ring_access(1'b1, address, data, status, read_data, prompt);
    if (status !== expected_status)
      fail($sformatf("write of %h to %h: status %0d, expected %0d", data, address, status, expected_status));
  endtask

  task automatic expect_status(input logic write, input logic [7:0] address, input logic [1:0] expected_status);
    logic [1:0] status;
    logic [31:0] read_data;
    ring_access(write, address, 32'h0, status, read_data);
    if (status !== expected_status)
      fail($sformatf("%s of %h: status %0d, expected %0d", write ? "write" : "read", address, status,
                     expected_status));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] read_data);
    logic [1:0] status;
    ring_access(1'b0, address, 32'h0, status, read_data);
    if (status !== STATUS_DONE)
      fail($sformatf("read of %h: status %0d", address, status));
  endtask

  // the core answers once its reset has ended and the ready flag has crossed to the ring
  task automatic wait_core_ready();
    logic [1:0] status;
    logic [31:0] read_data;
    status = STATUS_CORE_DOWN;
    for (int poll = 0; poll < 20 && status == STATUS_CORE_DOWN; poll++)
      ring_access(1'b0, REG_SCRATCH, 32'h0, status, read_data);
    if (status != STATUS_DONE)
      fail($sformatf("core registers unavailable after the clock started (status %0d)", status));
  endtask

  // PLL control
  function automatic logic [31:0] pll_word(int new_divider, logic enable, logic reset);
    return {4'h0, 12'(new_divider), 14'h0, enable, reset};
  endfunction

  task automatic pll_start(input int new_divider);
    logic [31:0] pll_status;
    bit locked;
    bit matched;
    real period;
    real earliest_lock;
    real nearest;
    int lock_choices;
    expect_write(REG_PLL_CTRL, pll_word(new_divider, 1'b0, 1'b1));
    expect_write(REG_PLL_CTRL, pll_word(new_divider, 1'b1, 1'b1));
    expect_read(REG_PLL_CTRL, pll_word(new_divider, 1'b1, 1'b1));
    divider = new_divider;
    period = ref_period / new_divider;

    // The pin falls between the edge that takes the last flit and the response, and LOCK rises on
    // the 32nd reference edge after it. Each reference edge that the span allows is one choice.
    quiet_until = NEVER;
    first_clock_rise = -1.0;
    expect_write(REG_PLL_CTRL, pll_word(new_divider, 1'b1, 1'b0));
    earliest_lock = reference_edge_after(ring_edge_time(request_last_edge), 32);
    lock_choices = 1 + int'((reference_edge_after(ring_edge_time(response_edge), 32) - earliest_lock) / ref_period);
    quiet_until = earliest_lock + (QUALIFY_EDGES - 1.1) * period;

    locked = 1'b0;
    for (int poll = 0; poll < 100 && !locked; poll++) begin
      read_register(REG_PLL_STATUS, pll_status);
      locked = pll_status[2:0] == 3'b011;
      if (pll_status[1] && !pll_status[0])
        fail("CLOCK_ON without LOCK");
    end
    if (!locked)
      fail($sformatf("PLL not running %0d polls after its release", 100));
    wait_core_ready();

    // first clk_out edge against every LOCK time that the span allows
    matched = 1'b0;
    nearest = NEVER;
    for (int choice = 0; choice < lock_choices; choice++) begin
      real cycles;
      cycles = (first_clock_rise - earliest_lock - choice * ref_period) / period;
      if (cycles > QUALIFY_EDGES - 1.1 && cycles < QUALIFY_EDGES + 0.1)
        matched = 1'b1;
      if ((cycles - QUALIFY_EDGES) ** 2 < (nearest - QUALIFY_EDGES) ** 2)
        nearest = cycles;
    end
    if (first_clock_rise < 0.0)
      fail("clk_out did not start after the PLL release");
    else if (!matched)
      fail($sformatf("first clk_out edge %0.2f PLL cycles after LOCK, expected %0d to %0d",
                     nearest, QUALIFY_EDGES - 1, QUALIFY_EDGES));
  endtask

  // register stop: the RST pin may rise only once the gate is seen closed
  task automatic pll_stop(input int requested_divider);
    logic [31:0] pll_status;
    bit stopped;
    expect_write(REG_PLL_CTRL, pll_word(requested_divider, 1'b1, 1'b1),
                 requested_divider == divider ? STATUS_DONE : STATUS_REFUSED, 1'b0);
    stopped = 1'b0;
    for (int poll = 0; poll < 100 && !stopped; poll++) begin
      read_register(REG_PLL_STATUS, pll_status);
      if (pll_status[2] && pll_status[1])
        fail("PLL RST pin high while CLOCK_ON");
      stopped = pll_status[2];
    end
    if (!stopped)
      fail("register stop did not raise the PLL RST pin");
    quiet_until = $realtime;
  endtask

  // test cases
  logic [259:0] op_memory[OP_DEPTH];
  logic [131:0] grad_memory[GRAD_DEPTH];
  logic [259:0] op_scratch[8192];
  logic [131:0] grad_scratch[2048];
  logic [31:0] count_scratch[2];
  int op_loaded;
  int grad_loaded;
  int segments;
  int segment_op_begin[SEGMENTS];
  int segment_op_end[SEGMENTS];
  int segment_grad_begin[SEGMENTS];
  int segment_grad_end[SEGMENTS];

  // appends jobs first_job.. of a case (all with job_count < 0) as the next segment
  task automatic load_case(input string name, input int first_job = 0, input int job_count = -1);
    string folder;
    int op_count;
    int grad_count;
    int jobs;
    int job;
    folder = {"tests/cases/", name};
    count_scratch[0] = 0;
    count_scratch[1] = 0;
    $readmemh({folder, "/count.mem"}, count_scratch);
    op_count = int'(count_scratch[0]);
    grad_count = int'(count_scratch[1]);
    if (op_count == 0 || op_count > 8192 || grad_count > 2048) begin
      fail($sformatf("case %s: counts %0d and %0d unreadable", name, op_count, grad_count));
      $display("BENCH FAIL");
      $finish;
    end
    if (grad_count % JOB_GRAD_BEATS != 0) begin
      fail($sformatf("case %s does not fit TILE_COLUMNS = %0d, regenerate the cases", name, TILE_COLUMNS));
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({folder, "/op.mem"}, op_scratch, 0, op_count - 1);
    $readmemh({folder, "/grad.mem"}, grad_scratch, 0, grad_count - 1);

    jobs = grad_count / JOB_GRAD_BEATS;
    if (job_count < 0)
      job_count = jobs - first_job;
    segment_op_begin[segments] = op_loaded;
    segment_grad_begin[segments] = grad_loaded;
    job = -1;
    for (int beat = 0; beat < op_count; beat++) begin
      if (op_scratch[beat][257:256] == OP_HEADER)
        job++;
      if (job >= first_job && job < first_job + job_count) begin
        op_memory[op_loaded] = op_scratch[beat];
        op_loaded++;
      end
    end
    if (job + 1 != jobs)
      fail($sformatf("case %s: %0d headers for %0d result blocks", name, job + 1, jobs));
    for (int beat = first_job * JOB_GRAD_BEATS; beat < (first_job + job_count) * JOB_GRAD_BEATS; beat++) begin
      grad_memory[grad_loaded] = grad_scratch[beat];
      grad_loaded++;
    end
    segment_op_end[segments] = op_loaded;
    segment_grad_end[segments] = grad_loaded;
    segments++;
  endtask

  // streams, driven and sampled on clk_out like a neighbour
  logic stream_enable = 1'b0;
  int op_position;
  int op_limit;
  int op_gap_percent;
  int corrupt_position;
  int corrupt_user_position;
  logic header_hold;
  real header_time;
  int grad_position;
  int grad_limit;
  int grad_jump;
  int ready_percent;
  logic sink_hold;
  logic hold_last_beat;
  longint held_beat_cycle;

  logic op_fire;
  logic grad_fire;
  logic [131:0] grad_sample;
  logic grad_offered;
  logic [131:0] grad_offered_beat;

  logic core_down = 1'b1;
  int ready_hold_edges = 0;
  logic engine_reset_held = 1'b0;
  logic grad_quiet = 1'b0;

  int beats_checked;
  int mismatches;
  int headers_accepted;
  int jobs_completed;
  longint header_cycles[$];
  longint first_op_cycle;
  longint last_grad_cycle;

  function automatic void check_grad(logic [131:0] beat);
    logic [131:0] expected;
    int local_beat;
    if (grad_position >= grad_limit) begin
      fail($sformatf("gradient beat %h beyond the expected stream", beat));
      return;
    end
    expected = grad_memory[grad_position];
    local_beat = grad_position % JOB_GRAD_BEATS;
    if (beat[130:0] !== expected[130:0]) begin
      mismatches++;
      if (mismatches <= 6) begin
        fail($sformatf("gradient beat %0d (beat %0d of its job): last %b user %0d data %h, expected last %b user %0d data %h",
                       grad_position, local_beat, beat[130], beat[129:128], beat[127:0],
                       expected[130], expected[129:128], expected[127:0]));
      end else begin
        error_count++;
      end
    end
    beats_checked++;
    if (beat[130])
      jobs_completed++;
    last_grad_cycle = core_cycle;
    grad_position++;
    if (grad_jump >= 0) begin
      grad_position = grad_jump;
      grad_jump = -1;
    end
  endfunction

  function automatic void stream_step();
    logic [259:0] beat;
    logic [130:0] offered_now;

    // transfers at the edge just passed
    if (op_fire) begin
      if (op_memory[op_position][257:256] == OP_HEADER) begin
        headers_accepted++;
        header_cycles.push_back(core_cycle);
        header_time = last_clock_rise;
      end
      if (first_op_cycle < 0)
        first_op_cycle = core_cycle;
      op_position++;
      op_tvalid = 1'b0;
    end
    if (grad_fire)
      check_grad(grad_sample);

    // stream rules
    offered_now = {grad_tlast, grad_tuser, grad_tdata};
    if (grad_offered && !grad_fire) begin
      if (!grad_tvalid)
        fail("grad_tvalid withdrawn before its beat was accepted");
      else if (offered_now !== grad_offered_beat[130:0])
        fail("gradient beat changed while stalled");
    end
    if ($isunknown({op_tready, grad_tvalid}))
      fail("op_tready or grad_tvalid unknown");
    if (engine_reset_held && op_tready)
      fail("op_tready high while the engine reset is held");
    if (grad_quiet && grad_tvalid)
      fail("grad_tvalid high after the held beat, during the engine reset");

    // source
    if (!op_tvalid && op_position < op_limit && random_below(100) >= op_gap_percent
        && !(header_hold && op_memory[op_position][257:256] == OP_HEADER)) begin
      beat = op_memory[op_position];
      op_tvalid = 1'b1;
      op_tdata = beat[255:0];
      op_tuser = beat[257:256] ^ {1'b0, op_position == corrupt_user_position};
      op_tlast = beat[258] ^ (op_position == corrupt_position);
    end

    // sink, which can hold from the first cycle of a job's last beat
    if (hold_last_beat && grad_tvalid && grad_tlast) begin
      sink_hold = 1'b1;
      hold_last_beat = 1'b0;
      held_beat_cycle = core_cycle;
    end
    grad_tready = !sink_hold && random_below(100) < ready_percent;

    // outcome of the next edge
    op_fire = op_tvalid && op_tready;
    grad_fire = grad_tvalid && grad_tready;
    grad_sample = {1'b0, offered_now};
    grad_offered = grad_tvalid;
    grad_offered_beat = grad_sample;
  endfunction

  always @(negedge clk_out) begin
    if (rst_n && ready_hold_edges > 0) begin
      if (op_tready)
        fail($sformatf("op_tready high %0d core cycles after the core clock started", 17 - ready_hold_edges));
      ready_hold_edges--;
      if (ready_hold_edges == 0)
        core_down = 1'b0;
    end
    if (stream_enable)
      stream_step();
  end

  // no port takes a transfer while the core is in reset
  // Registers power up in any state, so the check starts after time zero.
  always @(posedge op_tready or posedge grad_tvalid) begin
    if (core_down && !test_mode && $realtime > 0.0)
      fail("op_tready or grad_tvalid rose while the core is in reset");
  end

  always @(negedge rst_n) begin
    #0.01;
    if (!test_mode && (op_tready || grad_tvalid))
      fail("op_tready or grad_tvalid not forced low by rst_n");
  end

  task automatic stream_start(input int op_begin, input int op_end, input int grad_begin, input int grad_end);
    op_position = op_begin;
    op_limit = op_end;
    grad_position = grad_begin;
    grad_limit = grad_end;
    stream_enable = 1'b1;
  endtask

  task automatic stream_segments(input int first, input int last);
    stream_start(segment_op_begin[first], segment_op_end[last], segment_grad_begin[first], segment_grad_end[last]);
  endtask

  task automatic wait_ticks_until_beats(input int beats, input int limit);
    for (int count = 0; count < limit && grad_position < beats; count++)
      ring_tick();
    if (grad_position < beats)
      fail($sformatf("stream stalled at gradient beat %0d of %0d, operand beat %0d of %0d",
                     grad_position, beats, op_position, op_limit));
  endtask

  task automatic wait_ticks_until_operands(input int beats, input int limit);
    for (int count = 0; count < limit && op_position < beats; count++)
      ring_tick();
    if (op_position < beats)
      fail($sformatf("source stalled at operand beat %0d, waiting for %0d", op_position, beats));
  endtask

  // waits for the rest of the expected stream and for silence after it
  task automatic finish_stream(input int limit = 20000);
    wait_ticks_until_beats(grad_limit, limit);
    if (op_position != op_limit)
      fail($sformatf("operand beats %0d of %0d accepted", op_position, op_limit));
    repeat (40) ring_tick();
  endtask

  // resets
  task automatic core_reset_assert();
    rst_n = 1'b0;
    quiet_until = $realtime;
    core_down = 1'b1;
    stream_enable = 1'b0;
    op_tvalid = 1'b0;
    grad_tready = 1'b0;
    op_fire = 1'b0;
    grad_fire = 1'b0;
    grad_offered = 1'b0;
    grad_jump = -1;
    engine_reset_held = 1'b0;
    grad_quiet = 1'b0;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    ready_hold_edges = 16;
    headers_accepted = 0;
    jobs_completed = 0;
  endtask

  task automatic counters_check(input logic [31:0] core_status = 32'h0);
    expect_read(REG_JOBS_STARTED, headers_accepted);
    expect_read(REG_JOBS_DONE, jobs_completed);
    expect_read(REG_CORE_STATUS, core_status);
  endtask

  // first access after the ring reset synchronizer lets the node go, two edges after release
  task automatic ring_reset_pulse(input int length);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (length) ring_tick();
    ring_rst_n = 1'b1;
    ring_tick();
    ring_tick();
  endtask

  // The resets fall after time zero, so that registers cleared
  // asynchronously see the edge from any power-up state.
  task automatic power_up();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_down = 1'b1;
    repeat (8) ring_tick();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ready_hold_edges = 16;
    ring_tick();
    ring_tick();
    expect_read(REG_ID, ENGINE_ID);
    expect_read(REG_PLL_CTRL, pll_word(0, 1'b0, 1'b1));
    expect_read(REG_PLL_STATUS, 32'h4, 32'h7);
    expect_status(1'b0, REG_JOBS_STARTED, STATUS_CORE_DOWN);
    pll_start(17);
  endtask

  // test mode at the scan ports
  localparam real TEST_PERIOD = 10.0;
  localparam int SCAN_WINDOW = 64;

  // delays searched for, beyond the longest chain of the stitched netlist (1,754 scan flops)
  localparam int SCAN_SEARCH = 1800;

  localparam int SCAN_CYCLES = SCAN_SEARCH + SCAN_WINDOW;
  localparam int TOP_FIRST_CHAIN = 11;

  // One test_clk cycle. The retiming flops sample scan_in and move scan_out at the falling edge,
  // so each bit is driven a quarter period before that edge and inverted a quarter period after it,
  // and scan_out is strobed after each edge. A rising-edge sampler would take the inverted bit.
  task automatic test_clock_cycle(input logic [15:0] bits, inout logic [15:0] after_fall, inout int early_changes);
    test_clk = 1'b1;
    #(TEST_PERIOD / 4.0);
    if (clk_out !== 1'b1)
      fail("clk_out does not follow test_clk in test mode");
    if (scan_out !== after_fall) begin
      early_changes++;
      if (early_changes <= 3)
        fail($sformatf("scan_out changed from %h to %h at a rising edge of test_clk", after_fall, scan_out));
    end
    scan_in = bits;
    #(TEST_PERIOD / 4.0);
    test_clk = 1'b0;
    #(TEST_PERIOD / 4.0);
    if (clk_out !== 1'b0)
      fail("clk_out does not follow test_clk in test mode");
    after_fall = scan_out;
    scan_in = ~bits;
    #(TEST_PERIOD / 4.0);
  endtask

  // A bit sampled at one falling edge is on scan_out after the N-th falling edge after it, for a
  // chain of N scan flops, inverted when N is odd. A chain that is not stitched (the top's own in
  // the RTL) has only the two retiming flops, one cycle and no inversion. The partitions' chains
  // in their RTL drive 0, which leaves scan_out at 1.
  task automatic run_scan_ports();
    logic [15:0] driven [SCAN_CYCLES];
    logic [15:0] strobed [SCAN_CYCLES];
    logic [15:0] after_fall;
    int early_changes;
    int pulses_before;
    string scan_report;

    // Entered and left with both resets asserted. rst_n stays asserted throughout: the top's RTL has
    // no chains, so with its core reset released it would run on the partitions' shifted state, and
    // with a partition's stitched netlist in place its FIFO checks then fired (run f4, tile gate
    // simulation: push into a full fifo in the drain arbiter's skid). Scan flops shift with it held,
    // since none has an asynchronous reset.
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 16'h0;
    quiet_until = 0.0;
    #(TEST_PERIOD / 4.0);
    after_fall = scan_out;
    early_changes = 0;
    repeat (4) test_clock_cycle(16'h0, after_fall, early_changes);
    ring_rst_n = 1'b1;

    // shift
    for (int k = 0; k < SCAN_CYCLES; k++) begin
      driven[k] = k < 16 ? 16'h5555 << (k % 2) : random_word();
      test_clock_cycle(driven[k], after_fall, early_changes);
      strobed[k] = after_fall;
    end

    // capture
    scan_en = 1'b0;
    pulses_before = int'(core_cycle);
    test_clock_cycle(16'h0, after_fall, early_changes);
    scan_en = 1'b1;
    if (int'(core_cycle) - pulses_before != 1)
      fail($sformatf("capture pulse gave %0d clk_out pulses, expected 1", int'(core_cycle) - pulses_before));
    repeat (2) test_clock_cycle(16'h0, after_fall, early_changes);

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(TEST_PERIOD);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    quiet_until = NEVER;

    scan_report = "";
    for (int chain = 0; chain < 16; chain++) begin
      int delay;
      bit invert;
      bit constant_one;
      delay = 0;
      for (int candidate = 1; candidate <= SCAN_SEARCH && delay == 0; candidate++) begin
        bit follows;
        invert = strobed[candidate][chain] ^ driven[0][chain];
        follows = 1'b1;
        for (int k = candidate; k < SCAN_CYCLES && follows; k++)
          if (strobed[k][chain] !== (driven[k - candidate][chain] ^ invert))
            follows = 1'b0;
        if (follows)
          delay = candidate;
      end
      scan_report = $sformatf("%s %0d%s", scan_report, delay, delay > 0 && invert ? " inverted" : "");
      constant_one = 1'b1;
      for (int k = 0; k < SCAN_CYCLES; k++)
        if (strobed[k][chain] !== 1'b1)
          constant_one = 1'b0;
      if (delay == 0 && !(chain < TOP_FIRST_CHAIN && constant_one))
        fail($sformatf("scan_out[%0d] does not follow scan_in[%0d] within %0d cycles", chain, chain, SCAN_SEARCH));
      else if (delay == 1 && invert)
        fail($sformatf("scan_out[%0d] follows scan_in[%0d] inverted after one cycle", chain, chain));
      else if (delay > 1 && invert != bit'(delay % 2))
        fail($sformatf("scan_out[%0d] follows scan_in[%0d] after %0d cycles, %s", chain, chain, delay,
                       invert ? "inverted" : "not inverted"));
    end
    if (early_changes > 0)
      fail($sformatf("scan_out changed at %0d rising edges of test_clk", early_changes));
    $display("scan_out delays in test_clk cycles, 0 where held at 1:%s", scan_report);
  endtask

  // runs

  task automatic run_smoke();
    load_case("smoke");
    run_scan_ports();
    @(posedge ring_clk);
    #2.0;
    power_up();
    counters_check();
    stream_segments(0, 0);
    finish_stream();
    counters_check();
  endtask

  task automatic run_workload();
    longint window;
    longint macs;
    real rate;
    int steps;
    load_case("workload");
    power_up();
    stream_segments(0, 0);
    finish_stream(40000);
    counters_check();

    steps = int'(op_memory[segment_op_begin[0]][15:0]) + 1;
    macs = 2 * longint'(steps) * 32 * 2 * TILE_COLUMNS;
    if (header_cycles.size() != 4) begin
      fail($sformatf("%0d header beats accepted, expected 4", header_cycles.size()));
    end else begin
      window = header_cycles[3] - header_cycles[1];
      rate = real'(macs) / real'(window);
      $display("FIGURE tile_columns %0d", TILE_COLUMNS);
      $display("FIGURE macs_per_cycle %0.2f", rate);
      $display("workload: %0d MACs of jobs 2 and 3 in %0d cycles", macs, window);
      if (rate / TILE_COLUMNS < 15.995)
        fail($sformatf("%0.2f MACs per cycle, under the 16.00 per column that the specification requires", rate));
    end
  endtask

  task automatic run_tails();
    load_case("tail_1");
    load_case("tail_2");
    load_case("tail_63");
    load_case("k64");
    load_case("padding");
    power_up();
    stream_segments(0, 4);
    finish_stream();
    counters_check();
  endtask

  task automatic run_short_jobs();
    load_case("short_jobs");
    load_case("short_jobs");
    power_up();
    stream_segments(0, 1);

    // the second pass drains slowly, so the third job's scales arrive while set 0 is still busy
    wait_ticks_until_beats(segment_grad_begin[1], 5000);
    ready_percent = 20;
    finish_stream();
    counters_check();
  endtask

  task automatic run_backpressure();
    load_case("smoke");
    load_case("short_jobs");
    load_case("tail_63");
    load_case("k64");
    power_up();

    // source never idle, sink at random with long stalls
    stream_segments(0, 3);
    ready_percent = 50;
    while (op_position < segment_op_begin[2]) begin
      sink_hold = 1'b1;
      repeat (10 + random_below(30)) ring_tick();
      sink_hold = 1'b0;
      repeat (10 + random_below(40)) ring_tick();
    end

    // then gaps in the source too
    op_gap_percent = 30;
    ready_percent = 60;
    finish_stream(40000);
    counters_check();

    // Short holds of one ring cycle each make drain_stall rise and fall near chunk hand-offs,
    // where a drain that was let go can stall again just after the next chunk was started.
    load_case("short_jobs");
    load_case("short_jobs");
    op_gap_percent = 0;
    ready_percent = 100;
    stream_segments(4, 5);
    for (int tick = 0; tick < 20000 && grad_position < grad_limit; tick++) begin
      sink_hold = random_below(100) < 70;
      ring_tick();
    end
    sink_hold = 1'b0;
    finish_stream();
    counters_check();
  endtask

  task automatic ring_forwarding_checks();
    packet_t packet;
    bit timeout;
    logic [1:0] status;
    logic [31:0] read_data;
    bit seen_response;
    bit seen_forward;

    // requests for later nodes leave with the hop count decremented, after two edges
    for (int hops = 1; hops <= 3; hops += 2) begin
      received.delete();
      ring_send({1'b0, 1'b1, 6'(hops), 8'h42}, 32'hDEAD_BEEF ^ hops, 1'b1);
      ring_wait_packet(packet, timeout, 40);
      if (timeout)
        fail("forwarded request lost");
      else if (packet.header != {1'b0, 1'b1, 6'(hops - 1), 8'h42} || packet.data != (32'hDEAD_BEEF ^ hops))
        fail($sformatf("forwarded request %h %h", packet.header, packet.data));
      else if (packet.edge_index - request_first_edge != 2)
        fail($sformatf("forwarding took %0d ring cycles", packet.edge_index - request_first_edge));
    end

    // responses pass unchanged
    received.delete();
    ring_send({1'b1, 1'b0, 6'b000010, 8'h13}, 32'h0123_4567, 1'b1);
    ring_wait_packet(packet, timeout, 40);
    if (timeout)
      fail("passing response lost");
    else if (packet.header != {1'b1, 1'b0, 6'b000010, 8'h13} || packet.data != 32'h0123_4567)
      fail($sformatf("passing response changed to %h %h", packet.header, packet.data));
    else if (packet.edge_index - request_first_edge != 2)
      fail($sformatf("response passed in %0d ring cycles", packet.edge_index - request_first_edge));

    // A packet that meets the node's own response is delayed, never dropped. The forwarded packet
    // follows an ID read, precedes it, or follows a JOBS_STARTED read, whose answer comes later.
    for (int trial = 0; trial < 20; trial++) begin
      int gap;
      logic [7:0] address;
      logic [31:0] expected;
      gap = trial % 8;
      address = trial < 12 ? REG_ID : REG_JOBS_STARTED;
      expected = trial < 12 ? ENGINE_ID : 32'h0;
      received.delete();
      if (trial < 8 || trial >= 12) begin
        ring_send(request_header(1'b0, address), 32'h0, gap != 0);
        repeat (gap > 0 ? gap - 1 : 0) ring_tick();
        ring_send({1'b0, 1'b0, 6'd1, 8'h77}, 32'h5A5A_0000 + gap, 1'b1);
      end else begin
        ring_send({1'b0, 1'b0, 6'd1, 8'h77}, 32'h5A5A_0000 + gap, gap != 0);
        repeat (gap > 0 ? gap - 1 : 0) ring_tick();
        ring_send(request_header(1'b0, address), 32'h0, 1'b1);
      end
      seen_response = 1'b0;
      seen_forward = 1'b0;
      for (int count = 0; count < 2; count++) begin
        ring_wait_packet(packet, timeout, 60);
        if (timeout) begin
          fail($sformatf("packet lost when a forwarded request followed %0d cycles after a request", gap));
          break;
        end
        if (packet.header[15]) begin
          take_response(packet, 1'b0, address, 1'b0, status, read_data);
          if (status != STATUS_DONE || read_data != expected)
            fail($sformatf("read of %h beside a forwarded packet: status %0d data %h", address, status, read_data));
          seen_response = 1'b1;
        end else begin
          if (packet.header != {1'b0, 1'b0, 6'd0, 8'h77} || packet.data != 32'h5A5A_0000 + gap)
            fail($sformatf("forwarded request beside a response: %h %h", packet.header, packet.data));
          seen_forward = 1'b1;
        end
      end
      if (!seen_response || !seen_forward)
        fail("response or forwarded request missing");
      repeat (4) ring_tick();
      if (received.size() != 0)
        fail("extra packet on ring_out");
    end
  endtask

  task automatic ring_register_checks();
    logic [31:0] patterns[4];

    // identity and idle state
    expect_read(REG_ID, ENGINE_ID);
    expect_read(REG_PLL_CTRL, pll_word(17, 1'b1, 1'b0));
    expect_read(REG_PLL_STATUS, 32'h3, 32'h7);
    expect_read(REG_ENGINE_CTRL, 32'h0, 32'h1);
    expect_read(REG_RING_STATUS, 32'h1, 32'h101);
    expect_read(REG_JOBS_STARTED, 32'h0);
    expect_read(REG_JOBS_DONE, 32'h0);
    expect_read(REG_CORE_STATUS, 32'h0, 32'h3);
    expect_write(REG_ENGINE_CTRL, 32'h0);

    patterns = '{32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FFFF, 32'h0000_0001};
    foreach (patterns[index]) begin
      expect_write(REG_SCRATCH, patterns[index]);
      expect_read(REG_SCRATCH, patterns[index]);
    end

    // no such register
    foreach (patterns[index]) begin
      logic [7:0] address;
      address = index == 0 ? 8'h05 : index == 1 ? 8'h0F : index == 2 ? 8'h14 : 8'hFF;
      expect_status(1'b0, address, STATUS_NO_REGISTER);
      expect_status(1'b1, address, STATUS_NO_REGISTER);
    end

    // divider and enable are refused while the PLL runs, other fields still apply
    expect_write(REG_PLL_CTRL, pll_word(17, 1'b1, 1'b0));
    expect_read(REG_RING_STATUS, 32'h1, 32'h101);
    expect_write(REG_PLL_CTRL, pll_word(16, 1'b1, 1'b0), STATUS_REFUSED);
    expect_read(REG_PLL_CTRL, pll_word(17, 1'b1, 1'b0));
    expect_read(REG_RING_STATUS, 32'h101, 32'h101);
    expect_write(REG_RING_STATUS, 32'h100);
    expect_read(REG_RING_STATUS, 32'h1, 32'h101);
    expect_write(REG_PLL_CTRL, pll_word(17, 1'b0, 1'b0), STATUS_REFUSED);
    expect_read(REG_PLL_CTRL, pll_word(17, 1'b1, 1'b0));
    expect_read(REG_PLL_STATUS, 32'h3, 32'h7);
    expect_read(REG_RING_STATUS, 32'h101, 32'h101);
    expect_write(REG_RING_STATUS, 32'h100);
    expect_read(REG_RING_STATUS, 32'h1, 32'h101);
  endtask

  // core counters read in mid-traffic lie between their values before and after the access
  task automatic counters_in_flight();
    int started_before;
    int done_before;
    logic [31:0] value;
    started_before = headers_accepted;
    read_register(REG_JOBS_STARTED, value);
    if (int'(value) < started_before || int'(value) > headers_accepted)
      fail($sformatf("JOBS_STARTED %0d outside %0d to %0d", value, started_before, headers_accepted));
    done_before = jobs_completed;
    read_register(REG_JOBS_DONE, value);
    if (int'(value) < done_before || int'(value) > jobs_completed)
      fail($sformatf("JOBS_DONE %0d outside %0d to %0d", value, done_before, jobs_completed));
  endtask

  // The core takes a read when it raises its acknowledge, which crosses two flops into the ring
  // domain before the node can load its output register with the response header. A header beat
  // accepted at or after the ring edge three cycles before that header arrives must therefore not
  // be counted in the read. Each trial holds a job's header back and lets it go a little later
  // into the read than the last one.
  task automatic read_timing_checks(input int first_segment, input int last_segment);
    logic [1:0] status;
    logic [31:0] value;
    int trials;
    int counted;
    int answer_edges;
    int met;
    real start;
    real bound;

    trials = 0;
    for (int beat = segment_op_begin[first_segment]; beat < segment_op_end[last_segment]; beat++)
      trials += int'(op_memory[beat][257:256] == OP_HEADER);

    // answer time of a read with nothing changing
    header_hold = 1'b1;
    stream_segments(first_segment, last_segment);
    read_register(REG_JOBS_STARTED, value);
    answer_edges = int'(response_edge - request_last_edge);
    start = 10.0 * (answer_edges - 3) - 2.0;

    met = 0;
    for (int trial = 0; trial < trials; trial++) begin
      longint last_edge;
      for (int count = 0; count < 2000 && !(op_position < op_limit && !op_tvalid); count++)
        ring_tick();
      counted = headers_accepted;
      last_edge = ring_edge + 3;
      fork
        ring_access(1'b0, REG_JOBS_STARTED, 32'h0, status, value);
        begin
          wait (ring_edge >= last_edge);
          #(start + 1.25 * trial);
          header_hold = 1'b0;
        end
      join
      for (int count = 0; count < 100 && headers_accepted == counted; count++)
        ring_tick();
      header_hold = 1'b1;

      bound = ring_edge_time(response_edge - 3);
      if (headers_accepted != counted + 1)
        fail("held header beat not accepted");
      else if (status !== STATUS_DONE)
        fail($sformatf("JOBS_STARTED read beside a header beat: status %0d", status));
      else if (value != counted && value != counted + 1)
        fail($sformatf("JOBS_STARTED %0d, expected %0d or %0d", value, counted, counted + 1));
      else if (header_time >= bound && value != counted)
        fail($sformatf("JOBS_STARTED counts a header accepted %0.2f ns after the acknowledge had crossed",
                       header_time - bound));
      if (header_time >= bound && header_time < ring_edge_time(response_edge - 2))
        met++;
    end
    header_hold = 1'b0;
    if (met == 0)
      fail("no header beat met the ring cycle before a read's answer");
  endtask

  // a stop that also asks for a new divider is refused for the divider alone
  task automatic stop_and_relock(input int new_divider, input bit refused_divider);
    pll_stop(refused_divider ? new_divider : divider);
    expect_read(REG_PLL_CTRL, pll_word(divider, 1'b1, 1'b1));
    expect_read(REG_RING_STATUS, {23'h0, refused_divider, 8'h0}, 32'h100);
    expect_write(REG_RING_STATUS, 32'h100);
    expect_status(1'b0, REG_SCRATCH, STATUS_CORE_DOWN);
    expect_status(1'b1, REG_SCRATCH, STATUS_CORE_DOWN);
    expect_read(REG_PLL_STATUS, 32'h4, 32'h7);
    expect_write(REG_PLL_CTRL, pll_word(12'hA5A, 1'b0, 1'b1));
    expect_read(REG_PLL_CTRL, pll_word(12'hA5A, 1'b0, 1'b1));
    expect_write(REG_PLL_CTRL, pll_word(12'h5A5, 1'b1, 1'b1));
    expect_read(REG_PLL_CTRL, pll_word(12'h5A5, 1'b1, 1'b1));
    expect_write(REG_PLL_CTRL, pll_word(new_divider, 1'b1, 1'b1));
    pll_start(new_divider);
  endtask

  task automatic run_ring();
    logic [31:0] value;
    load_case("smoke");
    load_case("tail_63");
    load_case("short_jobs");
    load_case("k64");
    power_up();
    ring_forwarding_checks();
    ring_register_checks();

    // traffic with corrupted operand frames: an activation beat coded as errors, and a stray op_tlast
    corrupt_user_position = segment_op_begin[2] + 9;
    corrupt_position = segment_op_begin[3] + 20;
    ready_percent = 80;
    stream_segments(0, 3);
    counters_in_flight();

    // register stop and a divider change in mid-job
    wait_ticks_until_operands(segment_op_begin[1] + 50, 3000);
    stop_and_relock(16, 1'b0);
    counters_in_flight();

    // the engine is busy while a result block is held back
    wait_ticks_until_beats(segment_grad_begin[2] + 20, 5000);
    sink_hold = 1'b1;
    repeat (4) ring_tick();
    expect_read(REG_CORE_STATUS, 32'h3, 32'h3);
    sink_hold = 1'b0;
    expect_write(REG_CORE_STATUS, 32'h1);
    if (op_position < corrupt_position)
      expect_read(REG_CORE_STATUS, 32'h0, 32'h1);

    // back to the nominal divider in the middle of the short jobs
    wait_ticks_until_beats(segment_grad_begin[2] + 150, 5000);
    stop_and_relock(17, 1'b1);
    finish_stream();

    expect_read(REG_JOBS_STARTED, headers_accepted);
    expect_read(REG_JOBS_DONE, jobs_completed);
    expect_read(REG_CORE_STATUS, 32'h1);
    expect_write(REG_CORE_STATUS, 32'h1);
    expect_read(REG_CORE_STATUS, 32'h0);
    read_register(REG_SCRATCH, value);
    if (value !== 32'h0000_0001)
      fail($sformatf("SCRATCH lost its value across the register stops: %h", value));

    // core read data against a counter that changes during the access
    for (int pass = 0; pass < 4; pass++)
      load_case("short_jobs");
    read_timing_checks(4, 7);
    finish_stream();
    counters_check();
  endtask

  task automatic run_fp_special();
    load_case("fp_special");
    power_up();
    stream_segments(0, 0);
    finish_stream();
    counters_check();
  endtask

  // a core-register access with rst_n asserted at a given ring cycle of it
  task automatic access_across_rst_n(input int offset, input logic write, input logic [31:0] data,
                                     input logic [31:0] old_value);
    packet_t packet;
    logic [15:0] header;
    logic [7:0] address;
    logic [1:0] status;
    logic [31:0] read_data;
    bit answered;
    address = write ? REG_SCRATCH : REG_JOBS_STARTED;
    header = request_header(write, address);
    received.delete();
    answered = 1'b0;
    for (int tick = 0; tick < 80; tick++) begin
      if (tick == 0) begin
        ring_in_valid = 1'b1;
        ring_in_data = header;
        request_first_edge = ring_edge + 1;
      end else if (tick == 1) begin
        ring_in_data = data[15:0];
      end else if (tick == 2) begin
        ring_in_data = data[31:16];
        request_last_edge = ring_edge + 1;
      end else if (tick == 3) begin
        ring_in_valid = 1'b0;
        ring_in_data = 16'h0;
      end
      if (tick == offset)
        core_reset_assert();
      if (tick == offset + 4)
        core_reset_release();
      if (!answered && received.size() != 0) begin
        packet = received.pop_front();
        take_response(packet, write, address, 1'b0, status, read_data);
        answered = 1'b1;
        if (status == STATUS_DONE && !write && read_data != old_value && read_data != 32'h0)
          fail($sformatf("read cut by rst_n returned %h", read_data));
        else if (status != STATUS_DONE && status != STATUS_CORE_DOWN)
          fail($sformatf("access cut by rst_n at cycle %0d: status %0d", offset, status));
      end
      if (answered && tick >= offset + 4)
        break;
      ring_tick();
    end
    if (!answered)
      fail($sformatf("no response to an access with rst_n at its cycle %0d", offset));
  endtask

  // a register stop write with rst_n asserted for 4 ring cycles, offset ring cycles after its first
  // flit is driven, and its response awaited for up to 1000 ring cycles
  task automatic register_stop_across_rst_n(input int offset, output bit answered_early);
    packet_t packet;
    logic [31:0] stop_word;
    logic [31:0] value;
    logic [1:0] status;
    longint reset_edge;
    bit answered;
    stop_word = pll_word(17, 1'b1, 1'b1);
    received.delete();
    answered = 1'b0;
    answered_early = 1'b0;
    reset_edge = 0;
    for (int tick = 0; tick < 1000; tick++) begin
      if (tick == 0) begin
        ring_in_valid = 1'b1;
        ring_in_data = request_header(1'b1, REG_PLL_CTRL);
        request_first_edge = ring_edge + 1;
      end else if (tick == 1) begin
        ring_in_data = stop_word[15:0];
      end else if (tick == 2) begin
        ring_in_data = stop_word[31:16];
        request_last_edge = ring_edge + 1;
      end else if (tick == 3) begin
        ring_in_valid = 1'b0;
        ring_in_data = 16'h0;
      end
      if (tick == offset) begin
        reset_edge = ring_edge;
        core_reset_assert();
      end
      if (tick == offset + 4)
        core_reset_release();

      if (!answered && received.size() != 0) begin
        packet = received.pop_front();
        take_response(packet, 1'b1, REG_PLL_CTRL, 1'b0, status, value);
        answered = 1'b1;
        answered_early = tick <= offset || packet.edge_index <= reset_edge + 1;
        if (status !== STATUS_DONE)
          fail($sformatf("register stop with rst_n at ring cycle %0d answered with status %0d", offset, status));
      end
      if (answered && tick >= offset + 4)
        break;
      ring_tick();
    end
    if (!answered)
      fail($sformatf("register stop with rst_n at ring cycle %0d not answered within 1000 ring cycles", offset));

    // nothing more from the node
    repeat (4) ring_tick();
    if (received.size() != 0)
      fail($sformatf("extra packet after the register stop with rst_n at ring cycle %0d", offset));
  endtask

  task automatic run_reset_core();
    int unanswered;
    load_case("smoke");
    load_case("tail_63");
    load_case("k64");
    load_case("tail_2");
    power_up();
    ready_percent = 70;
    stream_segments(0, 1);

    // rst_n at its minimum length while job 1 drains and job 2 loads
    wait_ticks_until_beats(segment_grad_begin[0] + 40, 5000);
    repeat (random_below(4)) ring_tick();
    #(random_below(8000) * 0.001);
    core_reset_assert();
    #40.0;
    core_reset_release();

    // first access after the reset, and the core stays unavailable until the PLL runs
    expect_read(REG_PLL_CTRL, pll_word(0, 1'b0, 1'b1));
    expect_read(REG_PLL_STATUS, 32'h4, 32'h6);
    expect_status(1'b0, REG_JOBS_STARTED, STATUS_CORE_DOWN);
    expect_read(REG_RING_STATUS, 32'h0, 32'h1);
    pll_start(17);

    // the neighbours were reset too and start a new job
    ready_percent = 100;
    stream_segments(2, 3);
    finish_stream();
    counters_check();

    // rst_n once more, while a core-register access is in flight
    access_across_rst_n(4, 1'b0, 32'h0, 32'd2);
    expect_read(REG_PLL_CTRL, pll_word(0, 1'b0, 1'b1));
    pll_start(17);
    counters_check();

    // rst_n during a register stop with jobs running, at several ring cycles after the stop write
    unanswered = 0;
    for (int offset = 3; offset <= 12; offset += 3) begin
      logic [1:0] status;
      logic [31:0] value;
      packet_t packet;
      bit timeout;
      bit answered_early;
      stream_segments(0, 1);
      wait_ticks_until_beats(segment_grad_begin[0] + 40, 5000);
      register_stop_across_rst_n(offset, answered_early);
      if (!answered_early)
        unanswered++;

      // The node must answer again without ring_rst_n. It is pulsed only when it does not, so that
      // the run can go on.
      received.delete();
      ring_send(request_header(1'b0, REG_ID), 32'h0, 1'b1);
      ring_wait_packet(packet, timeout, 400);
      if (timeout) begin
        fail($sformatf("ID read unanswered after rst_n during a register stop at ring cycle %0d", offset));
        ring_reset_pulse(4);
      end else begin
        take_response(packet, 1'b0, REG_ID, 1'b1, status, value);
        if (status !== STATUS_DONE || value !== ENGINE_ID)
          fail($sformatf("ID read after rst_n during a register stop at ring cycle %0d: status %0d data %h",
                         offset, status, value));
      end
      expect_read(REG_PLL_CTRL, pll_word(0, 1'b0, 1'b1));
      expect_read(REG_PLL_STATUS, 32'h4);

      // bring-up over the ring and a whole job
      pll_start(17);
      counters_check();
      stream_segments(2, 2);
      finish_stream();
      counters_check();
    end
    if (unanswered == 0)
      fail("rst_n never met a register stop before its response");
  endtask

  // a register stop write whose wait for the RST pin a 4-cycle ring_rst_n cuts, offset ring cycles
  // after its first flit; its response may be lost
  task automatic cut_register_stop(input int offset, input logic [31:0] stop_word);
    logic [31:0] value;
    logic [1:0] status;
    packet_t packet;
    received.delete();
    for (int tick = 0; tick < offset; tick++) begin
      if (tick == 0) begin
        ring_in_valid = 1'b1;
        ring_in_data = request_header(1'b1, REG_PLL_CTRL);
        request_first_edge = ring_edge + 1;
      end else if (tick == 1) begin
        ring_in_data = stop_word[15:0];
      end else if (tick == 2) begin
        ring_in_data = stop_word[31:16];
        request_last_edge = ring_edge + 1;
      end else if (tick == 3) begin
        ring_in_valid = 1'b0;
        ring_in_data = 16'h0;
      end
      ring_tick();
    end
    ring_reset_pulse(4);
    if (received.size() != 0) begin
      packet = received.pop_front();
      take_response(packet, 1'b1, REG_PLL_CTRL, 1'b0, status, value);
      if (status != STATUS_DONE)
        fail($sformatf("register stop answered with status %0d before ring_rst_n", status));
    end
  endtask

  task automatic run_reset_ring();
    logic [31:0] scratch;
    logic [31:0] value;
    logic [1:0] status;
    packet_t packet;
    int clock_edges;
    load_case("smoke");
    load_case("tail_63");
    load_case("short_jobs");
    power_up();
    ready_percent = 70;
    stream_segments(0, 2);

    scratch = 32'h1234_5678;
    expect_write(REG_SCRATCH, scratch);
    expect_write(REG_ENGINE_CTRL, 32'h0);
    expect_write(REG_PLL_CTRL, pll_word(16, 1'b1, 1'b0), STATUS_REFUSED);
    expect_read(REG_RING_STATUS, 32'h101, 32'h101);

    // ring_rst_n at its minimum length in each cycle of a ring-to-core access
    for (int offset = 0; offset < 14; offset++) begin
      logic write;
      logic [31:0] data;
      write = offset % 2;
      data = 32'hC0DE_0000 + offset;
      received.delete();
      for (int tick = 0; tick < offset; tick++) begin
        if (tick == 0) begin
          ring_in_valid = 1'b1;
          ring_in_data = request_header(write, REG_SCRATCH);
          request_first_edge = ring_edge + 1;
        end else if (tick == 1) begin
          ring_in_data = data[15:0];
        end else if (tick == 2) begin
          ring_in_data = data[31:16];
          request_last_edge = ring_edge + 1;
        end else if (tick == 3) begin
          ring_in_valid = 1'b0;
        end
        ring_tick();
      end

      clock_edges = int'(core_cycle);
      ring_reset_pulse(4);
      if (int'(core_cycle) - clock_edges < 40)
        fail("core clock stopped during ring_rst_n");

      // a response that completed before the reset is whole and right
      if (received.size() != 0) begin
        packet = received.pop_front();
        take_response(packet, write, REG_SCRATCH, 1'b0, status, value);
        if (status != STATUS_DONE || (!write && value != scratch))
          fail($sformatf("access before ring_rst_n: status %0d data %h", status, value));
      end

      // first access after the reset; a cut write took effect entirely or not at all
      read_register(REG_SCRATCH, value);
      if (write && (value == data))
        scratch = data;
      else if (value != scratch)
        fail($sformatf("SCRATCH %h after ring_rst_n, expected %h%s", value, scratch,
                       write ? $sformatf(" or %h", data) : ""));
      if (offset == 0) begin
        expect_read(REG_RING_STATUS, 32'h1, 32'h101);
        expect_read(REG_ENGINE_CTRL, 32'h0, 32'h1);
        expect_read(REG_PLL_CTRL, pll_word(17, 1'b1, 1'b0));
        expect_read(REG_PLL_STATUS, 32'h3, 32'h7);
      end
    end

    // a register stop in progress is not affected
    wait_ticks_until_beats(segment_grad_begin[1] + 60, 5000);
    expect_write(REG_PLL_CTRL, pll_word(17, 1'b1, 1'b1), STATUS_DONE, 1'b0);
    ring_reset_pulse(4);
    begin
      logic [31:0] pll_status;
      bit stopped;
      stopped = 1'b0;
      for (int poll = 0; poll < 100 && !stopped; poll++) begin
        read_register(REG_PLL_STATUS, pll_status);
        if (pll_status[2] && pll_status[1])
          fail("PLL RST pin high while CLOCK_ON");
        stopped = pll_status[2];
      end
      if (!stopped)
        fail("register stop lost across ring_rst_n");
      quiet_until = $realtime;
    end
    pll_start(17);

    finish_stream();
    counters_check();
    expect_read(REG_SCRATCH, scratch);

    // ring_rst_n cuts a register stop before its RST pin has risen, at several ring cycles after the
    // first flit of the stop write, whose response may be lost
    load_case("short_jobs");
    stream_segments(3, 3);
    for (int offset = 3; offset <= 11; offset += 4) begin
      logic [31:0] stop_word;
      logic [31:0] pll_status;
      bit stopped;
      if (grad_position >= grad_limit)
        fail($sformatf("traffic ended before the register stop cut at ring cycle %0d", offset));
      stop_word = pll_word(17, 1'b1, 1'b1);
      cut_register_stop(offset, stop_word);

      stopped = 1'b0;
      for (int poll = 0; poll < 100 && !stopped; poll++) begin
        read_register(REG_PLL_STATUS, pll_status);
        if (pll_status[2] && pll_status[1])
          fail("PLL RST pin high while CLOCK_ON");
        stopped = pll_status[2];
      end
      if (!stopped) begin
        fail($sformatf("register stop cut by ring_rst_n at ring cycle %0d: PLL_STATUS %h after 100 reads, RST_PIN never 1",
                       offset, pll_status));
      end else begin
        quiet_until = $realtime;
        clock_edges = int'(core_cycle);
        expect_read(REG_PLL_STATUS, 32'h4, 32'h7);
        expect_read(REG_PLL_CTRL, stop_word);
        if (int'(core_cycle) != clock_edges)
          fail($sformatf("clk_out ran on after the register stop cut at ring cycle %0d", offset));
      end
      pll_start(17);
    end
    finish_stream();
    counters_check();

    // a RST = 0 write ends a register stop that ring_rst_n has cut before the RST pin rose
    load_case("short_jobs");
    stream_segments(4, 4);
    for (int offset = 3; offset <= 7; offset += 4) begin
      logic [31:0] stop_word;
      logic [31:0] release_word;
      logic [31:0] pll_status;
      real period;
      longint write_edge;
      real write_time;
      real answer_time;
      bit pin_rose;
      bit running;
      if (grad_position >= grad_limit)
        fail($sformatf("traffic ended before the register stop release at ring cycle %0d", offset));
      stop_word = pll_word(17, 1'b1, 1'b1);
      release_word = pll_word(17, 1'b1, 1'b0);
      cut_register_stop(offset, stop_word);

      // the stop ends with the write, and the gate then waits 64 PLL cycles
      period = ref_period / divider;
      first_clock_rise = -1.0;
      expect_write(REG_PLL_CTRL, release_word);
      write_edge = request_last_edge;
      write_time = ring_edge_time(write_edge);
      answer_time = ring_edge_time(response_edge);

      // the pin stays low and the PLL stays locked
      pin_rose = 1'b0;
      while (ring_edge < write_edge + 40 && !pin_rose) begin
        read_register(REG_PLL_STATUS, pll_status);
        if (pll_status[2] || !pll_status[0]) begin
          fail($sformatf("RST = 0 write during the register stop cut at ring cycle %0d: PLL_STATUS %h %0d ring cycles after it",
                         offset, pll_status, ring_edge - write_edge));
          pin_rose = 1'b1;
        end
      end
      expect_read(REG_PLL_CTRL, release_word);

      // A stop that went on leaves the PLL in reset, so it is started again for the rest of the run.
      if (pin_rose) begin
        pll_start(17);
        continue;
      end

      // core clock back
      running = 1'b0;
      for (int poll = 0; poll < 10 && !running; poll++) begin
        read_register(REG_PLL_STATUS, pll_status);
        running = pll_status[2:0] == 3'b011;
      end
      if (!running)
        fail($sformatf("core clock not back after the register stop release at ring cycle %0d: PLL_STATUS %h",
                       offset, pll_status));
      if (first_clock_rise < 0.0)
        fail($sformatf("clk_out did not restart after the register stop release at ring cycle %0d", offset));
      else if (first_clock_rise < write_time + 64.0 * period)
        fail($sformatf("first clk_out rise %0.2f PLL cycles from the last flit of the RST = 0 write at ring cycle %0d, expected 64 or more",
                       (first_clock_rise - write_time) / period, offset));
      else if (first_clock_rise > answer_time + (QUALIFY_EDGES + 1) * period)
        fail($sformatf("clk_out restarted %0.2f PLL cycles after the response to the RST = 0 write at ring cycle %0d",
                       (first_clock_rise - answer_time) / period, offset));
      clock_edges = int'(core_cycle);
      repeat (10) ring_tick();
      if (int'(core_cycle) - clock_edges < 80)
        fail($sformatf("clk_out gave %0d edges in 10 ring cycles after the register stop release at ring cycle %0d",
                       int'(core_cycle) - clock_edges, offset));
      wait_core_ready();
    end
    finish_stream();
    counters_check();
  endtask

  task automatic run_reset_engine();
    logic [1:0] status;
    logic [31:0] value;
    bit ready;
    load_case("smoke");
    load_case("workload", 0, 1);
    load_case("k64");
    power_up();
    expect_write(REG_SCRATCH, 32'hCAFE_F00D);

    // job 1 carries a corrupted frame, so FRAME_ERROR is set before the reset
    corrupt_position = segment_op_begin[0] + 30;
    stream_start(segment_op_begin[0], segment_op_end[2], segment_grad_begin[0], segment_grad_end[0]);

    // hold the sink while job 1's results leave and job 2 loads
    wait_ticks_until_beats(segment_grad_begin[0] + 24, 5000);
    sink_hold = 1'b1;
    for (int count = 0; count < 50 && !grad_offered; count++)
      ring_tick();
    if (!grad_offered)
      fail("no gradient beat offered under backpressure");
    expect_read(REG_CORE_STATUS, 32'h3, 32'h3);

    expect_write(REG_ENGINE_CTRL, 32'h1);
    repeat (2) ring_tick();
    engine_reset_held = 1'b1;
    if (!grad_tvalid)
      fail("offered gradient beat withdrawn by the engine reset");
    expect_read(REG_ENGINE_CTRL, 32'h1, 32'h1);
    expect_status(1'b0, REG_JOBS_STARTED, STATUS_CORE_DOWN);
    expect_status(1'b1, REG_SCRATCH, STATUS_CORE_DOWN);

    // the held beat leaves, then nothing until the new job
    grad_limit = segment_grad_end[2];
    grad_jump = segment_grad_begin[2];
    sink_hold = 1'b0;
    for (int count = 0; count < 20 && grad_jump >= 0; count++)
      ring_tick();
    if (grad_jump >= 0)
      fail("held gradient beat not delivered");
    grad_jump = -1;
    grad_quiet = 1'b1;
    repeat (3) ring_tick();

    engine_reset_held = 1'b0;
    headers_accepted = 0;
    jobs_completed = 0;
    expect_write(REG_ENGINE_CTRL, 32'h0);
    grad_quiet = 1'b0;

    // first access after the reset; the core may take a few cycles to report ready
    ready = 1'b0;
    for (int poll = 0; poll < 20 && !ready; poll++) begin
      ring_access(1'b0, REG_JOBS_STARTED, 32'h0, status, value);
      if (status == STATUS_DONE) begin
        ready = 1'b1;
        if (value > 1)
          fail($sformatf("JOBS_STARTED %0d after the engine reset", value));
      end else if (status != STATUS_CORE_DOWN) begin
        fail($sformatf("JOBS_STARTED read after the engine reset: status %0d", status));
      end
    end
    if (!ready)
      fail("core not ready after the engine reset");

    // the rest of job 2 is discarded, job 3 runs
    finish_stream(20000);
    counters_check();
    expect_read(REG_SCRATCH, 32'h0);

    // an engine reset set and cleared while a job's last next-scale beat is held
    load_case("k64");
    load_case("k64");
    stream_segments(3, 3);
    hold_last_beat = 1'b1;
    for (int cycle = 0; cycle < 20000 && hold_last_beat; cycle++)
      @(posedge clk_out);
    if (hold_last_beat)
      fail("last next-scale beat never offered");
    while (core_cycle < held_beat_cycle + 5)
      @(posedge clk_out);
    ring_align();
    expect_write(REG_ENGINE_CTRL, 32'h1);
    repeat (50) @(posedge clk_out);
    engine_reset_held = 1'b1;
    repeat (10) ring_tick();
    engine_reset_held = 1'b0;
    expect_write(REG_ENGINE_CTRL, 32'h0);

    // the beat is taken after the reset and belongs to no job of the counters
    repeat (100) @(posedge clk_out);
    sink_hold = 1'b0;
    wait_ticks_until_beats(segment_grad_end[3], 20);
    headers_accepted = 0;
    jobs_completed = 0;

    // one more job, then an idle engine
    stream_segments(4, 4);
    finish_stream();
    repeat (600) @(posedge clk_out);
    counters_check();
  endtask

  task automatic run_reset_all();
    int wait_ticks;
    load_case("smoke");
    load_case("tail_63");
    load_case("k64");
    load_case("tail_1");
    power_up();

    // both resets together at their minimum length from a random point of traffic
    ready_percent = 50 + random_below(50);
    op_gap_percent = random_below(30);
    stream_segments(0, 1);
    wait_ticks = 20 + random_below(150);
    repeat (wait_ticks) ring_tick();
    expect_write(REG_SCRATCH, random_word());
    expect_write(REG_ENGINE_CTRL, 32'h1);
    repeat (random_below(6)) ring_tick();
    #(random_below(9000) * 0.001);
    core_reset_assert();
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    #40.0;
    core_reset_release();
    ring_rst_n = 1'b1;
    ring_tick();
    ring_tick();
    expect_read(REG_ID, ENGINE_ID);
    expect_read(REG_PLL_CTRL, pll_word(0, 1'b0, 1'b1));
    expect_read(REG_ENGINE_CTRL, 32'h0, 32'h1);
    expect_read(REG_RING_STATUS, 32'h0, 32'h101);
    expect_status(1'b0, REG_CORE_STATUS, STATUS_CORE_DOWN);
    pll_start(17);
    op_gap_percent = 0;
    ready_percent = 100;
    stream_segments(2, 2);
    finish_stream();
    counters_check();

    // rst_n at its minimum length in each ring cycle of a core-register access
    for (int offset = 0; offset < 14; offset++) begin
      access_across_rst_n(offset, offset % 2, 32'hBEEF_0000 + offset, headers_accepted);
      pll_start(17);
    end
    counters_check();

    // overlapping order: ring reset first, core reset released last
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_tick();
    ring_tick();
    core_reset_assert();
    repeat (3) ring_tick();
    ring_rst_n = 1'b1;
    repeat (3) ring_tick();
    core_reset_release();
    expect_read(REG_PLL_CTRL, pll_word(0, 1'b0, 1'b1));
    pll_start(17);
    stream_segments(3, 3);
    finish_stream();
    counters_check();
  endtask

  // watchdog
  initial begin
    int limit_us;
    limit_us = 400;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0d us", limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    test_name = "smoke";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    void'(random_word());
    error_count = 0;

    // idle inputs
    op_tdata = '0;
    op_tvalid = 1'b0;
    op_tlast = 1'b0;
    op_tuser = 2'd0;
    grad_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;

    // bench state
    quiet_until = NEVER;
    last_clock_edge = 0.0;
    divider = 17;
    core_cycle = 0;
    ring_edge = 0;
    request_first_edge = 0;
    request_last_edge = 0;
    ring_reset_edges = 0;
    receive_count = 0;
    receive_header = 16'h0;
    receive_low = 16'h0;
    receive_edge = 0;
    slowest_answer = 0;
    op_loaded = 0;
    grad_loaded = 0;
    segments = 0;
    stream_enable = 1'b0;
    op_position = 0;
    op_limit = 0;
    op_gap_percent = 0;
    corrupt_position = -1;
    corrupt_user_position = -1;
    header_hold = 1'b0;
    header_time = 0.0;
    grad_position = 0;
    grad_limit = 0;
    grad_jump = -1;
    ready_percent = 100;
    sink_hold = 1'b0;
    hold_last_beat = 1'b0;
    held_beat_cycle = 0;
    op_fire = 1'b0;
    grad_fire = 1'b0;
    grad_sample = '0;
    grad_offered = 1'b0;
    grad_offered_beat = '0;
    core_down = 1'b1;
    ready_hold_edges = 0;
    engine_reset_held = 1'b0;
    grad_quiet = 1'b0;
    beats_checked = 0;
    mismatches = 0;
    headers_accepted = 0;
    jobs_completed = 0;
    first_op_cycle = -1;
    last_grad_cycle = 0;

    @(posedge ring_clk);
    #2.0;
    case (test_name)
      "smoke":        run_smoke();
      "workload":     run_workload();
      "tails":        run_tails();
      "short_jobs":   run_short_jobs();
      "backpressure": run_backpressure();
      "ring":         run_ring();
      "fp_special":   run_fp_special();
      "reset_core":   run_reset_core();
      "reset_ring":   run_reset_ring();
      "reset_engine": run_reset_engine();
      "reset_all":    run_reset_all();
      default:        fail($sformatf("no run named %s", test_name));
    endcase

    if (grad_position != grad_limit)
      fail($sformatf("%0d gradient beats still expected", grad_limit - grad_position));
    if (beats_checked == 0)
      fail("no gradient beat checked");
    if (first_op_cycle >= 0)
      $display("FIGURE cycles %0d", last_grad_cycle - first_op_cycle);
    $display("%s: %0d gradient beats checked, %0d mismatched, slowest prompt answer %0d ring cycles, %0d errors",
             test_name, beats_checked, mismatches, slowest_answer, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
